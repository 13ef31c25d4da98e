// Slice partition of the compounding engine, eight lines of every tile
module mce_slice
  import mce_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  output logic [SLICE_CHAINS-1:0]    scan_out,

  input  logic                       dist_valid,
  input  logic [BEAT_BITS-1:0]       dist_data,
  input  logic [2:0]                 dist_line,
  input  logic [4:0]                 dist_group,
  input  logic                       dist_buffer,

  input  logic                       seq_corr_start,
  input  logic                       seq_apply_start,
  input  logic                       seq_apply_buffer,
  input  logic [2:0]                 seq_apply_angle,
  input  logic                       seq_apply_last,
  output logic                       seq_corr_done,
  output logic                       seq_read_done,
  output logic                       seq_apply_done,

  output logic                       corr_valid,
  output logic [1:0]                 corr_region,
  output logic [CORR_BITS-1:0]       corr_i,
  output logic [CORR_BITS-1:0]       corr_q,

  input  logic                       disp_valid,
  input  logic [1:0]                 disp_region,
  input  logic [SHIFT_BITS-1:0]      disp_shift,
  input  logic [FRAC_BITS-1:0]       disp_frac,
  input  logic [TRIG_BITS-1:0]       disp_cos,
  input  logic [TRIG_BITS-1:0]       disp_sin,

  output logic                       res_avail,
  input  logic                       res_take,
  output logic                       res_valid,
  output logic [BEAT_BITS-1:0]       res_data
);

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // Core reset: the port register, then a register for each unit. The four
  // are kept apart, since each is to be placed by the logic it resets. There
  // is no generate loop or parameter at this level, because the top reads
  // the partition as a black box and its netlist would carry them.
  logic reset_port_n;
  logic input_reset_n;
  logic ctrl_reset_n;
  logic corr_reset_n;
  logic apply_reset_n;

  always_ff @(posedge clk_core) begin
    reset_port_n <= rst_core_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    input_reset_n <= reset_port_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    ctrl_reset_n <= reset_port_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    corr_reset_n <= reset_port_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    apply_reset_n <= reset_port_n;
  end

  // input unit
  logic             read_enable;
  logic             read_buffer;
  logic [7:0]       read_address;
  logic [1:0]       buffer_enable;
  logic [1:0]       buffer_write;
  logic [1:0][7:0]  buffer_address;
  logic [127:0]     buffer_write_data;
  logic [127:0]     buffer_0_read_data;
  logic [127:0]     buffer_1_read_data;
  logic             decimated_valid;
  logic [4:0]       decimated_group;
  logic [255:0]     decimated_word;

  mce_slice_input u_input (
    .clk               (clk_core),
    .rst_n             (input_reset_n),
    .scan_en           (scan_en),
    .dist_valid        (dist_valid),
    .dist_data         (dist_data),
    .dist_line         (dist_line),
    .dist_group        (dist_group),
    .dist_buffer       (dist_buffer),
    .read_enable       (read_enable),
    .read_buffer       (read_buffer),
    .read_address      (read_address),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .decimated_valid   (decimated_valid),
    .decimated_group   (decimated_group),
    .decimated_word    (decimated_word)
  );

  // control and the 64x256 port
  logic              corr_start;
  logic              corr_finish;
  logic              apply_start;
  logic              apply_buffer;
  logic [2:0]        apply_angle;
  logic              apply_last;
  logic              apply_read_done;
  logic              apply_done;
  logic [3:0][7:0]   correction_shift;
  logic [3:0][7:0]   correction_frac;
  logic [3:0][15:0]  correction_cos;
  logic [3:0][15:0]  correction_sin;
  logic              reference_valid;
  logic [4:0]        reference_group;
  logic [255:0]      reference_word;
  logic              reference_grant;
  logic              corr_read_request;
  logic [5:0]        corr_read_address;
  logic              corr_read_grant;
  logic              lowres_enable;
  logic              lowres_write;
  logic [5:0]        lowres_address;
  logic [255:0]      lowres_write_data;
  logic [255:0]      lowres_read_data;

  mce_slice_ctrl u_ctrl (
    .clk               (clk_core),
    .rst_n             (ctrl_reset_n),
    .scan_en           (scan_en),
    .seq_corr_start    (seq_corr_start),
    .seq_apply_start   (seq_apply_start),
    .seq_apply_buffer  (seq_apply_buffer),
    .seq_apply_angle   (seq_apply_angle),
    .seq_apply_last    (seq_apply_last),
    .seq_corr_done     (seq_corr_done),
    .seq_read_done     (seq_read_done),
    .seq_apply_done    (seq_apply_done),
    .disp_valid        (disp_valid),
    .disp_region       (disp_region),
    .disp_shift        (disp_shift),
    .disp_frac         (disp_frac),
    .disp_cos          (disp_cos),
    .disp_sin          (disp_sin),
    .corr_start        (corr_start),
    .corr_finish       (corr_finish),
    .apply_start       (apply_start),
    .apply_buffer      (apply_buffer),
    .apply_angle       (apply_angle),
    .apply_last        (apply_last),
    .apply_read_done   (apply_read_done),
    .apply_done        (apply_done),
    .correction_shift  (correction_shift),
    .correction_frac   (correction_frac),
    .correction_cos    (correction_cos),
    .correction_sin    (correction_sin),
    .decimated_valid   (decimated_valid),
    .decimated_group   (decimated_group),
    .decimated_word    (decimated_word),
    .reference_valid   (reference_valid),
    .reference_group   (reference_group),
    .reference_word    (reference_word),
    .reference_grant   (reference_grant),
    .corr_read_request (corr_read_request),
    .corr_read_address (corr_read_address),
    .corr_read_grant   (corr_read_grant),
    .lowres_enable     (lowres_enable),
    .lowres_write      (lowres_write),
    .lowres_address    (lowres_address),
    .lowres_write_data (lowres_write_data)
  );

  // correlator
  mce_slice_corr u_corr (
    .clk          (clk_core),
    .rst_n        (corr_reset_n),
    .scan_en      (scan_en),
    .start        (corr_start),
    .read_request (corr_read_request),
    .read_address (corr_read_address),
    .read_grant   (corr_read_grant),
    .read_data    (lowres_read_data),
    .corr_valid   (corr_valid),
    .corr_region  (corr_region),
    .corr_i       (corr_i),
    .corr_q       (corr_q),
    .finish       (corr_finish)
  );

  // apply
  logic          acc_enable;
  logic          acc_write;
  logic [7:0]    acc_address;
  logic [127:0]  acc_i_write_data;
  logic [127:0]  acc_q_write_data;
  logic [127:0]  acc_i_read_data;
  logic [127:0]  acc_q_read_data;

  mce_slice_apply u_apply (
    .clk                (clk_core),
    .rst_n              (apply_reset_n),
    .scan_en            (scan_en),
    .start              (apply_start),
    .start_buffer       (apply_buffer),
    .start_angle        (apply_angle),
    .start_last         (apply_last),
    .correction_shift   (correction_shift),
    .correction_frac    (correction_frac),
    .correction_cos     (correction_cos),
    .correction_sin     (correction_sin),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .buffer_0_read_data (buffer_0_read_data),
    .buffer_1_read_data (buffer_1_read_data),
    .acc_enable         (acc_enable),
    .acc_write          (acc_write),
    .acc_address        (acc_address),
    .acc_i_write_data   (acc_i_write_data),
    .acc_q_write_data   (acc_q_write_data),
    .acc_i_read_data    (acc_i_read_data),
    .acc_q_read_data    (acc_q_read_data),
    .reference_valid    (reference_valid),
    .reference_group    (reference_group),
    .reference_word     (reference_word),
    .reference_grant    (reference_grant),
    .res_take           (res_take),
    .res_avail          (res_avail),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .read_done          (apply_read_done),
    .done               (apply_done)
  );

  // memories
  mce_sram_256x128 u_buf_0 (
    .clk        (clk_core),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (buffer_write_data),
    .read_data  (buffer_0_read_data)
  );

  mce_sram_256x128 u_buf_1 (
    .clk        (clk_core),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (buffer_write_data),
    .read_data  (buffer_1_read_data)
  );

  mce_sram_256x128 u_acc_i (
    .clk        (clk_core),
    .enable     (acc_enable),
    .write      (acc_write),
    .address    (acc_address),
    .write_data (acc_i_write_data),
    .read_data  (acc_i_read_data)
  );

  mce_sram_256x128 u_acc_q (
    .clk        (clk_core),
    .enable     (acc_enable),
    .write      (acc_write),
    .address    (acc_address),
    .write_data (acc_q_write_data),
    .read_data  (acc_q_read_data)
  );

  mce_sram_64x256 u_lowres (
    .clk        (clk_core),
    .enable     (lowres_enable),
    .write      (lowres_write),
    .address    (lowres_address),
    .write_data (lowres_write_data),
    .read_data  (lowres_read_data)
  );

endmodule
