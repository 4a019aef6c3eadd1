// Carries the picked beat up the spine to the skid buffer that drives the return port.
module return_pipe
  import gather_pkg::*;
#(
  parameter int RETURN_SLOTS = 4
) (
  input  logic clk,
  input  logic middle_rst_n,
  input  logic north_rst_n,
  input  logic scan_en,

  // PICKED BEAT
  input  logic pick_valid,
  input  logic [DATA_BITS-1:0] pick_data,
  input  logic [SOURCE_BITS-1:0] pick_source,
  input  logic pick_last,
  input  logic pick_error,
  output logic return_credit,

  // RETURN PORT
  output logic ret_valid,
  input  logic ret_ready,
  output logic [DATA_BITS-1:0] ret_data,
  output logic [SOURCE_BITS-1:0] ret_source,
  output logic ret_last,
  output logic ret_error,

  // EVENTS FOR THE COUNTERS
  output logic beat_returned,
  output logic beat_returned_error,

  output logic idle
);

  localparam int BEAT_BITS = DATA_BITS + SOURCE_BITS + 2;
  localparam int POINTER_BITS = $clog2(RETURN_SLOTS);

  // MIDDLE REGISTER
  logic middle_valid;
  logic middle_clock;
  logic [BEAT_BITS-1:0] middle_beat;

  always_ff @(posedge clk) begin
    if (!middle_rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= pick_valid;
    end
  end

  clock_gate u_middle_gate (
    .clock(clk),
    .enable(pick_valid),
    .scan_enable(scan_en),
    .gated_clock(middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_beat <= {pick_data, pick_source, pick_last, pick_error};
  end

  // SKID BUFFER
  // beat_merge holds one credit per entry, so a beat from the middle register
  // always finds a free entry. The entry is written whenever the middle
  // register holds a beat, but only kept when the beat cannot go straight to
  // the output register, which keeps ret_ready off the entries' clock gates.
  logic [BEAT_BITS-1:0] slot_beat [RETURN_SLOTS];
  logic [RETURN_SLOTS-1:0] slot_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [RETURN_SLOTS-1:0] write_select;
  logic [RETURN_SLOTS-1:0] read_select;
  logic skid_empty;
  logic take;
  logic straight;                 // the middle beat goes to the output register
  logic keep;                     // the middle beat stays in the skid buffer
  logic take_slot;

  assign skid_empty = ~|slot_valid;

  always_comb begin
    write_select = '0;
    write_select[write_pointer] = middle_valid;
    read_select = '0;
    read_select[read_pointer] = take_slot;
  end

  for (genvar slot = 0; slot < RETURN_SLOTS; slot++) begin : g_slot
    logic slot_clock;
    logic [BEAT_BITS-1:0] beat;

    clock_gate u_gate (
      .clock(clk),
      .enable(write_select[slot]),
      .scan_enable(scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat <= middle_beat;
    end

    assign slot_beat[slot] = beat;
  end

  // OUTPUT REGISTER
  // ret_ready arrives late in the cycle, so it only reaches the output
  // register's clock gate, the pointers and single flops. While the skid
  // buffer is empty the output register loads from the middle register,
  // which saves the cycle that the merge spends on a new entry's compare.
  logic output_clock;
  logic [BEAT_BITS-1:0] output_beat;

  assign take = (slot_valid[read_pointer] | (skid_empty & middle_valid)) & (~ret_valid | ret_ready);
  assign straight = take & skid_empty;
  assign keep = middle_valid & ~straight;
  assign take_slot = take & ~skid_empty;
  assign output_beat = skid_empty ? middle_beat : slot_beat[read_pointer];

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      slot_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      ret_valid <= 1'b0;
      return_credit <= 1'b0;
      beat_returned <= 1'b0;
      beat_returned_error <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~read_select) | (write_select & {RETURN_SLOTS{keep}});
      write_pointer <= write_pointer + POINTER_BITS'(keep);
      read_pointer <= read_pointer + POINTER_BITS'(take_slot);
      ret_valid <= take | (ret_valid & ~ret_ready);
      return_credit <= take;
      beat_returned <= ret_valid & ret_ready;
      beat_returned_error <= ret_valid & ret_ready & ret_error;
    end
  end

  clock_gate u_output_gate (
    .clock(clk),
    .enable(take),
    .scan_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    {ret_data, ret_source} <= output_beat[BEAT_BITS-1:2];
  end

  // ret_last and ret_error have a reset, so that they are never unknown at the port.
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      {ret_last, ret_error} <= 2'b00;
    end else if (take) begin
      {ret_last, ret_error} <= output_beat[1:0];
    end
  end

  assign idle = ~middle_valid & ~|slot_valid & ~ret_valid;

endmodule
