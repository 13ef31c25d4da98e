// Smoothing and normalisation of the region sums, one region a cycle. The four
// slices present region r in the same cycle. The 1-2-1 filter reduces its
// three terms to two and adds them over two stages, low half first.
// Normalising is one arithmetic shift of the sum with sixteen zeros appended,
// by the bit length of the larger part. A vector with x < 0 leaves with its
// half-turn flag set, and the CORDIC negates it as it enters.
module mce_combine (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    smooth,
  input  logic [3:0]              corr_valid,
  input  logic [1:0]              corr_region,
  input  logic [3:0][39:0]        corr_i,
  input  logic [3:0][39:0]        corr_q,
  output logic                    last_in,
  output logic                    out_valid,
  output logic [1:0]              out_region,
  output logic [3:0]              out_zero,
  output logic [3:0]              out_half,
  output logic [3:0][17:0]        out_x,
  output logic [3:0][17:0]        out_y
);

  logic              in_valid;
  logic [1:0]        in_region;
  logic [3:0][39:0]  in_i;
  logic [3:0][39:0]  in_q;
  logic              input_clock;

  logic              low_valid;
  logic [1:0]        low_region;
  logic [3:0][20:0]  low_i;
  logic [3:0][20:0]  low_q;
  logic [3:0]        low_carry_i;
  logic [3:0]        low_carry_q;
  logic [3:0][20:0]  high_sum_i;
  logic [3:0][20:0]  high_sum_q;
  logic [3:0][20:0]  high_carry_i;
  logic [3:0][20:0]  high_carry_q;

  logic              sum_valid;
  logic [1:0]        sum_region;
  logic [3:0][41:0]  sum_i;
  logic [3:0][41:0]  sum_q;

  logic              length_valid;
  logic [1:0]        length_region;
  logic [3:0][41:0]  length_i;
  logic [3:0][41:0]  length_q;
  logic [3:0][5:0]   length;

  logic              datapath_clock;
  logic              smooth_q;

  // Local copy of the loop's setting, which holds still for a loop
  always_ff @(posedge clk) begin
    smooth_q <= smooth;
  end

  // Slice port registers
  mce_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (|corr_valid),
    .scan_en   (scan_en),
    .clk_gated (input_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= &corr_valid;
    end
  end

  always_ff @(posedge input_clock) begin
    in_region <= corr_region;
    in_i <= corr_i;
    in_q <= corr_q;
  end

  assign last_in = in_valid && (in_region == 2'd3);

  // Valid and region through the four stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      sum_valid <= 1'b0;
      length_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      low_valid <= in_valid;
      sum_valid <= low_valid;
      length_valid <= sum_valid;
      out_valid <= length_valid;
    end
  end

  mce_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (in_valid || low_valid || sum_valid || length_valid),
    .scan_en   (scan_en),
    .clk_gated (datapath_clock)
  );

  always_ff @(posedge datapath_clock) begin
    low_region <= in_region;
    sum_region <= low_region;
    length_region <= sum_region;
    out_region <= length_region;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    localparam int LEFT = (slice == 0) ? 0 : slice - 1;
    localparam int RIGHT = (slice == 3) ? 3 : slice + 1;

    logic signed [41:0] left_i;
    logic signed [41:0] left_q;
    logic signed [41:0] middle_i;
    logic signed [41:0] middle_q;
    logic signed [41:0] right_i;
    logic signed [41:0] right_q;
    logic signed [41:0] plain_i;
    logic signed [41:0] plain_q;
    logic [41:0]        save_i;
    logic [41:0]        save_q;
    logic [41:0]        keep_i;
    logic [41:0]        keep_q;
    logic [21:0]        bottom_i;
    logic [21:0]        bottom_q;
    logic [41:0]        magnitude;
    logic [41:0]        above;
    logic [41:0]        top;
    logic [5:0]         bits;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [57:0] scaled_i;
    logic signed [57:0] scaled_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // C[s-1] + 2*C[s] + C[s+1]
    assign left_i = 42'(signed'(in_i[LEFT]));
    assign left_q = 42'(signed'(in_q[LEFT]));
    assign middle_i = 42'(signed'(in_i[slice])) <<< 1;
    assign middle_q = 42'(signed'(in_q[slice])) <<< 1;
    assign right_i = 42'(signed'(in_i[RIGHT]));
    assign right_q = 42'(signed'(in_q[RIGHT]));
    assign plain_i = 42'(signed'(in_i[slice]));
    assign plain_q = 42'(signed'(in_q[slice]));

    // Three terms to two, then the 42-bit add split over two stages: the low
    // half and its carry first, the high half next. Without smoothing C[s]
    // passes alone. The select comes after the low adder, so that the
    // smoothing setting's wide fan-out does not sit ahead of the carry chain.
    assign save_i = left_i ^ middle_i ^ right_i;
    assign save_q = left_q ^ middle_q ^ right_q;
    assign keep_i = ((left_i & middle_i) | (left_i & right_i) | (middle_i & right_i)) << 1;
    assign keep_q = ((left_q & middle_q) | (left_q & right_q) | (middle_q & right_q)) << 1;
    assign bottom_i = 22'(save_i[20:0]) + 22'(keep_i[20:0]);
    assign bottom_q = 22'(save_q[20:0]) + 22'(keep_q[20:0]);

    always_ff @(posedge datapath_clock) begin
      if (smooth_q) begin
        low_i[slice] <= bottom_i[20:0];
        low_q[slice] <= bottom_q[20:0];
        low_carry_i[slice] <= bottom_i[21];
        low_carry_q[slice] <= bottom_q[21];
        high_sum_i[slice] <= save_i[41:21];
        high_sum_q[slice] <= save_q[41:21];
        high_carry_i[slice] <= keep_i[41:21];
        high_carry_q[slice] <= keep_q[41:21];
      end else begin
        low_i[slice] <= plain_i[20:0];
        low_q[slice] <= plain_q[20:0];
        low_carry_i[slice] <= 1'b0;
        low_carry_q[slice] <= 1'b0;
        high_sum_i[slice] <= plain_i[41:21];
        high_sum_q[slice] <= plain_q[41:21];
        high_carry_i[slice] <= 21'd0;
        high_carry_q[slice] <= 21'd0;
      end
    end

    always_ff @(posedge datapath_clock) begin
      sum_i[slice] <= {high_sum_i[slice] + high_carry_i[slice] + 21'(low_carry_i[slice]), low_i[slice]};
      sum_q[slice] <= {high_sum_q[slice] + high_carry_q[slice] + 21'(low_carry_q[slice]), low_q[slice]};
    end

    // Bit length of the larger part, from the OR of both parts without signs.
    // A prefix OR from the top marks every bit at or below the highest one,
    // and the highest one's position plus one is encoded bit by bit.
    assign magnitude = (sum_i[slice] ^ {42{sum_i[slice][41]}}) | (sum_q[slice] ^ {42{sum_q[slice][41]}});

    always_comb begin
      above = magnitude;
      for (int span = 1; span < 42; span = span * 2) begin
        for (int bit_index = 0; bit_index + span < 42; bit_index++) begin
          above[bit_index] = above[bit_index] | above[bit_index + span];
        end
      end
    end

    assign top = above & ~{1'b0, above[41:1]};

    for (genvar digit = 0; digit < 6; digit++) begin : g_bits
      logic [41:0] weight;

      for (genvar bit_index = 0; bit_index < 42; bit_index++) begin : g_weight
        assign weight[bit_index] = 1'(((bit_index + 1) >> digit) & 1);
      end

      assign bits[digit] = |(top & weight);
    end

    always_ff @(posedge datapath_clock) begin
      length_i[slice] <= sum_i[slice];
      length_q[slice] <= sum_q[slice];
      length[slice] <= bits;
    end

    // Shift right by length - 16, or left by 16 - length
    assign scaled_i = signed'({length_i[slice], 16'h0000}) >>> length[slice];
    assign scaled_q = signed'({length_q[slice], 16'h0000}) >>> length[slice];

    always_ff @(posedge datapath_clock) begin
      out_half[slice] <= scaled_i[16];
      out_x[slice] <= 18'(signed'(scaled_i[16:0]));
      out_y[slice] <= 18'(signed'(scaled_q[16:0]));
      out_zero[slice] <= (length_i[slice] == 42'd0) && (length_q[slice] == 42'd0);
    end
  end

endmodule
