`timescale 1ns / 1ps
module ahb_master
  import gather_tb_pkg::*;
(
  input  logic        clk,
  input  int unsigned cycle,

  output logic        hsel = 1'b0,
  output logic [11:0] haddr = '0,
  output logic [1:0]  htrans = 2'b00,
  output logic        hwrite = 1'b0,
  output logic [2:0]  hsize = 3'd2,
  output logic [31:0] hwdata = '0,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  ahb_request_t requests [$];
  ahb_result_t  results [$];

  logic        address_valid = 1'b0;
  ahb_request_t address_request;
  logic        data_valid = 1'b0;
  ahb_request_t data_request;
  int unsigned data_waits = 0;
  logic        error_first = 1'b0;
  int unsigned foreign_left = 0;

  // The bus HREADY is the selected slave's, or forced for the other slave and for blind transfers
  always_comb begin
    if (data_valid && !data_request.select)
      hready = foreign_left == 0;
    else if (data_valid && data_request.blind)
      hready = 1'b1;
    else if (address_valid && address_request.blind)
      hready = 1'b1;
    else
      hready = hreadyout;
  end

  function automatic void push(ahb_request_t request);
    requests.push_back(request);
  endfunction

  function automatic logic busy();
    return requests.size() != 0 || address_valid || data_valid;
  endfunction

  function automatic void finish_data_phase();
    ahb_result_t result;
    result.request = data_request;
    result.rdata = hrdata;
    result.error = hresp;
    result.wait_cycles = data_waits;
    result.data_cycle = cycle;
    if (data_request.select && !data_request.blind) begin
      if (hresp && !error_first)
        bench_fail($sformatf("ahb cycle %0d: ERROR response to 0x%03h without its first cycle", cycle,
                             data_request.addr));
      if (error_first && !hresp)
        bench_fail($sformatf("ahb cycle %0d: ERROR response to 0x%03h lasted one cycle", cycle, data_request.addr));
      if (data_request.trans != NONSEQ && (hresp || data_waits != 0))
        bench_fail($sformatf("ahb cycle %0d: %s transfer got wait states or ERROR", cycle,
                             data_request.trans == IDLE ? "IDLE" : "BUSY"));
    end
    if (data_request.select) results.push_back(result);
  endfunction

  // A blind transfer goes out whatever the slave drives, as it is meant for a slave in reset
  always @(posedge clk) begin
    logic advance;
    advance = hready || (requests.size() != 0 && requests[0].blind && !address_valid && !data_valid);
    if (data_valid && !hready) begin
      data_waits <= data_waits + 1;
      if (data_request.select && !data_request.blind) begin
        if (hresp) error_first <= 1'b1;
        else if (error_first)
          bench_fail($sformatf("ahb cycle %0d: hresp fell inside an ERROR response", cycle));
      end
      if (foreign_left != 0) foreign_left <= foreign_left - 1;
    end
    if (advance) begin
      if (data_valid) finish_data_phase();
      data_valid <= address_valid;
      data_request <= address_request;
      data_waits <= 0;
      error_first <= 1'b0;
      foreign_left <= address_request.waits;
      hwdata <= address_request.wdata;
      if (requests.size() != 0 && requests[0].start_cycle <= cycle + 1) begin
        address_valid <= 1'b1;
        address_request <= requests[0];
        hsel <= requests[0].select;
        haddr <= requests[0].addr;
        htrans <= requests[0].trans;
        hwrite <= requests[0].write;
        hsize <= requests[0].size;
        void'(requests.pop_front());
      end else begin
        address_valid <= 1'b0;
        hsel <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
      end
    end
  end

endmodule
