// Simulation model of the 64x28 SRAM macro.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [27:0] wd_in,
  input clk,
  input ce_in
);

  reg [27:0] memory [0:63];

  // Same behaviour as the 256x128 model: read-during-write returns the old
  // word, and an idle cycle leaves the output unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
