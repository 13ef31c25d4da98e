// Self-checking top-level testbench of mce_top
`timescale 1ns / 1ps

module mce_tb;

  // vector storage
  localparam int BEATS_MAX = 1 << 18;
  localparam int EVENTS_MAX = 1 << 14;
  localparam int TILE_BEATS = 1024;
  localparam logic [139:0] BEAT_END = '1;
  localparam logic [63:0] EVENT_END = '1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_GAIN = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_TILES = 12'h018;
  localparam logic [11:0] REG_ABANDONED = 12'h01C;
  localparam logic [11:0] REG_ANGLE_LAST = 12'h020;
  localparam logic [11:0] REG_ANGLE_MAX = 12'h024;
  localparam logic [11:0] REG_LOOP_LAST = 12'h028;
  localparam logic [11:0] REG_LOOP_MAX = 12'h02C;
  localparam logic [11:0] REG_LANES = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4D434501;
  localparam int LOOP_LIMIT = 36;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int RESULT_WAITING = 0;
  localparam int RESULT_OKAY = 1;
  localparam int RESULT_ERROR = 2;
  localparam int RESULT_DROPPED = 3;
  localparam int RESULT_IGNORED = 4;

  // design ports
  logic clk_core;
  logic rst_core_n;
  logic hclk;
  logic hresetn;
  logic scan_en;
  logic scan_mode;
  logic [11:0] scan_in;
  wire [11:0] scan_out;
  logic bf_valid;
  wire bf_ready;
  logic [127:0] bf_data;
  logic [7:0] bf_tile;
  logic [2:0] bf_angle;
  logic bf_last_angle;
  wire out_valid;
  logic out_ready;
  wire [127:0] out_data;
  wire [7:0] out_tile;
  wire out_last;
  logic pt_in_valid;
  logic [511:0] pt_in_data;
  wire pt_out_valid;
  wire [511:0] pt_out_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  // Another slave on the same bus can hold ahb_hready low while our slave has
  // no data phase, so the bench drives the bus ready like an interconnect.
  logic foreign_phase;
  logic foreign_ready;
  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  mce_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bf_valid      (bf_valid),
    .bf_ready      (bf_ready),
    .bf_data       (bf_data),
    .bf_tile       (bf_tile),
    .bf_angle      (bf_angle),
    .bf_last_angle (bf_last_angle),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tile      (out_tile),
    .out_last      (out_last),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq)
  );

  // run options
  string test_name;
  string case_name;
  int seed;
  int hclk_ps;
  real period_ns;
  bit finishing;

  // Inputs change a quarter into each cycle and outputs are judged at three
  // quarters, clear of every edge and of the gated clocks behind it.
  real core_period;
  real core_quarter;
  real core_three_quarters;
  real hclk_period;
  real hclk_quarter;
  real hclk_three_quarters;
  real snapshot_margin;
  int core_cycle;
  int hclk_cycle;

  // vectors
  logic [139:0] beat_words [BEATS_MAX];
  logic [139:0] expect_words [BEATS_MAX];
  logic [63:0] event_words [EVENTS_MAX];
  int beat_count;
  int expect_count;
  int event_count;

  // traffic patterns
  int valid_percent;
  int ready_percent;
  bit stall_mode;
  bit scribble_commits;
  int ready_stall_left;
  int valid_gap_left;
  int output_tile_mode;
  int output_tile_number;
  int stall_after_beats;
  int stall_length;
  int longest_stall;

  // beamformer offer
  logic [139:0] offer_word;
  bit offer_pending;
  int offer_serial;
  int presented_serial;
  bit force_offer;
  int taken_count;
  int offer_base;
  int offer_epoch;
  int core_epoch;

  // core reset control
  real core_release_not_before;
  real core_release_phase;
  int release_guard;
  bit core_in_reset;

  // pass-through history, by cycle
  logic [512:0] pass_history [4];

  // output checking
  bit model_mode;
  int expect_index;
  logic [139:0] generated_expect [$];
  bit hold_valid;
  logic [136:0] hold_word;
  bit rate_chain_clean;
  bit rate_tile_active;
  bit rate_tile_checked;
  int rate_tiles_checked;
  int out_beats_in_tile;
  int tiles_out_epoch;
  int tiles_out_previous_epoch;
  int tiles_out_total;
  realtime out_last_times [$];
  int last_progress_cycle;
  int last_ahb_cycle;

  // tag rules, for drains and counters
  bit track_searching;
  bit track_after_reset;
  bit track_between_angles;
  logic [11:0] track_previous;
  logic [11:0] track_current;
  int track_position;
  int tiles_completed;
  int abandoned_epoch;
  int abandoned_loose_epoch;
  int abandoned_total;
  realtime abandon_times [$];
  realtime status_evidence_times [$];
  realtime tag_evidence_times [$];
  realtime tag_open_times [$];
  realtime no_times [$];

  // angle period at the ports
  bit angle_have_start;
  int angle_last_start;
  int angle_period_last;
  int angle_period_max;
  int angle_figure_max;
  bit angle_periods_seen [int];
  bit angle_max_seen [int];
  bit multi_angle_seen;

  // AHB master
  typedef struct packed {
    logic [31:0] id;
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] wdata;
    logic [3:0]  foreign_waits;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t first_access;
  bit first_access_valid;
  int ahb_next_id;
  int ahb_result_kind [int];
  bit poller_request [int];
  logic [31:0] ahb_result_data [int];
  bit address_valid;
  ahb_request_t address_request;
  bit data_valid;
  ahb_request_t data_request;
  int data_waits;
  bit data_error_first;
  bit cancel_next;
  int foreign_left;
  int hclk_edges_in_reset;
  int hclk_edges_released;
  int data_held_waits;
  int first_access_delay;
  real hclk_release_not_before;
  real hclk_release_phase;
  bit hclk_in_reset;
  int fabric_threads;
  int late_commits;
  int reset_edges_checked;

  // register model
  logic [1:0] shadow_ctrl;
  logic [15:0] shadow_gain;
  logic [1:0] irq_enable;
  int irq_settle;
  int lanes_read;
  realtime fabric_release_time;
  realtime core_release_time;
  realtime tile_done_cleared_time;
  realtime tag_error_cleared_time;
  int tiles_read_floor;
  int abandoned_read_floor;
  int angle_max_read_floor;
  int loop_max_read_floor;
  bit polling;

  logic [11:0] first_access_address;
  bit first_access_write;
  logic [31:0] first_access_value;
  int first_access_id;
  int first_reads_served;
  int first_writes_served;
  bit hold_offer_in_reset;
  bit round_done;
  bit sweep_tile_sent;

  // correlations that must have read the 64x256 of every slice
  int tile_angles [$];
  int correlations_done;

  // generated tiles
  int generated_sum_i [TILE_BEATS][4];
  int generated_sum_q [TILE_BEATS][4];
  int generated_tag;

  // common helpers
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, core cycle %0d, time %0t)", reason, test_name, core_cycle, $realtime);
    $fatal(1, "bench check failed");
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [127:0] random_beat_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int part = 0; part < 16; part++) begin
      value[32*part +: 32] = $urandom;
    end
    return value;
  endfunction

  // clocks, in whole picoseconds so that the period is exact
  task automatic run_clock_core();
    int high_ps;
    high_ps = $rtoi(core_period * 1000.0 + 0.5) / 2;
    forever begin
      #((core_period * 1000.0 - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(($urandom_range(999) / 1000.0) * hclk_period);
    forever begin
      #((hclk_ps - hclk_ps / 2) / 1000.0);
      check_reset_response();
      hclk = 1'b1;
      #((hclk_ps / 2) / 1000.0);
      hclk = 1'b0;
    end
  endtask

  task automatic run_watchdog();
    forever begin
      #(core_period * 5000.0);
      if (finishing) continue;
      if ((offer_pending || outstanding_beats() > 0) && core_cycle - last_progress_cycle > 40000) begin
        fail($sformatf("watchdog: no beat moved for %0d cycles; %s", core_cycle - last_progress_cycle, bench_state()));
      end
      if (core_cycle - last_progress_cycle > 100000 && hclk_cycle - last_ahb_cycle > 20000) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles; %s", core_cycle - last_progress_cycle, bench_state()));
      end
      if ($realtime > 4.0e6) begin
        fail($sformatf("watchdog: simulated time limit reached; %s", bench_state()));
      end
    end
  endtask

  function automatic string bench_state();
    return $sformatf("%0d beats taken, %0d outstanding, offer %b, resets %b%b, %0d AHB requests queued, address %b data %b, fabric threads %0d, late commits %0d",
                     taken_count, outstanding_beats(), offer_pending, rst_core_n, hresetn, ahb_queue.size(), address_valid, data_valid,
                     fabric_threads, late_commits);
  endfunction

  // core domain, drive side
  task automatic run_core_drive();
    forever begin
      @(posedge clk_core);
      #(core_quarter);
      if (!rst_core_n && $realtime + core_release_phase >= core_release_not_before - 0.0005) begin
        #(core_release_phase);
        rst_core_n = 1'b1;
        core_in_reset = 1'b0;
        // two synchronizer edges and three reset stages
        release_guard = 5;
        core_release_time = $realtime;
        force_offer = 1'b1;
      end
      core_drive();
    end
  endtask

  function automatic realtime max_time(input realtime first, input realtime second);
    return first > second ? first : second;
  endfunction

  task automatic core_drive();
    logic [512:0] pass_value;

    // pass-through
    pass_value = {1'($urandom), random_wide()};
    {pt_in_valid, pt_in_data} = pass_value;
    pass_history[core_cycle & 3] = pass_value;

    // beamformer
    if (!offer_pending || (!rst_core_n && hold_offer_in_reset)) begin
      bf_valid = 1'b0;
      {bf_last_angle, bf_angle, bf_tile, bf_data} = {$urandom, random_beat_data()};
    end else if (!(bf_valid && presented_serial == offer_serial)) begin
      if (valid_gap_left > 0) begin
        valid_gap_left--;
      end
      if (force_offer || (valid_gap_left == 0 && chance(valid_percent))) begin
        bf_valid = 1'b1;
        {bf_last_angle, bf_angle, bf_tile, bf_data} = offer_word;
        presented_serial = offer_serial;
      end else begin
        bf_valid = 1'b0;
        {bf_last_angle, bf_angle, bf_tile, bf_data} = {$urandom, random_beat_data()};
      end
    end
    force_offer = 1'b0;

    // output
    if (ready_stall_left > 0) begin
      ready_stall_left--;
      out_ready = 1'b0;
    end else begin
      out_ready = chance(ready_percent);
    end
  endtask

  // core domain, judge side
  task automatic run_core_sample();
    forever begin
      @(posedge clk_core);
      core_cycle++;
      #(core_three_quarters);
      core_sample();
    end
  endtask

  task automatic core_sample();
    logic [512:0] pass_expected;

    // pass-through
    if (core_cycle >= 2) begin
      pass_expected = pass_history[(core_cycle - 2) & 3];
      if ({pt_out_valid, pt_out_data} !== pass_expected) begin
        fail($sformatf("pass-through: pt_out_valid %b, data %h differ from the input two cycles earlier (%b, %h)",
                       pt_out_valid, pt_out_data[63:0], pass_expected[512], pass_expected[63:0]));
      end
    end

    // reset
    if (!rst_core_n) begin
      if (bf_ready) fail("bf_ready high while rst_core_n is low");
      if (out_valid) fail("out_valid high while rst_core_n is low");
      hold_valid = 1'b0;
      return;
    end
    if (release_guard > 0) begin
      if (bf_ready) fail("bf_ready high during the synchronized release of rst_core_n");
      if (out_valid) fail("out_valid high during the synchronized release of rst_core_n");
      release_guard--;
    end

    // output held while stalled
    if (hold_valid) begin
      if (!out_valid) begin
        fail("out_valid fell before its beat moved");
      end
      if ({out_last, out_tile, out_data} !== hold_word) begin
        fail($sformatf("output beat changed while out_ready was low: %h then %h", hold_word, {out_last, out_tile, out_data}));
      end
    end

    // full rate while out_ready stays high
    if (!out_ready) begin
      rate_chain_clean = 1'b0;
    end else if (outstanding_beats() == 0 && !rate_tile_active) begin
      rate_chain_clean = 1'b1;
    end
    if (!rate_chain_clean) begin
      rate_tile_checked = 1'b0;
    end
    if (rate_tile_active && rate_tile_checked && !out_valid) begin
      fail($sformatf("gap in the output after beat %0d of a tile with out_ready held high", out_beats_in_tile));
    end

    if (out_valid && outstanding_beats() == 0) begin
      fail($sformatf("out_valid high with no tile due at the output (beat %h)", {out_last, out_tile, out_data}));
    end
    if (out_valid && out_ready) begin
      output_beat();
    end
    hold_valid = out_valid && !out_ready;
    hold_word = {out_last, out_tile, out_data};
    stall_length = out_ready ? 0 : stall_length + 1;
    if (stall_length > longest_stall) longest_stall = stall_length;

    if (bf_valid && bf_ready) begin
      input_taken();
    end
  endtask

  function automatic int outstanding_beats();
    if (model_mode) begin
      return tiles_completed * TILE_BEATS - expect_index;
    end
    return generated_expect.size();
  endfunction

  task automatic output_beat();
    logic [139:0] expected;
    logic [139:0] seen;
    int tile_index;
    int beat_in_tile;

    seen = {out_last, 3'b000, out_tile, out_data};
    if (model_mode) begin
      if (expect_index >= expect_count) begin
        fail($sformatf("output beat %h with no expected beat left (%0d expected)", seen, expect_count));
      end
      expected = expect_words[expect_index];
      tile_index = expect_index / TILE_BEATS;
      beat_in_tile = expect_index % TILE_BEATS;
    end else begin
      if (generated_expect.size() == 0) begin
        fail($sformatf("output beat %h with no expected beat left", seen));
      end
      expected = generated_expect.pop_front();
      tile_index = tiles_out_total;
      beat_in_tile = out_beats_in_tile;
    end
    if (seen !== expected) begin
      report_mismatch(expected, seen, tile_index, beat_in_tile);
    end
    if (model_mode) begin
      expect_index++;
    end
    last_progress_cycle = core_cycle;

    // tile boundaries
    if (out_beats_in_tile == 0) begin
      rate_tile_active = 1'b1;
      rate_tile_checked = rate_chain_clean;
      start_output_tile();
    end
    out_beats_in_tile++;
    if (stall_mode && output_tile_mode == 2 && out_beats_in_tile == stall_after_beats) begin
      ready_stall_left = $urandom_range(450, 350);
    end
    if (seen[139]) begin
      if (rate_tile_checked) begin
        rate_tiles_checked++;
      end
      rate_tile_active = 1'b0;
      out_beats_in_tile = 0;
      tiles_out_epoch++;
      tiles_out_total++;
      out_last_times.push_back($realtime);
      if (tile_angles.size() > 0) correlations_done += tile_angles.pop_front() - 1;
      status_evidence_times.push_back($realtime);
    end
  endtask

  task automatic start_output_tile();
    if (!stall_mode) begin
      return;
    end
    output_tile_number++;
    case (output_tile_number % 4)
      1: output_tile_mode = 2;
      2: output_tile_mode = 1;
      default: output_tile_mode = 0;
    endcase
    stall_after_beats = $urandom_range(100, 1);
    ready_percent = output_tile_mode == 0 ? 100 : $urandom_range(95, 50);
  endtask

  task automatic report_mismatch(input logic [139:0] expected, input logic [139:0] seen, input int tile_index, input int beat_in_tile);
    string detail;
    detail = "";
    for (int sample = 0; sample < 4; sample++) begin
      if (expected[32*sample +: 32] !== seen[32*sample +: 32]) begin
        detail = {detail, $sformatf(" sample %0d I %0d/%0d Q %0d/%0d;", sample,
                  $signed(seen[32*sample +: 16]), $signed(expected[32*sample +: 16]),
                  $signed(seen[32*sample+16 +: 16]), $signed(expected[32*sample+16 +: 16]))};
      end
    end
    fail($sformatf("output tile %0d beat %0d (line %0d, samples %0d-%0d): seen %h, expected %h; last %b/%b tile %0d/%0d;%s (seen/expected)",
                   tile_index, beat_in_tile, beat_in_tile % 32, 4 * (beat_in_tile / 32), 4 * (beat_in_tile / 32) + 3,
                   seen[127:0], expected[127:0], seen[139], expected[139], seen[135:128], expected[135:128], detail));
  endtask

  task automatic input_taken();
    bit angle_start;
    int edge_cycle;
    int period;

    taken_count++;
    offer_pending = 1'b0;
    last_progress_cycle = core_cycle;
    track_beat({bf_last_angle, bf_angle, bf_tile}, angle_start);

    // angle period at the port
    if (angle_start) begin
      edge_cycle = core_cycle + 1;
      if (angle_have_start) begin
        period = edge_cycle - angle_last_start;
        if (period > 65535) period = 65535;
        angle_period_last = period;
        angle_periods_seen[period] = 1'b1;
        if (period > angle_period_max) begin
          angle_period_max = period;
          angle_max_seen[period] = 1'b1;
        end
        if (model_mode && period > angle_figure_max) begin
          angle_figure_max = period;
        end
      end
      angle_have_start = 1'b1;
      angle_last_start = edge_cycle;
    end
  endtask

  task automatic track_beat(input logic [11:0] tags, output bit angle_start);
    angle_start = 1'b0;
    if (!track_searching) begin
      if (track_position > 0 && track_position < TILE_BEATS) begin
        if (tags == track_current) begin
          track_position++;
          if (track_position == TILE_BEATS) begin
            if (track_current[11]) begin
              tiles_completed++;
              tile_angles.push_back(int'(track_current[10:8]) + 1);
              track_between_angles = 1'b0;
            end else begin
              track_between_angles = 1'b1;
            end
          end
        end else begin
          abandon_tile();
        end
      end else if (track_between_angles) begin
        if (track_current[10:8] != 3'd7 && tags[7:0] == track_current[7:0] && tags[10:8] == track_current[10:8] + 3'd1) begin
          track_current = tags;
          track_position = 1;
          angle_start = 1'b1;
          multi_angle_seen = 1'b1;
          track_between_angles = 1'b0;
        end else begin
          abandon_tile();
        end
      end else begin
        if (tags[10:8] == 3'd0) begin
          track_current = tags;
          track_position = 1;
          angle_start = 1'b1;
        end else begin
          // No tile is in progress here, so ABANDONED may count this or not.
          abandoned_loose_epoch++;
          track_searching = 1'b1;
          tag_open_times.push_back($realtime);
        end
      end
    end
    if (track_searching && !angle_start) begin
      if (tags[10:8] == 3'd0 && (track_after_reset || tags != track_previous)) begin
        track_searching = 1'b0;
        track_current = tags;
        track_position = 1;
        track_between_angles = 1'b0;
        angle_start = 1'b1;
      end
    end
    track_previous = tags;
    track_after_reset = 1'b0;
  endtask

  task automatic abandon_tile();
    abandoned_epoch++;
    abandoned_total++;
    track_searching = 1'b1;
    track_between_angles = 1'b0;
    track_position = 0;
    abandon_times.push_back($realtime);
    tag_evidence_times.push_back($realtime);
  endtask

  // core reset
  task automatic on_core_reset();
    core_epoch++;
    core_in_reset = 1'b1;
    offer_pending = 1'b0;
    bf_valid = 1'b0;
    hold_valid = 1'b0;
    generated_expect.delete();
    rate_tile_active = 1'b0;
    rate_chain_clean = 1'b1;
    out_beats_in_tile = 0;
    track_searching = 1'b1;
    track_after_reset = 1'b1;
    track_between_angles = 1'b0;
    track_position = 0;
    angle_have_start = 1'b0;
    angle_period_last = 0;
    angle_period_max = 0;
    angle_periods_seen.delete();
    angle_max_seen.delete();
    multi_angle_seen = 1'b0;
    if (tiles_out_epoch != 0) status_evidence_times.push_back($realtime);
    if (abandoned_epoch != 0) tag_evidence_times.push_back($realtime);
    tiles_out_previous_epoch = tiles_out_epoch;
    tiles_out_epoch = 0;
    out_last_times.delete();
    tile_angles.delete();
    abandoned_epoch = 0;
    abandoned_loose_epoch = 0;
    abandon_times.delete();
    tiles_read_floor = 0;
    abandoned_read_floor = 0;
    angle_max_read_floor = 0;
    loop_max_read_floor = 0;
  endtask

  // Asserts rst_core_n at a random point of the first quarter of a cycle and
  // releases it at the same point, so the reset lasts exactly that many cycles.
  task automatic core_reset_assert(input int cycles, input bit with_fabric);
    real phase;
    phase = ($urandom_range(900, 1) / 1000.0) * core_quarter;
    @(posedge clk_core);
    #(core_quarter + phase);
    rst_core_n = 1'b0;
    on_core_reset();
    core_release_phase = phase;
    core_release_not_before = $realtime + cycles * core_period;
    if (with_fabric) begin
      hresetn = 1'b0;
      on_fabric_reset();
      hclk_release_phase = ($urandom_range(900, 1) / 1000.0) * hclk_quarter;
      hclk_release_not_before = $realtime + (cycles * core_period > 2.0 * hclk_period ? cycles * core_period : 2.0 * hclk_period);
    end
  endtask

  task automatic wait_core_release();
    while (rst_core_n !== 1'b1) @(posedge clk_core);
  endtask

  // fabric reset
  task automatic on_fabric_reset();
    hclk_in_reset = 1'b1;
    hclk_edges_in_reset = 0;
    hclk_edges_released = 0;
    shadow_ctrl = 2'b11;
    shadow_gain = 16'h0400;
    irq_enable = 2'b00;
    tiles_read_floor = 0;
    abandoned_read_floor = 0;
    angle_max_read_floor = 0;
    loop_max_read_floor = 0;
  endtask

  task automatic fabric_reset_assert(input int cycles);
    @(posedge hclk);
    fabric_reset_fall(cycles);
  endtask

  // hresetn falls in the first half of the present hclk cycle, clear of both
  // edges, and rises at the same point of a later cycle.
  task automatic fabric_reset_fall(input int cycles);
    real phase;
    phase = ($urandom_range(900, 1) / 1000.0) * hclk_quarter;
    #(hclk_quarter + phase);
    hresetn = 1'b0;
    on_fabric_reset();
    hclk_release_phase = phase;
    hclk_release_not_before = $realtime + cycles * hclk_period;
  endtask

  // hclk domain, drive side
  task automatic run_hclk_drive();
    forever begin
      @(posedge hclk);
      #(hclk_quarter);
      if (!hresetn && $realtime + hclk_release_phase >= hclk_release_not_before - 0.0005) begin
        #(hclk_release_phase);
        hresetn = 1'b1;
        hclk_in_reset = 1'b0;
        fabric_release_time = $realtime;
      end
      hclk_drive();
    end
  endtask

  task automatic hclk_drive();
    ahb_request_t request;

    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);

    // A master in reset still drives the bus, and the slave must ignore it.
    if (!hresetn) begin
      foreign_phase = 1'b0;
      ahb_hsel = 1'($urandom);
      ahb_haddr = 12'($urandom_range(15)) << 2;
      ahb_htrans = 2'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = SIZE_WORD;
      ahb_hwdata = $urandom;
      return;
    end

    // data phase
    foreign_phase = data_valid && !data_request.select;
    foreign_ready = foreign_left == 0;
    if (data_valid && data_request.select && data_request.write) begin
      ahb_hwdata = data_request.wdata;
    end else begin
      ahb_hwdata = $urandom;
    end

    // address phase
    if (cancel_next && address_valid) begin
      ahb_queue.push_front(address_request);
      address_valid = 1'b0;
    end
    cancel_next = 1'b0;
    if (!address_valid) begin
      if (first_access_valid && first_access_delay > 0) begin
        first_access_delay--;
      end else if (first_access_valid) begin
        address_request = first_access;
        address_valid = 1'b1;
        first_access_valid = 1'b0;
      end else if (ahb_queue.size() > 0) begin
        address_request = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
    end
    if (address_valid) begin
      request = address_request;
      ahb_hsel = request.select;
      ahb_haddr = request.address;
      ahb_htrans = request.trans;
      ahb_hwrite = request.write;
      ahb_hsize = request.size;
    end else begin
      ahb_hsel = 1'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end
  endtask

  // hclk domain, judge side
  task automatic run_hclk_sample();
    forever begin
      @(posedge hclk);
      hclk_cycle++;
      if (!hresetn) hclk_edges_in_reset++; else hclk_edges_released++;
      #(hclk_three_quarters);
      hclk_sample();
    end
  endtask

  task automatic hclk_sample();
    bit ready;

    if (irq_settle > 0) irq_settle--;

    if (!hresetn) begin
      if (hclk_edges_in_reset >= 1 && ahb_irq) fail("ahb_irq high while hresetn is low");
      if (address_valid) finish_request(address_request, RESULT_DROPPED, 32'h0);
      if (data_valid) finish_request(data_request, RESULT_DROPPED, 32'h0);
      address_valid = 1'b0;
      data_valid = 1'b0;
      data_waits = 0;
      data_held_waits = 0;
      data_error_first = 1'b0;
      foreign_left = 0;
      cancel_next = 1'b0;
      irq_settle = 2;
      return;
    end

    if (irq_enable == 2'b00 && irq_settle == 0 && ahb_irq) begin
      fail("ahb_irq high with IRQ_ENABLE zero");
    end

    // data phase in progress
    ready = ahb_hready;
    if (data_valid && data_request.select) begin
      if (ahb_hresp) begin
        if (!ahb_hreadyout) begin
          if (data_error_first) fail($sformatf("ERROR response to address %h longer than two cycles", data_request.address));
          // Whether a COMMIT write sets commit is known only from hwdata, so
          // that ERROR may follow one wait state. Every other ERROR has none.
          if (data_waits > (data_request.address == REG_COMMIT && data_request.write ? 1 : 0) + data_held_waits) begin
            fail($sformatf("ERROR response to address %h after %0d wait states", data_request.address, data_waits));
          end
          data_error_first = 1'b1;
          cancel_next = address_valid && chance(50);
        end else begin
          if (!data_error_first) fail($sformatf("ERROR response to address %h without its first cycle", data_request.address));
          finish_request(data_request, RESULT_ERROR, 32'h0);
        end
      end else if (data_error_first) begin
        fail($sformatf("ERROR response to address %h lost hresp in its second cycle", data_request.address));
      end else if (ahb_hreadyout) begin
        complete_okay();
      end else begin
        data_waits++;
        if (data_waits > 1 + data_held_waits) fail($sformatf("%0d wait states on address %h, at most %0d expected", data_waits, data_request.address, 1 + data_held_waits));
      end
    end else if (!ahb_hreadyout || ahb_hresp) begin
      fail("AHB slave not ready and OKAY outside its own data phase");
    end

    // the edge ahead ends the data phase and takes the address on the bus
    if (!ready) begin
      if (data_valid && !data_request.select && foreign_left > 0) foreign_left--;
      return;
    end
    if (data_valid && !data_request.select) begin
      finish_request(data_request, RESULT_OKAY, 32'h0);
    end
    data_valid = 1'b0;
    data_waits = 0;
    data_error_first = 1'b0;
    if (address_valid) begin
      if (address_request.trans[1]) begin
        data_valid = 1'b1;
        data_request = address_request;
        foreign_left = address_request.select ? 0 : int'(address_request.foreign_waits);
        // An address phase that ends at the first or second edge after
        // hresetn rises is held until the slave leaves its reset, which
        // takes two edges (none in test mode).
        data_held_waits = scan_mode || hclk_edges_released >= 2 ? 0 : 2 - hclk_edges_released;
      end else begin
        finish_request(address_request, RESULT_IGNORED, 32'h0);
      end
      address_valid = 1'b0;
    end
  endtask

  // Judged just before each hclk edge: with hresetn low there, the slave must
  // be ready and OKAY, at the first such edge too.
  task automatic check_reset_response();
    if (hresetn !== 1'b0) return;
    reset_edges_checked++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b at hclk edge %0d with hresetn low, ready and OKAY expected",
                     ahb_hreadyout, ahb_hresp, hclk_edges_in_reset + 1));
    end
  endtask

  task automatic complete_okay();
    if (data_request.write) begin
      if (data_waits != (data_request.address == REG_COMMIT ? 1 : 0) + data_held_waits) begin
        fail($sformatf("write to %h took %0d wait states, %0d expected", data_request.address, data_waits,
                       (data_request.address == REG_COMMIT ? 1 : 0) + data_held_waits));
      end
      apply_write(data_request.address, data_request.wdata);
      irq_settle = 3;
      finish_request(data_request, RESULT_OKAY, 32'h0);
    end else begin
      if (data_waits != 1 + data_held_waits) begin
        fail($sformatf("read of %h took %0d wait states, %0d expected", data_request.address, data_waits, 1 + data_held_waits));
      end
      finish_request(data_request, RESULT_OKAY, ahb_hrdata);
    end
  endtask

  function automatic void finish_request(input ahb_request_t request, input int kind, input logic [31:0] data);
    if (!poller_request.exists(request.id)) last_ahb_cycle = hclk_cycle;
    poller_request.delete(request.id);
    ahb_result_kind[request.id] = kind;
    ahb_result_data[request.id] = data;
  endfunction

  // register model, updated in bus order
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] value);
    case (address)
      REG_CTRL: shadow_ctrl = value[1:0];
      REG_GAIN: shadow_gain = value[15:0];
      REG_IRQ_ENABLE: irq_enable = value[1:0];
      REG_STATUS: begin
        if (value[1]) tile_done_cleared_time = $realtime;
        if (value[0]) tag_error_cleared_time = $realtime;
      end
      default: ;
    endcase
  endfunction

  // AHB requests
  function automatic int ahb_issue(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                                   input logic [2:0] size, input logic [1:0] trans, input bit select,
                                   input int foreign_waits);
    ahb_request_t request;
    ahb_next_id++;
    request.id = ahb_next_id;
    request.address = address;
    request.write = write;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.wdata = wdata;
    request.foreign_waits = 4'(foreign_waits);
    ahb_result_kind[request.id] = RESULT_WAITING;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(input int id, output int kind, output logic [31:0] data);
    while (ahb_result_kind[id] == RESULT_WAITING) @(posedge hclk);
    kind = ahb_result_kind[id];
    data = ahb_result_data[id];
    ahb_result_kind.delete(id);
    ahb_result_data.delete(id);
  endtask

  // A request on a foreign slave ahead of every few transfers puts our
  // address phase under another slave's wait states.
  task automatic ahb_maybe_foreign();
    int id;
    if (chance(12)) begin
      id = ahb_issue(12'($urandom), 1'($urandom), $urandom, SIZE_WORD, TRANS_NONSEQ, 1'b0, $urandom_range(3));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    int id;
    int kind;
    logic [31:0] data;
    ahb_maybe_foreign();
    id = ahb_issue(address, 1'b1, value, SIZE_WORD, chance(20) ? TRANS_SEQ : TRANS_NONSEQ, 1'b1, 0);
    ahb_wait(id, kind, data);
    if (kind != RESULT_OKAY) fail($sformatf("write to %h: response %0d, OKAY expected", address, kind));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    int id;
    int kind;
    ahb_maybe_foreign();
    id = ahb_issue(address, 1'b0, $urandom, SIZE_WORD, chance(20) ? TRANS_SEQ : TRANS_NONSEQ, 1'b1, 0);
    ahb_wait(id, kind, value);
    if (kind != RESULT_OKAY) fail($sformatf("read of %h: response %0d, OKAY expected", address, kind));
  endtask

  // reads that hresetn may cut
  task automatic ahb_read_loose(input logic [11:0] address, output logic [31:0] value, output bit okay);
    int id;
    int kind;
    id = ahb_issue(address, 1'b0, $urandom, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
    poller_request[id] = 1'b1;
    ahb_wait(id, kind, value);
    okay = kind == RESULT_OKAY;
    if (kind == RESULT_ERROR) fail($sformatf("read of %h: ERROR response", address));
  endtask

  task automatic ahb_expect_error(input logic [11:0] address, input bit write, input logic [2:0] size);
    int id;
    int kind;
    logic [31:0] data;
    id = ahb_issue(address, write, $urandom, size, TRANS_NONSEQ, 1'b1, 0);
    ahb_wait(id, kind, data);
    if (kind != RESULT_ERROR) fail($sformatf("%s of %h with size %0d: response %0d, ERROR expected", write ? "write" : "read", address, size, kind));
  endtask

  // expected read data
  task automatic check_register(input logic [11:0] address, input logic [31:0] value);
    case (address)
      REG_ID: if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
      REG_CTRL: if (value !== {30'd0, shadow_ctrl}) fail($sformatf("CTRL reads %h, %h expected", value, shadow_ctrl));
      REG_GAIN: if (value !== {16'd0, shadow_gain}) fail($sformatf("GAIN reads %h, %h expected", value, shadow_gain));
      REG_COMMIT: if ((value & ~32'h2) !== 32'h0) fail($sformatf("COMMIT reads %h", value));
      REG_STATUS: if (value[31:3] !== '0) fail($sformatf("STATUS reads %h", value));
      REG_IRQ_ENABLE: if (value !== {30'd0, irq_enable}) fail($sformatf("IRQ_ENABLE reads %h, %h expected", value, irq_enable));
      REG_LANES: begin
        if (value < 1 || value > 4) fail($sformatf("LANES reads %h", value));
        if (lanes_read != 0 && value != lanes_read) fail($sformatf("LANES changed from %0d to %0d", lanes_read, value));
        lanes_read = value;
      end
      REG_TILES, REG_ABANDONED, REG_ANGLE_LAST, REG_ANGLE_MAX, REG_LOOP_LAST, REG_LOOP_MAX: check_counter(address, value);
      default: if (value !== 32'h0) fail($sformatf("address %h with no register reads %h", address, value));
    endcase
  endtask

  function automatic int count_before(input realtime times [$], input realtime limit);
    int count = 0;
    foreach (times[index]) begin
      if (times[index] <= limit) count++;
    end
    return count;
  endfunction

  // A counter read is a snapshot of one clk_core cycle, so it must be a value
  // that the counter held, no older than the snapshot round trip.
  task automatic check_counter(input logic [11:0] address, input logic [31:0] value);
    bit settled;
    int floor_value;
    settled = !core_in_reset && !hclk_in_reset && $realtime > max_time(core_release_time, fabric_release_time) + snapshot_margin;
    case (address)
      REG_TILES: begin
        if (value[31:16] !== '0) fail($sformatf("TILES reads %h", value));
        if (!settled) begin
          if (value > tiles_out_epoch && value > tiles_out_previous_epoch) fail($sformatf("TILES reads %0d, %0d tiles were sent", value, tiles_out_epoch));
        end else begin
          if (value > tiles_out_epoch) fail($sformatf("TILES reads %0d, only %0d tiles were seen at the output", value, tiles_out_epoch));
          if (value < tiles_read_floor) fail($sformatf("TILES fell from %0d to %0d", tiles_read_floor, value));
          floor_value = count_before(out_last_times, $realtime - snapshot_margin);
          if (value < floor_value) fail($sformatf("TILES reads %0d, %0d tiles were sent over %0.0f ns earlier", value, floor_value, snapshot_margin));
          tiles_read_floor = value;
        end
      end
      REG_ABANDONED: begin
        if (value[31:16] !== '0) fail($sformatf("ABANDONED reads %h", value));
        if (settled) begin
          if (value > abandoned_epoch + abandoned_loose_epoch) fail($sformatf("ABANDONED reads %0d, %0d tiles were abandoned", value, abandoned_epoch));
          if (value < abandoned_read_floor) fail($sformatf("ABANDONED fell from %0d to %0d", abandoned_read_floor, value));
          floor_value = count_before(abandon_times, $realtime - snapshot_margin);
          if (value < floor_value) fail($sformatf("ABANDONED reads %0d, %0d tiles were abandoned earlier", value, floor_value));
          abandoned_read_floor = value;
        end
      end
      REG_ANGLE_LAST: begin
        if (value[31:16] !== '0) fail($sformatf("ANGLE_LAST reads %h", value));
        if (settled && abandoned_epoch == 0 && abandoned_loose_epoch == 0 && value != 0 && !angle_periods_seen.exists(value)) begin
          fail($sformatf("ANGLE_LAST reads %0d, a period never seen at the ports", value));
        end
      end
      REG_ANGLE_MAX: begin
        if (value[31:16] !== '0) fail($sformatf("ANGLE_MAX reads %h", value));
        if (settled) begin
          if (abandoned_epoch == 0 && abandoned_loose_epoch == 0 && value != 0 && !angle_max_seen.exists(value)) begin
            fail($sformatf("ANGLE_MAX reads %0d, never the largest period seen at the ports", value));
          end
          if (value < angle_max_read_floor) fail($sformatf("ANGLE_MAX fell from %0d to %0d", angle_max_read_floor, value));
          angle_max_read_floor = value;
        end
      end
      REG_LOOP_LAST: begin
        if (value[31:8] !== '0 || value > LOOP_LIMIT) fail($sformatf("LOOP_LAST reads %h", value));
      end
      REG_LOOP_MAX: begin
        if (value[31:8] !== '0 || value > LOOP_LIMIT) fail($sformatf("LOOP_MAX reads %h, the loop is bounded at %0d", value, LOOP_LIMIT));
        if (settled) begin
          if (value < loop_max_read_floor) fail($sformatf("LOOP_MAX fell from %0d to %0d", loop_max_read_floor, value));
          loop_max_read_floor = value;
        end
      end
      default: ;
    endcase
  endtask

  task automatic read_and_check(input logic [11:0] address);
    logic [31:0] value;
    ahb_read(address, value);
    check_register(address, value);
  endtask

  task automatic read_pending(output bit pending);
    logic [31:0] value;
    ahb_read(REG_COMMIT, value);
    check_register(REG_COMMIT, value);
    pending = value[1];
  endtask

  task automatic wait_commit_done();
    bit pending;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_pending(pending);
      if (!pending) return;
    end
    fail("COMMIT.pending did not clear");
  endtask

  // configuration
  task automatic commit_set(input logic [1:0] ctrl, input logic [15:0] gain, input bit scribble);
    int first;
    int second;
    int kind;
    logic [31:0] data;

    while (late_commits != 0) @(posedge hclk);
    wait_commit_done();
    if (scribble) begin
      ahb_write(REG_CTRL, $urandom);
      ahb_write(REG_GAIN, $urandom);
    end
    ahb_write(REG_CTRL, {$urandom, ctrl});
    ahb_write(REG_GAIN, {16'($urandom), gain});
    read_and_check(REG_CTRL);
    read_and_check(REG_GAIN);

    // The transfer register is frozen, so a second commit is refused and
    // later shadow writes must not reach the core.
    first = ahb_issue(REG_COMMIT, 1'b1, scribble ? ($urandom | 32'h1) : 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
    if (scribble) begin
      second = ahb_issue(REG_COMMIT, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
    end else begin
      second = ahb_issue(REG_COMMIT, 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
    end
    ahb_wait(first, kind, data);
    if (kind != RESULT_OKAY) fail($sformatf("commit: response %0d, OKAY expected", kind));
    ahb_wait(second, kind, data);
    if (scribble) begin
      if (kind != RESULT_ERROR) fail($sformatf("commit while pending: response %0d, ERROR expected", kind));
      ahb_write(REG_CTRL, $urandom);
      ahb_write(REG_GAIN, $urandom);
    end else begin
      if (kind != RESULT_OKAY || data !== 32'h2) fail($sformatf("COMMIT reads %h right after a commit", data));
    end
    wait_commit_done();
  endtask

  task automatic commit_late(input logic [1:0] ctrl, input logic [15:0] gain);
    ahb_write(REG_CTRL, {30'd0, ctrl});
    ahb_write(REG_GAIN, {16'd0, gain});
    ahb_write(REG_COMMIT, 32'h1);
    wait_commit_done();
    late_commits--;
  endtask

  // beamformer offers
  task automatic present(input logic [139:0] word);
    offer_word = word;
    offer_serial++;
    offer_base = taken_count;
    offer_epoch = core_epoch;
    offer_pending = 1'b1;
  endtask

  task automatic wait_taken(output bit lost);
    while (taken_count == offer_base && core_epoch == offer_epoch) @(posedge clk_core);
    lost = core_epoch != offer_epoch;
  endtask

  task automatic drain();
    while (outstanding_beats() != 0) @(posedge clk_core);
  endtask

  // vectors
  task automatic load_vectors();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "beats.hex"}, beat_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "events.hex"}, event_words);
    beat_count = -1;
    for (int index = 0; index < BEATS_MAX; index++) begin
      if (beat_words[index] === BEAT_END) begin
        beat_count = index;
        break;
      end
    end
    expect_count = -1;
    for (int index = 0; index < BEATS_MAX; index++) begin
      if (expect_words[index] === BEAT_END) begin
        expect_count = index;
        break;
      end
    end
    event_count = -1;
    for (int index = 0; index < EVENTS_MAX; index++) begin
      if (event_words[index] === EVENT_END) begin
        event_count = index;
        break;
      end
    end
    if (beat_count <= 0 || expect_count <= 0 || event_count < 0) begin
      fail($sformatf("vectors of case %s are missing or have no end marker", case_name));
    end
    if (expect_count % TILE_BEATS != 0) fail($sformatf("expect.hex of case %s holds %0d beats, not whole tiles", case_name, expect_count));
    $display("case %s: %0d beats, %0d expected, %0d events", case_name, beat_count, expect_count, event_count);
  endtask

  // events
  task automatic run_vectors();
    int event_index;
    bit offered;
    bit lost;
    logic [3:0] kind;
    logic [23:0] beat;
    logic [35:0] argument;

    model_mode = 1'b1;
    expect_index = 0;
    tiles_completed = 0;
    angle_figure_max = 0;
    event_index = 0;
    for (int index = 0; index <= beat_count; index++) begin
      offered = 1'b0;
      while (event_index < event_count && int'(event_words[event_index][59:36]) <= index) begin
        {kind, beat, argument} = event_words[event_index];
        if (beat < index) fail($sformatf("event %0d is out of order", event_index));
        while (fabric_threads != 0 || late_commits != 0) @(posedge hclk);
        case (kind)
          4'd1: commit_set(argument[17:16], argument[15:0], scribble_commits);
          4'd2: core_reset_event(int'(argument[15:0]), 1'b0, index, offered);
          4'd3: fabric_reset_event(int'(argument[15:0]));
          4'd4: drain();
          4'd5: core_reset_event(int'(argument[15:0]), 1'b1, index, offered);
          4'd6: begin
            if (index < beat_count) begin
              present(beat_words[index]);
              wait_taken(lost);
              offered = 1'b1;
            end
            late_commits++;
            fork
              commit_late(argument[17:16], argument[15:0]);
            join_none
          end
          default: fail($sformatf("event %0d has unknown kind %0d", event_index, kind));
        endcase
        event_index++;
      end
      if (index < beat_count && !offered) begin
        present(beat_words[index]);
        wait_taken(lost);
        if (lost) fail($sformatf("beat %0d lost to a core reset", index));
      end
    end
    if (event_index != event_count) fail($sformatf("events %0d on refer to beats past the end", event_index));
    while (late_commits != 0) @(posedge hclk);
    while (fabric_threads != 0) @(posedge hclk);
  endtask

  task automatic core_reset_event(input int cycles, input bit with_fabric, input int index, output bit offered);
    bit lost;
    drain();
    hold_offer_in_reset = chance(50);
    core_reset_assert(cycles, with_fabric);
    if (with_fabric) arm_first_access();

    // next beat, from the first cycle after the release
    if (index < beat_count) present(beat_words[index]);
    wait_core_release();
    hold_offer_in_reset = 1'b0;
    if (with_fabric) begin
      while (hresetn !== 1'b1) @(posedge hclk);
      check_after_fabric_reset();
    end
    offered = 1'b0;
    if (index < beat_count) begin
      wait_taken(lost);
      if (lost) fail($sformatf("beat %0d lost", index));
      offered = 1'b1;
    end
  endtask

  task automatic fabric_reset_event(input int cycles);
    fabric_threads++;
    fork
      begin
        fabric_reset_cycle(cycles);
        fabric_threads--;
      end
    join_none
  endtask

  // A transfer is often in flight when hresetn falls, and one more waits for
  // the first cycle after the release.
  task automatic fabric_reset_cycle(input int cycles);
    int id;
    if (chance(60)) begin
      id = ahb_issue(REG_TILES, 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
      poller_request[id] = 1'b1;
      repeat ($urandom_range(2)) @(posedge hclk);
    end
    fabric_reset_assert(cycles);
    arm_first_access();
    while (hresetn !== 1'b1) @(posedge hclk);
    check_after_fabric_reset();
  endtask

  task automatic arm_first_access();
    arm_first_transfer(chance(50));
  endtask

  // The transfer goes on the bus in the first cycle after hresetn rises, or
  // now and then in the second.
  task automatic arm_first_transfer(input bit write);
    logic [11:0] choices [3];
    choices = write ? '{REG_GAIN, REG_CTRL, REG_IRQ_ENABLE} : '{REG_ID, REG_GAIN, REG_CTRL};
    arm_transfer_at(write, choices[$urandom_range(2)], $urandom, chance(25) ? 1 : 0);
  endtask

  task automatic arm_transfer_at(input bit write, input logic [11:0] address, input logic [31:0] value, input int delay);
    ahb_request_t request;
    ahb_next_id++;
    first_access_write = write;
    first_access_address = address;
    first_access_value = value;
    first_access_delay = delay;
    request.id = ahb_next_id;
    request.address = first_access_address;
    request.write = first_access_write;
    request.size = SIZE_WORD;
    request.trans = TRANS_NONSEQ;
    request.select = 1'b1;
    request.wdata = first_access_value;
    request.foreign_waits = 0;
    first_access_id = request.id;
    ahb_result_kind[request.id] = RESULT_WAITING;
    first_access = request;
    first_access_valid = 1'b1;
  endtask

  // The transfer of the first cycle after hresetn is held and then served,
  // and every other register holds its reset value.
  task automatic check_after_fabric_reset();
    int id;
    int kind;
    logic [31:0] data;
    logic [31:0] value;
    realtime released;

    released = fabric_release_time;
    ahb_wait(first_access_id, kind, data);
    if (kind != RESULT_OKAY) fail($sformatf("first transfer after hresetn (%s of %h): response %0d, OKAY expected",
                                            first_access_write ? "write" : "read", first_access_address, kind));
    if (first_access_write) begin
      first_writes_served++;
    end else begin
      first_reads_served++;
      check_register(first_access_address, data);
    end

    // Both sticky bits count from the first snapshot after hresetn, and two
    // snapshots take longer than this read.
    id = ahb_issue(REG_STATUS, 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
    ahb_wait(id, kind, value);
    if (kind != RESULT_OKAY) fail("STATUS read refused after hresetn");
    check_register(REG_STATUS, value);
    if ($realtime - released < 7.0 * hclk_period && value[1:0] !== 2'b00) begin
      fail($sformatf("STATUS reads %h right after hresetn", value));
    end

    // A write that was answered OKAY must have taken effect.
    if (first_access_write) begin
      ahb_read(first_access_address, value);
      if (value !== (first_access_address == REG_GAIN ? {16'd0, first_access_value[15:0]} : {30'd0, first_access_value[1:0]})) begin
        fail($sformatf("register %h reads %h after the first write after hresetn wrote %h", first_access_address, value, first_access_value));
      end
    end
    read_and_check(REG_ID);
    read_and_check(REG_CTRL);
    read_and_check(REG_GAIN);
    read_and_check(REG_IRQ_ENABLE);
    ahb_read(REG_COMMIT, value);
    if (value !== 32'h0) fail($sformatf("COMMIT reads %h after hresetn", value));
    if (irq_enable != 2'b00) begin
      ahb_write(REG_IRQ_ENABLE, 32'h0);
    end
  endtask

  // counter reads during traffic
  task automatic poll_counters();
    logic [11:0] address;
    logic [31:0] value;
    bit okay;
    logic [11:0] choices [7];
    choices = '{REG_TILES, REG_TILES, REG_ABANDONED, REG_ANGLE_LAST, REG_ANGLE_MAX, REG_LOOP_LAST, REG_LOOP_MAX};
    while (polling) begin
      repeat ($urandom_range(test_name == "workload" ? 600 : 120, test_name == "workload" ? 200 : 20)) @(posedge hclk);
      if (!polling) break;
      if (!hresetn) continue;
      address = choices[$urandom_range(6)];
      ahb_read_loose(address, value, okay);
      if (okay) check_register(address, value);
    end
  endtask

  // Tiles made by the bench need no vectors. A one-angle tile comes out as it
  // went in, and with CTRL.correct = 0 a longer tile comes out as the rounded
  // mean of its angles.
  function automatic logic [15:0] mean_of(input longint sum, input int angles);
    longint scale [9];
    longint value;
    scale = '{0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192};
    value = (sum * scale[angles] + 32768) >>> 16;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  task automatic send_generated_tile(input int angles, output bit lost);
    logic [127:0] data;
    logic [7:0] tag;
    logic [139:0] word;
    logic [127:0] result;

    generated_tag = (generated_tag + 1 + $urandom_range(3)) & 255;
    tag = 8'(generated_tag);
    lost = 1'b0;
    for (int angle = 0; angle < angles; angle++) begin
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        data = random_beat_data();
        for (int sample = 0; sample < 4; sample++) begin
          if (angle == 0) begin
            generated_sum_i[beat][sample] = 0;
            generated_sum_q[beat][sample] = 0;
          end
          generated_sum_i[beat][sample] += int'($signed(data[32*sample +: 16]));
          generated_sum_q[beat][sample] += int'($signed(data[32*sample+16 +: 16]));
        end
        present({angle == angles - 1, 3'(angle), tag, data});
        wait_taken(lost);
        if (lost) return;
      end
    end
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      for (int sample = 0; sample < 4; sample++) begin
        result[32*sample +: 16] = mean_of(generated_sum_i[beat][sample], angles);
        result[32*sample+16 +: 16] = mean_of(generated_sum_q[beat][sample], angles);
      end
      word = {beat == TILE_BEATS - 1, 3'b000, tag, result};
      generated_expect.push_back(word);
    end
  endtask

  // resets from a random state
  task automatic random_state_resets(input int rounds, input int variant_mask);
    int variant;
    bit lost;
    int length;
    model_mode = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      do variant = $urandom_range(2); while (!variant_mask[variant]);
      length = chance(50) ? 2 : $urandom_range(12, 3);
      valid_percent = $urandom_range(100, 60);
      ready_percent = $urandom_range(100, 40);
      round_done = 1'b0;
      fork
        begin
          while (!round_done) send_generated_tile(1, lost);
        end
        begin
          repeat ($urandom_range(2600, 200)) @(posedge clk_core);
          if (chance(40)) ready_stall_left = $urandom_range(300, 10);
          repeat ($urandom_range(40)) @(posedge clk_core);
          hold_offer_in_reset = chance(50);
          case (variant)
            0: begin
              core_reset_assert(length, 1'b0);
              wait_core_release();
              read_and_check(REG_TILES);
            end
            1: begin
              fabric_reset_assert(length);
              arm_first_access();
              while (hresetn !== 1'b1) @(posedge hclk);
              check_after_fabric_reset();
            end
            default: begin
              core_reset_assert(length, 1'b1);
              arm_first_access();
              wait_core_release();
              while (hresetn !== 1'b1) @(posedge hclk);
              check_after_fabric_reset();
            end
          endcase
          hold_offer_in_reset = 1'b0;
          repeat ($urandom_range(1500, 300)) @(posedge clk_core);
          round_done = 1'b1;
        end
      join
      ready_stall_left = 0;
      drain();
    end
    ready_percent = 97;
    valid_percent = 97;
  endtask

  // A reset in every cycle of a configuration transfer: commit, then reset
  // after the given number of cycles. Afterwards a commit must complete and a
  // two-angle tile with CTRL.correct = 0 must come out as the mean of its
  // angles, which shows that the set reached the core. The variants with the
  // core reset step in clk_core cycles, because that reset reaches the
  // core's logic through its register stages, and hresetn alone steps in
  // hclk cycles.
  task automatic handshake_sweep(input int fabric_offsets, input int core_offsets);
    bit lost;
    int id;
    int kind;
    logic [31:0] data;
    model_mode = 1'b0;
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = 0; offset < (variant == 2 ? fabric_offsets : core_offsets); offset++) begin
        drain();

        // Fabric alone starts from a set with CTRL.correct = 1, so a commit
        // that never arrives shows in the tile.
        if (variant == 2) commit_set({1'($urandom), 1'b1}, 16'($urandom), 1'b0);
        wait_commit_done();
        ahb_write(REG_CTRL, {30'd0, 1'($urandom), variant == 2});
        ahb_write(REG_GAIN, $urandom);
        id = ahb_issue(REG_COMMIT, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
        ahb_wait(id, kind, data);
        if (kind != RESULT_OKAY) fail("commit refused");
        if (variant == 2) begin
          repeat (offset) @(posedge hclk);
        end else begin
          repeat (offset) @(posedge clk_core);
        end

        case (variant)
          0: begin
            // both: the core falls back to the reset set, then takes a new one
            core_reset_assert(2, 1'b1);
            arm_first_access();
            fork
              send_generated_tile(1, lost);
            join_none
            wait_core_release();
            while (hresetn !== 1'b1) @(posedge hclk);
            check_after_fabric_reset();
            commit_set({1'($urandom), 1'b0}, 16'($urandom), 1'b0);
            while (generated_expect.size() == 0) @(posedge clk_core);
          end
          1: begin
            // core alone: the pending set arrives after the release
            core_reset_assert(2, 1'b0);
            sweep_tile_sent = 1'b0;
            fork
              begin
                send_generated_tile(2, lost);
                sweep_tile_sent = 1'b1;
              end
            join_none
            wait_core_release();
            wait_commit_done();
            while (!sweep_tile_sent) @(posedge clk_core);
          end
          default: begin
            // fabric alone: the transfer may be dropped, so commit again
            fabric_reset_assert(2);
            arm_first_access();
            while (hresetn !== 1'b1) @(posedge hclk);
            check_after_fabric_reset();
            commit_set({1'($urandom), 1'b0}, 16'($urandom), 1'b0);
          end
        endcase
        if (variant != 1) send_generated_tile(2, lost);
        if (lost) fail("handshake sweep tile lost to a reset");
        drain();
        settled_counters();
      end
    end
    drain();
  endtask

  // A reset in every cycle of a status snapshot. The end of a snapshot shows
  // as a TILES read that moves to the new count once a tile has left, and
  // the reset follows it by the given number of hclk cycles.
  task automatic snapshot_sweep(input int offsets);
    bit lost;
    logic [31:0] value;
    int target;
    model_mode = 1'b0;
    for (int offset = 0; offset < offsets; offset++) begin
      drain();
      wait_commit_done();
      send_generated_tile(1, lost);
      while (outstanding_beats() > 4) @(posedge clk_core);
      target = tiles_out_epoch + 1;
      for (int attempt = 0; attempt < 400; attempt++) begin
        ahb_read(REG_TILES, value);
        if (value == target) break;
      end
      if (value != target) fail($sformatf("TILES never reached %0d after a tile left", target));
      repeat (offset) @(posedge hclk);

      case (offset % 3)
        0: begin
          core_reset_assert(2, 1'b1);
          arm_first_access();
          wait_core_release();
          while (hresetn !== 1'b1) @(posedge hclk);
          check_after_fabric_reset();
        end
        1: begin
          fabric_reset_assert(2);
          arm_first_access();
          while (hresetn !== 1'b1) @(posedge hclk);
          check_after_fabric_reset();
        end
        default: begin
          core_reset_assert(2, 1'b0);
          wait_core_release();
        end
      endcase
      commit_set({1'($urandom), 1'b0}, 16'($urandom), 1'b0);
      send_generated_tile(2, lost);
      if (lost) fail("snapshot sweep tile lost to a reset");
      drain();
      settled_counters();
    end
  endtask

  // In test mode hresetn reaches the hclk logic without its synchronizer, so
  // the transfer in the first cycle after the release must be served.
  task automatic test_mode_fabric_reset();
    drain();
    @(posedge hclk);
    #(hclk_quarter);
    scan_mode = 1'b1;
    for (int write = 0; write < 2; write++) begin
      fabric_reset_assert(2);
      arm_first_transfer(write[0]);
      while (hresetn !== 1'b1) @(posedge hclk);
      check_after_fabric_reset();
    end
    @(posedge hclk);
    #(hclk_quarter);
    scan_mode = 1'b0;
  endtask

  // hresetn falls again while the transfer of the first cycle after its
  // release is held, in the second or the third cycle, for a write and a read
  // of GAIN. The transfer is dropped, and after the next release GAIN still
  // reads its reset value.
  task automatic fabric_reset_in_hold();
    bit write;
    int fall_cycle;
    int held_id;
    int kind;
    logic [31:0] data;
    logic [31:0] value;

    for (int variant = 0; variant < 4; variant++) begin
      write = variant % 2 == 0;
      fall_cycle = variant < 2 ? 2 : 3;
      do value = $urandom; while (value[15:0] == 16'h0400);

      // transfer of cycle 1, taken at edge 1
      fabric_reset_assert(2);
      arm_transfer_at(write, REG_GAIN, value, 0);
      held_id = first_access_id;
      while (hresetn !== 1'b1) @(posedge hclk);
      repeat (fall_cycle - 2) @(posedge hclk);

      fabric_reset_fall(2);
      ahb_wait(held_id, kind, data);
      if (kind != RESULT_DROPPED) begin
        fail($sformatf("%s of GAIN held when hresetn fell in cycle %0d: response %0d, dropped expected",
                       write ? "write" : "read", fall_cycle, kind));
      end

      // next release
      arm_transfer_at(1'b0, REG_GAIN, 32'h0, 0);
      while (hresetn !== 1'b1) @(posedge hclk);
      check_after_fabric_reset();
      ahb_read(REG_GAIN, data);
      if (data !== 32'h0000_0400) begin
        fail($sformatf("GAIN reads %h after a %s of %h was dropped by hresetn in cycle %0d, 00000400 expected",
                       data, write ? "write" : "read", value, fall_cycle));
      end
    end
  endtask

  // An angle period saturates at 65535. The gap is over 131,072 cycles, so
  // that a 16- or 17-bit count that wraps reads a short period instead.
  task automatic long_period();
    bit lost;
    logic [31:0] value;
    logic [31:0] held;
    int gap_end;
    model_mode = 1'b0;
    send_generated_tile(1, lost);
    drain();
    settled_counters();
    ahb_read(REG_ANGLE_LAST, held);
    gap_end = core_cycle + 131072;
    while (core_cycle < gap_end) begin
      repeat (8192) @(posedge clk_core);
      ahb_read(REG_ANGLE_LAST, value);
      if (value !== held) fail($sformatf("ANGLE_LAST moved from %0d to %0d with no angle taken", held, value));
    end
    send_generated_tile(1, lost);
    if (lost) fail("tile after the idle gap lost");
    drain();
    if (angle_period_last != 65535) fail($sformatf("the idle gap gave a period of only %0d cycles", angle_period_last));
    settled_counters();
    ahb_read(REG_ANGLE_LAST, value);
    if (value !== 32'hFFFF) fail($sformatf("ANGLE_LAST reads %0d after an angle period of over 65535 cycles", value));
    ahb_read(REG_ANGLE_MAX, value);
    if (value !== 32'hFFFF) fail($sformatf("ANGLE_MAX reads %0d after an angle period of over 65535 cycles", value));
  endtask

  // counters after the traffic
  task automatic settled_counters();
    logic [31:0] value;
    realtime limit;
    limit = max_time(core_release_time, fabric_release_time) + snapshot_margin;
    while ($realtime <= limit) @(posedge hclk);
    repeat (20) @(posedge hclk);
    ahb_read(REG_TILES, value);
    if (value !== (tiles_out_epoch & 16'hFFFF)) fail($sformatf("TILES reads %0d, %0d tiles were sent", value, tiles_out_epoch));
    ahb_read(REG_ABANDONED, value);
    if (value < abandoned_epoch || value > abandoned_epoch + abandoned_loose_epoch) begin
      fail($sformatf("ABANDONED reads %0d, %0d tiles were abandoned (%0d more left open)", value, abandoned_epoch, abandoned_loose_epoch));
    end
  endtask

  // register and bus rules
  task automatic register_test();
    logic [31:0] value;
    logic [11:0] address;
    int first;
    int second;
    int kind;
    logic [31:0] data;

    // reset values
    for (int offset = 0; offset <= 12'h03C; offset += 4) begin
      ahb_read(12'(offset), value);
      case (12'(offset))
        REG_STATUS: if (value[1:0] !== 2'b00 || value[31:3] !== '0) fail($sformatf("STATUS reads %h after reset", value));
        REG_COMMIT: if (value !== 32'h0) fail($sformatf("COMMIT reads %h after reset", value));
        REG_TILES, REG_ABANDONED, REG_ANGLE_LAST, REG_ANGLE_MAX, REG_LOOP_LAST, REG_LOOP_MAX:
          if (value !== 32'h0) fail($sformatf("register %h reads %h after reset", offset, value));
        default: check_register(12'(offset), value);
      endcase
    end
    for (int trial = 0; trial < 8; trial++) begin
      address = 12'h040 + (12'($urandom_range(1007)) << 2);
      read_and_check(address);
    end

    // writes: read-write, read-only and unmapped
    for (int trial = 0; trial < 3; trial++) begin
      for (int offset = 0; offset <= 12'h03C; offset += 4) begin
        if (12'(offset) == REG_COMMIT || 12'(offset) == REG_STATUS) continue;
        ahb_write(12'(offset), $urandom);
        read_and_check(12'(offset));
      end
    end
    ahb_write(REG_STATUS, 32'hFFFF_FFFC);
    read_and_check(REG_STATUS);
    ahb_write(REG_COMMIT, 32'hFFFF_FFFE);
    ahb_read(REG_COMMIT, value);
    if (value !== 32'h0) fail($sformatf("COMMIT reads %h after a write without bit 0", value));

    // read after write
    for (int trial = 0; trial < 6; trial++) begin
      address = chance(50) ? REG_CTRL : (chance(50) ? REG_GAIN : REG_IRQ_ENABLE);
      first = ahb_issue(address, 1'b1, $urandom, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
      second = ahb_issue(address, 1'b0, 32'h0, SIZE_WORD, TRANS_SEQ, 1'b1, 0);
      ahb_wait(first, kind, data);
      ahb_wait(second, kind, data);
      if (kind != RESULT_OKAY) fail("read after write refused");
      check_register(address, data);
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    // ERROR responses change nothing
    for (int trial = 0; trial < 12; trial++) begin
      address = chance(50) ? REG_CTRL : (chance(50) ? REG_GAIN : REG_IRQ_ENABLE);
      if (chance(50)) begin
        ahb_expect_error(address | 12'($urandom_range(3, 1)), chance(50), SIZE_WORD);
      end else begin
        ahb_expect_error(address, chance(50), chance(50) ? 3'($urandom_range(1)) : 3'($urandom_range(7, 3)));
      end
      read_and_check(REG_CTRL);
      read_and_check(REG_GAIN);
      read_and_check(REG_IRQ_ENABLE);
    end
    first = ahb_issue(REG_COMMIT, 1'b1, 32'h1, 3'b000, TRANS_NONSEQ, 1'b1, 0);
    ahb_wait(first, kind, data);
    if (kind != RESULT_ERROR) fail("byte commit not refused");
    ahb_read(REG_COMMIT, value);
    if (value !== 32'h0) fail("a refused commit set COMMIT.pending");

    // idle, busy and foreign transfers
    for (int trial = 0; trial < 8; trial++) begin
      first = ahb_issue(REG_CTRL, 1'b1, 32'h0, SIZE_WORD, chance(50) ? TRANS_IDLE : TRANS_BUSY, 1'b1, 0);
      second = ahb_issue(REG_GAIN, 1'b1, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b0, $urandom_range(3));
      ahb_wait(first, kind, data);
      ahb_wait(second, kind, data);
      read_and_check(REG_CTRL);
      read_and_check(REG_GAIN);
    end

    // commit while pending
    ahb_write(REG_CTRL, 32'h3);
    ahb_write(REG_GAIN, 32'h400);
    first = ahb_issue(REG_COMMIT, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
    second = ahb_issue(REG_COMMIT, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0);
    ahb_wait(first, kind, data);
    if (kind != RESULT_OKAY) fail("commit refused");
    ahb_wait(second, kind, data);
    if (kind != RESULT_ERROR) fail("commit while pending not refused");
    wait_commit_done();
    commit_set(2'b11, 16'h0400, 1'b0);

    // no interrupt without a cause
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    repeat (20) begin
      @(posedge hclk);
      if (ahb_irq) fail("ahb_irq high before any tile");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // status and interrupt after the traffic
  task automatic quiet_checks();
    logic [31:0] value;
    logic [31:0] again;
    bit tile_done_expected;
    bit tile_done_open;
    bit tag_error_expected;
    bit tag_error_open;
    realtime now;

    repeat (100) @(posedge hclk);
    now = $realtime;

    // counters settle to what the ports showed
    settled_counters();
    if (abandoned_epoch == 0 && abandoned_loose_epoch == 0) begin
      ahb_read(REG_ANGLE_LAST, value);
      if (value != angle_period_last) fail($sformatf("ANGLE_LAST reads %0d, %0d measured at the ports", value, angle_period_last));
      ahb_read(REG_ANGLE_MAX, value);
      if (value != angle_period_max) fail($sformatf("ANGLE_MAX reads %0d, %0d measured at the ports", value, angle_period_max));
    end
    ahb_read(REG_LOOP_MAX, value);
    check_register(REG_LOOP_MAX, value);
    if (multi_angle_seen && value == 0) fail("LOOP_MAX reads 0 after tiles of several angles");

    // sticky status bits
    evidence(status_evidence_times, no_times, max_time(fabric_release_time, tile_done_cleared_time), now, tile_done_expected, tile_done_open);
    evidence(tag_evidence_times, tag_open_times, max_time(fabric_release_time, tag_error_cleared_time), now, tag_error_expected, tag_error_open);
    ahb_read(REG_STATUS, value);
    check_register(REG_STATUS, value);
    if (!value[2]) fail("STATUS.core_loaded is 0 with the traffic done");
    if (!tile_done_open && value[1] !== tile_done_expected) fail($sformatf("STATUS.tile_done reads %b, %b expected", value[1], tile_done_expected));
    if (!tag_error_open && value[0] !== tag_error_expected) fail($sformatf("STATUS.tag_error reads %b, %b expected", value[0], tag_error_expected));

    // interrupt level
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      ahb_write(REG_IRQ_ENABLE, 32'(1 << bit_index));
      repeat (3) @(posedge hclk);
      repeat (10) begin
        @(posedge hclk);
        #(hclk_three_quarters);
        if (ahb_irq !== value[bit_index]) fail($sformatf("ahb_irq is %b with STATUS %h and IRQ_ENABLE %h", ahb_irq, value, 1 << bit_index));
      end
    end
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    ahb_write(REG_STATUS, 32'h0);
    ahb_read(REG_STATUS, again);
    check_register(REG_STATUS, again);
    if (again[1:0] !== value[1:0]) fail("STATUS changed on a write of zero");
    ahb_write(REG_STATUS, 32'h3);
    ahb_read(REG_STATUS, value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS reads %h after a write of ones", value));
    repeat (3) @(posedge hclk);
    repeat (10) begin
      @(posedge hclk);
      #(hclk_three_quarters);
      if (ahb_irq) fail("ahb_irq high after STATUS was cleared");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Evidence that a sticky bit must be set (an event after the reference
  // time, older than a snapshot), or may be (an event close to either end).
  task automatic evidence(input realtime times [$], input realtime open_times [$], input realtime reference, input realtime now,
                          output bit expected, output bit open);
    expected = 1'b0;
    open = 1'b0;
    foreach (times[index]) begin
      if (times[index] > reference + snapshot_margin && times[index] < now - snapshot_margin) begin
        expected = 1'b1;
      end else if (times[index] > reference - snapshot_margin) begin
        open = 1'b1;
      end
    end
    foreach (open_times[index]) begin
      if (open_times[index] > reference - snapshot_margin) open = 1'b1;
    end
    if (expected) open = 1'b0;
  endtask

  // Every correlation reads all 64 words of its slice's 64x256, the decimated
  // image and the reference, and a cycle with we_in high is no read. Every
  // angle but the first of a tile that has left the output was correlated.
  task automatic check_correlation_reads();
    int memories;
    memories = fakeram7_64x256_accesses::instances;
    if (memories != 4) fail($sformatf("%0d instances of fakeram7_64x256, one a slice expected", memories));
    for (int memory = 0; memory < memories; memory++) begin
      for (int word = 0; word < 64; word++) begin
        if (fakeram7_64x256_accesses::reads[memory][word] < correlations_done) begin
          fail($sformatf("64x256 number %0d: word %0d read %0d times, but %0d correlations have run", memory, word,
                         fakeram7_64x256_accesses::reads[memory][word], correlations_done));
        end
      end
    end
  endtask

  // test set-up
  task automatic choose_patterns();
    if (!(test_name inside {"workload", "stalls", "tiles", "scaling", "ahb", "still", "tags", "reset_core", "reset_fabric", "reset_both"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    valid_percent = 97;
    ready_percent = 97;
    stall_mode = 1'b0;
    scribble_commits = test_name != "workload";
    if (test_name == "workload") begin
      valid_percent = 100;
      ready_percent = 100;
    end
    if (test_name == "stalls") begin
      stall_mode = 1'b1;
      valid_percent = 80;
      ready_percent = 100;
    end
  endtask

  // input gaps of the stalls runs
  task automatic run_input_gaps();
    forever begin
      repeat (64) @(posedge clk_core);
      if (stall_mode) begin
        if (chance(3)) valid_gap_left = $urandom_range(200, 20);
        if (chance(20)) valid_percent = $urandom_range(100, 40);
      end
    end
  endtask

  initial begin : main
    logic [31:0] figure_value;

    // quiet start
    clk_core = 1'b0;
    hclk = 1'b0;
    finishing = 1'b0;
    core_cycle = 0;
    hclk_cycle = 0;
    rst_core_n = 1'b0;
    hresetn = 1'b1;
    core_in_reset = 1'b1;
    hclk_in_reset = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bf_valid = 1'b0;
    bf_data = '0;
    bf_tile = '0;
    bf_angle = '0;
    bf_last_angle = 1'b0;
    out_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    foreign_phase = 1'b0;
    foreign_ready = 1'b1;
    offer_pending = 1'b0;
    offer_serial = 0;
    presented_serial = -1;
    force_offer = 1'b0;
    taken_count = 0;
    core_epoch = 0;
    release_guard = 0;
    hold_valid = 1'b0;
    model_mode = 1'b0;
    expect_index = 0;
    rate_chain_clean = 1'b1;
    rate_tile_active = 1'b0;
    rate_tile_checked = 1'b0;
    rate_tiles_checked = 0;
    out_beats_in_tile = 0;
    tiles_out_epoch = 0;
    tiles_out_previous_epoch = 0;
    tiles_out_total = 0;
    last_progress_cycle = 0;
    last_ahb_cycle = 0;
    tiles_completed = 0;
    abandoned_total = 0;
    angle_figure_max = 0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    data_waits = 0;
    data_error_first = 1'b0;
    cancel_next = 1'b0;
    foreign_left = 0;
    first_access_valid = 1'b0;
    ahb_next_id = 0;
    fabric_threads = 0;
    late_commits = 0;
    irq_settle = 0;
    lanes_read = 0;
    ready_stall_left = 0;
    valid_gap_left = 0;
    output_tile_mode = 0;
    output_tile_number = 0;
    stall_after_beats = 0;
    generated_tag = 0;
    fabric_release_time = 0;
    core_release_time = 0;
    tile_done_cleared_time = 0;
    tag_error_cleared_time = 0;
    polling = 1'b0;
    hold_offer_in_reset = 1'b0;
    round_done = 1'b0;
    sweep_tile_sent = 1'b0;
    stall_length = 0;
    longest_stall = 0;
    first_reads_served = 0;
    first_writes_served = 0;
    correlations_done = 0;
    first_access_delay = 0;
    hclk_edges_released = 0;
    data_held_waits = 0;
    reset_edges_checked = 0;
    on_core_reset();
    on_fabric_reset();

    // A two-state start gives no falling edge to a plain assignment of 0, so
    // hresetn falls after a zero delay, as from X, and an asynchronous clear
    // acts at power-up.
    #0 hresetn = 1'b0;

    // options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name == "stalls" ? $sformatf("stalls_%0d", seed) : test_name;
    if (!$value$plusargs("hclk_ps=%d", hclk_ps)) hclk_ps = 2500;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    void'($urandom(seed));
    core_period = period_ns;
    core_quarter = core_period / 4.0;
    core_three_quarters = core_period * 3.0 / 4.0;
    hclk_period = hclk_ps / 1000.0;
    hclk_quarter = hclk_period / 4.0;
    hclk_three_quarters = hclk_period * 3.0 / 4.0;
    snapshot_margin = 40.0 * (hclk_period + core_period);
    for (int index = 0; index < 4; index++) begin
      pass_history[index] = {1'($urandom), random_wide()};
    end
    {pt_in_valid, pt_in_data} = pass_history[0];
    choose_patterns();
    load_vectors();
    $display("test %s, case %s, seed %0d, clk_core %0.3f ns, hclk %0.3f ns", test_name, case_name, seed, core_period, hclk_period);

    // power-on reset of both domains, released apart
    core_release_phase = ($urandom_range(900, 1) / 1000.0) * core_quarter;
    core_release_not_before = $urandom_range(8, 2) * core_period;
    hclk_release_phase = ($urandom_range(900, 1) / 1000.0) * hclk_quarter;
    hclk_release_not_before = $urandom_range(6, 2) * hclk_period;
    arm_first_access();
    fork
      run_clock_core();
      run_hclk();
      run_watchdog();
      run_core_drive();
      run_core_sample();
      run_hclk_drive();
      run_hclk_sample();
      run_input_gaps();
    join_none
    while (rst_core_n !== 1'b1 || hresetn !== 1'b1) @(posedge hclk);
    check_after_fabric_reset();

    case (test_name)
      "ahb": register_test();
      "reset_core": begin
        random_state_resets(4, 3'b001);
        long_period();
      end
      "reset_fabric": begin
        random_state_resets(3, 3'b010);
        test_mode_fabric_reset();
        fabric_reset_in_hold();
      end
      "reset_both": begin
        random_state_resets(5, 3'b111);
        handshake_sweep(12, 26);
        snapshot_sweep(12);
      end
      default: ;
    endcase

    // The vectors start from both resets and the reset configuration.
    if (test_name inside {"reset_core", "reset_fabric", "reset_both"}) begin
      commit_set(2'b11, 16'h0400, 1'b0);
      drain();
      core_reset_assert(2, 1'b1);
      arm_first_access();
      wait_core_release();
      while (hresetn !== 1'b1) @(posedge hclk);
      check_after_fabric_reset();
    end

    polling = 1'b1;
    fork
      poll_counters();
    join_none
    run_vectors();

    // end of traffic
    drain();
    repeat (2000) @(posedge clk_core);
    polling = 1'b0;
    if (expect_index != expect_count) fail($sformatf("%0d of %0d expected beats seen", expect_index, expect_count));
    if (tiles_completed * TILE_BEATS != expect_count) begin
      fail($sformatf("the tag rules give %0d complete tiles, the vectors expect %0d", tiles_completed, expect_count / TILE_BEATS));
    end
    quiet_checks();

    if (test_name == "tags" && abandoned_total == 0) fail("the tags case abandoned no tile");
    if (test_name == "workload") begin
      ahb_read(REG_LANES, figure_value);
      check_register(REG_LANES, figure_value);
      $display("FIGURE lanes %0d", figure_value);
      ahb_read(REG_LOOP_MAX, figure_value);
      check_register(REG_LOOP_MAX, figure_value);
      $display("FIGURE loop_cycles %0d", figure_value);
      if (figure_value != 33) fail($sformatf("LOOP_MAX reads %0d, the loop takes 33 cycles", figure_value));
      $display("FIGURE angle_cycles %0d", angle_figure_max);
      if (angle_figure_max > 1024 + 256 / int'(lanes_read) + 20) begin
        fail($sformatf("largest angle period %0d, steady state allows %0d", angle_figure_max, 1024 + 256 / int'(lanes_read) + 20));
      end
    end
    $display("%0d beats in, %0d tiles out, %0d abandoned, %0d tiles checked at full rate, largest angle period %0d, longest output stall %0d",
             taken_count, tiles_out_total, abandoned_total, rate_tiles_checked, angle_figure_max, longest_stall);
    check_correlation_reads();
    $display("%0d correlations read every word of each 64x256", correlations_done);
    $display("first transfers after hresetn: %0d reads and %0d writes served", first_reads_served, first_writes_served);
    $display("hresetn low at %0d hclk edges, the AHB slave ready and OKAY at each", reset_edges_checked);
    finishing = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
