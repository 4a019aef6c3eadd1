`timescale 1ns / 1ps
module return_client
  import gather_tb_pkg::*;
(
  input  logic             clk,
  input  logic             frst_n,
  input  int unsigned      cycle,
  input  client_settings_t settings,

  input  logic             ret_valid,
  output logic             ret_ready = 1'b1,
  input  logic [255:0]     ret_data,
  input  logic [5:0]       ret_source,
  input  logic             ret_last,
  input  logic             ret_error
);

  logic [2:1]   stage = '0;
  logic         waiting = 1'b0;
  logic [255:0] held_data;
  logic [5:0]   held_source;
  logic         held_last;
  logic         held_error;
  int unsigned  stall_left = 0;

  always @(posedge clk) begin
    stage <= {stage[1], frst_n};

    // Payload holds while valid and not ready; a reset may drop it from cycle 2
    if (waiting && stage[2]) begin
      if (!ret_valid)
        bench_fail($sformatf("client cycle %0d: ret_valid fell before ret_ready", cycle));
      if (ret_data != held_data || ret_source != held_source || ret_last != held_last || ret_error != held_error)
        bench_fail($sformatf("client cycle %0d: ret_ payload changed while waiting (source %0d to %0d)", cycle,
                             held_source, ret_source));
    end
    if (cycle >= 2 && !stage[2] && ret_valid)
      bench_fail($sformatf("client cycle %0d: ret_valid high while the port is in reset", cycle));
    waiting <= ret_valid && !ret_ready;
    held_data <= ret_data;
    held_source <= ret_source;
    held_last <= ret_last;
    held_error <= ret_error;

    // READY PATTERN
    if (stall_left != 0) begin
      stall_left <= stall_left - 1;
      ret_ready <= 1'b0;
    end else if (settings.stall_percent != 0 && ($urandom % 100) < settings.stall_percent) begin
      stall_left <= random_range(1, settings.stall_max);
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= ($urandom % 100) < settings.ready_percent;
    end
  end

endmodule
