// Registered copies of frst_n for the north end, the middle and the centre of the spine.
module reset_pipe (
  input  logic clk,
  input  logic frst_n,
  output logic north_rst_n,   // stage 1
  output logic middle_rst_n,  // stage 2
  output logic centre_rst_n,  // stage 3, also to the partition pins
  output logic way_rst_n      // copy of the partitions' own stage 4
);

  // STAGES
  // These flops carry no reset of their own: they are the reset.
  always_ff @(posedge clk) begin
    north_rst_n <= frst_n;
    middle_rst_n <= north_rst_n;
    centre_rst_n <= middle_rst_n;
    way_rst_n <= centre_rst_n;
  end

endmodule
