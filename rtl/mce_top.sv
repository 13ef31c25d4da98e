// Motion-compensated compounding engine: four slices and the top's units
module mce_top
  import mce_pkg::TOP_CHAINS;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out,

  input  logic         bf_valid,
  output logic         bf_ready,
  input  logic [127:0] bf_data,
  input  logic [7:0]   bf_tile,
  input  logic [2:0]   bf_angle,
  input  logic         bf_last_angle,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_tile,
  output logic         out_last,

  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq
);

  // Resets
  logic core_port_n;
  logic fabric_rst_n;

  mce_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_port_n)
  );

  mce_reset_sync u_fabric_reset (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (fabric_rst_n)
  );

  // Core reset stages. The synchronizer's output gates the stream ports at
  // once and goes to each slice through a port register on either side and a
  // register for each of the slice's units. The top's own logic takes the same
  // three stages, so that every clk_core register leaves reset in one cycle.
  // The duplicated registers are kept apart, since each is to be placed by
  // the logic it resets.
  localparam int BF_INPUT = 0;
  localparam int DISTRIBUTOR = 1;
  localparam int SEQUENCER = 2;
  localparam int CORE_REGS = 3;
  localparam int COMBINE = 4;
  localparam int CORDIC = 5;
  localparam int CORRECTION = 6;
  localparam int OUT_BUFFER = 7;

  logic       core_reset_1;
  logic       core_reset_2;
  logic [7:0] unit_reset_n;
  logic [3:0] slice_reset_n;

  always_ff @(posedge clk_core) begin
    core_reset_1 <= core_port_n;
    core_reset_2 <= core_reset_1;
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      unit_reset_n[unit] <= core_reset_2;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      slice_reset_n[slice] <= core_port_n;
    end
  end

  // Slice ports
  logic [3:0]             dist_valid;
  logic [3:0][127:0]      dist_data;
  logic [3:0][2:0]        dist_line;
  logic [3:0][4:0]        dist_group;
  logic [3:0]             dist_buffer;
  logic                   seq_corr_start;
  logic                   seq_apply_start;
  logic                   seq_apply_buffer;
  logic [2:0]             seq_apply_angle;
  logic                   seq_apply_last;
  logic [3:0]             seq_corr_done;
  logic [3:0]             seq_read_done;
  logic [3:0]             seq_apply_done;
  logic [3:0]             corr_valid;
  // The slices correlate in lock step, so slice 0's region numbers all four.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]        corr_region;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][39:0]       corr_i;
  logic [3:0][39:0]       corr_q;
  logic [3:0]             disp_valid;
  logic [3:0][1:0]        disp_region;
  logic [3:0][7:0]        disp_shift;
  logic [3:0][7:0]        disp_frac;
  logic [3:0][15:0]       disp_cos;
  logic [3:0][15:0]       disp_sin;
  logic [3:0]             res_avail;
  logic [3:0]             res_take;
  logic [3:0]             res_valid;
  logic [3:0][127:0]      res_data;

  mce_slice u_slice_0 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .dist_valid       (dist_valid[0]),
    .dist_data        (dist_data[0]),
    .dist_line        (dist_line[0]),
    .dist_group       (dist_group[0]),
    .dist_buffer      (dist_buffer[0]),
    .seq_corr_start   (seq_corr_start),
    .seq_apply_start  (seq_apply_start),
    .seq_apply_buffer (seq_apply_buffer),
    .seq_apply_angle  (seq_apply_angle),
    .seq_apply_last   (seq_apply_last),
    .seq_corr_done    (seq_corr_done[0]),
    .seq_read_done    (seq_read_done[0]),
    .seq_apply_done   (seq_apply_done[0]),
    .corr_valid       (corr_valid[0]),
    .corr_region      (corr_region[0]),
    .corr_i           (corr_i[0]),
    .corr_q           (corr_q[0]),
    .disp_valid       (disp_valid[0]),
    .disp_region      (disp_region[0]),
    .disp_shift       (disp_shift[0]),
    .disp_frac        (disp_frac[0]),
    .disp_cos         (disp_cos[0]),
    .disp_sin         (disp_sin[0]),
    .res_avail        (res_avail[0]),
    .res_take         (res_take[0]),
    .res_valid        (res_valid[0]),
    .res_data         (res_data[0])
  );

  mce_slice u_slice_1 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .dist_valid       (dist_valid[1]),
    .dist_data        (dist_data[1]),
    .dist_line        (dist_line[1]),
    .dist_group       (dist_group[1]),
    .dist_buffer      (dist_buffer[1]),
    .seq_corr_start   (seq_corr_start),
    .seq_apply_start  (seq_apply_start),
    .seq_apply_buffer (seq_apply_buffer),
    .seq_apply_angle  (seq_apply_angle),
    .seq_apply_last   (seq_apply_last),
    .seq_corr_done    (seq_corr_done[1]),
    .seq_read_done    (seq_read_done[1]),
    .seq_apply_done   (seq_apply_done[1]),
    .corr_valid       (corr_valid[1]),
    .corr_region      (corr_region[1]),
    .corr_i           (corr_i[1]),
    .corr_q           (corr_q[1]),
    .disp_valid       (disp_valid[1]),
    .disp_region      (disp_region[1]),
    .disp_shift       (disp_shift[1]),
    .disp_frac        (disp_frac[1]),
    .disp_cos         (disp_cos[1]),
    .disp_sin         (disp_sin[1]),
    .res_avail        (res_avail[1]),
    .res_take         (res_take[1]),
    .res_valid        (res_valid[1]),
    .res_data         (res_data[1])
  );

  mce_slice u_slice_2 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .dist_valid       (dist_valid[2]),
    .dist_data        (dist_data[2]),
    .dist_line        (dist_line[2]),
    .dist_group       (dist_group[2]),
    .dist_buffer      (dist_buffer[2]),
    .seq_corr_start   (seq_corr_start),
    .seq_apply_start  (seq_apply_start),
    .seq_apply_buffer (seq_apply_buffer),
    .seq_apply_angle  (seq_apply_angle),
    .seq_apply_last   (seq_apply_last),
    .seq_corr_done    (seq_corr_done[2]),
    .seq_read_done    (seq_read_done[2]),
    .seq_apply_done   (seq_apply_done[2]),
    .corr_valid       (corr_valid[2]),
    .corr_region      (corr_region[2]),
    .corr_i           (corr_i[2]),
    .corr_q           (corr_q[2]),
    .disp_valid       (disp_valid[2]),
    .disp_region      (disp_region[2]),
    .disp_shift       (disp_shift[2]),
    .disp_frac        (disp_frac[2]),
    .disp_cos         (disp_cos[2]),
    .disp_sin         (disp_sin[2]),
    .res_avail        (res_avail[2]),
    .res_take         (res_take[2]),
    .res_valid        (res_valid[2]),
    .res_data         (res_data[2])
  );

  mce_slice u_slice_3 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .dist_valid       (dist_valid[3]),
    .dist_data        (dist_data[3]),
    .dist_line        (dist_line[3]),
    .dist_group       (dist_group[3]),
    .dist_buffer      (dist_buffer[3]),
    .seq_corr_start   (seq_corr_start),
    .seq_apply_start  (seq_apply_start),
    .seq_apply_buffer (seq_apply_buffer),
    .seq_apply_angle  (seq_apply_angle),
    .seq_apply_last   (seq_apply_last),
    .seq_corr_done    (seq_corr_done[3]),
    .seq_read_done    (seq_read_done[3]),
    .seq_apply_done   (seq_apply_done[3]),
    .corr_valid       (corr_valid[3]),
    .corr_region      (corr_region[3]),
    .corr_i           (corr_i[3]),
    .corr_q           (corr_q[3]),
    .disp_valid       (disp_valid[3]),
    .disp_region      (disp_region[3]),
    .disp_shift       (disp_shift[3]),
    .disp_frac        (disp_frac[3]),
    .disp_cos         (disp_cos[3]),
    .disp_sin         (disp_sin[3]),
    .res_avail        (res_avail[3]),
    .res_take         (res_take[3]),
    .res_valid        (res_valid[3]),
    .res_data         (res_data[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:8] = '0;

  // Register file and crossing to clk_core
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        commit_pending;
  logic        config_request;
  logic        config_ack;
  logic [17:0] config_transfer;
  logic        loaded;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [98:0] snapshot;
  logic        active_correct;
  logic        active_smooth;
  logic [15:0] active_gain;

  mce_ahb_slave u_ahb_slave (
    .clk            (hclk),
    .rst_n          (fabric_rst_n),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .commit_pending (commit_pending)
  );

  mce_regs u_regs (
    .clk              (hclk),
    .rst_n            (fabric_rst_n),
    .write            (reg_write),
    .address          (reg_address),
    .write_data       (reg_write_data),
    .read_data        (reg_read_data),
    .commit_pending   (commit_pending),
    .irq              (ahb_irq),
    .config_request   (config_request),
    .config_ack       (config_ack),
    .config_transfer  (config_transfer),
    .core_loaded      (loaded),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  logic [15:0] tiles;
  logic [15:0] abandoned;
  logic [15:0] angle_last;
  logic [15:0] angle_max;
  logic [7:0]  loop_last;
  logic [7:0]  loop_max;

  mce_core_regs u_core_regs (
    .clk              (clk_core),
    .rst_n            (unit_reset_n[CORE_REGS]),
    .config_request   (config_request),
    .config_transfer  (config_transfer),
    .config_ack       (config_ack),
    .loaded           (loaded),
    .active_correct   (active_correct),
    .active_smooth    (active_smooth),
    .active_gain      (active_gain),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot),
    .tiles            (tiles),
    .abandoned        (abandoned),
    .angle_last       (angle_last),
    .angle_max        (angle_max),
    .loop_last        (loop_last),
    .loop_max         (loop_max)
  );

  // Input, schedule and distribution
  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_tile;
  logic [2:0]   head_angle;
  logic         head_last;
  logic         head_changed;
  logic [17:0]  head_config;
  logic [16:0]  head_time;
  logic         head_take;
  logic         beat_valid;
  logic [9:0]   beat_index;
  logic         beat_buffer;
  logic         beat_end;
  logic         stream_arrived;

  mce_bf_input u_bf_input (
    .clk           (clk_core),
    .rst_n         (unit_reset_n[BF_INPUT]),
    .port_rst_n    (core_port_n),
    .scan_en       (scan_en),
    .bf_valid      (bf_valid),
    .bf_ready      (bf_ready),
    .bf_data       (bf_data),
    .bf_tile       (bf_tile),
    .bf_angle      (bf_angle),
    .bf_last_angle (bf_last_angle),
    .enable        (loaded),
    .active_config ({active_gain, active_smooth, active_correct}),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tile     (head_tile),
    .head_angle    (head_angle),
    .head_last     (head_last),
    .head_changed  (head_changed),
    .head_config   (head_config),
    .head_time     (head_time),
    .head_take     (head_take)
  );

  mce_distributor u_distributor (
    .clk            (clk_core),
    .rst_n          (unit_reset_n[DISTRIBUTOR]),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (head_data),
    .beat_index     (beat_index),
    .beat_buffer    (beat_buffer),
    .beat_end       (beat_end),
    .stream_arrived (stream_arrived),
    .dist_valid     (dist_valid),
    .dist_data      (dist_data),
    .dist_line      (dist_line),
    .dist_group     (dist_group),
    .dist_buffer    (dist_buffer)
  );

  logic        loop_correct;
  logic        loop_smooth;
  logic [15:0] loop_gain;
  logic        loop_last_in;
  logic        loop_last_out;
  logic        group_room;
  logic        group_claim;
  logic        tile_push;
  logic [7:0]  tile_push_tag;
  logic        tile_sent;

  mce_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (unit_reset_n[SEQUENCER]),
    .head_valid       (head_valid),
    .head_tile        (head_tile),
    .head_angle       (head_angle),
    .head_last        (head_last),
    .head_changed     (head_changed),
    .head_config      (head_config),
    .head_time        (head_time),
    .head_take        (head_take),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_buffer      (beat_buffer),
    .beat_end         (beat_end),
    .stream_arrived   (stream_arrived),
    .seq_corr_start   (seq_corr_start),
    .seq_apply_start  (seq_apply_start),
    .seq_apply_buffer (seq_apply_buffer),
    .seq_apply_angle  (seq_apply_angle),
    .seq_apply_last   (seq_apply_last),
    .seq_corr_done    (seq_corr_done),
    .seq_read_done    (seq_read_done),
    .seq_apply_done   (seq_apply_done),
    .res_avail        (res_avail),
    .res_take         (res_take),
    .loop_correct     (loop_correct),
    .loop_smooth      (loop_smooth),
    .loop_gain        (loop_gain),
    .loop_last_in     (loop_last_in),
    .loop_last_out    (loop_last_out),
    .group_room       (group_room),
    .group_claim      (group_claim),
    .tile_push        (tile_push),
    .tile_push_tag    (tile_push_tag),
    .tile_sent        (tile_sent),
    .tiles            (tiles),
    .abandoned        (abandoned),
    .angle_last       (angle_last),
    .angle_max        (angle_max),
    .loop_last        (loop_last),
    .loop_max         (loop_max)
  );

  // Displacement loop
  logic              combine_valid;
  logic [1:0]        combine_region;
  logic [3:0]        combine_zero;
  logic [3:0]        combine_half;
  logic [3:0][17:0]  combine_x;
  logic [3:0][17:0]  combine_y;
  logic              phase_valid;
  logic [1:0]        phase_region;
  logic [3:0][15:0]  phase;
  logic              rotation_next_valid;
  logic [1:0]        rotation_next_region;
  logic              rotation_valid;
  logic [1:0]        rotation_region;
  logic [3:0][19:0]  rotation_x;
  logic [3:0][19:0]  rotation_y;

  mce_combine u_combine (
    .clk         (clk_core),
    .rst_n       (unit_reset_n[COMBINE]),
    .scan_en     (scan_en),
    .smooth      (loop_smooth),
    .corr_valid  (corr_valid),
    .corr_region (corr_region[0]),
    .corr_i      (corr_i),
    .corr_q      (corr_q),
    .last_in     (loop_last_in),
    .out_valid   (combine_valid),
    .out_region  (combine_region),
    .out_zero    (combine_zero),
    .out_half    (combine_half),
    .out_x       (combine_x),
    .out_y       (combine_y)
  );

  mce_cordic u_cordic (
    .clk          (clk_core),
    .rst_n        (unit_reset_n[CORDIC]),
    .scan_en      (scan_en),
    .in_valid     (combine_valid),
    .in_region    (combine_region),
    .in_zero      (combine_zero),
    .in_half      (combine_half),
    .in_x         (combine_x),
    .in_y         (combine_y),
    .phase_valid  (phase_valid),
    .phase_region (phase_region),
    .phase        (phase),
    .next_valid   (rotation_next_valid),
    .next_region  (rotation_next_region),
    .out_valid    (rotation_valid),
    .out_region   (rotation_region),
    .out_x        (rotation_x),
    .out_y        (rotation_y)
  );

  mce_correction u_correction (
    .clk                  (clk_core),
    .rst_n                (unit_reset_n[CORRECTION]),
    .scan_en              (scan_en),
    .correct              (loop_correct),
    .gain                 (loop_gain),
    .phase_valid          (phase_valid),
    .phase_region         (phase_region),
    .phase                (phase),
    .rotation_next_valid  (rotation_next_valid),
    .rotation_next_region (rotation_next_region),
    .rotation_valid       (rotation_valid),
    .rotation_region      (rotation_region),
    .rotation_x           (rotation_x),
    .rotation_y           (rotation_y),
    .last_out             (loop_last_out),
    .disp_valid           (disp_valid),
    .disp_region          (disp_region),
    .disp_shift           (disp_shift),
    .disp_frac            (disp_frac),
    .disp_cos             (disp_cos),
    .disp_sin             (disp_sin)
  );

  // Output
  mce_out_buffer u_out_buffer (
    .clk           (clk_core),
    .rst_n         (unit_reset_n[OUT_BUFFER]),
    .port_rst_n    (core_port_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .group_claim   (group_claim),
    .group_room    (group_room),
    .tile_push     (tile_push),
    .tile_push_tag (tile_push_tag),
    .tile_sent     (tile_sent),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tile      (out_tile),
    .out_last      (out_last)
  );

  mce_passthrough u_passthrough (
    .clk       (clk_core),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
