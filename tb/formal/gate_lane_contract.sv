// Stand-in for the lane tile in the block proof. Its outputs are free, and gate_miter
// assumes them equal in the two copies where gate_lane_miter proves them equal for two
// tiles driven alike: the block proof asserts that the tiles' inputs are alike.
module fma_lane (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_fp128,
  input  logic [1:0]   in_rm,
  input  logic         in_add_off,
  input  logic [63:0]  in_a,
  input  logic [63:0]  in_b,
  input  logic [63:0]  in_c,
  output logic [63:0]  out_data,
  output logic [3:0]   out_flags,
  output logic [113:0] pp_data,
  input  logic         fill_in_valid,
  input  logic [255:0] fill_in_data,
  input  logic [31:0]  fill_in_ecc,
  output logic         fill_out_valid,
  output logic [255:0] fill_out_data,
  output logic [31:0]  fill_out_ecc
);

  logic [$bits({scan_out, out_data, out_flags, pp_data, fill_out_valid, fill_out_data, fill_out_ecc})-1:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign {scan_out, out_data, out_flags, pp_data, fill_out_valid, fill_out_data, fill_out_ecc} = values;

  // ops in flight, as gate_lane_miter tracks them
  logic [8:2] op;
  logic [8:2] narrow;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      op <= '0;
      narrow <= '0;
    end else begin
      op <= {op[7:2], in_valid};
      narrow <= {narrow[7:2], in_valid & ~in_fp128};
    end
  end

endmodule
