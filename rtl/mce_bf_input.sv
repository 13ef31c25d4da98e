// Beamformer input: port registers, tag-change flag and a two-entry skid buffer.
// Every accepted beat lands in the input register and then either goes
// straight to the sequencer or waits in the skid buffer. Each beat carries the
// configuration that the core held when the beat was taken, because a tile is
// bound to that set even if its first beat waits here for an interlock.
// bf_ready is computed a cycle ahead on the assumption that the beamformer
// sends whenever it may, so that no port input feeds the ready register.
module mce_bf_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         bf_valid,
  output logic         bf_ready,
  input  logic [127:0] bf_data,
  input  logic [7:0]   bf_tile,
  input  logic [2:0]   bf_angle,
  input  logic         bf_last_angle,
  input  logic         enable,
  input  logic [17:0]  active_config,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [7:0]   head_tile,
  output logic [2:0]   head_angle,
  output logic         head_last,
  output logic         head_changed,
  output logic [17:0]  head_config,
  output logic [16:0]  head_time,
  input  logic         head_take
);

  localparam int WIDTH = 128 + 8 + 3 + 1;
  localparam int ENTRY = 17 + WIDTH + 1 + 18;

  logic             ready_q;
  logic             in_valid;
  logic [WIDTH-1:0] in_beat;
  logic [17:0]      in_config;
  logic [16:0]      port_time;
  logic [16:0]      in_time;
  logic [11:0]      previous_tags;
  logic             previous_valid;
  logic             in_changed;

  logic [ENTRY-1:0] skid [2];
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;
  logic [ENTRY-1:0] head;
  logic             pop;
  logic [2:0]       held_next;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bf_valid && bf_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= {bf_last_angle, bf_angle, bf_tile, bf_data};
    in_config <= active_config;
    in_time <= port_time;
  end

  // Port cycle count, so that the angle period is measured where beats are
  // taken and not where they leave the skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_time <= 17'd0;
    end else begin
      port_time <= port_time + 17'd1;
    end
  end

  // Tags against the beat before, whatever became of it
  assign in_changed = !previous_valid || (in_beat[WIDTH-1:128] != previous_tags);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (in_valid) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_tags <= in_beat[WIDTH-1:128];
    end
  end

  // Skid buffer, bypassed while empty
  assign head = (skid_count != 2'd0) ? skid[skid_read] : {in_time, in_config, in_changed, in_beat};
  assign head_valid = (skid_count != 2'd0) || in_valid;
  assign pop = head_valid && head_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (skid_count != 2'd0 && pop) begin
        skid_read <= !skid_read;
      end
      if (in_valid && !(skid_count == 2'd0 && pop)) begin
        skid_write <= !skid_write;
      end
      skid_count <= skid_count + {1'b0, in_valid} - {1'b0, pop};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clock;
    logic [ENTRY-1:0] held;

    mce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_valid && !(skid_count == 2'd0 && pop) && (skid_write == entry[0])),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= {in_time, in_config, in_changed, in_beat};
    end

    assign skid[entry] = held;
  end

  // Ready one cycle ahead
  assign held_next = {1'b0, skid_count} + {2'b00, in_valid} - {2'b00, pop} + {2'b00, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable && (held_next <= 3'd1);
    end
  end

  // Shut from the assertion of the core reset, which reaches this logic only
  // through the reset stages, until this logic is out of reset
  assign bf_ready = ready_q && port_rst_n && rst_n;

  assign head_time = head[ENTRY-1:WIDTH+19];
  assign head_config = head[WIDTH+18:WIDTH+1];
  assign head_changed = head[WIDTH];
  assign head_last = head[WIDTH-1];
  assign head_angle = head[WIDTH-2:WIDTH-4];
  assign head_tile = head[WIDTH-5:128];
  assign head_data = head[127:0];

endmodule
