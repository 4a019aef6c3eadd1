// Command port registers and the command buffer at the north edge.
module cmd_intake
  import gather_pkg::*;
(
  input  logic clk,
  input  logic frst_n,  // reset pin, one stage ahead of rst_n
  input  logic rst_n,
  input  logic way_rst_n,
  input  logic scan_en,
  input  logic enable,

  // COMMAND PORT
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [ADDR_BITS-1:0] cmd_addr,
  input  logic [9:0] cmd_line_len,
  input  logic [11:0] cmd_line_count,
  input  logic [23:0] cmd_pitch,
  input  logic [SOURCE_BITS-1:0] cmd_source,

  // BUFFER HEAD
  output logic head_valid,
  output logic [GRANULE_BITS-1:0] head_addr,
  output logic [9:0] head_line_len,
  output logic [11:0] head_line_count,
  output logic [17:0] head_pitch,
  output logic [SOURCE_BITS-1:0] head_source,
  input  logic head_pop,

  output logic idle
);

  localparam int DEPTH = 2;
  localparam int COMMAND_BITS = GRANULE_BITS + 10 + 12 + 18 + SOURCE_BITS;

  // PORT REGISTERS
  // The port keeps only 35% of the cycle inside the block, so the fields are
  // captured every cycle without an enable and only the valid bit is gated.
  logic input_valid;
  logic [COMMAND_BITS-1:0] input_command;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] ignored_addr_bits;
  logic [5:0] ignored_pitch_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored_addr_bits = cmd_addr[5:0];
  assign ignored_pitch_bits = cmd_pitch[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cmd_valid & cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_command <= {cmd_addr[39:6], cmd_line_len, cmd_line_count, cmd_pitch[23:6], cmd_source};
  end

  // BUFFER
  logic [COMMAND_BITS-1:0] entry [DEPTH];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;
    logic [COMMAND_BITS-1:0] command;

    clock_gate u_gate (
      .clock(clk),
      .enable(input_valid & (write_pointer == 1'(index))),
      .scan_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      command <= input_command;
    end

    assign entry[index] = command;
  end

  assign count_next = count + 2'(input_valid) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ input_valid;
      read_pointer <= read_pointer ^ head_pop;
      count <= count_next;
    end
  end

  assign head_valid = count != '0;
  assign {head_addr, head_line_len, head_line_count, head_pitch, head_source} = entry[read_pointer];

  // READY
  // A command taken while cmd_ready is high lands in the buffer two cycles
  // later, so room is kept for the one in the port register and one more.
  // cmd_ready stays low until the partitions have left reset, and falls with
  // the reset pin so that no command is taken in the first cycle of rst_n.
  logic room;

  assign room = 3'(count_next) + 3'(cmd_ready) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= frst_n & enable & way_rst_n & room;
    end
  end

  assign idle = ~input_valid & (count == '0);

endmodule
