// Every source's token has exactly one holder in every cycle, seen inside the top level.
module token_holder_check
  import gather_pkg::*;
(
  input logic fclk,
  input logic frst_n,
  input logic [WAYS-1:0] tok_out_valid,
  input logic [WAYS-1:0][SOURCE_BITS-1:0] tok_out_source,
  input logic [WAYS-1:0] tok_out_park,
  input logic [WAYS-1:0] frag_valid,
  input logic [SOURCE_BITS-1:0] frag_source
);

  localparam int SETTLE_CYCLES = 8;                // reset reaches every holder's flops by then

  int unsigned since_reset = 0;
  int unsigned checked_cycles = 0;
  int unsigned handed_most = 0;                    // tokens handed to one way in one cycle
  int unsigned race_cycles = 0;                    // a fragment sent as its source's token parks
  int unsigned holders [SOURCES];

  // HOLDERS IN ONE WAY
  // The way's token bit, a tok_in_ lane or a fragment's frag_token at the pin registers, and a
  // frag_token in the delivery intake register.
  function automatic void count_way(int way, logic [SOURCES-1:0] token, logic [WAYS-1:0] lane_valid,
                                    logic [WAYS*SOURCE_BITS-1:0] lane_source, logic frag_valid, logic frag_token,
                                    logic [SOURCE_BITS-1:0] frag_source, logic intake_valid, logic intake_token,
                                    logic [SOURCE_BITS-1:0] intake_source);
    int unsigned handed;
    handed = 0;
    for (int source = 0; source < SOURCES; source++) holders[source] += token[source];
    for (int lane = 0; lane < WAYS; lane++) begin
      if (lane_valid[lane]) begin
        holders[lane_source[lane*SOURCE_BITS +: SOURCE_BITS]]++;
        handed++;
      end
    end
    if (frag_valid && frag_token) begin
      holders[frag_source]++;
      handed++;
    end
    if (intake_valid && intake_token) holders[intake_source]++;
    if (handed > handed_most) handed_most = handed;
  endfunction

  always @(posedge fclk) begin
    since_reset <= frst_n ? since_reset + 1 : 0;
    if (since_reset >= SETTLE_CYCLES) begin
      for (int source = 0; source < SOURCES; source++) holders[source] = u_token_router.parked[source];
      for (int way = 0; way < WAYS; way++) begin
        if (tok_out_valid[way]) holders[tok_out_source[way]]++;
      end
      count_way(0, u_way0.u_delivery.token_q, u_way0.tok_in_valid_q, u_way0.tok_in_source_q, u_way0.frag_valid_q,
                u_way0.frag_token_q, u_way0.frag_source_q, u_way0.u_delivery.intake_q,
                u_way0.u_delivery.intake_token_q, u_way0.u_delivery.intake_source_q);
      count_way(1, u_way1.u_delivery.token_q, u_way1.tok_in_valid_q, u_way1.tok_in_source_q, u_way1.frag_valid_q,
                u_way1.frag_token_q, u_way1.frag_source_q, u_way1.u_delivery.intake_q,
                u_way1.u_delivery.intake_token_q, u_way1.u_delivery.intake_source_q);
      count_way(2, u_way2.u_delivery.token_q, u_way2.tok_in_valid_q, u_way2.tok_in_source_q, u_way2.frag_valid_q,
                u_way2.frag_token_q, u_way2.frag_source_q, u_way2.u_delivery.intake_q,
                u_way2.u_delivery.intake_token_q, u_way2.u_delivery.intake_source_q);
      count_way(3, u_way3.u_delivery.token_q, u_way3.tok_in_valid_q, u_way3.tok_in_source_q, u_way3.frag_valid_q,
                u_way3.frag_token_q, u_way3.frag_source_q, u_way3.u_delivery.intake_q,
                u_way3.u_delivery.intake_token_q, u_way3.u_delivery.intake_source_q);
      for (int source = 0; source < SOURCES; source++) begin
        if (holders[source] != 1) begin
          $display("BENCH FAIL token holders cycle %0d: source %0d has %0d holders", gather_splitter_tb.cycle, source,
                   holders[source]);
          $finish;
        end
      end
      for (int way = 0; way < WAYS; way++) begin
        if (frag_valid != '0 && tok_out_valid[way] && tok_out_park[way] && tok_out_source[way] == frag_source)
          race_cycles++;
      end
      checked_cycles++;
    end
  end

  final begin
    int unsigned expected_handed;
    $display("token holders: %0d cycles checked, at most %0d tokens handed to one way in a cycle, %0d fragments sent as their token parked",
             checked_cycles, handed_most, race_cycles);
    if ($value$plusargs("expect_handed=%d", expected_handed) && handed_most < expected_handed)
      $display("BENCH FAIL token holders: no way was handed %0d tokens in one cycle", expected_handed);
    if ($test$plusargs("expect_race") && race_cycles == 0)
      $display("BENCH FAIL token holders: no fragment was sent in the cycle that its token parked");
  end

endmodule

bind gather_splitter token_holder_check u_token_holder_check (.*);
