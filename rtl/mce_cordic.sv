// CORDIC of the displacement loop, one lane for each slice. Vectoring turns a
// region's sum onto the x axis one step a cycle in a ring of four stages, which
// the four regions of an angle fill exactly, so each value goes round four
// times. Rotation then runs cos and sin from the gain constant two steps a
// cycle through eight stages, with the directions of both steps taken from a
// z that is kept two steps ahead of x and y.
module mce_cordic (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [1:0]        in_region,
  input  logic [3:0]        in_zero,
  input  logic [3:0]        in_half,
  input  logic [3:0][17:0]  in_x,
  input  logic [3:0][17:0]  in_y,
  output logic              phase_valid,
  output logic [1:0]        phase_region,
  output logic [3:0][15:0]  phase,
  output logic              next_valid,
  output logic [1:0]        next_region,
  output logic              out_valid,
  output logic [1:0]        out_region,
  output logic [3:0][19:0]  out_x,
  output logic [3:0][19:0]  out_y
);

  localparam int STAGES = 4;
  localparam int ROTATIONS = 8;
  localparam logic signed [19:0] START_X = 20'sd159188;

  function automatic logic [15:0] atan_step(input int step);
    case (step)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // Vectoring ring control, shared by the lanes
  logic [STAGES-1:0] vector_live;
  logic [1:0]        vector_round [STAGES];
  logic [1:0]        vector_region [STAGES];
  logic              vector_done;

  // Rotation pipeline control
  logic [ROTATIONS-1:0] rotate_live;
  logic [1:0]           rotate_region [ROTATIONS];

  logic              datapath_clock;

  // A rotation result leaves in the cycle after next_valid
  assign next_valid = rotate_live[ROTATIONS-1];
  assign next_region = rotate_region[ROTATIONS-1];

  assign vector_done = vector_live[STAGES-1] && (vector_round[STAGES-1] == 2'd3);
  assign phase_valid = vector_done;
  assign phase_region = vector_region[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_live <= '0;
      rotate_live <= '0;
      out_valid <= 1'b0;
    end else begin
      vector_live <= {vector_live[STAGES-2:0], in_valid || (vector_live[STAGES-1] && !vector_done)};
      rotate_live <= {rotate_live[ROTATIONS-2:0], vector_done};
      out_valid <= rotate_live[ROTATIONS-1];
    end
  end

  mce_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (in_valid || (|vector_live) || (|rotate_live)),
    .scan_en   (scan_en),
    .clk_gated (datapath_clock)
  );

  always_ff @(posedge datapath_clock) begin
    vector_round[0] <= in_valid ? 2'd0 : vector_round[STAGES-1] + 2'd1;
    vector_region[0] <= in_valid ? in_region : vector_region[STAGES-1];
    rotate_region[0] <= vector_region[STAGES-1];
    for (int stage = 1; stage < STAGES; stage++) begin
      vector_round[stage] <= vector_round[stage-1];
      vector_region[stage] <= vector_region[stage-1];
    end
    for (int stage = 1; stage < ROTATIONS; stage++) begin
      rotate_region[stage] <= rotate_region[stage-1];
    end
    out_region <= rotate_region[ROTATIONS-1];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [19:0] vector_x [STAGES];
    logic signed [19:0] vector_y [STAGES];
    logic        [15:0] vector_z [STAGES];
    logic               vector_zero [STAGES];
    logic signed [19:0] vector_next_x [STAGES];
    logic signed [19:0] vector_next_y [STAGES];
    logic        [15:0] vector_next_z [STAGES];

    // An all-zero sum has phase 0, whatever the steps gave. Step 15 adds
    // A[15] = 0 to z, so the phase is final after fifteen steps.
    assign phase[lane] = vector_zero[STAGES-1] ? 16'h0000 : vector_z[STAGES-1];

    // Vectoring, step 4 * round + stage. Each lane keeps the round one-hot in
    // registers of its own, so that the shift select has a small load.
    logic [STAGES-1:0][3:0] round_hot;

    (* keep *)
    always_ff @(posedge datapath_clock) begin
      round_hot[0] <= in_valid ? 4'b0001 : {round_hot[STAGES-1][2:0], round_hot[STAGES-1][3]};
      for (int stage = 1; stage < STAGES; stage++) begin
        round_hot[stage] <= round_hot[stage-1];
      end
    end

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_vector
      logic signed [19:0] shifted_x;
      logic signed [19:0] shifted_y;
      logic        [15:0] angle;

      always_comb begin
        shifted_x = '0;
        shifted_y = '0;
        angle = '0;
        for (int round = 0; round < 4; round++) begin
          if (round_hot[stage][round]) begin
            shifted_x = shifted_x | (vector_x[stage] >>> (stage + 4 * round));
            shifted_y = shifted_y | (vector_y[stage] >>> (stage + 4 * round));
            angle = angle | atan_step(stage + 4 * round);
          end
        end
      end

      always_comb begin
        if (vector_y[stage][19]) begin
          vector_next_x[stage] = vector_x[stage] - shifted_y;
          vector_next_y[stage] = vector_y[stage] + shifted_x;
          vector_next_z[stage] = vector_z[stage] - angle;
        end else begin
          vector_next_x[stage] = vector_x[stage] + shifted_y;
          vector_next_y[stage] = vector_y[stage] - shifted_x;
          vector_next_z[stage] = vector_z[stage] + angle;
        end
      end
    end

    always_ff @(posedge datapath_clock) begin
      if (in_valid && in_half[lane]) begin
        vector_x[0] <= -20'(signed'(in_x[lane]));
        vector_y[0] <= -20'(signed'(in_y[lane]));
        vector_z[0] <= 16'h8000;
        vector_zero[0] <= in_zero[lane];
      end else if (in_valid) begin
        vector_x[0] <= 20'(signed'(in_x[lane]));
        vector_y[0] <= 20'(signed'(in_y[lane]));
        vector_z[0] <= 16'h0000;
        vector_zero[0] <= in_zero[lane];
      end else begin
        vector_x[0] <= vector_next_x[STAGES-1];
        vector_y[0] <= vector_next_y[STAGES-1];
        vector_z[0] <= vector_next_z[STAGES-1];
        vector_zero[0] <= vector_zero[STAGES-1];
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        vector_x[stage] <= vector_next_x[stage-1];
        vector_y[stage] <= vector_next_y[stage-1];
        vector_z[stage] <= vector_next_z[stage-1];
        vector_zero[stage] <= vector_zero[stage-1];
      end
    end

    // Rotation. Stage k holds x and y after 2k steps, the directions of the
    // next two steps, and z after those two steps.
    logic signed [19:0] rotate_x [ROTATIONS];
    logic signed [19:0] rotate_y [ROTATIONS];
    logic        [15:0] rotate_z [ROTATIONS];
    logic        [1:0]  rotate_sign [ROTATIONS];
    logic signed [19:0] rotate_next_x [ROTATIONS];
    logic signed [19:0] rotate_next_y [ROTATIONS];
    logic        [15:0] rotate_next_z [ROTATIONS];
    logic        [1:0]  rotate_next_sign [ROTATIONS];

    // Directions and z two steps ahead, from the folded phase for stage 0
    for (genvar stage = 0; stage < ROTATIONS; stage++) begin : g_direction
      localparam int FIRST = 2 * stage;

      logic [15:0] from_z;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [15:0] down;
      logic [15:0] up;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [15:0] down_down;
      logic [15:0] down_up;
      logic [15:0] up_down;
      logic [15:0] up_up;
      logic        first_sign;
      logic        second_sign;

      // The phase turned into -pi/2 to pi/2 by flipping its top bit
      if (stage == 0) begin : g_start
        assign from_z = {phase[lane][14], phase[lane][14:0]};
      end else begin : g_next
        assign from_z = rotate_z[stage-1];
      end

      // Both directions of both steps are added in parallel, so that the
      // second direction only selects a sum and waits for no adder of its own
      assign down = from_z - atan_step(FIRST);
      assign up = from_z + atan_step(FIRST);
      assign down_down = from_z - (atan_step(FIRST) + atan_step(FIRST + 1));
      assign down_up = from_z - (atan_step(FIRST) - atan_step(FIRST + 1));
      assign up_down = from_z + (atan_step(FIRST) - atan_step(FIRST + 1));
      assign up_up = from_z + (atan_step(FIRST) + atan_step(FIRST + 1));

      assign first_sign = !from_z[15];
      assign second_sign = first_sign ? !down[15] : !up[15];
      assign rotate_next_sign[stage] = {first_sign, second_sign};

      always_comb begin
        case ({first_sign, second_sign})
          2'b11: rotate_next_z[stage] = down_down;
          2'b10: rotate_next_z[stage] = down_up;
          2'b01: rotate_next_z[stage] = up_down;
          default: rotate_next_z[stage] = up_up;
        endcase
      end
    end

    // Two steps of x and y with directions known from the register, as one
    // carry-save sum. The second step shifts the first step's result right by
    // k = FIRST + 1, and (u + v + c) >>> k is (u >>> k) + (v >>> k) plus the
    // carry out of the low k bits, so each new value is the sum of four
    // shifted operands, that carry and constant ones, with one adder. The
    // identity holds because x and y never leave 20 bits.
    for (genvar stage = 0; stage < ROTATIONS; stage++) begin : g_rotate
      localparam int FIRST = 2 * stage;
      localparam int SECOND = FIRST + 1;

      logic        first;
      logic        second;
      logic [19:0] x;
      logic [19:0] y;
      logic [19:0] x_term;
      logic [19:0] y_term;
      logic        x_one;
      logic        y_one;

      assign first = rotate_sign[stage][1];
      assign second = rotate_sign[stage][0];
      assign x = rotate_x[stage];
      assign y = rotate_y[stage];

      // First step: middle x = x + x_term + x_one, middle y = y + y_term + y_one
      assign x_term = 20'(rotate_y[stage] >>> FIRST) ^ {20{first}};
      assign x_one = first;
      assign y_term = 20'(rotate_x[stage] >>> FIRST) ^ {20{!first}};
      assign y_one = !first;

      // Carries out of the low k bits of the middle values
      logic [SECOND:0] x_low;
      logic [SECOND:0] y_low;
      logic            x_carry;
      logic            y_carry;

      assign x_low = (SECOND + 1)'(x[SECOND-1:0]) + (SECOND + 1)'(x_term[SECOND-1:0]) + (SECOND + 1)'(x_one);
      assign y_low = (SECOND + 1)'(y[SECOND-1:0]) + (SECOND + 1)'(y_term[SECOND-1:0]) + (SECOND + 1)'(y_one);
      assign x_carry = x_low[SECOND];
      assign y_carry = y_low[SECOND];

      // Second step's operands: the middle values shifted by k, without carry
      logic [19:0] x_shift_y;
      logic [19:0] x_shift_term;
      logic [19:0] y_shift_x;
      logic [19:0] y_shift_term;

      assign x_shift_y = 20'(rotate_y[stage] >>> SECOND) ^ {20{second}};
      assign x_shift_term = 20'($signed(y_term) >>> SECOND) ^ {20{second}};
      assign y_shift_x = 20'(rotate_x[stage] >>> SECOND) ^ {20{!second}};
      assign y_shift_term = 20'($signed(x_term) >>> SECOND) ^ {20{!second}};

      // x: x + x_term + x_one -+ (middle y >>> k)
      logic [19:0] x_save_1;
      logic [19:0] x_keep_1;
      logic [19:0] x_save_2;
      logic [19:0] x_keep_2;
      logic [18:0] x_majority_1;
      logic [18:0] x_majority_2;

      assign x_save_1 = x ^ x_term ^ x_shift_y;
      assign x_majority_1 = (x[18:0] & x_term[18:0]) | (x[18:0] & x_shift_y[18:0]) | (x_term[18:0] & x_shift_y[18:0]);
      assign x_keep_1 = {x_majority_1, x_one};
      assign x_save_2 = x_save_1 ^ x_keep_1 ^ x_shift_term;
      assign x_majority_2 = (x_save_1[18:0] & x_keep_1[18:0]) | (x_save_1[18:0] & x_shift_term[18:0]) | (x_keep_1[18:0] & x_shift_term[18:0]);
      assign x_keep_2 = {x_majority_2, second};
      assign rotate_next_x[stage] = x_save_2 + x_keep_2 + 20'(y_carry ^ second);

      // y: y + y_term + y_one +- (middle x >>> k)
      logic [19:0] y_save_1;
      logic [19:0] y_keep_1;
      logic [19:0] y_save_2;
      logic [19:0] y_keep_2;
      logic [18:0] y_majority_1;
      logic [18:0] y_majority_2;

      assign y_save_1 = y ^ y_term ^ y_shift_x;
      assign y_majority_1 = (y[18:0] & y_term[18:0]) | (y[18:0] & y_shift_x[18:0]) | (y_term[18:0] & y_shift_x[18:0]);
      assign y_keep_1 = {y_majority_1, y_one};
      assign y_save_2 = y_save_1 ^ y_keep_1 ^ y_shift_term;
      assign y_majority_2 = (y_save_1[18:0] & y_keep_1[18:0]) | (y_save_1[18:0] & y_shift_term[18:0]) | (y_keep_1[18:0] & y_shift_term[18:0]);
      assign y_keep_2 = {y_majority_2, !second};
      assign rotate_next_y[stage] = y_save_2 + y_keep_2 + 20'(x_carry ^ !second);
    end

    always_ff @(posedge datapath_clock) begin
      rotate_x[0] <= START_X;
      rotate_y[0] <= 20'sd0;
      rotate_z[0] <= rotate_next_z[0];
      rotate_sign[0] <= rotate_next_sign[0];
      for (int stage = 1; stage < ROTATIONS; stage++) begin
        rotate_x[stage] <= rotate_next_x[stage-1];
        rotate_y[stage] <= rotate_next_y[stage-1];
        rotate_z[stage] <= rotate_next_z[stage];
        rotate_sign[stage] <= rotate_next_sign[stage];
      end
      out_x[lane] <= rotate_next_x[ROTATIONS-1];
      out_y[lane] <= rotate_next_y[ROTATIONS-1];
    end
  end

endmodule
