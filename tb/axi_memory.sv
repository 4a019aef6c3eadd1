`timescale 1ns / 1ps
module axi_memory
  import gather_tb_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic             clk,
  input  logic             frst_n,
  input  int unsigned      cycle,
  input  memory_settings_t settings,
  input  logic [6:0]       attr,            // AXI_ATTR as last written

  input  logic             cmd_valid,
  input  logic             cmd_ready,
  input  command_t         cmd,

  input  logic             arvalid,
  output logic             arready = 1'b0,
  input  logic [6:0]       arid,
  input  logic [39:0]      araddr,
  input  logic [7:0]       arlen,
  input  logic [2:0]       arsize,
  input  logic [1:0]       arburst,
  input  logic [3:0]       arcache,
  input  logic [2:0]       arprot,
  output logic             rvalid = 1'b0,
  input  logic             rready,
  output logic [6:0]       rid = '0,
  output logic [255:0]     rdata = '0,
  output logic [1:0]       rresp = '0,
  output logic             rlast = 1'b0
);

  typedef struct {
    logic [39:0] addr;
    logic        second;
    int unsigned ready_cycle;
    int unsigned issue_cycle;
  } request_t;

  // The fabric takes frst_n through four stages, so it leaves reset with the way. The bench starts in reset.
  logic [6:1] stage = '0;

  int unsigned expected_cycle [logic [39:0]];   // granules of this way not yet requested
  request_t    requests [int];
  int          order [$];                       // ids in AR order
  int unsigned attr_cycles [$];
  logic [6:0]  attr_values [$];

  int unsigned next_first_cycle = 0;             // earliest cycle for a fragment's first beat
  int unsigned overtaken = 0;                    // fragments finished while the oldest waits
  int unsigned overtaken_max = 0;
  int unsigned oldest_wait_max = 0;              // AR handshake to last beat of the oldest
  int unsigned last_wait_max = 0;                // AR handshake to last beat of any read

  logic        ar_waiting = 1'b0;
  logic [6:0]  held_arid;
  logic [39:0] held_araddr;
  logic [7:0]  held_arlen;
  logic [2:0]  held_arsize;
  logic [1:0]  held_arburst;
  logic [3:0]  held_arcache;
  logic [2:0]  held_arprot;

  function automatic string where();
    return $sformatf("m%0d_axi cycle %0d:", WAY, cycle);
  endfunction

  // COMMAND WATCH
  function automatic void watch_command();
    for (int unsigned line = 0; line <= cmd.line_count; line++) begin
      for (int unsigned granule = 0; granule <= cmd.line_len; granule++) begin
        logic [39:0] address;
        address = granule_address(cmd, line, granule);
        if (way_of(address) == 2'(WAY)) begin
          if (expected_cycle.exists(address))
            bench_fail($sformatf("%s bench reused granule 0x%010h", where(), address));
          expected_cycle[address] = cycle;
        end
      end
    end
  endfunction

  // ATTRIBUTES IN FORCE
  function automatic void watch_attr();
    if (attr_values.size() == 0 || attr_values[$] != attr) begin
      attr_values.push_back(attr);
      attr_cycles.push_back(cycle);
      if (attr_values.size() > 32) begin
        void'(attr_values.pop_front());
        void'(attr_cycles.pop_front());
      end
    end
  endfunction

  // A request takes AXI_ATTR as it stood at some cycle between its command and its handshake.
  function automatic logic attr_allowed(logic [6:0] value, int unsigned first_cycle);
    for (int index = 0; index < attr_values.size(); index++) begin
      logic in_force_late;
      in_force_late = (index + 1 == attr_values.size()) || (attr_cycles[index + 1] > first_cycle);
      if (in_force_late && attr_values[index] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // AR CHECKS
  function automatic void check_stable();
    if (!ar_waiting) return;
    if (!arvalid)
      bench_fail($sformatf("%s arvalid fell before arready", where()));
    if (arid != held_arid || araddr != held_araddr || arlen != held_arlen || arsize != held_arsize ||
        arburst != held_arburst || arcache != held_arcache || arprot != held_arprot)
      bench_fail($sformatf("%s AR changed while waiting: id %0d addr 0x%010h cache %0h prot %0h, was id %0d addr 0x%010h cache %0h prot %0h",
                           where(), arid, araddr, arcache, arprot, held_arid, held_araddr, held_arcache, held_arprot));
  endfunction

  function automatic void accept_request();
    request_t request;
    int unsigned first_cycle;
    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'b01)
      bench_fail($sformatf("%s AR id %0d arlen %0d arsize %0d arburst %0d, expected 1, 5, INCR",
                           where(), arid, arlen, arsize, arburst));
    if (araddr[5:0] != 6'd0)
      bench_fail($sformatf("%s araddr 0x%010h is not granule aligned", where(), araddr));
    if (way_of(araddr) != 2'(WAY))
      bench_fail($sformatf("%s araddr 0x%010h hashes to way %0d", where(), araddr, way_of(araddr)));
    if (requests.exists(int'(arid)))
      bench_fail($sformatf("%s arid %0d is already outstanding", where(), arid));
    if (!expected_cycle.exists(araddr))
      bench_fail($sformatf("%s araddr 0x%010h was not asked for or was read twice", where(), araddr));
    first_cycle = expected_cycle[araddr] < 2 ? 0 : expected_cycle[araddr] - 2;
    expected_cycle.delete(araddr);
    if (!attr_allowed({arprot, arcache}, first_cycle))
      bench_fail($sformatf("%s araddr 0x%010h arcache %0h arprot %0h, AXI_ATTR was %02h", where(), araddr,
                           arcache, arprot, attr));
    request.addr = araddr;
    request.second = 1'b0;
    request.ready_cycle = cycle + 1 + random_range(settings.latency_min, settings.latency_max);
    if (settings.late_on && settings.late_first && araddr == settings.late_addr)
      request.ready_cycle = cycle + settings.late_cycles;
    request.issue_cycle = cycle;
    requests[int'(arid)] = request;
    order.push_back(int'(arid));
  endfunction

  // R CHANNEL
  function automatic void finish_beat();
    int id;
    id = int'(rid);
    if (!requests[id].second) begin
      requests[id].second = 1'b1;
      if (settings.late_on && !settings.late_first && requests[id].addr == settings.late_addr)
        requests[id].ready_cycle = cycle + settings.late_cycles;
      else
        requests[id].ready_cycle = cycle + 1 + random_range(0, settings.second_gap_max);
    end else begin
      if (cycle - requests[id].issue_cycle > last_wait_max) last_wait_max = cycle - requests[id].issue_cycle;
      watch_overtaking(id);
      requests.delete(id);
      foreach (order[index]) begin
        if (order[index] == id) begin
          order.delete(index);
          break;
        end
      end
    end
  endfunction

  // The oldest request still lacking its last beat, and how many others finish meanwhile
  function automatic void watch_overtaking(int id);
    if (order.size() == 0) return;
    if (id != order[0]) begin
      overtaken++;
      if (overtaken > overtaken_max) overtaken_max = overtaken;
      if (settings.overtake_limit != 0 && overtaken > settings.overtake_limit)
        bench_fail($sformatf("%s id %0d finished while id %0d (0x%010h, requested in cycle %0d) still waits, %0d fragments ahead of it, at most %0d allowed",
                             where(), id, order[0], requests[order[0]].addr, requests[order[0]].issue_cycle, overtaken,
                             settings.overtake_limit));
    end else begin
      overtaken = 0;
      if (cycle - requests[id].issue_cycle > oldest_wait_max) oldest_wait_max = cycle - requests[id].issue_cycle;
    end
  endfunction

  function automatic logic may_start(int id);
    return requests[id].second || cycle + 1 >= next_first_cycle;
  endfunction

  // Youngest first: a fragment that has begun finishes, else the youngest ready one begins.
  function automatic int youngest_ready();
    foreach (order[index]) begin
      if (requests[order[index]].second && requests[order[index]].ready_cycle <= cycle + 1) return order[index];
    end
    for (int index = order.size() - 1; index >= 0; index--) begin
      if (requests[order[index]].ready_cycle <= cycle + 1 && may_start(order[index])) return order[index];
    end
    return -1;
  endfunction

  // A beat that present_beat could offer at the next edge, whatever hold says
  function automatic logic beat_ready();
    foreach (requests[id]) begin
      if (requests[id].ready_cycle <= cycle + 1 && may_start(id)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void present_beat();
    int candidates [$];
    int id;
    logic [39:0] address;
    rvalid <= 1'b0;
    if (settings.hold || ($urandom % 100) >= settings.rvalid_percent) return;
    if (settings.youngest) begin
      id = youngest_ready();
      if (id < 0) return;
    end else begin
      foreach (order[index]) begin
        if (requests[order[index]].ready_cycle <= cycle + 1 && may_start(order[index])) begin
          candidates.push_back(order[index]);
          if (candidates.size() == settings.pick_depth) break;
        end
      end
      if (candidates.size() == 0) return;
      id = candidates[$urandom % candidates.size()];
    end
    if (!requests[id].second) next_first_cycle = cycle + 1 + settings.answer_gap;
    address = requests[id].addr + (requests[id].second ? 40'd32 : 40'd0);
    rvalid <= 1'b1;
    rid <= 7'(id);
    rlast <= requests[id].second;
    rdata <= memory_data(address);
    rresp <= memory_response(address, settings.errors);
  endfunction

  // CYCLE
  always @(posedge clk) begin
    stage <= {stage[5:1], frst_n};

    if (!stage[4]) begin
      expected_cycle.delete();
      requests.delete();
      order.delete();
      overtaken = 0;
      last_wait_max = 0;
      next_first_cycle = 0;
      attr_values.delete();
      attr_cycles.delete();
      ar_waiting <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) watch_command();
      watch_attr();
      check_stable();
      if (arvalid && arready) accept_request();
      ar_waiting <= arvalid && !arready;
      held_arid <= arid;
      held_araddr <= araddr;
      held_arlen <= arlen;
      held_arsize <= arsize;
      held_arburst <= arburst;
      held_arcache <= arcache;
      held_arprot <= arprot;
      if (rvalid && rready) finish_beat();
      if (!rvalid || rready) present_beat();
      arready <= !settings.hold_ar && (($urandom % 100) < settings.arready_percent);
    end

    // Reset table: quiet from cycle 4 after assertion, rready high in cycle 5 after release
    if (cycle >= 5 && (!stage[4] || !stage[5]) && (arvalid || rready))
      bench_fail($sformatf("%s arvalid %0d rready %0d while the port is in reset", where(), arvalid, rready));
    if (stage[5] && !stage[6] && !rready)
      bench_fail($sformatf("%s rready low in cycle 5 after reset release", where()));
  end

endmodule
