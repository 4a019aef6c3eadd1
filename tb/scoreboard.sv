`timescale 1ns / 1ps
module scoreboard
  import gather_tb_pkg::*;
(
  input  logic           clk,
  input  logic           frst_n,
  input  int unsigned    cycle,

  input  logic           cmd_valid,
  input  logic           cmd_ready,
  input  command_t       cmd,

  input  logic           ret_valid,
  input  logic           ret_ready,
  input  logic [255:0]   ret_data,
  input  logic [5:0]     ret_source,
  input  logic           ret_last,
  input  logic           ret_error,

  input  logic [3:0]     arvalid,
  input  logic [3:0]     arready,
  input  logic [6:0]     arid [4],
  input  logic [39:0]    araddr [4],
  input  logic [3:0]     rvalid,
  input  logic [3:0]     rready,
  input  logic [6:0]     rid [4],
  input  logic [255:0]   rdata [4],
  input  logic [1:0]     rresp [4],
  input  logic [3:0]     rlast
);

  localparam int HISTORY = 8;

  typedef struct {
    logic [255:0] data;
    logic [1:0]   resp;
  } answer_t;

  logic [2:1] stage = '0;

  command_t    bursts [SOURCES][$];
  int unsigned position [SOURCES];              // next beat of the head burst
  logic [39:0] request_addr [4][int];           // AR id to granule
  int unsigned request_beats [4][int];          // beats answered so far
  answer_t     answers [logic [39:0]];          // R beats not yet returned, by beat address

  int unsigned beat_count = 0;                  // since the last reset
  int unsigned error_count = 0;
  int unsigned slverr_count = 0;
  int unsigned decerr_count = 0;
  int unsigned total_beats = 0;                 // whole run
  int unsigned total_errors = 0;
  int unsigned expected_beats = 0;              // in commands since the last reset
  int unsigned source_beats [SOURCES];          // returned since the last reset
  logic        mem_error = 1'b0;
  int unsigned open_fragments [4];              // taken by a command, not yet returned whole
  int unsigned waiting_fragments [4];           // requested, not yet answered whole

  // History of the last cycles for register reads, which may lag
  int unsigned beat_history [HISTORY];
  int unsigned error_history [HISTORY];
  logic        busy_history [HISTORY];
  logic        mem_error_history [HISTORY];
  int unsigned upper_history [HISTORY][4];
  int unsigned lower_history [HISTORY][4];

  function automatic string where();
    return $sformatf("scoreboard cycle %0d:", cycle);
  endfunction

  function automatic logic busy();
    return expected_beats != beat_count;
  endfunction

  // RESET
  function automatic void flush();
    foreach (bursts[source]) begin
      bursts[source].delete();
      position[source] = 0;
      source_beats[source] = 0;
    end
    for (int way = 0; way < 4; way++) begin
      request_addr[way].delete();
      request_beats[way].delete();
      open_fragments[way] = 0;
      waiting_fragments[way] = 0;
    end
    answers.delete();
    beat_count = 0;
    error_count = 0;
    expected_beats = 0;
    mem_error = 1'b0;
  endfunction

  // COMMANDS
  function automatic void take_command();
    bursts[cmd.source].push_back(cmd);
    expected_beats += beats_of(cmd);
    for (int unsigned line = 0; line <= cmd.line_count; line++) begin
      for (int unsigned granule = 0; granule <= cmd.line_len; granule++) begin
        open_fragments[way_of(granule_address(cmd, line, granule))]++;
      end
    end
  endfunction

  // MEMORY SIDE
  function automatic void take_request(int way);
    request_addr[way][int'(arid[way])] = araddr[way];
    request_beats[way][int'(arid[way])] = 0;
    waiting_fragments[way]++;
  endfunction

  function automatic void take_answer(int way);
    int id;
    logic [39:0] address;
    answer_t answer;
    id = int'(rid[way]);
    if (!request_addr[way].exists(id))
      bench_fail($sformatf("%s m%0d_axi R beat for id %0d that has no request", where(), way, id));
    address = request_addr[way][id] + (rlast[way] ? 40'd32 : 40'd0);
    if (request_beats[way][id] != (rlast[way] ? 1 : 0))
      bench_fail($sformatf("%s m%0d_axi id %0d rlast %0d out of step", where(), way, id, rlast[way]));
    answer.data = rdata[way];
    answer.resp = rresp[way];
    answers[address] = answer;
    request_beats[way][id]++;
    if (rlast[way]) begin
      request_addr[way].delete(id);
      request_beats[way].delete(id);
      waiting_fragments[way]--;
    end
  endfunction

  // RETURN PORT
  function automatic void take_beat();
    command_t burst;
    logic [39:0] address;
    logic expected_last;
    logic expected_error;
    logic [1:0] resp;
    int source;
    source = int'(ret_source);
    if (bursts[source].size() == 0)
      bench_fail($sformatf("%s beat for source %0d, which has none due", where(), source));
    burst = bursts[source][0];
    address = beat_address(burst, position[source]);
    expected_last = position[source] + 1 == beats_of(burst);
    if (!answers.exists(address))
      bench_fail($sformatf("%s source %0d beat %0d (address 0x%010h) returned before the memory answered it",
                           where(), source, source_beats[source], address));
    resp = answers[address].resp;
    expected_error = resp[1];
    if (ret_data != answers[address].data)
      bench_fail($sformatf("%s source %0d beat %0d (address 0x%010h) data %064h, expected %064h", where(), source,
                           source_beats[source], address, ret_data, answers[address].data));
    if (ret_last != expected_last || ret_error != expected_error)
      bench_fail($sformatf("%s source %0d beat %0d (address 0x%010h) last %0d error %0d, expected last %0d error %0d",
                           where(), source, source_beats[source], address, ret_last, ret_error, expected_last,
                           expected_error));
    answers.delete(address);
    if (address[5]) open_fragments[way_of(address)]--;
    position[source]++;
    if (expected_last) begin
      void'(bursts[source].pop_front());
      position[source] = 0;
    end
    source_beats[source]++;
    beat_count++;
    total_beats++;
    if (ret_error) begin
      error_count++;
      total_errors++;
      mem_error = 1'b1;
      if (resp == RESP_DECERR) decerr_count++;
      else slverr_count++;
    end
  endfunction

  // CYCLE
  always @(posedge clk) begin
    stage <= {stage[1], frst_n};
    if (!stage[2]) begin
      flush();
    end else begin
      if (cmd_valid && cmd_ready) take_command();
      for (int way = 0; way < 4; way++) begin
        if (arvalid[way] && arready[way]) take_request(way);
      end
      for (int way = 0; way < 4; way++) begin
        if (rvalid[way] && rready[way]) take_answer(way);
      end
      if (ret_valid && ret_ready) take_beat();
    end
    for (int age = HISTORY - 1; age > 0; age--) begin
      beat_history[age] = beat_history[age - 1];
      error_history[age] = error_history[age - 1];
      busy_history[age] = busy_history[age - 1];
      mem_error_history[age] = mem_error_history[age - 1];
      upper_history[age] = upper_history[age - 1];
      lower_history[age] = lower_history[age - 1];
    end
    beat_history[0] = beat_count;
    error_history[0] = error_count;
    busy_history[0] = busy();
    mem_error_history[0] = mem_error;
    for (int way = 0; way < 4; way++) begin
      upper_history[0][way] = open_fragments[way];
      lower_history[0][way] = waiting_fragments[way];
    end
  end

  // REGISTER CHECKS
  // Counters and status may lag the return port by four cycles, and the read itself takes two.
  function automatic void clear_mem_error();
    mem_error = 1'b0;
    for (int age = 0; age < HISTORY; age++) mem_error_history[age] = 1'b0;
  endfunction

  function automatic void check_count(string name, int unsigned value, int unsigned history [HISTORY]);
    for (int age = 0; age < HISTORY; age++) begin
      if (value == history[age]) return;
    end
    bench_fail($sformatf("%s %s read %0d, expected %0d (or up to %0d cycles older: %0d)", where(), name, value,
                         history[0], HISTORY - 1, history[HISTORY - 1]));
  endfunction

  function automatic void check_beat_count(logic [31:0] value);
    check_count("BEAT_COUNT", value, beat_history);
  endfunction

  function automatic void check_error_count(logic [31:0] value);
    check_count("ERROR_COUNT", value, error_history);
  endfunction

  function automatic void check_status(logic [31:0] value);
    logic all_busy;
    logic all_idle;
    logic mem_error_seen;
    all_busy = 1'b1;
    all_idle = 1'b1;
    mem_error_seen = 1'b0;
    for (int age = 0; age < HISTORY; age++) begin
      all_busy &= busy_history[age];
      all_idle &= !busy_history[age];
      mem_error_seen |= (mem_error_history[age] == value[1]);
    end
    if (value[31:2] != 0)
      bench_fail($sformatf("%s STATUS 0x%08h has reserved bits set", where(), value));
    if (all_busy && value[0])
      bench_fail($sformatf("%s STATUS.IDLE is 1 while beats are still owed", where()));
    if (all_idle && !value[0])
      bench_fail($sformatf("%s STATUS.IDLE is 0 while nothing is owed", where()));
    if (!mem_error_seen)
      bench_fail($sformatf("%s STATUS.MEM_ERROR is %0d, expected %0d", where(), value[1], mem_error));
  endfunction

  function automatic void check_outstanding(int way, logic [31:0] value);
    int unsigned low;
    int unsigned high;
    low = lower_history[0][way];
    high = upper_history[0][way];
    for (int age = 1; age < HISTORY; age++) begin
      if (lower_history[age][way] < low) low = lower_history[age][way];
      if (upper_history[age][way] > high) high = upper_history[age][way];
    end
    if (high > 128) high = 128;
    if (value < low || value > high)
      bench_fail($sformatf("%s OUTSTANDING%0d read %0d, expected %0d to %0d", where(), way, value, low, high));
  endfunction

  // END OF RUN
  function automatic void check_drained();
    foreach (bursts[source]) begin
      if (bursts[source].size() != 0)
        bench_fail($sformatf("%s source %0d still owed %0d beats of %0d bursts", where(), source,
                             beats_of(bursts[source][0]) - position[source], bursts[source].size()));
    end
    if (answers.size() != 0)
      bench_fail($sformatf("%s %0d beats answered by the memory were never returned", where(), answers.size()));
    for (int way = 0; way < 4; way++) begin
      if (request_addr[way].size() != 0)
        bench_fail($sformatf("%s m%0d_axi has %0d requests unanswered", where(), way, request_addr[way].size()));
    end
  endfunction

endmodule
