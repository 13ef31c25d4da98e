// Sequencer: tag check, per-angle schedule, result claims and counters. Beats
// are checked against the tile rules as they leave the input skid buffer, and
// a stream starts only when the interlocks allow it. A finished stream becomes
// a record that waits, oldest first, for its correlation, loop and apply. Each
// record carries its tile's configuration and a tile generation bit, so that an
// abandon cancels the records of its own tile and no others.
module mce_sequencer
  import mce_pkg::BEATS_PER_ANGLE;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [7:0]  head_tile,
  input  logic [2:0]  head_angle,
  input  logic        head_last,
  input  logic        head_changed,
  input  logic [17:0] head_config,
  input  logic [16:0] head_time,
  output logic        head_take,

  output logic        beat_valid,
  output logic [9:0]  beat_index,
  output logic        beat_buffer,
  output logic        beat_end,
  input  logic        stream_arrived,

  output logic        seq_corr_start,
  output logic        seq_apply_start,
  output logic        seq_apply_buffer,
  output logic [2:0]  seq_apply_angle,
  output logic        seq_apply_last,
  input  logic [3:0]  seq_corr_done,
  input  logic [3:0]  seq_read_done,
  input  logic [3:0]  seq_apply_done,
  input  logic [3:0]  res_avail,
  output logic [3:0]  res_take,

  output logic        loop_correct,
  output logic        loop_smooth,
  output logic [15:0] loop_gain,
  input  logic        loop_last_in,
  input  logic        loop_last_out,

  input  logic        group_room,
  output logic        group_claim,
  output logic        tile_push,
  output logic [7:0]  tile_push_tag,
  input  logic        tile_sent,

  output logic [15:0] tiles,
  output logic [15:0] abandoned,
  output logic [15:0] angle_last,
  output logic [15:0] angle_max,
  output logic [7:0]  loop_last,
  output logic [7:0]  loop_max
);

  // Slice status registers
  logic [3:0] corr_done_q;
  logic [3:0] read_done_q;
  logic [3:0] apply_done_q;
  logic [3:0] res_avail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_done_q <= 4'h0;
      read_done_q <= 4'h0;
      apply_done_q <= 4'h0;
      res_avail_q <= 4'h0;
    end else begin
      corr_done_q <= seq_corr_done;
      read_done_q <= seq_read_done;
      apply_done_q <= seq_apply_done;
      res_avail_q <= res_avail;
    end
  end

  // Stream state
  logic        in_tile;
  logic [9:0]  beat_count;
  logic [7:0]  tile_tag;
  logic [2:0]  current_angle;
  logic        current_last;
  logic        generation;
  logic        stream_buffer;
  logic        last_done_buffer;
  logic [1:0]  buffer_busy;
  logic        tile_correct;
  logic        tile_smooth;
  logic [15:0] tile_gain;

  // Records of finished streams, slot 0 the oldest
  logic        record_valid [2];
  logic        record_arrived [2];
  logic        record_cancelled [2];
  logic        record_generation [2];
  logic        record_buffer [2];
  logic [2:0]  record_angle [2];
  logic        record_last [2];
  logic [7:0]  record_tile [2];
  logic        record_correct [2];
  logic        record_smooth [2];
  logic [15:0] record_gain [2];

  logic        corr_started;
  logic        corr_busy;
  logic        loop_busy;
  logic [3:0]  corr_seen;

  logic        apply_running;
  logic        apply_reading;
  logic        apply_buffer;
  logic [3:0]  read_seen;
  logic [3:0]  done_seen;

  // Tag check
  logic boundary;
  logic searching_start;
  logic expect_tile;
  logic expect_angle;
  logic middle;
  logic bad_middle;
  logic bad_angle;
  logic bad_tile;
  logic abandon;
  logic cancel;
  logic new_tile;
  logic new_angle;
  logic next_buffer;
  logic corr_blocking;
  logic start_allowed;
  logic stream_start;
  logic stream_continue;
  logic discard;
  logic stream_done;

  assign boundary = (beat_count == 10'd0);
  assign searching_start = !in_tile && (head_angle == 3'd0) && head_changed;
  assign expect_tile = in_tile && boundary && current_last;
  assign expect_angle = in_tile && boundary && !current_last;
  assign middle = in_tile && !boundary;

  assign bad_middle = middle && head_changed;
  assign bad_angle = expect_angle && ((current_angle == 3'd7) || (head_tile != tile_tag) || (head_angle != current_angle + 3'd1));
  assign bad_tile = expect_tile && (head_angle != 3'd0);

  assign abandon = head_valid && (bad_middle || bad_angle || bad_tile);
  assign cancel = head_valid && (bad_middle || bad_angle);

  assign new_tile = head_valid && (searching_start || (expect_tile && (head_angle == 3'd0)));
  assign new_angle = head_valid && expect_angle && !bad_angle;

  // A stream waits for any pending or running correlation (interlock 1) and
  // for the apply that reads its buffer (interlock 2)
  assign corr_blocking = (record_valid[0] && (record_angle[0] != 3'd0) && (!corr_started || corr_busy))
                      || (record_valid[1] && (record_angle[1] != 3'd0));
  assign next_buffer = !last_done_buffer;
  assign start_allowed = !corr_blocking && !buffer_busy[next_buffer];

  assign stream_start = (new_tile || new_angle) && start_allowed;
  assign stream_continue = head_valid && middle && !head_changed;
  assign discard = head_valid && !in_tile && !searching_start;
  assign stream_done = stream_continue && (beat_count == 10'(BEATS_PER_ANGLE - 1));

  assign head_take = discard || stream_continue || stream_start;
  assign beat_valid = stream_continue || stream_start;
  assign beat_index = beat_count;
  assign beat_buffer = stream_start ? next_buffer : stream_buffer;
  assign beat_end = stream_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
      beat_count <= 10'd0;
      generation <= 1'b0;
      stream_buffer <= 1'b0;
      last_done_buffer <= 1'b1;
      current_angle <= 3'd0;
      current_last <= 1'b0;
    end else begin
      if (abandon) begin
        in_tile <= 1'b0;
        beat_count <= 10'd0;
      end
      if (stream_start) begin
        in_tile <= 1'b1;
        beat_count <= 10'd1;
        stream_buffer <= next_buffer;
        current_angle <= head_angle;
        current_last <= head_last;
      end
      if (stream_start && new_tile) begin
        generation <= !generation;
      end
      if (stream_continue) begin
        beat_count <= beat_count + 10'd1;
      end
      if (stream_done) begin
        last_done_buffer <= stream_buffer;
      end
    end
  end

  // Tag and configuration bound at the first beat, as taken at the port
  always_ff @(posedge clk) begin
    if (stream_start && new_tile) begin
      tile_tag <= head_tile;
      {tile_gain, tile_smooth, tile_correct} <= head_config;
    end
  end

  // The records of an abandoned tile are cancelled a cycle later, when the
  // cancel is a register. Record processing pauses for that cycle, and a record
  // that it issued in the abandon cycle itself is simply no longer queued.
  logic cancel_q;
  logic cancel_middle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_q <= 1'b0;
      cancel_middle_q <= 1'b0;
    end else begin
      cancel_q <= cancel;
      cancel_middle_q <= cancel && middle;
    end
  end

  // Record processing, head only
  logic head_ready;
  logic issue_corr;
  logic issue_apply;
  logic drop_head;
  logic pop_head;
  logic corr_complete;
  logic read_complete;
  logic apply_complete;

  assign head_ready = record_valid[0] && record_arrived[0] && !record_cancelled[0] && !cancel_q && !apply_running;
  assign issue_corr = head_ready && (record_angle[0] != 3'd0) && !corr_started;
  assign issue_apply = head_ready && ((record_angle[0] == 3'd0) || (corr_started && !corr_busy && !loop_busy));
  assign drop_head = record_valid[0] && record_cancelled[0] && !corr_busy && !loop_busy && !cancel_q;
  assign pop_head = issue_apply || drop_head;

  assign corr_complete = &(corr_seen | corr_done_q);
  assign read_complete = &(read_seen | read_done_q);
  assign apply_complete = &(done_seen | apply_done_q);

  // Next state of the two record slots
  logic        slot_valid [2];
  logic        slot_arrived [2];
  logic        slot_cancelled [2];
  logic        slot_generation [2];
  logic        slot_buffer [2];
  logic [2:0]  slot_angle [2];
  logic        slot_last [2];
  logic [7:0]  slot_tile [2];
  logic        slot_correct [2];
  logic        slot_smooth [2];
  logic [15:0] slot_gain [2];
  logic [1:0]  freed;
  logic        push_slot;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_valid[slot] = record_valid[slot];
      slot_arrived[slot] = record_arrived[slot] || stream_arrived;
      slot_cancelled[slot] = record_cancelled[slot];
      slot_generation[slot] = record_generation[slot];
      slot_buffer[slot] = record_buffer[slot];
      slot_angle[slot] = record_angle[slot];
      slot_last[slot] = record_last[slot];
      slot_tile[slot] = record_tile[slot];
      slot_correct[slot] = record_correct[slot];
      slot_smooth[slot] = record_smooth[slot];
      slot_gain[slot] = record_gain[slot];
    end
    freed = 2'b00;
    push_slot = 1'b0;

    // An abandon removes the records of the current tile, except a running
    // correlation, which finishes and is then dropped
    if (cancel_q) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (record_valid[slot] && (record_generation[slot] == generation)) begin
          freed[record_buffer[slot]] = 1'b1;
          if ((slot == 0) && corr_started) begin
            slot_cancelled[slot] = 1'b1;
          end else begin
            slot_valid[slot] = 1'b0;
          end
        end
      end
    end

    if (pop_head) begin
      slot_valid[0] = slot_valid[1];
      slot_arrived[0] = slot_arrived[1];
      slot_cancelled[0] = slot_cancelled[1];
      slot_generation[0] = slot_generation[1];
      slot_buffer[0] = slot_buffer[1];
      slot_angle[0] = slot_angle[1];
      slot_last[0] = slot_last[1];
      slot_tile[0] = slot_tile[1];
      slot_correct[0] = slot_correct[1];
      slot_smooth[0] = slot_smooth[1];
      slot_gain[0] = slot_gain[1];
      slot_valid[1] = 1'b0;
    end

    if (stream_done) begin
      push_slot = slot_valid[0];
      slot_valid[push_slot] = 1'b1;
      slot_arrived[push_slot] = 1'b0;
      slot_cancelled[push_slot] = 1'b0;
      slot_generation[push_slot] = generation;
      slot_buffer[push_slot] = stream_buffer;
      slot_angle[push_slot] = current_angle;
      slot_last[push_slot] = current_last;
      slot_tile[push_slot] = tile_tag;
      slot_correct[push_slot] = tile_correct;
      slot_smooth[push_slot] = tile_smooth;
      slot_gain[push_slot] = tile_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        record_valid[slot] <= 1'b0;
        record_arrived[slot] <= 1'b0;
        record_cancelled[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        record_valid[slot] <= slot_valid[slot];
        record_arrived[slot] <= slot_arrived[slot];
        record_cancelled[slot] <= slot_cancelled[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      record_generation[slot] <= slot_generation[slot];
      record_buffer[slot] <= slot_buffer[slot];
      record_angle[slot] <= slot_angle[slot];
      record_last[slot] <= slot_last[slot];
      record_tile[slot] <= slot_tile[slot];
      record_correct[slot] <= slot_correct[slot];
      record_smooth[slot] <= slot_smooth[slot];
      record_gain[slot] <= slot_gain[slot];
    end
  end

  // Input buffers in use, from the first beat of a stream to the end of the
  // apply's reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (stream_start && (next_buffer == buffer[0])) begin
          buffer_busy[buffer] <= 1'b1;
        end else if (freed[buffer]) begin
          buffer_busy[buffer] <= 1'b0;
        end else if (cancel_middle_q && (stream_buffer == buffer[0])) begin
          buffer_busy[buffer] <= 1'b0;
        end else if (apply_reading && read_complete && (apply_buffer == buffer[0])) begin
          buffer_busy[buffer] <= 1'b0;
        end
      end
    end
  end

  // Correlation and loop of the head record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_started <= 1'b0;
      corr_busy <= 1'b0;
      loop_busy <= 1'b0;
      corr_seen <= 4'h0;
    end else begin
      if (issue_corr) begin
        corr_started <= 1'b1;
      end else if (pop_head) begin
        corr_started <= 1'b0;
      end
      if (issue_corr) begin
        corr_busy <= 1'b1;
        corr_seen <= 4'h0;
      end else if (corr_busy && corr_complete) begin
        corr_busy <= 1'b0;
      end else begin
        corr_seen <= corr_seen | corr_done_q;
      end
      if (issue_corr) begin
        loop_busy <= 1'b1;
      end else if (loop_last_out) begin
        loop_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_corr) begin
      loop_correct <= record_correct[0];
      loop_smooth <= record_smooth[0];
      loop_gain <= record_gain[0];
    end
  end

  // Apply, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_running <= 1'b0;
      apply_reading <= 1'b0;
      apply_buffer <= 1'b0;
      read_seen <= 4'h0;
      done_seen <= 4'h0;
    end else if (issue_apply) begin
      apply_running <= 1'b1;
      apply_reading <= 1'b1;
      apply_buffer <= record_buffer[0];
      read_seen <= 4'h0;
      done_seen <= 4'h0;
    end else begin
      if (apply_reading && read_complete) begin
        apply_reading <= 1'b0;
      end else begin
        read_seen <= read_seen | read_done_q;
      end
      if (apply_running && apply_complete) begin
        apply_running <= 1'b0;
      end else begin
        done_seen <= done_seen | apply_done_q;
      end
    end
  end

  // Slice commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_corr_start <= 1'b0;
      seq_apply_start <= 1'b0;
      seq_apply_buffer <= 1'b0;
      seq_apply_angle <= 3'd0;
      seq_apply_last <= 1'b0;
      tile_push <= 1'b0;
    end else begin
      seq_corr_start <= issue_corr;
      seq_apply_start <= issue_apply;
      tile_push <= issue_apply && record_last[0];
      if (issue_apply) begin
        seq_apply_buffer <= record_buffer[0];
        seq_apply_angle <= record_angle[0];
        seq_apply_last <= record_last[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_apply) begin
      tile_push_tag <= record_tile[0];
    end
  end

  // Result claims in output order, one group every eight cycles
  logic [1:0] claim_slice;
  logic [2:0] claim_wait;

  assign group_claim = group_room && res_avail_q[claim_slice] && (claim_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_slice <= 2'd0;
      claim_wait <= 3'd0;
      res_take <= 4'h0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        res_take[slice] <= group_claim && (claim_slice == slice[1:0]);
      end
      if (group_claim) begin
        claim_slice <= claim_slice + 2'd1;
        claim_wait <= 3'd7;
      end else if (claim_wait != 3'd0) begin
        claim_wait <= claim_wait - 3'd1;
      end
    end
  end

  // Performance counters
  logic [15:0] period_count;
  logic        period_started;
  logic [16:0] start_time;
  logic [16:0] port_period;
  logic [15:0] period;
  logic [7:0]  loop_count;
  logic        start_q;
  logic [16:0] time_q;
  logic        period_ready;
  logic [15:0] period_q;

  // The counters run a cycle behind the head, and the largest period is
  // taken a cycle later still, to keep the skid buffer's select and the
  // subtraction out of the comparison.
  always_ff @(posedge clk) begin
    time_q <= head_time;
    period_q <= period;
  end

  // The period runs between the port cycles in which the two first beats
  // were taken; the internal count only detects a period too long to count.
  assign port_period = time_q - start_time;
  assign period = ((period_count == 16'hFFFF) || port_period[16]) ? 16'hFFFF : port_period[15:0];

  always_ff @(posedge clk) begin
    if (start_q) begin
      start_time <= time_q;
    end
  end

  // The counters count registered pulses: the tile's end comes from the
  // output buffer at the far end of the spine, and the abandon from the tag
  // check through the skid buffer's head.
  logic tile_sent_q;
  logic abandon_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_sent_q <= 1'b0;
      abandon_q <= 1'b0;
    end else begin
      tile_sent_q <= tile_sent;
      abandon_q <= abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles <= 16'd0;
      abandoned <= 16'd0;
      angle_last <= 16'd0;
      angle_max <= 16'd0;
      period_count <= 16'd0;
      period_started <= 1'b0;
      start_q <= 1'b0;
      period_ready <= 1'b0;
      loop_last <= 8'd0;
      loop_max <= 8'd0;
      loop_count <= 8'd0;
    end else begin
      if (tile_sent_q) begin
        tiles <= tiles + 16'd1;
      end
      if (abandon_q) begin
        abandoned <= abandoned + 16'd1;
      end

      start_q <= stream_start;
      period_ready <= start_q && period_started;
      if (start_q) begin
        period_count <= 16'd1;
        period_started <= 1'b1;
      end else if (period_count != 16'hFFFF) begin
        period_count <= period_count + 16'd1;
      end
      if (period_ready) begin
        angle_last <= period_q;
        if (period_q > angle_max) begin
          angle_max <= period_q;
        end
      end

      // Counted from the slices' output registers, one cycle before the top's
      // input register, to the slices' correction registers, two cycles after
      // the top's output register.
      if (loop_last_in) begin
        loop_count <= 8'd4;
      end else if (loop_count != 8'hFF) begin
        loop_count <= loop_count + 8'd1;
      end
      if (loop_last_out) begin
        loop_last <= loop_count;
        if (loop_count > loop_max) begin
          loop_max <= loop_count;
        end
      end
    end
  end

endmodule
