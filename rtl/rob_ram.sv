// Reorder buffer store: two 256x128 macros side by side on one address.
module rob_ram (
  input  logic clock,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram_256x128 u_low (
    .clk(clock),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data[127:0]),
    .rd_out(read_data[127:0])
  );

  fakeram_256x128 u_high (
    .clk(clock),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data[255:128]),
    .rd_out(read_data[255:128])
  );

endmodule
