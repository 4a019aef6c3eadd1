// AXI4 read master of a way: one AR burst of two beats per fragment.
module axi_read_master
  import gather_pkg::*;
(
  input  logic clock,
  input  logic reset_pin_n,  // partition reset pin, one stage ahead of reset_n
  input  logic reset_n,
  input  logic scan_enable,

  input  logic request_valid,
  input  logic [GRANULE_BITS-1:0] request_granule,
  input  logic [3:0] request_cache,
  input  logic [2:0] request_prot,
  input  logic [SLOT_BITS-1:0] request_slot,

  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [6:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic request_issued,              // a request moves from the store to the AR register

  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic buffer_room,                 // input buffer has a free entry next cycle
  output logic capture_valid,

  // last R beat of a fragment, from the capture register
  input  logic read_done,
  input  logic [SLOT_BITS-1:0] read_done_slot
);

  localparam int ENTRY_BITS = GRANULE_BITS + 4 + 3 + SLOT_BITS;
  localparam int STORE_ENTRIES = AR_QUEUE_DEPTH - 1;

  logic [ENTRY_BITS-1:0] request_entry;
  logic [ENTRY_BITS-1:0] queue_entry [STORE_ENTRIES];
  logic [STORE_ENTRIES-1:0] write_select_q;  // one-hot pointers
  logic [STORE_ENTRIES-1:0] read_select_q;
  logic [STORE_ENTRIES-1:0] stored_q;
  logic queue_pop;
  logic arvalid_q;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [ENTRY_BITS-1:0] request_q;
  logic request_clock;
  logic rready_q;
  logic [READ_WINDOW-1:0] issue_select_q;  // one-hot, window entry of the next request
  logic [READ_WINDOW-1:0] waiting_q;       // read at the memory without its last R beat
  logic [READ_WINDOW-1:0] answered;
  logic window_open;

  // REQUEST QUEUE
  // The AR register is the eighth entry, so seven are stored here. The
  // credit rule counts the store alone, so a push never finds it full.
  // ARCACHE and ARPROT are taken with the request.
  assign request_entry = {request_granule, request_cache, request_prot, request_slot};

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_queue
    logic entry_clock;
    logic [ENTRY_BITS-1:0] entry_q;

    clock_gate u_gate (
      .clock(clock),
      .enable(request_valid && write_select_q[entry]),
      .scan_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= request_entry;
    end

    assign queue_entry[entry] = entry_q;
  end

  assign queue_pop = (stored_q != '0) && (!arvalid_q || m_axi_arready) && window_open;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_select_q <= STORE_ENTRIES'(1);
      read_select_q <= STORE_ENTRIES'(1);
      stored_q <= '0;
    end else begin
      if (request_valid) begin
        write_select_q <= {write_select_q[STORE_ENTRIES-2:0], write_select_q[STORE_ENTRIES-1]};
      end
      if (queue_pop) begin
        read_select_q <= {read_select_q[STORE_ENTRIES-2:0], read_select_q[STORE_ENTRIES-1]};
      end
      stored_q <= (stored_q & ~(queue_pop ? read_select_q : '0)) | (request_valid ? write_select_q : '0);
    end
  end

  // AR CHANNEL
  clock_gate u_request_gate (
    .clock(clock),
    .enable(queue_pop),
    .scan_enable(scan_enable),
    .gated_clock(request_clock)
  );

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      queue_head = queue_head | (queue_entry[entry] & {ENTRY_BITS{read_select_q[entry]}});
    end
  end

  always_ff @(posedge request_clock) begin
    request_q <= queue_head;
  end

  // arvalid falls with the reset pin, as the fabric's port enters reset with
  // this way's logic.
  always_ff @(posedge clock) begin
    if (!reset_n || !reset_pin_n) begin
      arvalid_q <= 1'b0;
    end else if (queue_pop) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr = {request_q[ENTRY_BITS-1 -: GRANULE_BITS], 6'b0};
  assign m_axi_arcache = request_q[SLOT_BITS + 3 +: 4];
  assign m_axi_arprot = request_q[SLOT_BITS +: 3];
  assign m_axi_arid = request_q[SLOT_BITS-1:0];
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign request_issued = queue_pop;

  // READ WINDOW
  // Requests take the window entries in turn, so the entry that the next
  // request takes holds the read READ_WINDOW places before it. That read
  // still waiting is exactly the case in which the next request would be
  // READ_WINDOW places behind the oldest read at the memory, since every
  // older read was answered before the previous request could go.
  assign window_open = (waiting_q & issue_select_q) == '0;

  for (genvar entry = 0; entry < READ_WINDOW; entry++) begin : g_window
    logic entry_clock;
    logic [SLOT_BITS-1:0] slot_q;

    clock_gate u_gate (
      .clock(clock),
      .enable(queue_pop && issue_select_q[entry]),
      .scan_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      slot_q <= queue_head[SLOT_BITS-1:0];
    end

    assign answered[entry] = read_done && (slot_q == read_done_slot);
  end

  // Slots in flight are distinct, so an answer clears at most one waiting
  // entry. An entry that was answered earlier may hold the same slot again
  // and is left as it is.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      issue_select_q <= READ_WINDOW'(1);
      waiting_q <= '0;
    end else begin
      if (queue_pop) begin
        issue_select_q <= {issue_select_q[READ_WINDOW-2:0], issue_select_q[READ_WINDOW-1]};
      end
      waiting_q <= (waiting_q & ~answered) | (queue_pop ? issue_select_q : '0);
    end
  end

  // R CHANNEL
  // rready falls with the reset pin, so that no beat is taken in the first
  // cycle of reset_n, when the capture register already drops it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= reset_pin_n & buffer_room;
    end
  end

  assign m_axi_rready = rready_q;
  assign capture_valid = m_axi_rvalid && rready_q;

endmodule
