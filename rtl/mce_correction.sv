// Corrections for the slices: shift and fraction from the phase times the gain,
// cos and sin rounded from the CORDIC's rotation. The product is formed in
// carry-save form in one stage and added in the next two, and the displacement and
// the phase's fold and zero flags are kept by region until the rotation of that
// region arrives. All four slices are served in the same cycle.
module mce_correction (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              correct,
  input  logic [15:0]       gain,
  input  logic              phase_valid,
  input  logic [1:0]        phase_region,
  input  logic [3:0][15:0]  phase,
  input  logic              rotation_next_valid,
  input  logic [1:0]        rotation_next_region,
  input  logic              rotation_valid,
  input  logic [1:0]        rotation_region,
  input  logic [3:0][19:0]  rotation_x,
  input  logic [3:0][19:0]  rotation_y,
  output logic              last_out,
  output logic [3:0]        disp_valid,
  output logic [3:0][1:0]   disp_region,
  output logic [3:0][7:0]   disp_shift,
  output logic [3:0][7:0]   disp_frac,
  output logic [3:0][15:0]  disp_cos,
  output logic [3:0][15:0]  disp_sin
);

  localparam logic signed [15:0] UNITY = 16'sd16384;

  // radix-4 Booth digits {negative, two, one} of a signed value, digit 0 lowest
  function automatic logic [23:0] booth(input logic signed [15:0] value);
    logic [16:0] padded;
    logic [2:0]  triple;
    logic [23:0] digits;
    padded = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      triple = padded[2*digit +: 3];
      digits[3*digit] = triple[1] ^ triple[0];
      digits[3*digit+1] = (triple == 3'b011) || (triple == 3'b100);
      digits[3*digit+2] = triple[2];
    end
    return digits;
  endfunction

  logic [3:1] busy;
  logic       datapath_clock;
  logic       early_clock;
  logic       port_clock;
  logic       correct_q;
  logic [1:0] region [3];

  // Local copy of the loop's setting, which holds still for a loop
  always_ff @(posedge clk) begin
    correct_q <= correct;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[2:1], phase_valid};
    end
  end

  mce_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (phase_valid || (|busy)),
    .scan_en   (scan_en),
    .clk_gated (datapath_clock)
  );

  always_ff @(posedge datapath_clock) begin
    region[0] <= phase_region;
    region[1] <= region[0];
    region[2] <= region[1];
  end

  mce_clock_gate u_early_gate (
    .clk       (clk),
    .enable    (rotation_next_valid),
    .scan_en   (scan_en),
    .clk_gated (early_clock)
  );

  mce_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (rotation_valid),
    .scan_en   (scan_en),
    .clk_gated (port_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= {4{rotation_valid}};
    end
  end

  assign last_out = disp_valid[0] && (disp_region[0] == 2'd3);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [15:0] angle;
    logic        [23:0] gain_digits;
    logic        [31:0] product_sum;
    logic        [31:0] product_carry;
    logic        [31:0] sum_q;
    logic        [31:0] carry_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [16:0] bottom;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               low_carry;
    logic        [15:0] high_sum;
    logic        [15:0] high_carry;
    logic        [15:0] displacement [4];
    logic               negate [4];
    logic               zero [4];

    always_ff @(posedge datapath_clock) begin
      angle <= signed'(phase[lane]);
    end

    // The gain, like the setting, holds still for a loop, so each lane keeps
    // it Booth recoded in registers of its own.
    (* keep *)
    always_ff @(posedge clk) begin
      gain_digits <= booth(gain);
    end

    // (p * gain + 32768) in carry-save form
    mce_slice_multiply #(
      .TERMS   (1),
      .A_BITS  (16),
      .B_BITS  (16),
      .WIDTH   (32),
      .RECODED (1'b1)
    ) u_multiply (
      .multiplicand (angle),
      .multiplier   (gain_digits),
      .addend       (32'd32768),
      .sum          (product_sum),
      .carry        (product_carry)
    );

    always_ff @(posedge datapath_clock) begin
      sum_q <= product_sum;
      carry_q <= product_carry;
    end

    // The add is split over two stages, and the low half only gives its carry
    assign bottom = 17'(sum_q[15:0]) + 17'(carry_q[15:0]);

    always_ff @(posedge datapath_clock) begin
      low_carry <= bottom[16];
      high_sum <= sum_q[31:16];
      high_carry <= carry_q[31:16];
    end

    // Kept by region. A phase outside -pi/2 to pi/2 was turned by half a turn
    // for the rotation.
    always_ff @(posedge datapath_clock) begin
      if (phase_valid) begin
        negate[phase_region] <= phase[lane][15] ^ phase[lane][14];
        zero[phase_region] <= (phase[lane] == 16'd0);
      end
      if (busy[3]) begin
        displacement[region[2]] <= high_sum + high_carry + 16'(low_carry);
      end
    end

    // Rounding with the negation folded in, as -((x + 8) >>> 4) is (~x + 8) >>> 4
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [19:0] round_x;
    logic signed [19:0] round_y;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               flip;
    logic               unit;
    logic        [15:0] chosen;

    // The region's flags and displacement are picked in the cycle before its
    // rotation arrives. Nothing writes them between the two cycles, because
    // the next loop comes at least 16 cycles later.
    always_ff @(posedge early_clock) begin
      flip <= negate[rotation_next_region];
      unit <= !correct_q || zero[rotation_next_region];
      chosen <= correct_q ? displacement[rotation_next_region] : 16'd0;
    end
    assign round_x = ((flip ? ~rotation_x[lane] : rotation_x[lane]) + 20'sd8) >>> 4;
    assign round_y = ((flip ? ~rotation_y[lane] : rotation_y[lane]) + 20'sd8) >>> 4;

    // Slice port registers
    always_ff @(posedge port_clock) begin
      disp_region[lane] <= rotation_region;
      disp_shift[lane] <= chosen[15:8];
      disp_frac[lane] <= chosen[7:0];
      disp_cos[lane] <= unit ? UNITY : round_x[15:0];
      disp_sin[lane] <= unit ? 16'd0 : round_y[15:0];
    end
  end

endmodule
