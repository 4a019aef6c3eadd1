`timescale 1ns / 1ps
package gather_tb_pkg;

  localparam int SOURCES = 64;
  localparam logic [39:0] ADDRESS_MASK = 40'hFF_FFFF_FFFF;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef struct packed {
    logic [39:0] addr;
    logic [9:0]  line_len;
    logic [11:0] line_count;
    logic [23:0] pitch;
    logic [5:0]  source;
  } command_t;

  typedef struct packed {
    int unsigned latency_min;        // AR handshake to first beat
    int unsigned latency_max;
    int unsigned arready_percent;
    int unsigned rvalid_percent;
    int unsigned second_gap_max;     // extra cycles before a fragment's second beat
    int unsigned pick_depth;         // pick among the oldest ready requests, 0 for all
    logic        youngest;           // answer the youngest ready request, one fragment at a time
    int unsigned answer_gap;         // cycles between the first beats of two fragments, 0 for none
    int unsigned overtake_limit;     // fragments that may finish while the oldest waits, 0 for no check
    logic        hold;               // no new R beat
    logic        hold_ar;            // arready low
    logic        errors;             // SLVERR and DECERR on chosen addresses
    logic        late_on;
    logic [39:0] late_addr;          // granule whose second beat comes late
    int unsigned late_cycles;
    logic        late_first;         // its first beat instead, late_cycles after the AR handshake
  } memory_settings_t;

  typedef struct packed {
    int unsigned ready_percent;
    int unsigned stall_percent;      // chance per cycle of a long stall
    int unsigned stall_max;
  } client_settings_t;

  typedef struct {
    logic        select;             // 0: a transfer to another slave on the bus
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int unsigned waits;              // wait states of the other slave
    logic        blind;              // driven through reset, response ignored
    int unsigned start_cycle;        // earliest cycle of the address phase
  } ahb_request_t;

  typedef struct {
    ahb_request_t request;
    logic [31:0]  rdata;
    logic         error;
    int unsigned  wait_cycles;
    int unsigned  data_cycle;        // last cycle of the data phase
  } ahb_result_t;

  function automatic memory_settings_t default_memory();
    memory_settings_t settings;
    settings.latency_min = 12;
    settings.latency_max = 40;
    settings.arready_percent = 85;
    settings.rvalid_percent = 85;
    settings.second_gap_max = 3;
    settings.pick_depth = 0;
    settings.youngest = 1'b0;
    settings.answer_gap = 0;
    settings.overtake_limit = 0;
    settings.hold = 1'b0;
    settings.hold_ar = 1'b0;
    settings.errors = 1'b0;
    settings.late_on = 1'b0;
    settings.late_addr = '0;
    settings.late_cycles = 0;
    settings.late_first = 1'b0;
    return settings;
  endfunction

  // FAILURE
  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  // ADDRESSES
  function automatic logic [1:0] way_of(logic [39:0] address);
    logic [1:0] way;
    way = '0;
    for (int bit_index = 6; bit_index < 40; bit_index += 2) begin
      way ^= address[bit_index +: 2];
    end
    return way;
  endfunction

  function automatic int unsigned granules_per_line(command_t command);
    return int'(command.line_len) + 1;
  endfunction

  function automatic int unsigned granules_of(command_t command);
    return (int'(command.line_len) + 1) * (int'(command.line_count) + 1);
  endfunction

  function automatic int unsigned beats_of(command_t command);
    return 2 * granules_of(command);
  endfunction

  function automatic logic [39:0] granule_address(command_t command, int unsigned line, int unsigned granule);
    logic [63:0] address;
    address = {24'd0, command.addr & ~40'h3F};
    address += 64'(line) * 64'(command.pitch & ~24'h3F);
    address += 64'(granule) * 64;
    return address[39:0];
  endfunction

  // Beats count in raster order, two to a granule.
  function automatic logic [39:0] beat_address(command_t command, int unsigned beat);
    int unsigned granule_index;
    granule_index = beat / 2;
    return granule_address(command, granule_index / granules_per_line(command),
                           granule_index % granules_per_line(command)) + 40'(32 * (beat % 2));
  endfunction

  // MEMORY CONTENT
  function automatic logic [255:0] memory_data(logic [39:0] address);
    logic [63:0] state;
    logic [255:0] data;
    state = {24'h5A17C3, address} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int word = 0; word < 4; word++) begin
      state = state * 64'hBF58_476D_1CE4_E5B9 + 64'h94D0_49BB_1331_11EB;
      state ^= state >> 31;
      data[64*word +: 64] = state;
    end
    return data;
  endfunction

  // About one beat in eight carries an error when errors are on.
  function automatic logic [1:0] memory_response(logic [39:0] address, logic errors);
    logic [31:0] mixed;
    mixed = address[36:5] * 32'h9E37_79B1;
    if (!errors) return 2'b00;
    if (mixed[31:29] == 3'd0) return mixed[28] ? RESP_DECERR : RESP_SLVERR;
    return 2'b00;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + ($urandom % (high - low + 1));
  endfunction

endpackage
