// Output buffer: an eight-slot register FIFO in front of out_data with a
// 256-beat overflow memory behind it. A beat from the slices goes straight to
// the FIFO only while the memory is empty and no memory read is in flight,
// otherwise it is written to the memory. A memory read reserves its FIFO slot
// when it is issued, so beats keep their order across the four-cycle read.
// Writes win the single memory port because arriving beats cannot wait.
module mce_out_buffer
  import mce_pkg::BEATS_PER_ANGLE;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,
  input  logic [3:0]         res_valid,
  input  logic [3:0][127:0]  res_data,
  input  logic               group_claim,
  output logic               group_room,
  input  logic               tile_push,
  input  logic [7:0]         tile_push_tag,
  output logic               tile_sent,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [127:0]       out_data,
  output logic [7:0]         out_tile,
  output logic               out_last
);

  localparam int SLOTS = 8;
  localparam int DEPTH = 256;

  // Slice port registers
  logic [3:0]         result_valid;
  logic [3:0][127:0]  result_data;
  logic               arrive_valid;
  logic [127:0]       arrive_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 4'h0;
    end else begin
      result_valid <= res_valid;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic result_clock;

    mce_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (res_valid[slice]),
      .scan_en   (scan_en),
      .clk_gated (result_clock)
    );

    logic [127:0] held;

    always_ff @(posedge result_clock) begin
      held <= res_data[slice];
    end

    assign result_data[slice] = held;
  end

  // Claims are eight cycles apart, so at most one slice sends at a time
  always_comb begin
    arrive_data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      arrive_data = arrive_data | (result_data[slice] & {128{result_valid[slice]}});
    end
  end

  assign arrive_valid = |result_valid;

  // FIFO and memory occupancy
  logic [127:0] slot_data [SLOTS];
  logic [7:0]   slot_full;
  logic [2:0]   alloc_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   alloc_count;
  logic [8:0]   stored;
  logic [7:0]   write_address;
  logic [7:0]   read_address;

  logic         out_valid_q;
  logic         last_q;
  logic         read_sent;
  logic         read_done;
  logic         read_valid;
  logic         to_fifo;
  logic         to_memory;
  logic         read_issue;
  logic         load;

  assign to_fifo = arrive_valid && (stored == 9'd0) && !read_sent && !read_done && !read_valid && (alloc_count != 4'd8);
  assign to_memory = arrive_valid && !to_fifo;
  assign read_issue = (stored != 9'd0) && !to_memory && (alloc_count != 4'd8);
  // The port is shut from the assertion of the core reset, which reaches this
  // logic only through the reset stages, until this logic is out of reset, so
  // no beat leaves in between.
  logic port_open;
  logic ready;

  assign port_open = port_rst_n && rst_n;
  assign ready = out_ready && port_open;
  assign load = slot_full[read_pointer] && (!out_valid_q || ready);

  // Memory port registers and read pipeline
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;
  logic         write_clock;

  logic [2:0]   read_slot [3];
  logic [127:0] read_data;
  logic         read_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_sent <= 1'b0;
      read_done <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      memory_enable <= to_memory || read_issue;
      memory_write <= to_memory;
      read_sent <= read_issue;
      read_done <= read_sent;
      read_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= to_memory ? write_address : read_address;
    read_slot[0] <= alloc_pointer;
    read_slot[1] <= read_slot[0];
    read_slot[2] <= read_slot[1];
  end

  mce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (to_memory),
    .scan_en   (scan_en),
    .clk_gated (write_clock)
  );

  always_ff @(posedge write_clock) begin
    memory_write_data <= arrive_data;
  end

  mce_sram_256x64 u_overflow_lo (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[63:0]),
    .read_data  (memory_read_data[63:0])
  );

  mce_sram_256x64 u_overflow_hi (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[127:64]),
    .read_data  (memory_read_data[127:64])
  );

  mce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .clk_gated (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= memory_read_data;
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 3'd0;
      read_pointer <= 3'd0;
      alloc_count <= 4'd0;
      stored <= 9'd0;
      write_address <= 8'd0;
      read_address <= 8'd0;
    end else begin
      if (to_fifo || read_issue) begin
        alloc_pointer <= alloc_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      alloc_count <= alloc_count + {3'd0, to_fifo || read_issue} - {3'd0, load};
      stored <= stored + {8'd0, to_memory} - {8'd0, read_issue};
      if (to_memory) begin
        write_address <= write_address + 8'd1;
      end
      if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // FIFO slots, filled by an arriving beat or by a memory read
  logic [127:0] slot_input;

  assign slot_input = read_valid ? read_data : arrive_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_fifo
    logic fill;
    logic slot_clock;
    logic [127:0] held;

    assign fill = (to_fifo && (alloc_pointer == slot)) || (read_valid && (read_slot[2] == slot));

    mce_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (fill),
      .scan_en   (scan_en),
      .clk_gated (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      held <= slot_input;
    end

    assign slot_data[slot] = held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full[slot] <= 1'b0;
      end else if (fill) begin
        slot_full[slot] <= 1'b1;
      end else if (load && (read_pointer == slot)) begin
        slot_full[slot] <= 1'b0;
      end
    end
  end

  // Tile tags, pushed when a last apply starts
  logic [7:0] tile_tags [2];
  logic       tile_head;
  logic       tile_tail;
  logic [9:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_head <= 1'b0;
      tile_tail <= 1'b0;
    end else begin
      if (tile_push) begin
        tile_tail <= !tile_tail;
      end
      if (load && (beat_count == 10'(BEATS_PER_ANGLE - 1))) begin
        tile_head <= !tile_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_tags[tile_tail] <= tile_push_tag;
    end
  end

  // Output registers
  logic out_clock;

  mce_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .clk_gated (out_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      beat_count <= 10'd0;
      tile_sent <= 1'b0;
    end else begin
      if (load) begin
        out_valid_q <= 1'b1;
        beat_count <= beat_count + 10'd1;
      end else if (ready) begin
        out_valid_q <= 1'b0;
      end
      tile_sent <= out_valid_q && ready && last_q;
    end
  end

  always_ff @(posedge out_clock) begin
    out_data <= slot_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tile <= 8'd0;
      last_q <= 1'b0;
    end else if (load) begin
      out_tile <= tile_tags[tile_head];
      last_q <= (beat_count == 10'(BEATS_PER_ANGLE - 1));
    end
  end

  assign out_valid = out_valid_q && port_open;
  assign out_last = last_q && port_open;

  // Room for a group once every claimed beat is counted. While the memory holds
  // beats, claims wait unless the FIFO is full, so that the single port serves
  // the reads. Groups claimed while the FIFO was full still take the port
  // first after out_ready rises, which can pause the output for 9 cycles.
  logic [8:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 9'd0;
      group_room <= 1'b0;
    end else begin
      reserved <= reserved + (group_claim ? 9'd8 : 9'd0) - {8'd0, out_valid_q && ready};
      group_room <= (reserved <= 9'(DEPTH - 8)) && ((stored == 9'd0) || (&slot_full));
    end
  end

endmodule
