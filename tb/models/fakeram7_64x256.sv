// Behavioural model of the kit's fakeram7_64x256, whose own Verilog is an
// empty stub. Same timing as the kit's fakeram models: a read returns the old
// word on the next edge, and a cycle without ce_in leaves rd_out unknown.

// Reads of every instance by word, for the testbench's port rule. The model
// itself never judges them.
package fakeram7_64x256_accesses;
  localparam int INSTANCES_MAX = 8;
  int instances = 0;
  int reads [INSTANCES_MAX][64];
endpackage

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  import fakeram7_64x256_accesses::*;

  reg [255:0] mem [0:63];
  integer index;

  initial begin
    index = instances;
    instances = index + 1;
    if (index < INSTANCES_MAX) begin
      for (int word = 0; word < 64; word++) begin
        reads[index][word] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && index < INSTANCES_MAX) begin
      if (we_in === 1'b0) begin
        reads[index][addr_in] += 1;
      end
    end
  end

endmodule
