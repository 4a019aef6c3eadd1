// One bank of the fragment table: a 64x28 macro.
module frag_table_ram (
  input  logic clock,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk(clock),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
