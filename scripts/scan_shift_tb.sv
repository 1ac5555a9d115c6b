`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_PIPE
  localparam int CHAINS = 41;
`else
  localparam int CHAINS = 4;
`endif

  // a window past the longest chain
  localparam int MAX_LENGTH = 1200;
  localparam int CYCLES = 2 * MAX_LENGTH + 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #2.5 clock = ~clock;

  // shift mode
`ifdef SCAN_PIPE
  fma_pipe dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .fabric_clk    (clock),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .iss_valid     (1'b0),
    .iss_op        ('0),
    .iss_fmt       (1'b0),
    .iss_rm        ('0),
    .iss_lane_mask ('0),
    .iss_tag       ('0),
    .iss_src_a     ('0),
    .iss_src_b     ('0),
    .iss_src_c     ('0),
    .iss_mem_sel   ('0),
    .iss_mem_entry ('0),
    .res_valid     (),
    .res_tag       (),
    .res_data      (),
    .res_flags     (),
    .ldw_valid     (1'b0),
    .ldw_entry     ('0),
    .ldw_data      ('0),
    .ldw_mask      ('0),
    .fill_in_valid (1'b0),
    .fill_in_data  ('0),
    .fill_in_ecc   ('0),
    .fill_out_valid(),
    .fill_out_data (),
    .fill_out_ecc  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     ()
  );
`else
  fma_lane dut (
    .core_clk        (clock),
    .core_rst_sync_n (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (1'b0),
    .in_fp128        (1'b0),
    .in_rm           ('0),
    .in_add_off      (1'b0),
    .in_a            ('0),
    .in_b            ('0),
    .in_c            ('0),
    .out_data        (),
    .out_flags       (),
    .pp_data         (),
    .fill_in_valid   (1'b0),
    .fill_in_data    ('0),
    .fill_in_ecc     ('0),
    .fill_out_valid  (),
    .fill_out_data   (),
    .fill_out_ecc    ()
  );
`endif

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  // random stream in, outputs out
  initial begin
    for (int m = 0; m < CYCLES; m++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][m] = scan_out[c];
        sent[c][m] = scan_in[c];
        scan_in[c] = $urandom_range(1);
      end
    end
    report();
    $finish;
  end

  // The output of a chain of L flops after edge m is the input taken at edge m - L + 1,
  // inverted when L is odd, because each scan flop has only QN.
  function automatic void report();
    int misses = 0;
    logic [CYCLES-1:0] window = {CYCLES{1'b1}} << MAX_LENGTH;
    for (int c = 0; c < CHAINS; c++) begin
      int expected;
      int length = 0;
      int inverting = 0;
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), expected)) begin
        $display("scan_chain_%0d could not run: no stitched length given", c);
        misses++;
        continue;
      end
      for (int l = 1; l <= MAX_LENGTH && length == 0; l++) begin
        logic [CYCLES-1:0] difference = (seen[c] ^ (sent[c] << (l - 1))) & window;
        if (difference === '0) begin
          length = l;
        end else if (difference === window) begin
          length = l;
          inverting = 1;
        end
      end
      if (length == 0) begin
        $display("scan_chain_%0d_length none, stitched %0d: MISS, the output follows no delayed input", c, expected);
        misses++;
        continue;
      end
      $display("scan_chain_%0d_length %0d, stitched %0d: %s", c, length, expected,
               length == expected ? "pass" : "MISS");
      $display("scan_chain_%0d_inverting %0d, expected %0d: %s", c, inverting, expected % 2,
               inverting == expected % 2 ? "pass" : "MISS");
      misses += (length != expected) + (inverting != expected % 2);
    end
    $display("scan_chain_misses %0d in %0d chains", misses, CHAINS);
    if (misses != 0) begin
      $error("scan shift failed");
    end
  endfunction

endmodule
