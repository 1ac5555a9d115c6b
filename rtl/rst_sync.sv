module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test bypass
  // An instantiated cell, because synthesis built the written mux with a consensus term that
  // passed rst_in_n through with test_mode at 0. The AO21 equals the mux, since stage2 is low
  // whenever rst_in_n is low.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B  (stage2),
    .Y  (rst_out_n)
  );

endmodule
