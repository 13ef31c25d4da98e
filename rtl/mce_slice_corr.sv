// Lag-zero correlation of the decimated image against the reference. We read
// decimated word w and then reference word 32+w, and the LANES complex
// multiply-accumulate lanes work through their eight samples in
// ceil(8/LANES) cycles, so the reads are spaced to match. Products are summed
// per region of eight words, and the four sums leave on four consecutive
// cycles, timed so that region 3 goes out in the cycle after it is complete.
module mce_slice_corr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,

  output logic         read_request,
  output logic [5:0]   read_address,
  input  logic         read_grant,
  input  logic [255:0] read_data,

  output logic         corr_valid,
  output logic [1:0]   corr_region,
  output logic [39:0]  corr_i,
  output logic [39:0]  corr_q,
  output logic         finish
);

  localparam int LANES = mce_pkg::LANES;
  localparam int PHASES = (8 + LANES - 1) / LANES;
  localparam int HELD = 8 - LANES;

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

  // read sequence, one word pair every PHASES cycles
  logic       reading;
  logic [4:0] read_word;
  logic [2:0] read_slot;
  logic       read_advance;

  assign read_request = reading && (read_slot < 3'd2);
  assign read_address = {read_slot[0], read_word};
  assign read_advance = (read_slot >= 3'd2) || read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_slot <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_word <= '0;
      read_slot <= '0;
    end else if (reading && read_advance) begin
      if (read_slot == 3'(PHASES - 1)) begin
        read_slot <= '0;
        read_word <= read_word + 5'd1;
        reading <= (read_word != 5'd31);
      end else begin
        read_slot <= read_slot + 3'd1;
      end
    end
  end

  // read tags: port register, macro, data register
  logic [3:1] tag_valid;
  logic [3:1] tag_reference;
  logic [4:0] tag_word [3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], read_request && read_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_reference <= {tag_reference[2:1], read_slot[0]};
    tag_word[1] <= read_word;
    tag_word[2] <= tag_word[1];
    tag_word[3] <= tag_word[2];
  end

  // macro output register and the two holding registers
  logic                   data_clock;
  logic                   decimated_clock;
  logic                   reference_clock;
  logic [255:0]           data_q;
  logic [255:0]           decimated_hold;
  logic [32*HELD-1:0]     reference_hold;

  mce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (tag_valid[2]),
    .scan_en   (scan_en),
    .clk_gated (data_clock)
  );

  mce_clock_gate u_decimated_gate (
    .clk       (clk),
    .enable    (tag_valid[3] && !tag_reference[3]),
    .scan_en   (scan_en),
    .clk_gated (decimated_clock)
  );

  mce_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (tag_valid[3] && tag_reference[3]),
    .scan_en   (scan_en),
    .clk_gated (reference_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= read_data;
  end

  always_ff @(posedge decimated_clock) begin
    decimated_hold <= data_q;
  end

  // Samples 0 to LANES-1 of a reference word are used straight from data_q
  // in the cycle it arrives, so only the rest are held.
  always_ff @(posedge reference_clock) begin
    reference_hold <= data_q[255:32*LANES];
  end

  // lane phases of one word pair
  logic       arrival;
  logic [2:0] phase_count;
  logic [4:0] phase_word;
  logic       item_valid;
  logic [2:0] item_phase;
  logic [4:0] item_word;

  assign arrival = tag_valid[3] && tag_reference[3];
  assign item_valid = arrival || (phase_count != 3'd0);
  assign item_phase = arrival ? 3'd0 : phase_count;
  assign item_word = arrival ? tag_word[3] : phase_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_count <= '0;
    end else if (arrival) begin
      phase_count <= 3'd1;
    end else if (phase_count == 3'(PHASES - 1)) begin
      phase_count <= '0;
    end else if (phase_count != 3'd0) begin
      phase_count <= phase_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      phase_word <= tag_word[3];
    end
  end

  // operand select
  logic [255:0]           reference_window;
  logic [LANES-1:0][31:0] decimated_operand;
  logic [LANES-1:0][31:0] reference_operand;

  assign reference_window = {reference_hold, data_q[32*LANES-1:0]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      decimated_operand[lane] = '0;
      reference_operand[lane] = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if ((item_phase == 3'(phase)) && (phase * LANES + lane < 8)) begin
          decimated_operand[lane] = decimated_hold[32*((phase*LANES+lane)%8) +: 32];
          reference_operand[lane] = reference_window[32*((phase*LANES+lane)%8) +: 32];
        end
      end
    end
  end

  // item flags through the lane pipeline: operands, products, lane terms
  logic [3:1] stage_valid;
  logic [2:1] stage_first;
  logic [3:1] stage_last;
  logic [1:0] stage_region [3:1];
  logic       item_first;
  logic       item_last;

  assign item_first = (item_word[2:0] == 3'd0) && (item_phase == 3'd0);
  assign item_last = (item_word[2:0] == 3'd7) && (item_phase == 3'(PHASES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], item_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1], item_first};
    stage_last <= {stage_last[2:1], item_last};
    stage_region[1] <= item_word[4:3];
    stage_region[2] <= stage_region[1];
    stage_region[3] <= stage_region[2];
  end

  // lanes
  logic [LANES-1:0][33:0] lane_term_i;
  logic [LANES-1:0][33:0] lane_term_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0]      decimated;
    logic [1:0][23:0] reference_digits;

    // operands, the reference as Booth digits
    always_ff @(posedge clk) begin
      decimated <= decimated_operand[lane];
      reference_digits[0] <= booth(reference_operand[lane][15:0]);
      reference_digits[1] <= booth(reference_operand[lane][31:16]);
    end

    // dI*fI + dQ*fQ and dQ*fI - dI*fQ in carry-save form
    logic [33:0] term_i_sum;
    logic [33:0] term_i_carry;
    logic [33:0] term_q_sum;
    logic [33:0] term_q_carry;
    logic [33:0] term_i_sum_q;
    logic [33:0] term_i_carry_q;
    logic [33:0] term_q_sum_q;
    logic [33:0] term_q_carry_q;

    mce_slice_multiply #(
      .TERMS   (2),
      .A_BITS  (16),
      .B_BITS  (16),
      .WIDTH   (34),
      .RECODED (1'b1)
    ) u_multiply_i (
      .multiplicand (decimated),
      .multiplier   (reference_digits),
      .addend       ('0),
      .sum          (term_i_sum),
      .carry        (term_i_carry)
    );

    mce_slice_multiply #(
      .TERMS   (2),
      .A_BITS  (16),
      .B_BITS  (16),
      .WIDTH   (34),
      .NEGATE  (2'b10),
      .RECODED (1'b1)
    ) u_multiply_q (
      .multiplicand ({decimated[15:0], decimated[31:16]}),
      .multiplier   (reference_digits),
      .addend       ('0),
      .sum          (term_q_sum),
      .carry        (term_q_carry)
    );

    always_ff @(posedge clk) begin
      term_i_sum_q <= term_i_sum;
      term_i_carry_q <= term_i_carry;
      term_q_sum_q <= term_q_sum;
      term_q_carry_q <= term_q_carry;
    end

    logic [33:0] term_i;
    logic [33:0] term_q;

    always_ff @(posedge clk) begin
      term_i <= term_i_sum_q + term_i_carry_q;
      term_q <= term_q_sum_q + term_q_carry_q;
    end

    assign lane_term_i[lane] = term_i;
    assign lane_term_q[lane] = term_q;
  end

  logic signed [35:0] lane_sum_i;
  logic signed [35:0] lane_sum_q;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_i = lane_sum_i + 36'($signed(lane_term_i[lane]));
      lane_sum_q = lane_sum_q + 36'($signed(lane_term_q[lane]));
    end
  end

  // region accumulation
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic signed [39:0] next_i;
  logic signed [39:0] next_q;

  assign next_i = sum_i + 40'(lane_sum_i);
  assign next_q = sum_q + 40'(lane_sum_q);

  // The sum is cleared as a region's first term enters the last stage, so
  // the adder takes it straight from the register.
  logic clear_sum;

  assign clear_sum = stage_valid[2] && stage_first[2];

  always_ff @(posedge clk) begin
    if (clear_sum) begin
      sum_i <= 40'sd0;
      sum_q <= 40'sd0;
    end else if (stage_valid[3]) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end
  end

  logic [2:0][79:0] region_sum;

  for (genvar region = 0; region < 3; region++) begin : g_region
    logic region_clock;
    logic [79:0] stored;

    mce_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[3] && stage_last[3] && (stage_region[3] == 2'(region))),
      .scan_en   (scan_en),
      .clk_gated (region_clock)
    );

    always_ff @(posedge region_clock) begin
      stored <= {next_q, next_i};
    end

    assign region_sum[region] = stored;
  end

  // Region 0 leaves when the last item of region 3 is selected, and each
  // later region one stage further on, so region 3 comes straight from the
  // accumulator's adder.
  logic [3:0] send;
  logic       send_any;

  assign send[0] = item_valid && item_last && (item_word[4:3] == 2'd3);
  assign send[1] = stage_valid[1] && stage_last[1] && (stage_region[1] == 2'd3);
  assign send[2] = stage_valid[2] && stage_last[2] && (stage_region[2] == 2'd3);
  assign send[3] = stage_valid[3] && stage_last[3] && (stage_region[3] == 2'd3);
  assign send_any = |send;
  assign finish = send[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= send_any;
    end
  end

  logic output_clock;

  mce_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send_any),
    .scan_en   (scan_en),
    .clk_gated (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (send[3]) begin
      corr_region <= 2'd3;
      corr_i <= next_i;
      corr_q <= next_q;
    end else if (send[2]) begin
      corr_region <= 2'd2;
      {corr_q, corr_i} <= region_sum[2];
    end else if (send[1]) begin
      corr_region <= 2'd1;
      {corr_q, corr_i} <= region_sum[1];
    end else begin
      corr_region <= 2'd0;
      {corr_q, corr_i} <= region_sum[0];
    end
  end

endmodule
