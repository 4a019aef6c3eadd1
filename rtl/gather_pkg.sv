// Shared sizes and the way hash of the gather splitter.
package gather_pkg;

  // SIZES
  localparam int SOURCES = 64;
  localparam int SOURCE_BITS = 6;
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;
  localparam int SLOTS = 128;             // fragments held per way
  localparam int SLOT_BITS = 7;
  localparam int SEQ_BITS = 12;           // beat sequence number per source
  localparam int HEAD_QUEUE_DEPTH = 4;    // beats per way in beat_merge
  localparam int READ_WINDOW = 17;        // AR places from the oldest read still at the memory
  localparam int AR_QUEUE_DEPTH = 8;      // AR requests held per way
  localparam int ADDR_BITS = 40;
  localparam int GRANULE_BITS = 34;       // address bits 39:6
  localparam int DATA_BITS = 256;

  // WAY HASH
  // XOR of the 2-bit groups of address bits 39:6.
  function automatic logic [WAY_BITS-1:0] way_of(input logic [GRANULE_BITS-1:0] granule);
    logic [WAY_BITS-1:0] way;
    way = '0;
    for (int group = 0; group < GRANULE_BITS / 2; group++) begin
      way = way ^ granule[2*group +: 2];
    end
    return way;
  endfunction

endpackage
