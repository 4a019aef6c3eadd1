`timescale 1ns / 1ps
module gather_splitter_tb;
  import gather_tb_pkg::*;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] ATTR_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] ERROR_COUNT_ADDR = 12'h010;
  localparam logic [11:0] BEAT_COUNT_ADDR = 12'h014;
  localparam logic [11:0] OUTSTANDING_ADDR = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4753_0001;
  localparam logic [6:0] ATTR_RESET = 7'h03;
  localparam int unsigned INITIAL_RESET_CYCLES = 12;
  localparam int unsigned STALL_LIMIT = 3000;         // cycles without a beat while beats are owed
  localparam int unsigned RUN_CYCLES = 20000;         // watchdog for each test of a run
  localparam int unsigned COVERED_LATENCY = 128;      // AR handshake to last R beat that the read window covers
  localparam int unsigned READ_WINDOW = 17;
  localparam int unsigned AR_QUEUE_DEPTH = 8;         // seven in the store, one in the AR register
  localparam int unsigned IDLE_LAG = 8;               // cycles by which STATUS.IDLE may trail the block

  // CLOCK AND RESET
  logic        fclk = 1'b0;
  logic        frst_n = 1'b0;
  int unsigned cycle = 0;
  real         period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) fclk = ~fclk;
  end

  always @(posedge fclk) cycle <= cycle + 1;

  // PORTS
  logic           cmd_valid = 1'b0;
  logic           cmd_ready;
  command_t       cmd = '0;
  logic           ret_valid;
  logic           ret_ready;
  logic [255:0]   ret_data;
  logic [5:0]     ret_source;
  logic           ret_last;
  logic           ret_error;

  logic [3:0]     arvalid;
  logic [3:0]     arready;
  logic [6:0]     arid [4];
  logic [39:0]    araddr [4];
  logic [7:0]     arlen [4];
  logic [2:0]     arsize [4];
  logic [1:0]     arburst [4];
  logic [3:0]     arcache [4];
  logic [2:0]     arprot [4];
  logic [3:0]     rvalid;
  logic [3:0]     rready;
  logic [6:0]     rid [4];
  logic [255:0]   rdata [4];
  logic [1:0]     rresp [4];
  logic [3:0]     rlast;

  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;
  logic [39:0]    scan_out;

  // DESIGN
  gather_splitter dut (
    .fclk                (fclk),
    .frst_n              (frst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_addr            (cmd.addr),
    .cmd_line_len        (cmd.line_len),
    .cmd_line_count      (cmd.line_count),
    .cmd_pitch           (cmd.pitch),
    .cmd_source          (cmd.source),
    .ret_valid           (ret_valid),
    .ret_ready           (ret_ready),
    .ret_data            (ret_data),
    .ret_source          (ret_source),
    .ret_last            (ret_last),
    .ret_error           (ret_error),
    .m0_axi_arvalid      (arvalid[0]),
    .m0_axi_arready      (arready[0]),
    .m0_axi_arid         (arid[0]),
    .m0_axi_araddr       (araddr[0]),
    .m0_axi_arlen        (arlen[0]),
    .m0_axi_arsize       (arsize[0]),
    .m0_axi_arburst      (arburst[0]),
    .m0_axi_arcache      (arcache[0]),
    .m0_axi_arprot       (arprot[0]),
    .m0_axi_rvalid       (rvalid[0]),
    .m0_axi_rready       (rready[0]),
    .m0_axi_rid          (rid[0]),
    .m0_axi_rdata        (rdata[0]),
    .m0_axi_rresp        (rresp[0]),
    .m0_axi_rlast        (rlast[0]),
    .m1_axi_arvalid      (arvalid[1]),
    .m1_axi_arready      (arready[1]),
    .m1_axi_arid         (arid[1]),
    .m1_axi_araddr       (araddr[1]),
    .m1_axi_arlen        (arlen[1]),
    .m1_axi_arsize       (arsize[1]),
    .m1_axi_arburst      (arburst[1]),
    .m1_axi_arcache      (arcache[1]),
    .m1_axi_arprot       (arprot[1]),
    .m1_axi_rvalid       (rvalid[1]),
    .m1_axi_rready       (rready[1]),
    .m1_axi_rid          (rid[1]),
    .m1_axi_rdata        (rdata[1]),
    .m1_axi_rresp        (rresp[1]),
    .m1_axi_rlast        (rlast[1]),
    .m2_axi_arvalid      (arvalid[2]),
    .m2_axi_arready      (arready[2]),
    .m2_axi_arid         (arid[2]),
    .m2_axi_araddr       (araddr[2]),
    .m2_axi_arlen        (arlen[2]),
    .m2_axi_arsize       (arsize[2]),
    .m2_axi_arburst      (arburst[2]),
    .m2_axi_arcache      (arcache[2]),
    .m2_axi_arprot       (arprot[2]),
    .m2_axi_rvalid       (rvalid[2]),
    .m2_axi_rready       (rready[2]),
    .m2_axi_rid          (rid[2]),
    .m2_axi_rdata        (rdata[2]),
    .m2_axi_rresp        (rresp[2]),
    .m2_axi_rlast        (rlast[2]),
    .m3_axi_arvalid      (arvalid[3]),
    .m3_axi_arready      (arready[3]),
    .m3_axi_arid         (arid[3]),
    .m3_axi_araddr       (araddr[3]),
    .m3_axi_arlen        (arlen[3]),
    .m3_axi_arsize       (arsize[3]),
    .m3_axi_arburst      (arburst[3]),
    .m3_axi_arcache      (arcache[3]),
    .m3_axi_arprot       (arprot[3]),
    .m3_axi_rvalid       (rvalid[3]),
    .m3_axi_rready       (rready[3]),
    .m3_axi_rid          (rid[3]),
    .m3_axi_rdata        (rdata[3]),
    .m3_axi_rresp        (rresp[3]),
    .m3_axi_rlast        (rlast[3]),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .scan_en             (1'b0),
    .scan_in             (40'd0),
    .scan_out            (scan_out)
  );

  // MEMORIES
  memory_settings_t memory_settings [4];
  logic [6:0]       attr_shadow = ATTR_RESET;

  for (genvar way = 0; way < 4; way++) begin : g_memory
    axi_memory #(.WAY(way)) u_memory (
      .clk        (fclk),
      .frst_n     (frst_n),
      .cycle      (cycle),
      .settings   (memory_settings[way]),
      .attr       (attr_shadow),
      .cmd_valid  (cmd_valid),
      .cmd_ready  (cmd_ready),
      .cmd        (cmd),
      .arvalid    (arvalid[way]),
      .arready    (arready[way]),
      .arid       (arid[way]),
      .araddr     (araddr[way]),
      .arlen      (arlen[way]),
      .arsize     (arsize[way]),
      .arburst    (arburst[way]),
      .arcache    (arcache[way]),
      .arprot     (arprot[way]),
      .rvalid     (rvalid[way]),
      .rready     (rready[way]),
      .rid        (rid[way]),
      .rdata      (rdata[way]),
      .rresp      (rresp[way]),
      .rlast      (rlast[way])
    );
  end

  // CLIENT, REGISTER MASTER AND CHECKERS
  client_settings_t client_settings = '{ready_percent: 100, stall_percent: 0, stall_max: 0};

  return_client u_client (
    .clk        (fclk),
    .frst_n     (frst_n),
    .cycle      (cycle),
    .settings   (client_settings),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .ret_source (ret_source),
    .ret_last   (ret_last),
    .ret_error  (ret_error)
  );

  ahb_master u_ahb (
    .clk        (fclk),
    .cycle      (cycle),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hrdata     (ahb_hrdata),
    .hresp      (ahb_hresp)
  );

  scoreboard u_scoreboard (
    .clk        (fclk),
    .frst_n     (frst_n),
    .cycle      (cycle),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd        (cmd),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .ret_source (ret_source),
    .ret_last   (ret_last),
    .ret_error  (ret_error),
    .arvalid    (arvalid),
    .arready    (arready),
    .arid       (arid),
    .araddr     (araddr),
    .rvalid     (rvalid),
    .rready     (rready),
    .rid        (rid),
    .rdata      (rdata),
    .rresp      (rresp),
    .rlast      (rlast)
  );

  latency_checker u_latency (
    .clk        (fclk),
    .frst_n     (frst_n),
    .cycle      (cycle),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd        (cmd),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_source (ret_source),
    .arvalid    (arvalid),
    .arready    (arready),
    .arid       (arid),
    .araddr     (araddr),
    .rvalid     (rvalid),
    .rready     (rready),
    .rid        (rid),
    .rlast      (rlast)
  );

  // COMMAND DRIVER
  typedef struct {
    command_t    command;
    int unsigned start_cycle;
  } queued_command_t;

  queued_command_t command_queue [$];

  always @(posedge fclk) begin
    if (cmd_valid && cmd_ready) void'(command_queue.pop_front());
    if (command_queue.size() != 0 && command_queue[0].start_cycle <= cycle + 1) begin
      cmd_valid <= 1'b1;
      cmd <= command_queue[0].command;
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  function automatic void send(command_t command, int unsigned start_cycle = 0);
    queued_command_t entry;
    entry.command = command;
    entry.start_cycle = start_cycle;
    command_queue.push_back(entry);
  endfunction

  // PORT MONITOR
  // The bench's own copy of the reset pipe and of the registers it writes
  logic [5:1]  stage = '0;
  logic        enable_shadow = 1'b0;
  logic        enable_before = 1'b0;
  logic        write_pending = 1'b0;
  logic [11:0] write_addr;
  int unsigned release_cycle = INITIAL_RESET_CYCLES;
  int unsigned assertion_cycle = 0;
  int unsigned reset_hrdata_misses = 0;           // cycles in reset with hrdata other than 0
  string       reset_hrdata_first;
  int unsigned first_take_cycle = 0;
  int unsigned last_take_cycle = 0;
  int unsigned commands_taken = 0;
  int unsigned blocked_cycles = 0;
  int unsigned returned_beats = 0;
  int unsigned last_return_cycle = 0;
  int unsigned source_returned [SOURCES];
  int unsigned requests_sent [4];
  int unsigned window_first = 0;
  int unsigned window_last = 0;
  int unsigned window_first_cycle = 0;
  int unsigned window_last_cycle = 0;
  logic        watch_stall = 1'b1;
  int unsigned watchdog_cycles = RUN_CYCLES;

  // Read window, requests numbered in AR order on each way
  logic        ar_pending [4] = '{default: 1'b0};
  int unsigned window_next [4] = '{default: 0};    // number of the next request onto AR
  int unsigned window_oldest [4] = '{default: 0};  // oldest request whose last R beat is not taken
  int unsigned window_spread_max [4] = '{default: 0};
  int unsigned request_number [4][int];            // AR id to request number
  logic        request_done [4][int unsigned];     // answered requests newer than the oldest

  typedef struct {
    int unsigned cycle;
    int          way;
    logic [39:0] addr;
    logic [6:0]  attr;
  } request_log_t;

  request_log_t request_log [$];
  logic         log_requests = 1'b0;

  always @(posedge fclk) begin
    stage <= {stage[4:1], frst_n};
    enable_before <= enable_shadow;

    // Register writes as the slave must apply them
    if (ahb_hready) begin
      if (write_pending && !ahb_hresp && stage[1] && stage[2]) begin
        case (write_addr)
          CTRL_ADDR: enable_shadow <= ahb_hwdata[0];
          ATTR_ADDR: attr_shadow <= ahb_hwdata[6:0];
          STATUS_ADDR: if (ahb_hwdata[1]) u_scoreboard.clear_mem_error();
          default: ;
        endcase
      end
      write_pending <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hsize == 3'd2;
      write_addr <= ahb_haddr;
    end
    if (!stage[1] || !stage[2]) begin
      enable_shadow <= 1'b0;
      attr_shadow <= ATTR_RESET;
    end

    // Register port: the slave's reset response, from cycle 1 of reset to cycle 1 after release.
    // Read data in reset is judged by reset_access alone, at its end.
    if (cycle >= 2 && (!stage[1] || !stage[2]) && (!ahb_hreadyout || ahb_hresp))
      bench_fail($sformatf("cycle %0d: hreadyout %0d hresp %0d while the register port is in reset, expected 1 and OKAY",
                           cycle, ahb_hreadyout, ahb_hresp));
    if (cycle >= 2 && (!stage[1] || !stage[2]) && ahb_hrdata != 32'd0) begin
      if (reset_hrdata_misses == 0)
        reset_hrdata_first = $sformatf("cycle %0d (cycle %0d after assertion): hrdata 0x%08h", cycle,
                                       cycle - assertion_cycle, ahb_hrdata);
      reset_hrdata_misses++;
    end

    // Command port: quiet in reset, and only while ENABLE allows
    if (cycle >= 2 && (!stage[1] || !stage[5]) && cmd_ready)
      bench_fail($sformatf("cycle %0d: cmd_ready high while the command port is in reset", cycle));
    if (cycle >= 2 && !enable_shadow && !enable_before && cmd_ready)
      bench_fail($sformatf("cycle %0d: cmd_ready high two cycles after ENABLE was cleared", cycle));
    if (cmd_valid && cmd_ready) begin
      commands_taken++;
      last_take_cycle = cycle;
      if (first_take_cycle == 0) first_take_cycle = cycle;
    end
    if (cmd_valid && !cmd_ready && enable_shadow && enable_before && stage[5]) blocked_cycles++;

    // Return port
    if (ret_valid && ret_ready) begin
      returned_beats++;
      source_returned[ret_source]++;
      last_return_cycle = cycle;
      if (returned_beats == window_first) window_first_cycle = cycle;
      if (returned_beats == window_last) window_last_cycle = cycle;
    end

    // Memory ports
    for (int way = 0; way < 4; way++) begin
      if (arvalid[way] && arready[way]) begin
        requests_sent[way]++;
        if (log_requests) request_log.push_back('{cycle, way, araddr[way], {arprot[way], arcache[way]}});
      end
    end

    // Read window: request n goes onto AR only while n - o < 17
    for (int way = 0; way < 4; way++) begin
      if (!frst_n || !stage[5]) begin
        ar_pending[way] = 1'b0;
        window_next[way] = 0;
        window_oldest[way] = 0;
        request_number[way].delete();
        request_done[way].delete();
        continue;
      end
      if (arvalid[way] && !ar_pending[way]) begin
        int unsigned spread;
        spread = window_next[way] - window_oldest[way];
        if (spread > window_spread_max[way]) window_spread_max[way] = spread;
        if (spread >= READ_WINDOW)
          bench_fail($sformatf("cycle %0d: m%0d_axi request %0d went onto AR while request %0d was unanswered, window %0d",
                               cycle, way, window_next[way], window_oldest[way], READ_WINDOW));
      end
      ar_pending[way] = arvalid[way] && !arready[way];
      if (arvalid[way] && arready[way]) begin
        request_number[way][int'(arid[way])] = window_next[way];
        window_next[way]++;
      end
      if (rvalid[way] && rready[way] && rlast[way] && request_number[way].exists(int'(rid[way]))) begin
        request_done[way][request_number[way][int'(rid[way])]] = 1'b1;
        request_number[way].delete(int'(rid[way]));
        while (request_done[way].exists(window_oldest[way])) begin
          request_done[way].delete(window_oldest[way]);
          window_oldest[way]++;
        end
      end
    end

    // WATCHDOG
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: run still going at cycle %0d", cycle));
    if (watch_stall && u_scoreboard.busy() && cycle - last_return_cycle > STALL_LIMIT && stage[2])
      bench_fail($sformatf("cycle %0d: no beat returned for %0d cycles while %0d are owed", cycle, STALL_LIMIT,
                           u_scoreboard.expected_beats - u_scoreboard.beat_count));
  end

  // WAITING
  // Sequences act at the falling edge, inside the cycle that `cycle` names, so that what they
  // drive is sampled at the rising edge that ends it.
  task automatic wait_cycle(int unsigned target);
    do @(negedge fclk); while (cycle < target);
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge fclk);
  endtask

  function automatic logic memories_idle();
    return g_memory[0].u_memory.requests.size() == 0 && g_memory[1].u_memory.requests.size() == 0 &&
           g_memory[2].u_memory.requests.size() == 0 && g_memory[3].u_memory.requests.size() == 0;
  endfunction

  task automatic drain(int unsigned limit = 20000);
    int unsigned deadline;
    deadline = cycle + limit;
    while (command_queue.size() != 0 || u_scoreboard.busy() || !memories_idle()) begin
      @(negedge fclk);
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: traffic did not drain, %0d commands queued, %0d beats owed", cycle,
                             command_queue.size(), u_scoreboard.expected_beats - u_scoreboard.beat_count));
    end
    wait_cycles(8);
  endtask

  task automatic wait_requests(int way, int unsigned count, int unsigned limit = 2000);
    int unsigned deadline;
    deadline = cycle + limit;
    while (requests_sent[way] < count) begin
      @(negedge fclk);
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: m%0d_axi sent %0d requests, expected %0d", cycle, way, requests_sent[way],
                             count));
    end
  endtask

  // SETTINGS
  task automatic set_memories(memory_settings_t settings);
    for (int way = 0; way < 4; way++) memory_settings[way] <= settings;
  endtask

  task automatic set_hold(int way, logic hold);
    memory_settings_t settings;
    settings = memory_settings[way];
    settings.hold = hold;
    memory_settings[way] <= settings;
  endtask

  task automatic set_client(int unsigned ready_percent, int unsigned stall_percent = 0, int unsigned stall_max = 0);
    client_settings <= '{ready_percent: ready_percent, stall_percent: stall_percent, stall_max: stall_max};
  endtask

  // COMMAND GENERATION
  logic used [logic [39:0]];     // granules given out in this run

  function automatic logic [39:0] random_address();
    return {$urandom, $urandom} & ADDRESS_MASK;
  endfunction

  function automatic logic region_free(command_t command);
    for (int unsigned line = 0; line <= command.line_count; line++) begin
      for (int unsigned granule = 0; granule <= command.line_len; granule++) begin
        if (used.exists(granule_address(command, line, granule))) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void claim(command_t command);
    for (int unsigned line = 0; line <= command.line_count; line++) begin
      for (int unsigned granule = 0; granule <= command.line_len; granule++) begin
        used[granule_address(command, line, granule)] = 1'b1;
      end
    end
  endfunction

  function automatic command_t shaped(int source, logic [39:0] base, int unsigned lines, int unsigned granules,
                                      int unsigned pitch, logic junk);
    command_t command;
    command.source = 6'(source);
    command.addr = base;
    command.line_len = 10'(granules - 1);
    command.line_count = 12'(lines - 1);
    command.pitch = 24'(pitch);
    if (junk) begin
      command.addr[5:0] = 6'($urandom);
      command.pitch[5:0] = 6'($urandom);
    end
    return command;
  endfunction

  // A burst on a fresh region, its base `offset` bytes past a multiple of `align`
  function automatic command_t make_command(int source, int unsigned lines, int unsigned granules,
                                            int unsigned pitch, int unsigned align, logic junk,
                                            int unsigned offset = 0);
    command_t command;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      logic [39:0] base;
      base = (random_address() & ~40'(align - 1)) + 40'(offset);
      command = shaped(source, base, lines, granules, pitch, junk);
      if (region_free(command)) begin
        claim(command);
        return command;
      end
    end
    bench_fail("bench found no free region for a command");
    return command;
  endfunction

  function automatic command_t random_command(int source, logic aligned, int unsigned max_lines,
                                              int unsigned max_granules);
    int unsigned lines;
    int unsigned granules;
    int unsigned pitch;
    lines = random_range(1, max_lines);
    if (aligned) begin
      granules = 4 * random_range(1, (max_granules + 3) / 4);
      pitch = 256 * random_range(granules / 4, granules / 4 + 8);
      return make_command(source, lines, granules, pitch, 256, 1'b0);
    end
    granules = random_range(1, max_granules);
    pitch = 64 * random_range(granules, granules + 20);
    return make_command(source, lines, granules, pitch, 64, ($urandom % 2) == 1);
  endfunction

  // One granule a line, with each line in the way given
  function automatic command_t command_for_ways(int source, int ways [$]);
    for (int attempt = 0; attempt < 4000; attempt++) begin
      logic [39:0] base;
      int unsigned pitch;
      command_t command;
      logic fits;
      base = random_address() & ~40'h3F;
      base[7:6] = base[7:6] ^ way_of(base) ^ 2'(ways[0]);
      pitch = 64 * random_range(1, 4000);
      command = shaped(source, base, ways.size(), 1, pitch, 1'b0);
      fits = 1'b1;
      foreach (ways[line]) fits &= way_of(granule_address(command, line, 0)) == 2'(ways[line]);
      if (fits && region_free(command)) begin
        claim(command);
        return command;
      end
    end
    bench_fail("bench found no command for the ways asked");
    return '0;
  endfunction

  function automatic int random_source();
    return int'($urandom % SOURCES);
  endfunction

  function automatic void pick_sources(ref int sources [$], input int count);
    sources.delete();
    while (sources.size() < count) begin
      int source;
      source = random_source();
      if (!(source inside {sources})) sources.push_back(source);
    end
  endfunction

  // REGISTER ACCESS
  task automatic ahb_access(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output logic error, output int unsigned waits,
                            output int unsigned data_cycle, input int unsigned start_cycle = 0);
    ahb_request_t request;
    int unsigned deadline;
    request.select = 1'b1;
    request.trans = 2'b10;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.waits = 0;
    request.blind = 1'b0;
    request.start_cycle = start_cycle;
    u_ahb.push(request);
    deadline = cycle + 200;
    while (u_ahb.results.size() == 0 || u_ahb.results[0].request.blind) begin
      if (u_ahb.results.size() != 0) void'(u_ahb.results.pop_front());
      else @(negedge fclk);
      if (cycle > deadline) bench_fail($sformatf("cycle %0d: AHB access to 0x%03h never completed", cycle, addr));
    end
    rdata = u_ahb.results[0].rdata;
    error = u_ahb.results[0].error;
    waits = u_ahb.results[0].wait_cycles;
    data_cycle = u_ahb.results[0].data_cycle;
    void'(u_ahb.results.pop_front());
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    int unsigned waits;
    int unsigned data_cycle;
    ahb_access(1'b1, addr, value, 3'd2, rdata, error, waits, data_cycle);
    if (error || waits != 0)
      bench_fail($sformatf("cycle %0d: write to 0x%03h got error %0d after %0d wait states", cycle, addr, error,
                           waits));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    logic error;
    int unsigned waits;
    int unsigned data_cycle;
    ahb_access(1'b0, addr, 32'd0, 3'd2, value, error, waits, data_cycle);
    if (error || waits != 0)
      bench_fail($sformatf("cycle %0d: read of 0x%03h got error %0d after %0d wait states", cycle, addr, error,
                           waits));
  endtask

  task automatic expect_error(logic write, logic [11:0] addr, logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    int unsigned waits;
    int unsigned data_cycle;
    ahb_access(write, addr, 32'hFFFF_FFFF, size, rdata, error, waits, data_cycle);
    if (!error || waits != 1)
      bench_fail($sformatf("cycle %0d: %s of 0x%03h size %0d got error %0d after %0d wait states, expected the two-cycle ERROR",
                           cycle, write ? "write" : "read", addr, size, error, waits));
  endtask

  task automatic expect_value(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      bench_fail($sformatf("cycle %0d: register 0x%03h read 0x%08h, expected 0x%08h", cycle, addr, value, expected));
  endtask

  // Every register against the bench's view, also during traffic
  task automatic check_registers();
    logic [31:0] value;
    expect_value(ID_ADDR, ID_VALUE);
    expect_value(CTRL_ADDR, {31'd0, enable_shadow});
    expect_value(ATTR_ADDR, {25'd0, attr_shadow});
    reg_read(STATUS_ADDR, value);
    u_scoreboard.check_status(value);
    reg_read(ERROR_COUNT_ADDR, value);
    u_scoreboard.check_error_count(value);
    reg_read(BEAT_COUNT_ADDR, value);
    u_scoreboard.check_beat_count(value);
    for (int way = 0; way < 4; way++) begin
      reg_read(OUTSTANDING_ADDR + 12'(4 * way), value);
      u_scoreboard.check_outstanding(way, value);
    end
  endtask

  task automatic check_idle_registers();
    check_registers();
    expect_value(BEAT_COUNT_ADDR, u_scoreboard.beat_count);
    expect_value(ERROR_COUNT_ADDR, u_scoreboard.error_count);
    expect_value(STATUS_ADDR, {30'd0, u_scoreboard.mem_error, 1'b1});
    for (int way = 0; way < 4; way++) expect_value(OUTSTANDING_ADDR + 12'(4 * way), 32'd0);
  endtask

  // RESET SEQUENCE
  function automatic void push_blind_access(logic write, logic [11:0] addr, logic [31:0] value,
                                            int unsigned start_cycle);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = 2'b10;
    request.write = write;
    request.addr = addr;
    request.size = 3'd2;
    request.wdata = value;
    request.waits = 0;
    request.blind = 1'b1;
    request.start_cycle = start_cycle;
    u_ahb.push(request);
  endfunction

  // Reset for `length` cycles from this one. The first AHB access is in cycle 1 after release,
  // and the command at the head of the queue must be taken in cycle 5. With `probe_ahb`, writes
  // in cycle 2 after assertion and in cycle 0 after release must be ignored.
  task automatic reset_block(int unsigned length, logic probe_ahb);
    int unsigned assertion;
    @(negedge fclk);
    assertion = cycle;
    assertion_cycle = cycle;
    frst_n <= 1'b0;
    if (probe_ahb) begin
      push_blind_access(1'b1, ATTR_ADDR, 32'h7F, assertion + 2);
      push_blind_access(1'b1, ATTR_ADDR, 32'h55, assertion + length);
    end
    wait_cycle(assertion + length);
    frst_n <= 1'b1;
    release_cycle = assertion + length;
    enable_after_reset();
  endtask

  task automatic enable_after_reset();
    logic [31:0] rdata;
    logic error;
    int unsigned waits;
    int unsigned data_cycle;
    first_take_cycle = 0;
    ahb_access(1'b1, CTRL_ADDR, 32'd1, 3'd2, rdata, error, waits, data_cycle, release_cycle + 1);
    if (error || waits != 0 || data_cycle != release_cycle + 2)
      bench_fail($sformatf("cycle %0d: ENABLE write after reset ended its data phase in cycle %0d after release (error %0d), expected 2",
                           cycle, data_cycle - release_cycle, error));
    if (command_queue.size() != 0) begin
      wait_cycle(release_cycle + 6);
      if (first_take_cycle != release_cycle + 5)
        bench_fail($sformatf("cycle %0d: first command after reset taken in cycle %0d after release, expected 5", cycle,
                             first_take_cycle == 0 ? -1 : int'(first_take_cycle - release_cycle)));
    end
  endtask

  // A test that follows another in the same run starts from a reset of its own. Its first
  // command is presented from cycle 1 of the reset, because cmd_ready may still be high in
  // cycle 0, before the block has sampled frst_n, and a command taken then is dropped with the
  // rest of the traffic.
  task automatic start(command_t first);
    if (frst_n) begin
      send(first, cycle + 2);
      reset_block(INITIAL_RESET_CYCLES, 1'b0);
      return;
    end
    send(first, INITIAL_RESET_CYCLES + 1);
    wait_cycle(INITIAL_RESET_CYCLES);
    frst_n <= 1'b1;
    enable_after_reset();
  endtask

  // THROUGHPUT
  task automatic measure_throughput(string figure, int unsigned first, int unsigned last);
    real rate;
    window_first = first;
    window_last = last;
    window_first_cycle = 0;
    window_last_cycle = 0;
    while (window_last_cycle == 0) @(negedge fclk);
    rate = real'(last - first) / real'(window_last_cycle - window_first_cycle);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("steady window: beats %0d to %0d in cycles %0d to %0d", first, last, window_first_cycle,
             window_last_cycle);
    if (rate < 0.99)
      bench_fail($sformatf("%s %0.3f is below 0.99", figure, rate));
  endtask

  // RUNS
  task automatic run_workload();
    memory_settings_t settings;
    int sources [$];
    int unsigned planned;
    int unsigned first_beat;
    settings = default_memory();
    settings.latency_min = 16;
    settings.latency_max = 48;
    settings.arready_percent = 90;
    settings.rvalid_percent = 90;
    settings.second_gap_max = 2;
    set_memories(settings);
    set_client(100);

    // One burst alone, so that its beats fall under the latency rule
    start(make_command(random_source(), 2, 4, 1024, 256, 1'b0));
    drain();

    pick_sources(sources, 6);
    planned = 0;
    while (planned < 3200) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], 1'b1, 4, 8);
      planned += beats_of(command);
      send(command);
    end
    first_beat = returned_beats;
    measure_throughput("beats_per_cycle", first_beat + 300, first_beat + planned - 300);
    $display("FIGURE steady_start_ns %0d", int'((real'(window_first_cycle) + 0.5) * period_ns));
    $display("FIGURE steady_end_ns %0d", int'((real'(window_last_cycle) + 0.5) * period_ns));
    drain();
    check_idle_registers();
    $display("activity for power: sign-off takes it from steady_start_ns to steady_end_ns; the run took %0d cycles with %0d beats returned and %0d AR requests",
             cycle, returned_beats, requests_sent[0] + requests_sent[1] + requests_sent[2] + requests_sent[3]);
  endtask

  task automatic run_stream();
    memory_settings_t settings;
    int source;
    int unsigned planned;
    int unsigned first_beat;
    int unsigned earlier_requests [4];
    logic [1:0] last_way;
    int other;
    command_t blocker;
    int unsigned first_cycle;
    real rate;
    source = random_source();
    settings = default_memory();
    settings.latency_min = 4;
    settings.latency_max = 12;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.hold = 1'b1;
    set_memories(settings);
    set_client(100);

    // R beats back to back around the first due beat of a burst
    for (int round = 0; round < 6; round++) begin
      command_t command;
      int unsigned earlier [4];
      command = make_command(source, 2, 8, 256 * random_range(2, 6), 256, 1'b0);
      for (int way = 0; way < 4; way++) earlier[way] = requests_sent[way];
      if (round == 0) start(command);
      else send(command);
      for (int way = 0; way < 4; way++) wait_requests(way, earlier[way] + 4);
      wait_cycles(random_range(0, 8));
      for (int way = 0; way < 4; way++) set_hold(way, 1'b0);
      drain();
      for (int way = 0; way < 4; way++) set_hold(way, 1'b1);
    end

    // Streaming with no way repeated between consecutive fragments. Several requests are ready at
    // a time, so R beats arrive back to back while due beats wait to be read.
    settings.hold = 1'b0;
    settings.latency_min = 20;
    settings.latency_max = 40;
    settings.pick_depth = 4;
    set_memories(settings);
    planned = 0;
    last_way = 2'(random_range(0, 3));
    while (planned < 2000) begin
      command_t command;
      command = spread_command(source, last_way);
      planned += beats_of(command);
      send(command);
    end
    first_beat = returned_beats;
    measure_throughput("stream_beats_per_cycle", first_beat + 200, first_beat + planned - 200);
    $display("activity for power: not from this run; sign-off takes it from the workload run");
    drain();

    // Two fragments in a row from one way (granules 7 and 8 of each 1 KB block), all held in the
    // block, while another source's R beats arrive back to back. That source's first beat is
    // held by the memory, so none of its later beats is due.
    other = random_source();
    while (other == source) other = random_source();
    settings.hold = 1'b1;
    set_memories(settings);
    set_client(0);
    for (int way = 0; way < 4; way++) earlier_requests[way] = requests_sent[way];
    send(make_command(source, 8, 8, 1024 * random_range(1, 3), 1024, 1'b0, 256));
    for (int way = 0; way < 4; way++) wait_requests(way, earlier_requests[way] + 16);
    settings.hold = 1'b0;
    set_memories(settings);
    wait_cycles(10);
    while (!memories_idle()) @(negedge fclk);
    settings.hold = 1'b1;
    set_memories(settings);
    blocker = command_for_ways(other, '{0});
    send(blocker);
    send(make_command(other, 4, 16, 1024 * random_range(1, 3), 1024, 1'b0));
    for (int way = 0; way < 4; way++) earlier_requests[way] = requests_sent[way];

    // Way 0 holds the blocker as well, so its read window fills first and stops the walk. A way
    // whose last granule comes later in the line may then have sent only 15.
    for (int way = 0; way < 4; way++) wait_requests(way, earlier_requests[way] + 15);
    wait_cycles(20);
    settings.hold = 1'b0;
    set_memories(settings);
    settings.late_on = 1'b1;
    settings.late_addr = granule_address(blocker, 0, 0);
    settings.late_cycles = 400;
    memory_settings[0] <= settings;
    set_client(100);
    first_beat = source_returned[source];
    while (source_returned[source] == first_beat) @(negedge fclk);
    first_cycle = cycle;
    while (source_returned[source] != first_beat + 128) @(negedge fclk);
    rate = 127.0 / real'(cycle - first_cycle);
    $display("FIGURE paired_beats_per_cycle %0.3f", rate);
    if (rate < 0.99) bench_fail($sformatf("paired_beats_per_cycle %0.3f is below 0.99", rate));
    drain();
    set_memories(default_memory());
    check_idle_registers();
  endtask

  // Lines of granules 0 to 7 of a 1 KB block, whose ways never repeat, and line starts chosen so
  // that no way follows itself across lines or bursts
  function automatic command_t spread_command(int source, ref logic [1:0] last_way);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      command_t command;
      logic [1:0] previous;
      logic repeats;
      command = make_command(source, random_range(1, 4), 8, 1024 * random_range(1, 6), 1024, 1'b0);
      previous = last_way;
      repeats = 1'b0;
      for (int unsigned line = 0; line <= command.line_count; line++) begin
        repeats |= way_of(granule_address(command, line, 0)) == previous;
        previous = way_of(granule_address(command, line, 7));
      end
      if (!repeats) begin
        last_way = previous;
        return command;
      end
    end
    bench_fail("bench found no spread burst");
    return '0;
  endfunction

  task automatic run_unaligned();
    int sources [$];
    int unsigned planned;
    logic [39:0] base;
    command_t command;
    set_memories(default_memory());
    set_client(100);
    pick_sources(sources, 4);
    start(random_command(sources[0], 1'b0, 3, 9));

    // Granules 7 and 8 of a 1 KB block share way 2
    do begin
      base = random_address() & ~40'h3FF;
    end while (way_of(base) != 2'd0);
    command = shaped(sources[1], base + 40'h1C0, 1, 2, 128, 1'b0);
    if (!region_free(command)) bench_fail("bench found granules 7 and 8 taken");
    claim(command);
    send(command);
    command = make_command(sources[2], 3, 16, 2048, 1024, 1'b1);
    send(command);

    // A burst that wraps at 2^40, and one with the widest pitch
    command = shaped(sources[3], 40'hFF_FFFF_FEC0, 2, 6, 7 * 64, 1'b1);
    if (!region_free(command)) bench_fail("bench found the wrapping burst taken");
    claim(command);
    send(command);
    send(make_command(sources[0], 3, 2, 24'hFF_FFC0, 64, 1'b1));

    planned = 0;
    while (planned < 1800) begin
      command = random_command(sources[$urandom % sources.size()], 1'b0, 5, 10);
      planned += beats_of(command);
      send(command);
    end
    wait_cycles(300);
    check_registers();
    drain();
    check_idle_registers();
  endtask

  // Changing one bit of the source number always changes the parity, so it changes the way.
  function automatic int recorded_way(int source, int round);
    return ($countones(source) % 2 + 2 * ((source >> 1) % 2) + round) % 4;
  endfunction

  task automatic run_short_bursts();
    memory_settings_t settings;
    int source;
    settings = default_memory();
    settings.latency_min = 2;
    settings.latency_max = 6;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 1;
    settings.hold = 1'b1;
    set_memories(settings);
    set_client(100);
    source = random_source();

    // One-granule bursts to ways 0, 1 and 2 sent before the memory answers the first
    for (int round = 0; round < 6; round++) begin
      int order [$];
      int unsigned earlier [4];
      for (int way = 0; way < 4; way++) earlier[way] = requests_sent[way];
      if (round == 0) start(command_for_ways(source, '{0}));
      else send(command_for_ways(source, '{0}));
      send(command_for_ways(source, '{1}));
      send(command_for_ways(source, '{2}));
      if (round % 2 == 1) send(command_for_ways(source, '{0}));
      wait_requests(0, earlier[0] + 1);
      wait_cycles(random_range(0, 10));
      order = '{0, 1, 2, 3};
      order.shuffle();
      foreach (order[index]) begin
        set_hold(order[index], 1'b0);
        wait_cycles(random_range(0, 4));
      end
      drain();
      for (int way = 0; way < 4; way++) set_hold(way, 1'b1);
      source = random_source();
    end

    // Two tokens parking in one cycle, both recorded for way 3
    for (int round = 0; round < 6; round++) begin
      int sources [$];
      int unsigned earlier;
      pick_sources(sources, 2);
      send(command_for_ways(sources[0], '{0}));
      send(command_for_ways(sources[1], '{1}));
      wait_cycles(12 + round);
      earlier = requests_sent[3];
      send(command_for_ways(sources[0], '{3}));
      send(command_for_ways(sources[1], '{3}));
      wait_requests(3, earlier + 2);
      set_hold(3, 1'b0);
      wait_cycles(6);
      set_hold(0, 1'b0);
      if (round % 3 != 0) wait_cycles(round % 3 - 1);
      set_hold(1, 1'b0);
      set_hold(2, 1'b0);
      drain();
      for (int way = 0; way < 4; way++) set_hold(way, 1'b1);
    end

    // A first fragment sent around the cycle its token parks
    for (int offset = -4; offset <= 12; offset++) begin
      int unsigned earlier;
      int unsigned release_at;
      int next_way;
      next_way = offset % 3 == 0 ? 0 : 1;
      earlier = requests_sent[0];
      send(command_for_ways(source, '{0}));
      wait_requests(0, earlier + 1);
      release_at = cycle + 12;
      send(command_for_ways(source, '{next_way}), int'(release_at) + offset);
      wait_cycle(release_at);
      for (int way = 0; way < 4; way++) set_hold(way, 1'b0);
      drain();
      for (int way = 0; way < 4; way++) set_hold(way, 1'b1);
    end

    // Every source records a way, and sources whose numbers differ in one bit record different
    // ways, so each parked token must find its own record. A source's second burst is sent once
    // the read of its first is out, so that the first carried next_park and the second records.
    // Over four rounds each source records every way. Sources go in quarters of 16, which fit
    // the ways' read windows while the memories hold their answers.
    for (int round = 0; round < 4; round++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        int unsigned expected [4];
        wait_cycles(4);
        for (int way = 0; way < 4; way++) expected[way] = requests_sent[way];
        for (int source = 16 * quarter; source < 16 * quarter + 16; source++) begin
          int first;
          first = (recorded_way(source, round) + 1 + source % 3) % 4;
          send(command_for_ways(source, '{first}));
          expected[first]++;
        end
        for (int way = 0; way < 4; way++) wait_requests(way, expected[way]);
        for (int source = 16 * quarter; source < 16 * quarter + 16; source++) begin
          send(command_for_ways(source, '{recorded_way(source, round)}));
          expected[recorded_way(source, round)]++;
        end
        for (int way = 0; way < 4; way++) wait_requests(way, expected[way]);
        wait_cycles(8);
        for (int way = 0; way < 4; way++) set_hold(way, 1'b0);
        drain();
        for (int way = 0; way < 4; way++) set_hold(way, 1'b1);
      end
    end
    for (int way = 0; way < 4; way++) set_hold(way, 1'b0);
    check_idle_registers();
  endtask

  // One granule for every source, so that each source's numbering is used.
  task automatic touch_every_source();
    for (int source = 0; source < SOURCES; source++) begin
      send(command_for_ways(source, '{source % 4}));
    end
  endtask

  task automatic run_mixed();
    memory_settings_t settings;
    int sources [$];
    int unsigned planned;
    settings = default_memory();
    settings.latency_min = 2;
    settings.latency_max = 60;
    settings.second_gap_max = 10;
    set_memories(settings);
    set_client(100);
    pick_sources(sources, 12);
    start(random_command(sources[0], 1'b0, 2, 3));

    // Pairs whose fragments cross: A in ways 1 then 0, B in ways 0 then 1
    planned = 0;
    for (int pair = 0; pair < 24; pair++) begin
      int first;
      int second;
      first = sources[$urandom % sources.size()];
      do second = sources[$urandom % sources.size()]; while (second == first);
      send(command_for_ways(first, '{1, 0}));
      send(command_for_ways(second, '{0, 1}));
      if (pair % 3 == 0) send(command_for_ways(first, '{1, 0, 1}));
      for (int extra = 0; extra < 3; extra++) begin
        command_t command;
        command = random_command(sources[$urandom % sources.size()], ($urandom % 4) == 0, 3, 3);
        planned += beats_of(command);
        send(command);
      end
    end
    while (planned < 1200) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], 1'b0, 3, 4);
      planned += beats_of(command);
      send(command);
    end
    wait_cycles(400);
    check_registers();
    drain();
    check_idle_registers();
  endtask

  task automatic run_backpressure();
    int sources [$];
    int unsigned planned;
    set_memories(default_memory());
    set_client(60, 2, 40);
    pick_sources(sources, 8);
    start(random_command(sources[0], 1'b1, 2, 8));
    planned = 0;
    while (planned < 1400) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], ($urandom % 2) == 0, 4, 8);
      planned += beats_of(command);
      send(command);
    end
    wait_cycles(600);
    set_client(20);
    wait_cycles(300);
    check_registers();
    set_client(90, 1, 60);
    drain();
    check_idle_registers();
  endtask

  task automatic run_errors();
    memory_settings_t settings;
    int sources [$];
    int unsigned planned;
    settings = default_memory();
    settings.errors = 1'b1;
    set_memories(settings);
    set_client(100);
    pick_sources(sources, 6);
    start(random_command(sources[0], 1'b1, 2, 8));
    planned = 0;
    while (planned < 1200) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], ($urandom % 2) == 0, 4, 8);
      planned += beats_of(command);
      send(command);
    end
    wait_cycles(300);
    check_registers();
    drain();
    if (u_scoreboard.slverr_count == 0 || u_scoreboard.decerr_count == 0)
      bench_fail($sformatf("errors run returned %0d SLVERR and %0d DECERR beats, expected some of each",
                           u_scoreboard.slverr_count, u_scoreboard.decerr_count));
    $display("errors: %0d SLVERR and %0d DECERR beats returned", u_scoreboard.slverr_count,
             u_scoreboard.decerr_count);
    check_idle_registers();
    expect_value(STATUS_ADDR, 32'h3);

    // MEM_ERROR clears only on a one in bit 1
    reg_write(STATUS_ADDR, 32'hFFFF_FFFD);
    wait_cycles(8);
    expect_value(STATUS_ADDR, 32'h3);
    reg_write(STATUS_ADDR, 32'h2);
    wait_cycles(8);
    expect_value(STATUS_ADDR, 32'h1);
    expect_value(ERROR_COUNT_ADDR, u_scoreboard.error_count);

    // Errors again after the clear
    planned = 0;
    while (planned < 200) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], 1'b1, 2, 8);
      planned += beats_of(command);
      send(command);
    end
    drain();
    check_idle_registers();
  endtask

  task automatic run_registers();
    logic [31:0] rdata;
    logic error;
    int unsigned waits;
    int unsigned data_cycle;
    memory_settings_t settings;
    int unsigned earlier [4];
    int source;
    logic [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
    set_memories(default_memory());
    set_client(100);

    // Reset values, the first read in cycle 1 after release
    wait_cycle(INITIAL_RESET_CYCLES);
    frst_n <= 1'b1;
    ahb_access(1'b0, ID_ADDR, 32'd0, 3'd2, rdata, error, waits, data_cycle, INITIAL_RESET_CYCLES + 1);
    if (rdata != ID_VALUE || error || data_cycle != INITIAL_RESET_CYCLES + 2)
      bench_fail($sformatf("cycle %0d: ID read in cycle 1 after release gave 0x%08h error %0d in cycle %0d", cycle,
                           rdata, error, data_cycle - INITIAL_RESET_CYCLES));
    expect_value(CTRL_ADDR, 32'h0);
    expect_value(ATTR_ADDR, 32'h3);
    expect_value(STATUS_ADDR, 32'h1);
    expect_value(ERROR_COUNT_ADDR, 32'h0);
    expect_value(BEAT_COUNT_ADDR, 32'h0);
    for (int way = 0; way < 4; way++) expect_value(OUTSTANDING_ADDR + 12'(4 * way), 32'h0);

    // No command while ENABLE is clear
    source = random_source();
    send(make_command(source, 1, 4, 256, 256, 1'b0));
    wait_cycles(20);
    if (commands_taken != 0) bench_fail("a command was taken with ENABLE clear");

    // RW, RO and W1C behaviour
    reg_write(CTRL_ADDR, 32'hFFFF_FFFE);
    expect_value(CTRL_ADDR, 32'h0);
    reg_write(ATTR_ADDR, 32'hFFFF_FFFF);
    expect_value(ATTR_ADDR, 32'h7F);
    reg_write(ATTR_ADDR, 32'h0000_005A);
    expect_value(ATTR_ADDR, 32'h5A);
    reg_write(ATTR_ADDR, 32'h0000_0000);
    expect_value(ATTR_ADDR, 32'h0);
    reg_write(ATTR_ADDR, 32'h3);
    reg_write(ID_ADDR, 32'h0);
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
    reg_write(ERROR_COUNT_ADDR, 32'h1234_5678);
    reg_write(BEAT_COUNT_ADDR, 32'h1234_5678);
    for (int way = 0; way < 4; way++) reg_write(OUTSTANDING_ADDR + 12'(4 * way), 32'hFFFF_FFFF);
    check_registers();
    expect_value(STATUS_ADDR, 32'h1);
    expect_value(BEAT_COUNT_ADDR, 32'h0);

    // ERROR for unmapped addresses and for sizes other than a word, with no effect
    foreach (unmapped[index]) begin
      expect_error(1'b1, unmapped[index], 3'd2);
      expect_error(1'b0, unmapped[index], 3'd2);
    end
    expect_error(1'b1, CTRL_ADDR, 3'd0);
    expect_error(1'b1, CTRL_ADDR, 3'd1);
    expect_error(1'b1, ATTR_ADDR, 3'd3);
    expect_error(1'b0, ID_ADDR, 3'd0);
    expect_error(1'b0, STATUS_ADDR, 3'd1);
    check_registers();
    expect_value(CTRL_ADDR, 32'h0);
    expect_value(ATTR_ADDR, 32'h3);

    // IDLE and BUSY transfers, a transfer to another slave and pipelined accesses
    begin
      ahb_request_t request;
      request.select = 1'b1;
      request.trans = 2'b00;
      request.write = 1'b1;
      request.addr = CTRL_ADDR;
      request.size = 3'd2;
      request.wdata = 32'h1;
      request.waits = 0;
      request.blind = 1'b0;
      request.start_cycle = 0;
      u_ahb.push(request);
      request.select = 1'b0;
      request.trans = 2'b10;
      request.waits = 3;
      u_ahb.push(request);
      request.select = 1'b1;
      request.waits = 0;
      request.addr = ATTR_ADDR;
      request.wdata = 32'h44;
      u_ahb.push(request);
      request.write = 1'b0;
      u_ahb.push(request);
      request.addr = 12'h024;
      u_ahb.push(request);
      request.addr = CTRL_ADDR;
      u_ahb.push(request);
      request.write = 1'b1;
      request.addr = 12'h018;
      u_ahb.push(request);
      request.write = 1'b0;
      request.addr = ATTR_ADDR;
      u_ahb.push(request);
      while (u_ahb.busy()) @(negedge fclk);
      if (u_ahb.results.size() != 7) bench_fail("AHB pipelined sequence gave the wrong number of results");
      for (int index = 0; index < 7; index++) begin
        ahb_result_t result;
        logic expected_error;
        result = u_ahb.results[index];
        expected_error = result.request.addr == 12'h018 && result.request.trans == 2'b10;
        if (result.error != expected_error)
          bench_fail($sformatf("AHB pipelined access %0d to 0x%03h error %0d", index, result.request.addr,
                               result.error));
        if (!result.request.write && result.request.trans == 2'b10) begin
          logic [31:0] expected;
          expected = result.request.addr == ATTR_ADDR ? 32'h44 : 32'h0;
          if (result.rdata != expected)
            bench_fail($sformatf("AHB pipelined read %0d of 0x%03h gave 0x%08h, expected 0x%08h", index,
                                 result.request.addr, result.rdata, expected));
        end
      end
      u_ahb.results.delete();
    end
    reg_write(ATTR_ADDR, 32'h3);

    // ENABLE set: the waiting command goes
    reg_write(CTRL_ADDR, 32'h1);
    drain();
    check_idle_registers();

    // AXI_ATTR written while an AR waits with arready low
    settings = default_memory();
    settings.hold_ar = 1'b1;
    set_memories(settings);
    for (int way = 0; way < 4; way++) earlier[way] = requests_sent[way];
    send(make_command(source, 2, 4, 512, 256, 1'b0));
    for (int way = 0; way < 4; way++) begin
      while (!arvalid[way]) @(negedge fclk);
    end
    log_requests = 1'b1;
    reg_write(ATTR_ADDR, 32'h5C);
    wait_cycles(10);
    check_registers();
    settings.hold_ar = 1'b0;
    set_memories(settings);
    for (int way = 0; way < 4; way++) wait_requests(way, earlier[way] + 1);
    send(make_command(source, 1, 8, 512, 256, 1'b0));
    drain();
    log_requests = 1'b0;
    for (int way = 0; way < 4; way++) begin
      logic found;
      found = 1'b0;
      foreach (request_log[index]) begin
        if (request_log[index].way == way && !found) begin
          found = 1'b1;
          if (request_log[index].attr != ATTR_RESET)
            bench_fail($sformatf("m%0d_axi request waiting at the AXI_ATTR write left with 0x%02h, expected 0x%02h",
                                 way, request_log[index].attr, ATTR_RESET));
        end
      end
    end
    begin
      int unsigned updated;
      updated = 0;
      foreach (request_log[index]) updated += request_log[index].attr == 7'h5C ? 1 : 0;
      if (updated < 8)
        bench_fail($sformatf("%0d requests left with the new AXI_ATTR, expected at least 8", updated));
    end
    check_idle_registers();

    // ENABLE cleared during a burst: the burst completes and no command is taken
    settings = default_memory();
    settings.latency_min = 60;
    settings.latency_max = 90;
    set_memories(settings);
    send(make_command(source, 8, 8, 1024, 256, 1'b0));
    while (u_scoreboard.beat_count == 0 || commands_taken == 0) @(negedge fclk);
    wait_cycles(10);
    begin
      int unsigned taken;
      reg_write(CTRL_ADDR, 32'h0);
      wait_cycles(2);
      taken = commands_taken;
      send(make_command(random_source(), 1, 4, 256, 256, 1'b0));
      if (!u_scoreboard.busy()) bench_fail("the burst was over earlier ENABLE was cleared");
      check_registers();
      while (u_scoreboard.busy()) @(negedge fclk);
      wait_cycles(30);
      if (commands_taken != taken) bench_fail("a command was taken after ENABLE was cleared");
      check_registers();
      reg_write(CTRL_ADDR, 32'h1);
    end
    drain();
    check_idle_registers();
  endtask

  task automatic run_contexts();
    memory_settings_t settings;
    int unsigned taken;
    int unsigned quiet_since;
    int unsigned sent_before;
    logic [31:0] value;
    settings = default_memory();
    settings.arready_percent = 100;
    settings.hold = 1'b1;
    set_memories(settings);
    set_client(100);
    start(make_command(0, 2, 8, 1024, 256, 1'b0));
    for (int source = 1; source < SOURCES; source++) send(make_command(source, 2, 8, 1024, 256, 1'b0));

    // Hold the memory until the command port is full and no request has gone for a while
    quiet_since = cycle;
    sent_before = 0;
    while (blocked_cycles < 50 || cycle - quiet_since < 50) begin
      int unsigned sent;
      @(negedge fclk);
      sent = requests_sent[0] + requests_sent[1] + requests_sent[2] + requests_sent[3];
      if (sent != sent_before) quiet_since = cycle;
      sent_before = sent;
      if (cycle > 4000) bench_fail("cmd_ready never fell with every burst context in use");
    end
    taken = commands_taken;
    $display("contexts: cmd_ready low with %0d commands taken and %0d fragments requested", taken, sent_before);
    for (int way = 0; way < 4; way++) begin
      reg_read(OUTSTANDING_ADDR + 12'(4 * way), value);
      u_scoreboard.check_outstanding(way, value);
      $display("contexts: OUTSTANDING%0d reads %0d with the walker stopped", way, value);
    end
    settings.hold = 1'b0;
    set_memories(settings);
    wait_cycles(200);
    check_registers();
    drain();
    check_idle_registers();
  endtask

  // STATUS.IDLE may trail the block by IDLE_LAG cycles. A command is in the block from the cycle
  // after its handshake, and with slow memories its burst is still there when a read ends its data
  // phase IDLE_LAG + 1 cycles after the handshake, so that read must see IDLE clear.
  task automatic run_idle_lag();
    memory_settings_t settings;
    settings = default_memory();
    settings.latency_min = 60;
    settings.latency_max = 60;
    set_memories(settings);
    set_client(100);
    for (int way = 0; way < 4; way++) begin
      logic [31:0] value;
      logic error;
      int unsigned waits;
      int unsigned data_cycle;
      int unsigned taken;
      command_t command;
      command = command_for_ways(random_source(), '{way});
      taken = commands_taken;
      if (way == 0) start(command);
      else send(command);
      while (commands_taken == taken) @(negedge fclk);
      ahb_access(1'b0, STATUS_ADDR, 32'd0, 3'd2, value, error, waits, data_cycle, last_take_cycle + IDLE_LAG);
      if (error || data_cycle != last_take_cycle + IDLE_LAG + 1)
        bench_fail($sformatf("cycle %0d: STATUS read ended its data phase %0d cycles after the handshake, expected %0d",
                             cycle, data_cycle - last_take_cycle, IDLE_LAG + 1));
      if (value[0])
        bench_fail($sformatf("cycle %0d: STATUS.IDLE read 1 %0d cycles after a command's handshake, with its burst still in the block",
                             cycle, IDLE_LAG + 1));
      drain();
      check_idle_registers();
    end
    set_memories(default_memory());
  endtask

  // With arready low on every way, the walker gives each way fragments until its AR queue is
  // full, so every OUTSTANDINGn settles at the queue depth.
  task automatic run_ar_queue();
    memory_settings_t settings;
    settings = default_memory();
    settings.hold_ar = 1'b1;
    set_memories(settings);
    set_client(100);

    // Sixteen fragments a way, more than any queue holds
    start(make_command(random_source(), 4, 16, 1024 * random_range(1, 4), 256, 1'b0));
    for (int way = 0; way < 4; way++) begin
      int unsigned deadline;
      deadline = cycle + 200;
      while (!arvalid[way]) begin
        @(negedge fclk);
        if (cycle > deadline) bench_fail($sformatf("cycle %0d: no AR request on m%0d_axi", cycle, way));
      end
    end
    wait_cycles(100);
    for (int way = 0; way < 4; way++) expect_value(OUTSTANDING_ADDR + 12'(4 * way), AR_QUEUE_DEPTH);

    settings.hold_ar = 1'b0;
    set_memories(settings);
    drain();
    check_idle_registers();
  endtask

  task automatic run_wrap();
    int source;
    int unsigned planned [SOURCES];
    int unsigned earlier [SOURCES];
    int pending [$];
    int recent [$];
    set_memories(default_memory());
    set_client(100);
    watchdog_cycles = cycle + 2 * RUN_CYCLES;
    source = random_source();
    start(make_command(source, 2, 1024, 24'h01_0000, 256, 1'b0));
    send(make_command(source, 4, 4, 512, 256, 1'b0));
    send(make_command(source, 3, 3, 320, 64, 1'b1));
    wait_cycles(2000);
    check_registers();
    drain();
    if (source_returned[source] <= 4096)
      bench_fail($sformatf("wrap run returned only %0d beats of source %0d", source_returned[source], source));
    check_idle_registers();

    // Every source past sequence number 256
    // Lines are aligned to 256 bytes, so sequence numbers with bit 7 or bit 8 set reach all four
    // ways. A source often comes back within three bursts, so that its next burst can start while
    // the token of the last one is still in a way.
    foreach (planned[other]) begin
      planned[other] = 0;
      earlier[other] = source_returned[other];
    end
    forever begin
      int other;
      command_t command;
      pending.delete();
      for (int candidate = 0; candidate < SOURCES; candidate++) begin
        if (planned[candidate] < 280) pending.push_back(candidate);
      end
      if (pending.size() == 0) break;
      other = pending[$urandom % pending.size()];
      foreach (recent[index]) begin
        if (planned[recent[index]] < 280 && $urandom % 4 == 0) other = recent[index];
      end
      command = random_command(other, 1'b1, 4, 16);
      planned[other] += beats_of(command);
      send(command);
      recent.push_back(other);
      if (recent.size() > 3) void'(recent.pop_front());
    end
    wait_cycles(2000);
    check_registers();
    drain(30000);
    foreach (planned[other]) begin
      if (source_returned[other] - earlier[other] != planned[other])
        bench_fail($sformatf("source %0d returned %0d beats, expected %0d", other,
                             source_returned[other] - earlier[other], planned[other]));
    end
    check_idle_registers();
  endtask

  task automatic run_reset();
    memory_settings_t settings;
    int sources [$];
    int unsigned planned;
    set_memories(default_memory());
    set_client(100);
    pick_sources(sources, 8);
    start(random_command(sources[0], 1'b1, 2, 8));
    touch_every_source();
    drain();
    planned = 0;
    while (planned < 1600) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], ($urandom % 2) == 0, 4, 8);
      planned += beats_of(command);
      send(command);
    end

    // Reset in full flow, with commands waiting and an AHB write during reset
    while (u_scoreboard.beat_count < 200) @(negedge fclk);
    for (int extra = 0; extra < 6; extra++) send(random_command(sources[$urandom % sources.size()], 1'b0, 3, 6));
    wait_mid_traffic(1'b1);
    reset_block(10, 1'b1);
    expect_value(ATTR_ADDR, {25'd0, ATTR_RESET});
    expect_value(CTRL_ADDR, 32'h1);
    expect_value(ERROR_COUNT_ADDR, 32'h0);
    wait_cycles(300);
    check_registers();

    // Every source again after the reset: each sequence number starts at 0
    touch_every_source();
    drain();

    // Reset with an AR stalled by arready and the client stalled
    settings = default_memory();
    settings.hold_ar = 1'b1;
    memory_settings[2] <= settings;
    set_client(0);
    for (int extra = 0; extra < 6; extra++) send(random_command(sources[$urandom % sources.size()], 1'b1, 3, 8));
    wait_cycles(60);
    for (int extra = 0; extra < 6; extra++) send(random_command(sources[$urandom % sources.size()], 1'b0, 3, 6));
    begin
      int unsigned deadline;
      deadline = cycle + 400;
      while (!arvalid[2] || !ret_valid) begin
        @(negedge fclk);
        if (cycle > deadline) bench_fail($sformatf("cycle %0d: no AR waiting on m2_axi and no beat waiting", cycle));
      end
    end
    wait_mid_traffic(1'b0);
    reset_block(8 + $urandom % 4, 1'b0);
    set_memories(default_memory());
    set_client(100);
    wait_cycles(100);
    check_registers();
    drain();
    check_idle_registers();
  endtask

  // FIRST ACCESS AFTER RESET
  function automatic void push_access(logic write, logic [11:0] addr, logic [31:0] wdata, int unsigned start_cycle);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = 2'b10;
    request.write = write;
    request.addr = addr;
    request.size = 3'd2;
    request.wdata = wdata;
    request.waits = 0;
    request.blind = 1'b0;
    request.start_cycle = start_cycle;
    u_ahb.push(request);
  endfunction

  // The result of the next access that is not blind, which must be a zero-wait OKAY ending in `data_cycle`
  task automatic expect_access(int unsigned data_cycle, output logic [31:0] rdata);
    int unsigned deadline;
    deadline = cycle + 200;
    while (u_ahb.results.size() == 0 || u_ahb.results[0].request.blind) begin
      if (u_ahb.results.size() != 0) void'(u_ahb.results.pop_front());
      else @(negedge fclk);
      if (cycle > deadline) bench_fail($sformatf("cycle %0d: AHB access after reset never completed", cycle));
    end
    rdata = u_ahb.results[0].rdata;
    if (u_ahb.results[0].error || u_ahb.results[0].wait_cycles != 0 || u_ahb.results[0].data_cycle != data_cycle)
      bench_fail($sformatf("cycle %0d: %s of 0x%03h ended its data phase in cycle %0d after release with error %0d and %0d wait states, expected cycle %0d, OKAY, no wait",
                           cycle, u_ahb.results[0].request.write ? "write" : "read", u_ahb.results[0].request.addr,
                           u_ahb.results[0].data_cycle - release_cycle, u_ahb.results[0].error,
                           u_ahb.results[0].wait_cycles, data_cycle - release_cycle));
    void'(u_ahb.results.pop_front());
  endtask

  // Reset for `length` cycles in mid-traffic. After release, a register access with its address
  // phase in cycle 1 (a write of `value`, or a read that must return `value`), the ENABLE write in
  // cycle 2, the waiting command taken in cycle 5 and each way's first R beat taken when offered.
  task automatic reset_first_access(int unsigned length, logic write, logic [11:0] addr, logic [31:0] value,
                                    memory_settings_t after);
    logic [31:0] rdata;
    logic        offered [4];
    int unsigned deadline;
    wait_mid_traffic(1'b1);
    assertion_cycle = cycle;
    frst_n <= 1'b0;
    wait_cycle(assertion_cycle + length - 1);
    set_memories(after);
    set_client(100);
    wait_cycle(assertion_cycle + length);
    frst_n <= 1'b1;
    release_cycle = cycle;
    first_take_cycle = 0;
    push_access(write, addr, value, release_cycle + 1);
    push_access(1'b1, CTRL_ADDR, 32'd1, release_cycle + 2);
    expect_access(release_cycle + 2, rdata);
    if (!write && rdata != value)
      bench_fail($sformatf("cycle %0d: read of 0x%03h in cycle 1 after release gave 0x%08h, expected 0x%08h", cycle, addr,
                           rdata, value));
    expect_access(release_cycle + 3, rdata);

    offered = '{default: 1'b0};
    deadline = release_cycle + 400;
    while (!(offered[0] && offered[1] && offered[2] && offered[3])) begin
      for (int way = 0; way < 4; way++) begin
        if (rvalid[way] && !offered[way]) begin
          offered[way] = 1'b1;
          if (!rready[way])
            bench_fail($sformatf("cycle %0d: m%0d_axi first R beat after reset not taken when offered", cycle, way));
        end
      end
      if (cycle == release_cycle + 6 && first_take_cycle != release_cycle + 5)
        bench_fail($sformatf("cycle %0d: first command after reset taken in cycle %0d after release, expected 5", cycle,
                             first_take_cycle == 0 ? -1 : int'(first_take_cycle - release_cycle)));
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: R beats after reset offered on ways %b only", cycle,
                             {offered[3], offered[2], offered[1], offered[0]}));
      @(negedge fclk);
    end
  endtask

  task automatic send_traffic(int sources [$], int unsigned beats, logic aligned);
    int unsigned planned;
    planned = 0;
    while (planned < beats) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], aligned, 4, 8);
      planned += beats_of(command);
      send(command);
    end
  endtask

  task automatic run_reset_access();
    memory_settings_t settings;
    memory_settings_t fastest;
    int sources [$];
    logic [31:0] value;
    reset_hrdata_misses = 0;
    set_memories(default_memory());
    set_client(100);
    pick_sources(sources, 8);
    start(random_command(sources[0], 1'b1, 2, 8));
    fastest = default_memory();
    fastest.latency_min = 0;
    fastest.latency_max = 0;
    fastest.arready_percent = 100;
    fastest.rvalid_percent = 100;
    fastest.second_gap_max = 0;

    // Shortest reset in full flow, AXI_ATTR read in cycle 1 and the fastest memories after
    reg_write(ATTR_ADDR, 32'h5A);
    send_traffic(sources, 1200, 1'b1);
    while (u_scoreboard.beat_count < 150) @(negedge fclk);
    reset_first_access(8, 1'b0, ATTR_ADDR, {25'd0, ATTR_RESET}, fastest);
    wait_cycles(100);
    check_registers();
    drain();

    // Client stalled on a beat and an AR waiting at assertion, client ready from cycle 0 after
    // release and AXI_ATTR written in cycle 1, so that the first requests carry the new value
    settings = default_memory();
    set_memories(settings);
    settings.hold_ar = 1'b1;
    memory_settings[1] <= settings;
    set_client(0);
    send_traffic(sources, 800, 1'b0);
    wait_stalled_ports();
    reset_first_access(20, 1'b1, ATTR_ADDR, 32'h29, default_memory());
    expect_value(ATTR_ADDR, 32'h29);
    wait_cycles(100);
    check_registers();
    drain();

    // Error responses before the reset, STATUS read in cycle 1 with MEM_ERROR clear
    settings = default_memory();
    settings.errors = 1'b1;
    set_memories(settings);
    send_traffic(sources, 1200, 1'b1);
    while (!u_scoreboard.mem_error || u_scoreboard.beat_count < 150) @(negedge fclk);
    reset_first_access(8 + $urandom % 4, 1'b0, STATUS_ADDR, 32'h1, fastest);
    expect_value(ERROR_COUNT_ADDR, 32'h0);
    drain();
    check_idle_registers();

    // The interface gives hrdata 0 while the slave is in reset
    if (reset_hrdata_misses != 0)
      bench_fail($sformatf("hrdata was not 0 in %0d cycles of reset, first in %s", reset_hrdata_misses,
                           reset_hrdata_first));
  endtask

  task automatic wait_stalled_ports();
    int unsigned deadline;
    deadline = cycle + 400;
    while (!arvalid[1] || !ret_valid) begin
      @(negedge fclk);
      if (cycle > deadline) bench_fail($sformatf("cycle %0d: no AR waiting on m1_axi and no beat waiting", cycle));
    end
  endtask

  // A reset in mid-traffic has commands waiting, beats owed and, in full flow, reads at the memories.
  // Answer delays are random and a memory at zero latency holds a read for two cycles only, so the
  // bench waits for a falling edge at which all of this holds rather than resetting at a fixed event.
  task automatic wait_mid_traffic(logic reads);
    int unsigned deadline;
    deadline = cycle + 400;
    do begin
      @(negedge fclk);
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: no moment for a reset in mid-traffic, %0d commands waiting, %0d beats owed, memories %s",
                             cycle, command_queue.size(), u_scoreboard.expected_beats - u_scoreboard.beat_count,
                             memories_idle() ? "idle" : "busy"));
    end while (command_queue.size() == 0 || !u_scoreboard.busy() || (reads && memories_idle()));
  endtask

  // RESET ENTRY
  string entry_misses [$];

  function automatic logic beats_ready();
    return g_memory[0].u_memory.beat_ready() && g_memory[1].u_memory.beat_ready() &&
           g_memory[2].u_memory.beat_ready() && g_memory[3].u_memory.beat_ready();
  endfunction

  // Reset in traffic with ENABLE set. Every way holds its R beats, a command waits from cycle 0
  // and a blind read of `addr` has its address phase in cycle 0. In cycle 1 cmd_ready must be
  // low and the register port must give its reset response. The held beats are offered on every
  // way in cycle 4, the first cycle of the partitions' reset, and must not be taken. Misses are
  // collected so that one run names all of them.
  task automatic reset_entry(int sources [$], logic [11:0] addr);
    memory_settings_t settings;
    int unsigned deadline;
    int unsigned length;

    // Bursts in flight with R held
    settings = default_memory();
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.hold = 1'b1;
    set_memories(settings);
    for (int burst = 0; burst < 3; burst++) send(random_command(sources[burst], 1'b1, 2, 8));
    deadline = cycle + 400;
    while (command_queue.size() != 0 || !cmd_ready || !beats_ready()) begin
      @(negedge fclk);
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: no moment for a reset on entry, %0d commands queued, cmd_ready %0d, R beats ready %0d",
                             cycle, command_queue.size(), cmd_ready, beats_ready()));
    end

    // Cycle 0
    send(random_command(sources[3], 1'b1, 2, 8), cycle + 1);
    send(random_command(sources[4], 1'b1, 2, 8), cycle + 1);
    push_blind_access(1'b0, addr, 32'd0, cycle + 1);
    @(negedge fclk);
    assertion_cycle = cycle;
    frst_n <= 1'b0;
    if (!cmd_valid || !cmd_ready || !ahb_hsel || ahb_htrans != 2'b10 || ahb_haddr != addr)
      bench_fail($sformatf("cycle %0d: bench did not reach cycle 0 of reset with the command port open and a read of 0x%03h",
                           cycle, addr));

    // Cycle 1
    wait_cycle(assertion_cycle + 1);
    if (!cmd_valid) bench_fail($sformatf("cycle %0d: no command waiting in cycle 1 of reset", cycle));
    if (cmd_ready)
      entry_misses.push_back($sformatf("cycle %0d: cmd_ready high in cycle 1 with a command waiting", cycle));
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'd0)
      entry_misses.push_back($sformatf("cycle %0d: read of 0x%03h gave hreadyout %0d hresp %0d hrdata 0x%08h in cycle 1", cycle,
                                       addr, ahb_hreadyout, ahb_hresp, ahb_hrdata));

    // Cycle 4
    wait_cycle(assertion_cycle + 3);
    settings.hold = 1'b0;
    set_memories(settings);
    wait_cycle(assertion_cycle + 4);
    if (rvalid != 4'b1111)
      bench_fail($sformatf("cycle %0d: R beats offered in cycle 4 of reset on ways %b only", cycle, rvalid));
    if (rready != 4'b0000)
      entry_misses.push_back($sformatf("cycle %0d: rready %b in cycle 4 with R beats offered", cycle, rready));
    set_memories(default_memory());

    // Release, with the waiting command taken in cycle 5
    length = 8 + $urandom % 4;
    wait_cycle(assertion_cycle + length);
    frst_n <= 1'b1;
    release_cycle = cycle;
    enable_after_reset();
  endtask

  task automatic run_reset_entry();
    int sources [$];
    reset_hrdata_misses = 0;
    entry_misses.delete();
    set_memories(default_memory());
    set_client(100);
    pick_sources(sources, 8);
    start(random_command(sources[0], 1'b1, 2, 8));
    drain();

    // Unmapped word, whose ERROR response must not begin
    reset_entry(sources, 12'h018);
    wait_cycles(100);
    check_registers();
    drain();
    check_idle_registers();

    // ID, whose value must not reach hrdata
    reset_entry(sources, ID_ADDR);
    drain();
    check_idle_registers();

    if (entry_misses.size() != 0) begin
      string report;
      report = $sformatf("reset entry, %0d misses", entry_misses.size());
      foreach (entry_misses[index]) report = {report, "; ", entry_misses[index]};
      bench_fail(report);
    end
    if (reset_hrdata_misses != 0)
      bench_fail($sformatf("hrdata was not 0 in %0d cycles of reset, first in %s", reset_hrdata_misses,
                           reset_hrdata_first));
  endtask

  task automatic run_late_beat();
    memory_settings_t settings;
    set_client(100);
    for (int round = 0; round < 4; round++) begin
      int sources [$];
      int way;
      command_t late;
      int unsigned late_base;
      int unsigned other_base;
      int unsigned deadline;
      pick_sources(sources, 2);
      way = round;
      late = command_for_ways(sources[0], '{way, (way + 1) % 4});
      settings = default_memory();
      settings.latency_min = 4;
      settings.latency_max = 8;
      settings.arready_percent = 100;
      settings.rvalid_percent = 100;
      settings.second_gap_max = 0;
      set_memories(settings);
      settings.late_on = 1'b1;
      settings.late_addr = granule_address(late, 0, 0);
      settings.late_cycles = 60;
      memory_settings[way] <= settings;
      late_base = source_returned[sources[0]];
      other_base = source_returned[sources[1]];
      if (round == 0) start(late);
      else send(late);
      wait_cycles(4);
      for (int burst = 0; burst < 3; burst++) send(command_for_ways(sources[1], '{way}));
      send(command_for_ways(sources[1], '{(way + 2) % 4}));

      // The other source finishes while the late beat is still held
      deadline = cycle + 400;
      while (source_returned[sources[1]] < other_base + 8) begin
        @(negedge fclk);
        if (cycle > deadline) bench_fail($sformatf("source %0d blocked behind a late beat", sources[1]));
      end
      if (source_returned[sources[0]] != late_base + 1)
        bench_fail($sformatf("cycle %0d: source %0d returned %0d beats while its second beat was held, expected 1",
                             cycle, sources[0], source_returned[sources[0]] - late_base));
      drain();
    end
    set_memories(default_memory());
    check_idle_registers();
  endtask

  // THREE FRAGMENTS IN ONE WAY
  // Each source sends three fragments in a row to one way, and the first fragment's second beat
  // comes late. The way pushes the first beat and keeps the token, and by the time the late beat
  // arrives both beats of the other two fragments are held, so all three go back to back while
  // the token stays in the way. Every source takes every way once, four sources at a time.
  task automatic run_same_way();
    memory_settings_t settings;
    settings = default_memory();
    settings.latency_min = 4;
    settings.latency_max = 8;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.late_on = 1'b1;
    settings.late_cycles = 40;
    set_client(100);
    for (int round = 0; round < SOURCES; round++) begin
      command_t bursts [4];
      for (int way = 0; way < 4; way++) begin
        bursts[way] = command_for_ways((round + 16 * way) % SOURCES, '{way, way, way});
        settings.late_addr = granule_address(bursts[way], 0, 0);
        memory_settings[way] <= settings;
      end
      if (round == 0) start(bursts[0]);
      else send(bursts[0]);
      for (int way = 1; way < 4; way++) send(bursts[way]);
      drain();
    end
    set_memories(default_memory());
    check_idle_registers();
  endtask


  // HEAD LOAD UNDER A FRAGMENT STREAM
  // Source A reads one granule in the target way, one in the next way and one in the target way
  // again. Source B's burst starts with a granule whose answer is late in a third way, followed
  // by a line a granule in the target way, so that the target way takes one of B's fragments in
  // nearly every cycle while none of B's beats is due. A's third granule is answered late, swept
  // around the cycle in which it becomes due, so that its beats fall under the latency rule
  // while the way is still taking B's fragments.
  localparam logic [23:0] SAME_WAY_PITCH = 24'h00_FF00;   // keeps the hash for 40 lines from a 16 MB boundary

  function automatic command_t stream_command(int source, int first_way, int rest_way, int unsigned lines);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      logic [39:0] start_line;
      command_t command;
      start_line = random_address() & ~40'hFF_FFFF;
      start_line[25:24] = start_line[25:24] ^ way_of(start_line) ^ 2'(rest_way);
      command = shaped(source, start_line - 40'(SAME_WAY_PITCH), lines, 1, SAME_WAY_PITCH, 1'b0);
      if (way_of(command.addr) == 2'(first_way) && region_free(command)) begin
        claim(command);
        return command;
      end
    end
    bench_fail("bench found no stream burst");
    return '0;
  endfunction

  task automatic run_head_load();
    memory_settings_t settings;
    logic first;
    settings = default_memory();
    settings.latency_min = 4;
    settings.latency_max = 4;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.pick_depth = 1;
    settings.late_on = 1'b1;
    settings.late_first = 1'b1;
    set_client(100);
    first = 1'b1;
    for (int target = 0; target < 4; target++) begin
      for (int delay = 10; delay <= 22; delay++) begin
        int sources [$];
        command_t reader;
        command_t stream;
        pick_sources(sources, 2);
        reader = command_for_ways(sources[0], '{target, (target + 1) % 4, target});
        stream = stream_command(sources[1], (target + 2) % 4, target, 32);
        set_memories(settings);
        settings.late_addr = granule_address(reader, 2, 0);
        settings.late_cycles = delay;
        memory_settings[target] <= settings;
        settings.late_addr = granule_address(stream, 0, 0);
        settings.late_cycles = 100;
        memory_settings[(target + 2) % 4] <= settings;
        if (first) start(reader);
        else send(reader);
        first = 1'b0;
        send(stream);
        drain();
      end
    end
    set_memories(default_memory());
    check_idle_registers();
  endtask

  // TURNS IN ONE WAY
  // In every way a stream source reads 24 granules, all in that way, and once its beats flow a
  // turn source reads one granule there. Both hold their tokens in the way, so the way must
  // take the turn source's fragment after at most one more fragment of the stream. Every source
  // streams once, four at a time.
  // The turn's second R beat is taken in cycle 0, and its fragment can be decided from cycle 3.
  // A stream beat that leaves from cycle 0 on was picked from cycle -2 on (five up to cycle 2)
  // or holds one of the way's four credits in cycle 3, and one further fragment may go before
  // the turn's: 5 + 4 + 2 beats.
  localparam int unsigned TURN_LINES = 24;
  localparam int unsigned TURN_OVERTAKE = 11;

  task automatic run_way_turns();
    memory_settings_t settings;
    settings = default_memory();
    settings.latency_min = 4;
    settings.latency_max = 4;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.pick_depth = 1;
    set_memories(settings);
    set_client(100);
    for (int round = 0; round < SOURCES / 4; round++) begin
      command_t streams [4];
      command_t turns [4];
      int stream_sources [4];
      int turn_sources [4];
      int unsigned stream_base [4];
      logic [39:0] turn_addr [4];
      int turn_id [4];
      logic turn_held [4];
      logic turn_left [4];
      int unsigned overtaken [4];
      int unsigned deadline;
      logic waiting;
      for (int way = 0; way < 4; way++) begin
        stream_sources[way] = (round + 16 * way) % SOURCES;
        turn_sources[way] = (round + 16 * way + 8) % SOURCES;
        stream_base[way] = source_returned[stream_sources[way]];
        streams[way] = stream_command(stream_sources[way], way, way, TURN_LINES);
        turns[way] = command_for_ways(turn_sources[way], '{way});
        turn_addr[way] = granule_address(turns[way], 0, 0);
        turn_id[way] = -1;
        turn_held[way] = 1'b0;
        turn_left[way] = 1'b0;
        overtaken[way] = 0;
      end
      if (round == 0) start(streams[0]);
      else send(streams[0]);
      for (int way = 1; way < 4; way++) send(streams[way]);

      // Turn sources join once every stream is under way
      deadline = cycle + 1000;
      for (int way = 0; way < 4; way++) begin
        while (source_returned[stream_sources[way]] < stream_base[way] + 8) begin
          @(negedge fclk);
          if (cycle > deadline) bench_fail($sformatf("way_turns: source %0d's stream did not start", stream_sources[way]));
        end
      end
      for (int way = 0; way < 4; way++) send(turns[way]);

      // Handshakes of the cycle, sampled before its closing edge
      deadline = cycle + 2000;
      do begin
        @(negedge fclk);
        if (cycle > deadline) bench_fail("way_turns: a turn source's first beat did not return");
        for (int way = 0; way < 4; way++) begin
          if (arvalid[way] && arready[way] && araddr[way] == turn_addr[way]) turn_id[way] = int'(arid[way]);
          if (rvalid[way] && rready[way] && rlast[way] && int'(rid[way]) == turn_id[way]) turn_held[way] = 1'b1;
          if (ret_valid && ret_ready && turn_held[way] && !turn_left[way]) begin
            if (int'(ret_source) == stream_sources[way]) begin
              overtaken[way]++;
              if (overtaken[way] > TURN_OVERTAKE)
                bench_fail($sformatf("way_turns cycle %0d: source %0d returned %0d beats from way %0d after source %0d's fragment was held there, and source %0d none, at most %0d allowed",
                                     cycle, stream_sources[way], overtaken[way], way, turn_sources[way],
                                     turn_sources[way], TURN_OVERTAKE));
            end
            if (int'(ret_source) == turn_sources[way]) begin
              turn_left[way] = 1'b1;
              if (source_returned[stream_sources[way]] >= stream_base[way] + 2 * TURN_LINES)
                bench_fail($sformatf("way_turns cycle %0d: source %0d's stream in way %0d ended before source %0d's turn came",
                                     cycle, stream_sources[way], way, turn_sources[way]));
            end
          end
        end
        waiting = 1'b0;
        for (int way = 0; way < 4; way++) waiting |= !turn_left[way];
      end while (waiting);
      $display("way_turns round %0d: stream beats after the turn was held %0d %0d %0d %0d", round, overtaken[0],
               overtaken[1], overtaken[2], overtaken[3]);
      drain();
    end
    set_memories(default_memory());
    check_idle_registers();
  endtask

  // TOKEN RACES
  // Sources 1 to 3 hand their tokens to way 0 from ways 1 to 3, source 4's token parks with a
  // record for way 0, and source 5 sends a first fragment to way 0 while its token is parked
  // with no record. The answer delays of ways 1 to 3 and the spacing of source 5's command are
  // swept, so that in some rounds way 0 is handed all five tokens in one cycle.
  task automatic run_five_tokens();
    memory_settings_t settings;
    int unsigned round;
    settings = default_memory();
    settings.latency_min = 2;
    settings.latency_max = 2;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.pick_depth = 1;
    settings.hold = 1'b1;
    set_memories(settings);
    set_client(100);
    round = 0;
    for (int lead = -1; lead <= 3; lead++) begin
      for (int spacing = -4; spacing <= 8; spacing++) begin
        int unsigned earlier [4];
        int unsigned release_at;
        int delay [4];
        for (int way = 0; way < 4; way++) earlier[way] = requests_sent[way];

        // Source 4 first, so that way 0 answers it before the others
        if (round == 0) start(command_for_ways(4, '{0}));
        else send(command_for_ways(4, '{0}));
        wait_requests(0, earlier[0] + 1);
        for (int sender = 1; sender <= 3; sender++) send(command_for_ways(sender, '{sender, 0}));
        for (int sender = 1; sender <= 3; sender++) wait_requests(sender, earlier[sender] + 1);
        wait_requests(0, earlier[0] + 4);

        // Its next burst records way 0 while the token is out
        send(command_for_ways(4, '{0}));
        wait_requests(0, earlier[0] + 5);

        // One way in three is a cycle off the others
        for (int way = 1; way < 4; way++) delay[way] = lead + ((round % 3 == 1 && way == 2) ? 1 : 0)
                                                            - ((round % 3 == 2 && way == 3) ? 1 : 0);
        release_at = cycle + 8;
        send(command_for_ways(5, '{0}), int'(release_at) + spacing);
        for (int step = -2; step <= 5; step++) begin
          wait_cycle(int'(release_at) + step);
          if (step == 0) set_hold(0, 1'b0);
          for (int way = 1; way < 4; way++) begin
            if (delay[way] == step) set_hold(way, 1'b0);
          end
        end
        drain();
        for (int way = 0; way < 4; way++) set_hold(way, 1'b1);
        round++;
      end
    end
    for (int way = 0; way < 4; way++) set_hold(way, 1'b0);
    check_idle_registers();
  endtask

  // A 4 KB page on a fresh region whose granules hash as their offsets alone
  function automatic logic [39:0] quiet_page();
    for (int attempt = 0; attempt < 1000; attempt++) begin
      logic [39:0] page;
      page = random_address() & ~40'hFFF;
      page[13:12] = page[13:12] ^ way_of(page);
      if (region_free(shaped(0, page, 1, 64, 4096, 1'b0))) return page;
    end
    bench_fail("bench found no free page");
    return '0;
  endfunction

  // Source 5 reads 0x080 (way 2) alone, then 0x380, 0x3C0 and 0x400 (ways 1, 0, 1) while its
  // token is out. Way 2's answer is swept so that 0x3C0 leaves the walker around the cycle in
  // which the token parks. Every beat must come back in raster order and the burst complete.
  task automatic run_frag_token_race();
    memory_settings_t settings;
    settings = default_memory();
    settings.latency_min = 2;
    settings.latency_max = 2;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.hold = 1'b1;
    set_memories(settings);
    set_client(100);
    for (int offset = -6; offset <= 14; offset++) begin
      logic [39:0] page;
      command_t alone;
      command_t line;
      int unsigned earlier;
      int unsigned release_at;
      page = quiet_page();
      alone = shaped(5, page + 40'h080, 1, 1, 64, 1'b0);
      line = shaped(5, page + 40'h380, 1, 3, 192, 1'b0);
      claim(alone);
      claim(line);
      earlier = requests_sent[2];
      if (offset == -6) start(alone);
      else send(alone);
      wait_requests(2, earlier + 1);
      release_at = cycle + 12;
      send(line, int'(release_at) + offset);
      wait_cycle(release_at);
      for (int way = 0; way < 4; way++) set_hold(way, 1'b0);
      drain();
      for (int way = 0; way < 4; way++) set_hold(way, 1'b1);
    end
    for (int way = 0; way < 4; way++) set_hold(way, 1'b0);
    check_idle_registers();
  endtask

  // READ WINDOW
  // The memory answers the youngest outstanding read first, one fragment every 8 cycles on each
  // way, while one source streams. At most READ_WINDOW - 1 reads of a way may finish while its
  // oldest one waits, and with the walk always ahead some way must reach that many.
  task automatic run_youngest_first();
    memory_settings_t settings;
    int source;
    int unsigned planned;
    int unsigned waits [4];
    int unsigned overtaken [4];
    int unsigned wait_max;
    int unsigned overtaken_max;
    logic [1:0] last_way;
    settings = default_memory();
    settings.latency_min = 4;
    settings.latency_max = 4;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.youngest = 1'b1;
    settings.answer_gap = 8;
    settings.overtake_limit = READ_WINDOW - 1;
    set_memories(settings);
    set_client(100);
    source = random_source();
    last_way = 2'(random_range(0, 3));
    start(spread_command(source, last_way));
    planned = 0;
    while (planned < 1600) begin
      command_t command;
      command = spread_command(source, last_way);
      planned += beats_of(command);
      send(command);
    end
    drain();
    waits = '{g_memory[0].u_memory.oldest_wait_max, g_memory[1].u_memory.oldest_wait_max,
              g_memory[2].u_memory.oldest_wait_max, g_memory[3].u_memory.oldest_wait_max};
    overtaken = '{g_memory[0].u_memory.overtaken_max, g_memory[1].u_memory.overtaken_max,
                  g_memory[2].u_memory.overtaken_max, g_memory[3].u_memory.overtaken_max};
    wait_max = waits.max()[0];
    overtaken_max = overtaken.max()[0];
    $display("FIGURE oldest_fragment_wait_cycles %0d", wait_max);
    $display("youngest_first: at most %0d fragments finished on one way while its oldest waited", overtaken_max);
    if (overtaken_max != READ_WINDOW - 1)
      bench_fail($sformatf("youngest_first: at most %0d reads finished ahead of a way's oldest, expected %0d", overtaken_max,
                           READ_WINDOW - 1));
    set_memories(default_memory());
    check_idle_registers();
  endtask

  // The memory gives a read's last R beat COVERED_LATENCY cycles after its AR handshake, oldest
  // read first, and is otherwise always ready, so the read window alone sets the rate.
  function automatic memory_settings_t covered_memory();
    memory_settings_t settings;
    settings = default_memory();
    settings.latency_min = COVERED_LATENCY - 2;       // first beat a cycle ahead of the last
    settings.latency_max = COVERED_LATENCY - 2;
    settings.arready_percent = 100;
    settings.rvalid_percent = 100;
    settings.second_gap_max = 0;
    settings.pick_depth = 1;
    return settings;
  endfunction

  function automatic void report_memory_latency(string test);
    int unsigned waits [4];
    int unsigned longest;
    waits = '{g_memory[0].u_memory.last_wait_max, g_memory[1].u_memory.last_wait_max,
              g_memory[2].u_memory.last_wait_max, g_memory[3].u_memory.last_wait_max};
    longest = waits.max()[0];
    $display("%s: memory latency %0d cycles planned, AR handshake to last R beat at most %0d", test,
             COVERED_LATENCY, longest);
  endfunction

  task automatic run_latency_spread();
    int sources [$];
    int unsigned planned;
    int unsigned first_beat;
    set_memories(covered_memory());
    set_client(100);
    pick_sources(sources, 6);
    start(random_command(sources[0], 1'b1, 4, 8));
    planned = 0;
    while (planned < 3600) begin
      command_t command;
      command = random_command(sources[$urandom % sources.size()], 1'b1, 4, 8);
      planned += beats_of(command);
      send(command);
    end
    first_beat = returned_beats;
    measure_throughput("latency_spread_beats_per_cycle", first_beat + 500, first_beat + planned - 300);
    report_memory_latency("latency_spread");
    $display("activity for power: not from this run; sign-off takes it from the workload run");
    drain();
    set_memories(default_memory());
    check_idle_registers();
  endtask

  task automatic run_latency_stream();
    int source;
    int unsigned planned;
    int unsigned first_beat;
    logic [1:0] last_way;
    set_memories(covered_memory());
    set_client(100);
    source = random_source();
    last_way = 2'(random_range(0, 3));
    start(spread_command(source, last_way));
    planned = 0;
    while (planned < 2400) begin
      command_t command;
      command = spread_command(source, last_way);
      planned += beats_of(command);
      send(command);
    end
    first_beat = returned_beats;
    measure_throughput("latency_stream_beats_per_cycle", first_beat + 400, first_beat + planned - 200);
    report_memory_latency("latency_stream");
    $display("activity for power: not from this run; sign-off takes it from the workload run");
    drain();
    set_memories(default_memory());
    check_idle_registers();
  endtask

  // MAIN
  // A run names one test or several separated by commas, which follow each other with a reset
  // between them. The bench may have twelve runs, so related tests share one.
  function automatic void split_tests(string list, ref string tests [$]);
    int first;
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        tests.push_back(list.substr(first, position - 1));
        first = position + 1;
      end
    end
  endfunction

  initial begin
    string list;
    string tests [$];
    int unsigned seed;
    logic latency_required;
    for (int way = 0; way < 4; way++) begin
      memory_settings[way] = default_memory();
      requests_sent[way] = 0;
    end
    foreach (source_returned[source]) source_returned[source] = 0;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s, clock period %0.3f ns", list, period_ns);
    split_tests(list, tests);
    latency_required = 1'b0;
    foreach (tests[index]) begin
      string test;
      test = tests[index];
      watchdog_cycles = cycle + RUN_CYCLES;
      if (tests.size() > 1) $display("test %s from cycle %0d", test, cycle);
      if (index != 0 && test == "registers") bench_fail("registers must be the first test of a run");
      case (test)
        "workload": run_workload();
        "stream": run_stream();
        "unaligned": run_unaligned();
        "short_bursts": run_short_bursts();
        "mixed": run_mixed();
        "backpressure": run_backpressure();
        "errors": run_errors();
        "registers": run_registers();
        "contexts": run_contexts();
        "ar_queue": run_ar_queue();
        "idle_lag": run_idle_lag();
        "wrap": run_wrap();
        "reset": run_reset();
        "reset_access": run_reset_access();
        "reset_entry": run_reset_entry();
        "late_beat": run_late_beat();
        "same_way": run_same_way();
        "head_load": run_head_load();
        "way_turns": run_way_turns();
        "five_tokens": run_five_tokens();
        "frag_token_race": run_frag_token_race();
        "youngest_first": run_youngest_first();
        "latency_spread": run_latency_spread();
        "latency_stream": run_latency_stream();
        default: bench_fail($sformatf("unknown test %s", test));
      endcase
      u_scoreboard.check_drained();
      latency_required |= test inside {"workload", "stream", "late_beat", "latency_spread", "latency_stream"};
    end
    u_latency.report(latency_required);
    $display("read window: at most %0d requests of a way ahead of its oldest unanswered one when going onto AR",
             window_spread_max.max()[0]);
    $display("FIGURE cycles %0d", cycle);
    $display("%0d beats returned, %0d with errors", u_scoreboard.total_beats, u_scoreboard.total_errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
