// Four-state check that no control output of mce_top is unknown after reset
`timescale 1ns/100fs

module xcheck_tb;

  localparam real CORE_HALF = 0.4545;
  localparam real HCLK_HALF = 1.25;
  localparam int CORE_CYCLES = 4000;
  localparam int BEATS = 1024;
  localparam logic [31:0] ID_VALUE = 32'h4D434501;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  logic         bf_valid = 1'b0;
  logic         bf_ready;
  logic [127:0] bf_data = '0;
  logic [7:0]   bf_tile = '0;
  logic [2:0]   bf_angle = '0;
  logic         bf_last_angle = 1'b0;

  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [7:0]   out_tile;
  logic         out_last;

  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'h3;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  // A single slave, so the bus ready is the slave's own. An unknown
  // hreadyout is reported below and is not passed back into the design.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  mce_top dut (.*);

  // Clocks and resets
  // Each reset is low for exactly its specified minimum of two cycles of its
  // own clock, from power-up with every register unknown.
  always #CORE_HALF clk_core = ~clk_core;

  initial begin
    #0.6;
    forever #HCLK_HALF hclk = ~hclk;
  end

  realtime core_release;
  realtime fabric_release;

  initial begin
    core_release = 4 * CORE_HALF;
    fabric_release = 0.6 + 4 * HCLK_HALF;
    #(core_release) rst_core_n = 1'b1;
  end

  initial begin
    #(fabric_release) hresetn = 1'b1;
  end

  // Control outputs
  int errors = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  task automatic report(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      if (errors <= 20) $display("XCHECK %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(clk_core) begin
    if ($realtime > core_release) begin
      core_samples++;
      report("bf_ready", bf_ready);
      report("out_valid", out_valid);
      report("out_last", out_last);
      report("pt_out_valid", pt_out_valid);
      for (int chain = 0; chain < 12; chain++) begin
        report($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  always @(hclk) begin
    if ($realtime > fabric_release) begin
      fabric_samples++;
      report("ahb_hreadyout", ahb_hreadyout);
      report("ahb_hresp", ahb_hresp);
      report("ahb_irq", ahb_irq);
    end
  end

  // AHB: a read of ID in the first cycle after hresetn rises, which the
  // slave holds until it leaves its reset, then one write
  logic [31:0] id_read;
  bit ahb_done = 1'b0;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? value : '0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      errors++;
      $display("XCHECK %s of %h answered ERROR", write ? "write" : "read", address);
    end
  endtask

  initial begin
    logic [31:0] ignored;
    #(fabric_release);
    ahb_transfer(1'b0, 12'h000, '0, id_read);
    ahb_transfer(1'b1, 12'h014, 32'h3, ignored);
    ahb_done = 1'b1;
  end

  // Beamformer: one tile of one angle, then idle
  int beats_sent = 0;
  int beats_out = 0;
  int tiles_out = 0;

  bit taken = 1'b0;

  always @(posedge clk_core) begin
    taken <= bf_valid && bf_ready;
    if (bf_valid && bf_ready) beats_sent <= beats_sent + 1;
    if (out_valid && out_ready) begin
      beats_out <= beats_out + 1;
      if (out_last) tiles_out <= tiles_out + 1;
    end
  end

  always @(negedge clk_core) begin
    pt_in_valid <= $urandom_range(1);
    pt_in_data <= {16{$urandom}};
    if (!rst_core_n) begin
      bf_valid <= 1'b0;
    end else if (!bf_valid || taken) begin
      bf_valid <= beats_sent < BEATS;
      bf_tile <= 8'd5;
      bf_angle <= 3'd0;
      bf_last_angle <= 1'b1;
      bf_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Verdict
  initial begin
    repeat (CORE_CYCLES) @(posedge clk_core);
    while (!ahb_done) @(posedge hclk);
    $display("%0d core and %0d fabric samples, %0d beats in, %0d beats and %0d tiles out, ID read %h",
             core_samples, fabric_samples, beats_sent, beats_out, tiles_out, id_read);
    if (id_read !== ID_VALUE) begin
      errors++;
      $display("XCHECK ID read %h, %h expected", id_read, ID_VALUE);
    end
    if (beats_sent != BEATS || beats_out != BEATS || tiles_out != 1) begin
      errors++;
      $display("XCHECK traffic incomplete");
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
