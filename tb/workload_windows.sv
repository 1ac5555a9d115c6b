`timescale 1ns/1ps

module workload_windows (
  input logic core_clk,
  input logic core_rst_n,
  input logic iss_valid,
  input logic iss_fmt,
  input logic res_valid,
  input logic ldw_valid,
  input logic fill_in_valid,
  input logic fill_out_valid
);

  // one line per core edge that moves anything at the ports, for the power windows
  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n === 1'b1 && (iss_valid === 1'b1 || res_valid === 1'b1 || ldw_valid === 1'b1 ||
                                 fill_in_valid === 1'b1 || fill_out_valid === 1'b1))
      $display("WINDOW %0d %0.3f issue %0d fmt %0d result %0d load %0d fill_in %0d fill_out %0d",
               edge_count, $realtime, iss_valid, iss_fmt, res_valid, ldw_valid, fill_in_valid, fill_out_valid);
  end

endmodule

bind fma_pipe workload_windows u_workload_windows (.*);
