// AHB-Lite slave in front of the register file.
// Writes complete without a wait state and reads with one, so every response
// comes from a register. A write to COMMIT takes one wait state, because
// whether it is an error depends on its write data and on a commit that the
// transfer just before it may have started. A transfer that arrives while the
// reset synchronizer still holds the slave after hresetn has risen is held
// with wait states and served once the slave is out of reset.
module mce_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        commit_pending
);

  localparam logic [9:0] COMMIT = 10'h003;

  logic select;
  logic misaligned;
  logic commit_error;

  logic hreadyout_q;
  logic hresp_q;
  logic write_phase;
  logic commit_phase;
  logic read_phase;
  logic error_phase;

  assign select = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign misaligned = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign commit_error = commit_phase && ahb_hwdata[0] && commit_pending;

  // Transfer held through the reset release. hresetn clears the flag at
  // once, so the slave is ready from the moment it falls. Its release is
  // synchronous to hclk, as AHB-Lite has it, and timed as an hclk input.
  logic held;
  logic held_write;
  logic held_misaligned;

  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      held <= 1'b0;
    end else begin
      held <= !rst_n && (select || held);
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      held_write <= ahb_hwrite;
      held_misaligned <= misaligned;
    end
  end

  // Address phase to serve: the bus's, or the held one once out of reset
  logic       take;
  logic       take_write;
  logic       take_misaligned;
  logic [9:0] take_address;

  assign take = select || held;
  assign take_write = held ? held_write : ahb_hwrite;
  assign take_misaligned = held ? held_misaligned : misaligned;
  assign take_address = held ? reg_address : ahb_haddr[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_phase <= 1'b0;
      commit_phase <= 1'b0;
      read_phase <= 1'b0;
      error_phase <= 1'b0;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_phase <= 1'b0;
      commit_phase <= 1'b0;
      read_phase <= 1'b0;
      error_phase <= 1'b0;

      // Second cycle of an ERROR response
      if (error_phase) begin
        hresp_q <= 1'b1;
      end else if (commit_error) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
        error_phase <= 1'b1;
      end else if (commit_phase || read_phase) begin
        hreadyout_q <= 1'b1;
      end else if (take) begin
        if (take_misaligned) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
          error_phase <= 1'b1;
        end else if (take_write && (take_address == COMMIT)) begin
          hreadyout_q <= 1'b0;
          commit_phase <= 1'b1;
        end else if (take_write) begin
          write_phase <= 1'b1;
        end else begin
          hreadyout_q <= 1'b0;
          read_phase <= 1'b1;
        end
      end
    end
  end

  // Address of the transfer in its data phase
  always_ff @(posedge clk) begin
    if (select) begin
      reg_address <= ahb_haddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase) begin
      ahb_hrdata <= reg_read_data;
    end
  end

  assign reg_write = write_phase || (commit_phase && !commit_error);
  assign reg_write_data = ahb_hwdata;

  // Ready and OKAY while in reset, except in the data phase of a held transfer
  assign ahb_hreadyout = !held && (hreadyout_q || !rst_n);
  assign ahb_hresp = hresp_q && rst_n;

endmodule
