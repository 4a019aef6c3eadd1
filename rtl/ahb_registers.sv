// AHB-Lite slave with the control and status registers of the gather splitter.
module ahb_registers
  import gather_pkg::*;
(
  input  logic clk,
  input  logic frst_n,  // reset pin, one stage ahead of rst_n
  input  logic rst_n,

  // AHB-LITE
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  // CONTROL
  output logic enable,
  output logic [3:0] arcache,
  output logic [2:0] arprot,

  // STATUS
  input  logic idle,
  input  logic beat_returned,
  input  logic beat_returned_error,
  input  logic [WAYS-1:0][7:0] outstanding
);

  localparam logic [31:0] ID_VALUE = 32'h4753_0001;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_AXI_ATTR = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_BEAT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_OUTSTANDING0 = 12'h020;
  localparam logic [11:0] ADDR_OUTSTANDING3 = 12'h02C;

  // ADDRESS PHASE
  logic access;
  logic mapped;
  logic word;

  /* verilator lint_off UNUSEDSIGNAL */
  logic ignored_htrans_bit;
  logic [24:0] ignored_hwdata_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored_htrans_bit = htrans[0];
  assign ignored_hwdata_bits = hwdata[31:7];

  assign access = hsel & htrans[1] & hready;
  assign word = hsize == 3'b010;
  assign mapped = (haddr <= ADDR_BEAT_COUNT || (haddr >= ADDR_OUTSTANDING0 && haddr <= ADDR_OUTSTANDING3)) && haddr[1:0] == 2'b00;

  // In reset the captured word points at no register, so hrdata reads 0. The
  // port's flops take reset from the pin as well, so that they are quiet from
  // the first cycle of rst_n. An access in the first cycle after reset release
  // is captured like any other.
  logic [3:0] word_index;
  logic write_phase;
  logic port_rst_n;

  assign port_rst_n = rst_n & frst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      word_index <= 4'hF;
    end else if (hready) begin
      word_index <= haddr[5:2];
    end
  end

  // DATA PHASE AND RESPONSE
  logic bad_access;

  assign bad_access = access & ~(mapped & word);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_phase <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      if (hready) begin
        write_phase <= access & ~bad_access & hwrite;
      end
      if (bad_access) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // WRITES
  logic write_ctrl;
  logic write_axi_attr;
  logic write_status;
  logic mem_error;

  assign write_ctrl = write_phase & (word_index == ADDR_CTRL[5:2]);
  assign write_axi_attr = write_phase & (word_index == ADDR_AXI_ATTR[5:2]);
  assign write_status = write_phase & (word_index == ADDR_STATUS[5:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      arcache <= 4'h3;
      arprot <= 3'h0;
    end else begin
      if (write_ctrl) begin
        enable <= hwdata[0];
      end
      if (write_axi_attr) begin
        arcache <= hwdata[3:0];
        arprot <= hwdata[6:4];
      end
    end
  end

  // STATUS AND COUNTERS
  // The return port events arrive from the north end one cycle after the
  // handshake and are registered again here before they count.
  logic returned;
  logic returned_error;
  logic idle_seen;
  logic [31:0] error_count;
  logic [31:0] beat_count;
  logic [WAYS-1:0][7:0] outstanding_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      returned_error <= 1'b0;
      idle_seen <= 1'b1;
      outstanding_seen <= '0;
      mem_error <= 1'b0;
      error_count <= '0;
      beat_count <= '0;
    end else begin
      returned <= beat_returned;
      returned_error <= beat_returned_error;
      idle_seen <= idle;
      outstanding_seen <= outstanding;
      if (returned_error) begin
        mem_error <= 1'b1;
      end else if (write_status && hwdata[1]) begin
        mem_error <= 1'b0;
      end
      if (returned_error) begin
        error_count <= error_count + 1'b1;
      end
      if (returned) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // READ DATA
  // The read multiplexer follows the captured address in the data phase, so
  // a read right after a write to the same register returns the new value.
  always_comb begin
    case (word_index)
      ADDR_ID[5:2]: hrdata = ID_VALUE;
      ADDR_CTRL[5:2]: hrdata = {31'b0, enable};
      ADDR_AXI_ATTR[5:2]: hrdata = {25'b0, arprot, arcache};
      ADDR_STATUS[5:2]: hrdata = {30'b0, mem_error, idle_seen};
      ADDR_ERROR_COUNT[5:2]: hrdata = error_count;
      ADDR_BEAT_COUNT[5:2]: hrdata = beat_count;
      4'h8: hrdata = {24'b0, outstanding_seen[0]};
      4'h9: hrdata = {24'b0, outstanding_seen[1]};
      4'hA: hrdata = {24'b0, outstanding_seen[2]};
      4'hB: hrdata = {24'b0, outstanding_seen[3]};
      default: hrdata = '0;
    endcase
  end

endmodule
