// Apply of one angle: interpolate, rotate, accumulate, update the reference,
// and on the last angle scale the sums into the result FIFO. Every beat is
// issued as two items on consecutive cycles, which read input buffer words A
// and B, the two words that hold samples 4g+shift to 4g+shift+4. From
// interpolation on, each item carries two of the four samples, so every
// multiplier serves both halves of a beat. All latencies are fixed, and the
// accumulator port reads on one cycle parity and writes on the other.
module mce_slice_apply (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic              start_buffer,
  input  logic [2:0]        start_angle,
  input  logic              start_last,

  input  logic [3:0][7:0]   correction_shift,
  input  logic [3:0][7:0]   correction_frac,
  input  logic [3:0][15:0]  correction_cos,
  input  logic [3:0][15:0]  correction_sin,

  output logic              read_enable,
  output logic              read_buffer,
  output logic [7:0]        read_address,
  input  logic [127:0]      buffer_0_read_data,
  input  logic [127:0]      buffer_1_read_data,

  output logic              acc_enable,
  output logic              acc_write,
  output logic [7:0]        acc_address,
  output logic [127:0]      acc_i_write_data,
  output logic [127:0]      acc_q_write_data,
  input  logic [127:0]      acc_i_read_data,
  input  logic [127:0]      acc_q_read_data,

  output logic              reference_valid,
  output logic [4:0]        reference_group,
  output logic [255:0]      reference_word,
  input  logic              reference_grant,

  input  logic              res_take,
  output logic              res_avail,
  output logic              res_valid,
  output logic [127:0]      res_data,

  output logic              read_done,
  output logic              done
);

  localparam logic [15:0] UNIT_COS = 16'd16384;

  // R[n] for n = k+1 angles
  function automatic logic [16:0] mean_scale(input logic [2:0] angle);
    case (angle)
      3'd0:    return 17'd65536;
      3'd1:    return 17'd32768;
      3'd2:    return 17'd21845;
      3'd3:    return 17'd16384;
      3'd4:    return 17'd13107;
      3'd5:    return 17'd10923;
      3'd6:    return 17'd9362;
      default: return 17'd8192;
    endcase
  endfunction

  // ceil(log2(k+1)) + 1
  function automatic logic [2:0] reference_shift(input logic [2:0] angle);
    case (angle)
      3'd0:    return 3'd1;
      3'd1:    return 3'd2;
      3'd2:    return 3'd3;
      3'd3:    return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7fff;
    end
    if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // radix-4 Booth digits {negative, two, one} of a signed value, digit 0 lowest
  function automatic logic [26:0] booth(input logic signed [17:0] value);
    logic [18:0] padded;
    logic [2:0]  triple;
    logic [26:0] digits;
    padded = {value, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      triple = padded[2*digit +: 3];
      digits[3*digit] = triple[1] ^ triple[0];
      digits[3*digit+1] = (triple == 3'b011) || (triple == 3'b100);
      digits[3*digit+2] = triple[2];
    end
    return digits;
  endfunction

  // settings of the running apply
  logic        issuing;
  logic        draining;
  logic        buffer_select;
  logic        first_angle;
  logic        last_angle;
  logic [26:0] scale_digits;
  logic [2:0]  reference_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_select <= 1'b0;
      first_angle <= 1'b0;
      last_angle <= 1'b0;
      scale_digits <= '0;
      reference_bits <= '0;
    end else if (start) begin
      buffer_select <= start_buffer;
      first_angle <= (start_angle == 3'd0);
      last_angle <= start_last;
      scale_digits <= booth(18'(mean_scale(start_angle)));
      reference_bits <= reference_shift(start_angle);
    end
  end

  // issue, two items a beat
  logic       issue_valid;
  logic       issue_half;
  logic [7:0] issue_beat;
  logic [3:0] credit;
  logic       room;

  assign room = !last_angle || (credit < 4'd8);
  assign issue_valid = issuing && (issue_half || room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_half <= 1'b0;
      issue_beat <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_half <= 1'b0;
      issue_beat <= '0;
    end else if (issue_valid) begin
      issue_half <= !issue_half;
      if (issue_half) begin
        issue_beat <= issue_beat + 8'd1;
        issuing <= (issue_beat != 8'd255);
      end
    end
  end

  // input buffer read: word A on the first item, word B on the second
  logic signed [7:0] issue_shift;
  logic signed [9:0] issue_base;
  logic signed [9:0] issue_floor;
  logic signed [9:0] issue_word;
  logic [4:0]        issue_word_clamped;

  assign issue_shift = first_angle ? 8'sd0 : $signed(correction_shift[issue_beat[7:6]]);
  assign issue_base = 10'({issue_beat[7:3], 2'b00}) + 10'(issue_shift);
  assign issue_floor = issue_base >>> 2;
  assign issue_word = issue_floor + $signed(10'(issue_half));

  always_comb begin
    if (issue_word < 10'sd0) begin
      issue_word_clamped = 5'd0;
    end else if (issue_word > 10'sd31) begin
      issue_word_clamped = 5'd31;
    end else begin
      issue_word_clamped = issue_word[4:0];
    end
  end

  assign read_enable = issue_valid;
  assign read_buffer = buffer_select;
  assign read_address = {issue_word_clamped, issue_beat[2:0]};

  // item control: stage k holds the item issued k cycles ago
  logic [11:1] stage_valid;
  logic [11:1] stage_half;
  logic [7:0]  stage_beat [1:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_half <= {stage_half[10:1], issue_half};
    stage_beat[1] <= issue_beat;
    for (int stage = 2; stage <= 10; stage++) begin
      stage_beat[stage] <= stage_beat[stage-1];
    end
  end

  assign read_done = stage_valid[2] && stage_half[2] && (stage_beat[2] == 8'd255);

  // stage 2: window index of the five samples, clamped to the line
  logic signed [7:0] window_shift;
  logic signed [9:0] window_base;
  logic signed [9:0] window_floor;
  logic [4:0]        window_word;
  logic [4:0][2:0]   window_index;
  logic [3:0][2:0]   window_index_q;

  assign window_shift = first_angle ? 8'sd0 : $signed(correction_shift[stage_beat[2][7:6]]);
  assign window_base = 10'({stage_beat[2][7:3], 2'b00}) + 10'(window_shift);
  assign window_floor = window_base >>> 2;

  always_comb begin
    if (window_floor < 10'sd0) begin
      window_word = 5'd0;
    end else if (window_floor > 10'sd31) begin
      window_word = 5'd31;
    end else begin
      window_word = window_floor[4:0];
    end
  end

  for (genvar tap = 0; tap < 5; tap++) begin : g_tap
    logic signed [9:0] position;
    logic [6:0]        position_clamped;

    assign position = window_base + 10'(tap);

    always_comb begin
      if (position < 10'sd0) begin
        position_clamped = 7'd0;
      end else if (position > 10'sd127) begin
        position_clamped = 7'd127;
      end else begin
        position_clamped = position[6:0];
      end
    end

    assign window_index[tap] = 3'(position_clamped - {window_word, 2'b00});
  end

  // Neighbouring taps read the same sample only where the line is clamped;
  // otherwise the right tap is the next sample.
  logic [3:0] window_flat;
  logic [3:0] window_flat_q;

  for (genvar tap = 0; tap < 4; tap++) begin : g_flat
    assign window_flat[tap] = (window_index[tap+1] == window_index[tap]);
  end

  always_ff @(posedge clk) begin
    window_index_q <= window_index[3:0];
    window_flat_q <= window_flat;
  end

  // stage 3: buffer word registered, samples picked and differenced
  logic         word_clock;
  logic [127:0] word_b;
  logic [127:0] word_a;

  mce_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .clk_gated (word_clock)
  );

  // The buffer is picked ahead of the capture register. buffer_select is set
  // at the start and holds still through the read, so this path is the macro
  // read and one multiplexer.
  always_ff @(posedge word_clock) begin
    word_b <= buffer_select ? buffer_1_read_data : buffer_0_read_data;
  end

  always_ff @(posedge clk) begin
    word_a <= word_b;
  end

  // Differences of neighbouring samples are formed before the pick, so the
  // subtractors do not wait for the window index.
  logic [255:0]     window;
  logic [7:0][33:0] neighbour_step;
  logic [3:0][31:0] start_sample;
  logic [3:0][33:0] sample_step;

  assign window = {word_b, word_a};

  for (genvar sample = 0; sample < 7; sample++) begin : g_neighbour
    logic [31:0] left;
    logic [31:0] right;

    assign left = window[32*sample +: 32];
    assign right = window[32*(sample+1) +: 32];
    assign neighbour_step[sample][16:0] = 17'($signed(right[15:0])) - 17'($signed(left[15:0]));
    assign neighbour_step[sample][33:17] = 17'($signed(right[31:16])) - 17'($signed(left[31:16]));
  end

  assign neighbour_step[7] = '0;

  for (genvar sample = 0; sample < 4; sample++) begin : g_sample
    assign start_sample[sample] = window[32*window_index_q[sample] +: 32];
    assign sample_step[sample] = window_flat_q[sample] ? 34'd0 : neighbour_step[window_index_q[sample]];
  end

  // The first item of a beat takes samples 0 and 1 straight from the window,
  // and the second item takes samples 2 and 3 from the later registers a cycle
  // on, so that the multipliers of stage 5 see no half-beat select.
  logic             window_whole;
  logic             later_due;
  logic             item_clock;
  logic             later_clock;
  logic [1:0][31:0] item_start;
  logic [1:0][33:0] item_step;
  logic [1:0][31:0] later_start;
  logic [1:0][33:0] later_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_whole <= 1'b0;
      later_due <= 1'b0;
    end else begin
      window_whole <= stage_valid[2] && stage_half[2];
      later_due <= window_whole;
    end
  end

  mce_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (window_whole || later_due),
    .scan_en   (scan_en),
    .clk_gated (item_clock)
  );

  mce_clock_gate u_later_gate (
    .clk       (clk),
    .enable    (window_whole),
    .scan_en   (scan_en),
    .clk_gated (later_clock)
  );

  always_ff @(posedge item_clock) begin
    if (window_whole) begin
      item_start <= start_sample[1:0];
      item_step <= sample_step[1:0];
    end else begin
      item_start <= later_start;
      item_step <= later_step;
    end
  end

  always_ff @(posedge later_clock) begin
    later_start <= start_sample[3:2];
    later_step <= sample_step[3:2];
  end

  // Coefficients are looked up and Booth recoded one stage ahead of their
  // multipliers, which is safe because the corrections never change while an
  // apply runs.
  logic [8:0]  frac;
  logic [15:0] cosine;
  logic [15:0] sine;

  always_comb begin
    if (first_angle) begin
      frac = '0;
      cosine = UNIT_COS;
      sine = '0;
    end else begin
      frac = {1'b0, correction_frac[stage_beat[4][7:6]]};
      cosine = correction_cos[stage_beat[5][7:6]];
      sine = correction_sin[stage_beat[5][7:6]];
    end
  end

  // The stored word arrives while the first item is at stage 7 and must
  // serve both items at stage 8, so it is loaded once and held for two cycles.
  logic        acc_read_clock;
  logic [95:0] acc_i_q;
  logic [95:0] acc_q_q;

  mce_clock_gate u_acc_read_gate (
    .clk       (clk),
    .enable    (stage_valid[7] && !stage_half[7] && !first_angle),
    .scan_en   (scan_en),
    .clk_gated (acc_read_clock)
  );

  always_ff @(posedge acc_read_clock) begin
    acc_i_q <= acc_i_read_data[95:0];
    acc_q_q <= acc_q_read_data[95:0];
  end

  logic scale_clock;

  mce_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (stage_valid[9] && last_angle),
    .scan_en   (scan_en),
    .clk_gated (scale_clock)
  );

  logic result_clock;

  mce_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage_valid[10] && last_angle),
    .scan_en   (scan_en),
    .clk_gated (result_clock)
  );

  // two samples of the half-beat, I and Q as parts 0 and 1
  logic [1:0][47:0] sum_q;
  logic [63:0]      result_half;
  logic [63:0]      result_half_q;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair

    // Every multiplier and the accumulate select of each pair have their own
    // copies of the digits and selects, to keep the fan-out off these stages.
    logic [23:0] cosine_i_digits;
    logic [23:0] sine_i_digits;
    logic [23:0] cosine_q_digits;
    logic [23:0] sine_q_digits;
    logic        stored_zero;
    logic        stored_upper;

    (* keep *)
    always_ff @(posedge clk) begin
      cosine_i_digits <= 24'(booth(18'($signed(cosine))));
      sine_i_digits <= 24'(booth(18'($signed(sine))));
    end

    (* keep *)
    always_ff @(posedge clk) begin
      cosine_q_digits <= 24'(booth(18'($signed(cosine))));
      sine_q_digits <= 24'(booth(18'($signed(sine))));
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_zero <= 1'b0;
      end else if (start) begin
        stored_zero <= (start_angle == 3'd0);
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      stored_upper <= stage_half[7];
    end

    // stage 5: interpolation, x0*256 + (x1-x0)*frac equals x0*(256-frac) + x1*frac
    logic [31:0] left_word;
    logic [33:0] step_word;
    logic [31:0] interpolated;

    assign left_word = item_start[pair];
    assign step_word = item_step[pair];

    for (genvar part = 0; part < 2; part++) begin : g_interpolate
      logic [14:0] frac_digits;
      logic [26:0] blend_sum;
      logic [26:0] blend_carry;
      logic [26:0] blend;

      (* keep *)
      always_ff @(posedge clk) begin
        frac_digits <= 15'(booth(18'(frac)));
      end

      mce_slice_multiply #(
        .TERMS   (1),
        .A_BITS  (17),
        .B_BITS  (9),
        .WIDTH   (27),
        .RECODED (1'b1)
      ) u_multiply (
        .multiplicand (step_word[17*part +: 17]),
        .multiplier   (frac_digits),
        .addend       ((27'($signed(left_word[16*part +: 16])) <<< 8) + 27'd128),
        .sum          (blend_sum),
        .carry        (blend_carry)
      );

      assign blend = blend_sum + blend_carry;
      assign interpolated[16*part +: 16] = 16'($signed(blend) >>> 8);
    end

    logic [15:0] value_i;
    logic [15:0] value_q;

    always_ff @(posedge clk) begin
      {value_q, value_i} <= interpolated;
    end

    // stage 6: vI*cos + vQ*sin and vQ*cos - vI*sin in carry-save form
    logic [33:0] rotated_i_sum;
    logic [33:0] rotated_i_carry;
    logic [33:0] rotated_q_sum;
    logic [33:0] rotated_q_carry;
    logic [33:0] rotated_i_sum_q;
    logic [33:0] rotated_i_carry_q;
    logic [33:0] rotated_q_sum_q;
    logic [33:0] rotated_q_carry_q;

    mce_slice_multiply #(
      .TERMS   (2),
      .A_BITS  (16),
      .B_BITS  (16),
      .WIDTH   (34),
      .RECODED (1'b1)
    ) u_rotate_i (
      .multiplicand ({value_q, value_i}),
      .multiplier   ({sine_i_digits, cosine_i_digits}),
      .addend       (34'd8192),
      .sum          (rotated_i_sum),
      .carry        (rotated_i_carry)
    );

    mce_slice_multiply #(
      .TERMS   (2),
      .A_BITS  (16),
      .B_BITS  (16),
      .WIDTH   (34),
      .NEGATE  (2'b10),
      .RECODED (1'b1)
    ) u_rotate_q (
      .multiplicand ({value_i, value_q}),
      .multiplier   ({sine_q_digits, cosine_q_digits}),
      .addend       (34'd8192),
      .sum          (rotated_q_sum),
      .carry        (rotated_q_carry)
    );

    always_ff @(posedge clk) begin
      rotated_i_sum_q <= rotated_i_sum;
      rotated_i_carry_q <= rotated_i_carry;
      rotated_q_sum_q <= rotated_q_sum;
      rotated_q_carry_q <= rotated_q_carry;
    end

    // stage 7: rounded rotation
    logic [33:0]        rounded_i;
    logic [33:0]        rounded_q;
    logic signed [18:0] rotated_i;
    logic signed [18:0] rotated_q;

    assign rounded_i = rotated_i_sum_q + rotated_i_carry_q;
    assign rounded_q = rotated_q_sum_q + rotated_q_carry_q;

    always_ff @(posedge clk) begin
      rotated_i <= 19'($signed(rounded_i) >>> 14);
      rotated_q <= 19'($signed(rounded_q) >>> 14);
    end

    // stage 8: accumulate, with no stored term on angle 0
    logic signed [23:0] stored_i;
    logic signed [23:0] stored_q;

    always_comb begin
      if (stored_zero) begin
        stored_i = '0;
        stored_q = '0;
      end else if (stored_upper) begin
        stored_i = $signed(acc_i_q[24*(pair+2) +: 24]);
        stored_q = $signed(acc_q_q[24*(pair+2) +: 24]);
      end else begin
        stored_i = $signed(acc_i_q[24*pair +: 24]);
        stored_q = $signed(acc_q_q[24*pair +: 24]);
      end
    end

    always_ff @(posedge clk) begin
      sum_q[pair][23:0] <= 24'(stored_i + 24'(rotated_i));
      sum_q[pair][47:24] <= 24'(stored_q + 24'(rotated_q));
    end

    for (genvar part = 0; part < 2; part++) begin : g_scale

      // stage 9: a*R + 32768 in carry-save form
      logic [41:0] scaled_sum;
      logic [41:0] scaled_carry;
      logic [41:0] scaled_sum_q;
      logic [41:0] scaled_carry_q;

      mce_slice_multiply #(
        .TERMS   (1),
        .A_BITS  (24),
        .B_BITS  (18),
        .WIDTH   (42),
        .RECODED (1'b1)
      ) u_multiply (
        .multiplicand (sum_q[pair][24*part +: 24]),
        .multiplier   (scale_digits),
        .addend       (42'd32768),
        .sum          (scaled_sum),
        .carry        (scaled_carry)
      );

      always_ff @(posedge scale_clock) begin
        scaled_sum_q <= scaled_sum;
        scaled_carry_q <= scaled_carry;
      end

      // stage 10: rounded, saturated result
      logic [41:0] product;

      assign product = scaled_sum_q + scaled_carry_q;
      assign result_half[32*pair+16*part +: 16] = saturate(32'($signed(product) >>> 16));
    end
  end

  // stage 11: result register ahead of the FIFO
  always_ff @(posedge result_clock) begin
    result_half_q <= result_half;
  end

  // accumulator port: read for stage 5 items, write for stage 9 items
  logic acc_read_now;
  logic acc_write_now;

  assign acc_read_now = stage_valid[5] && !stage_half[5] && !first_angle;
  assign acc_write_now = stage_valid[9] && stage_half[9] && !last_angle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
    end else begin
      acc_enable <= acc_read_now || acc_write_now;
      acc_write <= acc_write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_write_now) begin
      acc_address <= stage_beat[9];
    end else begin
      acc_address <= stage_beat[5];
    end
  end

  // stage 9: write-back word, assembled in the port's own data register
  logic        write_low_clock;
  logic        write_high_clock;
  logic [47:0] acc_i_low;
  logic [47:0] acc_q_low;
  logic [47:0] acc_i_high;
  logic [47:0] acc_q_high;

  mce_clock_gate u_write_low_gate (
    .clk       (clk),
    .enable    (stage_valid[9] && !stage_half[9] && !last_angle),
    .scan_en   (scan_en),
    .clk_gated (write_low_clock)
  );

  mce_clock_gate u_write_high_gate (
    .clk       (clk),
    .enable    (stage_valid[9] && stage_half[9] && !last_angle),
    .scan_en   (scan_en),
    .clk_gated (write_high_clock)
  );

  always_ff @(posedge write_low_clock) begin
    acc_i_low <= {sum_q[1][23:0], sum_q[0][23:0]};
    acc_q_low <= {sum_q[1][47:24], sum_q[0][47:24]};
  end

  always_ff @(posedge write_high_clock) begin
    acc_i_high <= {sum_q[1][23:0], sum_q[0][23:0]};
    acc_q_high <= {sum_q[1][47:24], sum_q[0][47:24]};
  end

  assign acc_i_write_data = {32'd0, acc_i_high, acc_i_low};
  assign acc_q_write_data = {32'd0, acc_q_high, acc_q_low};

  // stage 9: decimated sum of the beat, half by half
  logic signed [24:0] partial_i;
  logic signed [24:0] partial_q;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;
  logic signed [23:0] mean_i;
  logic signed [23:0] mean_q;

  assign total_i = 26'(partial_i) + 26'($signed(sum_q[0][23:0])) + 26'($signed(sum_q[1][23:0])) + 26'sd2;
  assign total_q = 26'(partial_q) + 26'($signed(sum_q[0][47:24])) + 26'($signed(sum_q[1][47:24])) + 26'sd2;

  always_ff @(posedge clk) begin
    partial_i <= 25'($signed(sum_q[0][23:0])) + 25'($signed(sum_q[1][23:0]));
    partial_q <= 25'($signed(sum_q[0][47:24])) + 25'($signed(sum_q[1][47:24]));
    mean_i <= 24'(total_i >>> 2);
    mean_q <= 24'(total_q >>> 2);
  end

  // stage 10: reference sample of the beat, one line of the reference word
  logic        reference_set;
  logic [31:0] reference_sample;

  assign reference_set = stage_valid[10] && stage_half[10] && !last_angle && (stage_beat[10][2:0] == 3'd7);
  assign reference_sample = {saturate(32'(mean_q >>> reference_bits)), saturate(32'(mean_i >>> reference_bits))};

  for (genvar line = 0; line < 8; line++) begin : g_reference
    logic        line_clock;
    logic [31:0] line_sample;

    mce_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[10] && stage_half[10] && !last_angle && (stage_beat[10][2:0] == 3'(line))),
      .scan_en   (scan_en),
      .clk_gated (line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_sample <= reference_sample;
    end

    assign reference_word[32*line +: 32] = line_sample;
  end

  // The arbiter holds a reference write for at most one cycle behind a
  // decimated write, and the next beat reaches line 0 two cycles after line
  // 7, so the word is still whole when it is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
    end else if (reference_set) begin
      reference_valid <= 1'b1;
    end else if (reference_grant) begin
      reference_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reference_set) begin
      reference_group <= stage_beat[10][7:3];
    end
  end

  // result FIFO, written half a beat at a time
  logic       fifo_write;
  logic       fifo_complete;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] unclaimed;
  logic [3:0] unclaimed_next;
  logic [2:0] send_left;
  logic       take_q;
  logic       sending;

  assign fifo_write = stage_valid[11] && last_angle;
  assign fifo_complete = fifo_write && stage_half[11];
  assign sending = take_q || (send_left != 3'd0);

  logic [7:0][127:0] fifo_data;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        half_clock;
      logic [63:0] stored;

      mce_clock_gate u_gate (
        .clk       (clk),
        .enable    (fifo_write && (write_pointer == 3'(entry)) && (stage_half[11] == 1'(half))),
        .scan_en   (scan_en),
        .clk_gated (half_clock)
      );

      always_ff @(posedge half_clock) begin
        stored <= result_half_q;
      end

      assign fifo_data[entry][64*half +: 64] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= res_take;
    end
  end

  assign unclaimed_next = unclaimed + 4'(fifo_complete) - (take_q ? 4'd8 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      unclaimed <= '0;
      send_left <= '0;
      credit <= '0;
      res_avail <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(fifo_complete);
      read_pointer <= read_pointer + 3'(sending);
      unclaimed <= unclaimed_next;
      if (take_q) begin
        send_left <= 3'd7;
      end else if (send_left != 3'd0) begin
        send_left <= send_left - 3'd1;
      end
      credit <= credit + 4'(issue_valid && !issue_half && last_angle) - 4'(sending);
      res_avail <= (unclaimed_next >= 4'd8);
      res_valid <= sending;
    end
  end

  logic send_clock;

  mce_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (sending),
    .scan_en   (scan_en),
    .clk_gated (send_clock)
  );

  always_ff @(posedge send_clock) begin
    res_data <= fifo_data[read_pointer];
  end

  // end of the apply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (issue_valid && issue_half && (issue_beat == 8'd255)) begin
      draining <= 1'b1;
    end else if (done) begin
      draining <= 1'b0;
    end
  end

  assign done = draining && (stage_valid == '0) && !reference_valid;

endmodule
