// Reorder buffer: four-beat input buffer, beat store and the bypass to beat_data.
module reorder_buffer
  import gather_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,

  // R beats straight from the pins
  input  logic capture_valid,
  input  logic [SLOT_BITS-1:0] capture_slot,
  input  logic capture_beat,
  input  logic [DATA_BITS-1:0] capture_data,
  output logic buffer_room,
  output logic buffer_empty,

  // the same beat from the capture register, a cycle later
  input  logic mark_valid,
  input  logic [SLOT_BITS-1:0] mark_slot,
  input  logic mark_beat,
  input  logic mark_error,

  // slot taken by a new fragment
  input  logic alloc_valid,
  input  logic [SLOT_BITS-1:0] alloc_slot,

  // beat state of a slot that becomes a list head
  input  logic [SLOT_BITS-1:0] lookup_slot,
  output logic lookup_present0,
  output logic lookup_present1,

  // beat pushed to the head queue
  input  logic read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic read_beat,
  output logic read_error,
  output logic [DATA_BITS-1:0] beat_data
);

  localparam int ENTRIES = 4;
  localparam int TAG_BITS = SLOT_BITS + 1;

  logic [ENTRIES-1:0] held_q;               // captured, neither written nor pushed
  logic [ENTRIES-1:0] sent_q;               // pushed from the buffer, data on beat_data now
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] capture_entry;
  logic [ENTRIES-1:0] write_entry;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] bypass_entry;
  logic [ENTRIES-1:0] held_d;
  logic [TAG_BITS-1:0] tag [ENTRIES];
  logic [DATA_BITS-1:0] data [ENTRIES];
  logic write_valid;
  logic [TAG_BITS-1:0] write_tag;
  logic [DATA_BITS-1:0] write_data;

  logic [SLOTS-1:0] present0_q;
  logic [SLOTS-1:0] present1_q;
  logic [2*SLOTS-1:0] error_q;              // by slot and beat

  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [DATA_BITS-1:0] ram_data;
  logic ram_selected_q;
  logic [ENTRIES-1:0] entry_selected_q;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    return bits & ~below;
  endfunction

  // INPUT BUFFER
  // rready is registered, so it falls as soon as the buffer would be full
  // after this cycle, and a beat accepted while it was high always finds
  // a free entry.
  assign occupied = held_q | sent_q;
  assign capture_entry = capture_valid ? first_one(~occupied) : '0;
  assign buffer_empty = (occupied == '0);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;
    logic [TAG_BITS-1:0] tag_q;
    logic [DATA_BITS-1:0] data_q;

    clock_gate u_gate (
      .clock(clock),
      .enable(capture_entry[entry]),
      .scan_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tag_q <= {capture_slot, capture_beat};
      data_q <= capture_data;
    end

    assign tag[entry] = tag_q;
    assign data[entry] = data_q;
    assign bypass_entry[entry] = read_valid && held_q[entry] && (tag_q == {read_slot, read_beat});
  end

  // Writes to the macros only take cycles with no push, lowest entry first.
  // The data select does not look at the push, to keep it off the wide mux.
  assign write_entry = first_one(held_q);
  assign write_valid = (held_q != '0) && !read_valid;

  always_comb begin
    write_tag = '0;
    write_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_entry[entry]) begin
        write_tag = write_tag | tag[entry];
        write_data = write_data | data[entry];
      end
    end
  end

  assign written = write_valid ? write_entry : '0;
  assign held_d = (held_q & ~written & ~bypass_entry) | capture_entry;
  assign buffer_room = ((held_q & ~written) | capture_entry) != '1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held_q <= '0;
      sent_q <= '0;
    end else begin
      held_q <= held_d;
      sent_q <= bypass_entry;
    end
  end

  // BEAT STATE
  // Marked from the capture register, which keeps the 256-way decode off
  // the AXI input pins.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      present0_q <= '0;
      present1_q <= '0;
    end else begin
      if (alloc_valid) begin
        present0_q[alloc_slot] <= 1'b0;
        present1_q[alloc_slot] <= 1'b0;
      end
      if (mark_valid && !mark_beat) begin
        present0_q[mark_slot] <= 1'b1;
      end
      if (mark_valid && mark_beat) begin
        present1_q[mark_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (mark_valid) begin
      error_q[{mark_slot, mark_beat}] <= mark_error;
    end
  end

  assign lookup_present0 = present0_q[lookup_slot];
  assign lookup_present1 = present1_q[lookup_slot];

  // A pushed beat was marked a cycle before its read at the earliest, so
  // its flag is settled here.
  assign read_error = error_q[{read_slot, read_beat}];

  // BEAT STORE
  // A push reads the macros in the cycle after its decision (read_valid is
  // delivery's push register), so the word is on rd_out in the next cycle
  // together with beat_valid.
  assign ram_enable = read_valid || write_valid;
  assign ram_write = !read_valid && write_valid;
  assign ram_address = read_valid ? {read_slot, read_beat} : write_tag;

  rob_ram u_ram (
    .clock(clock),
    .chip_enable(ram_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(write_data),
    .read_data(ram_data)
  );

  // BYPASS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_selected_q <= 1'b0;
      entry_selected_q <= '0;
    end else begin
      ram_selected_q <= read_valid && (bypass_entry == '0);
      entry_selected_q <= bypass_entry;
    end
  end

  always_comb begin
    beat_data = ram_data & {DATA_BITS{ram_selected_q}};
    for (int entry = 0; entry < ENTRIES; entry++) begin
      beat_data = beat_data | (data[entry] & {DATA_BITS{entry_selected_q[entry]}});
    end
  end

endmodule
