`timescale 1ns/1ps

module xreset_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         iss_valid = 1'b0;
  logic [2:0]   iss_op = '0;
  logic         iss_fmt = 1'b0;
  logic [1:0]   iss_rm = '0;
  logic [7:0]   iss_lane_mask = '0;
  logic [6:0]   iss_tag = '0;
  logic [511:0] iss_src_a = '0;
  logic [511:0] iss_src_b = '0;
  logic [511:0] iss_src_c = '0;
  logic         ldw_valid = 1'b0;
  logic [5:0]   ldw_entry = '0;
  logic [511:0] ldw_data = '0;
  logic [63:0]  ldw_mask = '0;
  logic         fill_in_valid = 1'b0;
  logic [255:0] fill_in_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic [40:0]  scan_out;
  logic         res_valid;
  logic         core_ready;
  logic         fill_out_valid;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  always #0.4715 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  fma_pipe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_ready     (core_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_fmt        (iss_fmt),
    .iss_rm         (iss_rm),
    .iss_lane_mask  (iss_lane_mask),
    .iss_tag        (iss_tag),
    .iss_src_a      (iss_src_a),
    .iss_src_b      (iss_src_b),
    .iss_src_c      (iss_src_c),
    .iss_mem_sel    (2'd0),
    .iss_mem_entry  (6'd0),
    .res_valid      (res_valid),
    .res_tag        (),
    .res_data       (),
    .res_flags      (),
    .ldw_valid      (ldw_valid),
    .ldw_entry      (ldw_entry),
    .ldw_data       (ldw_data),
    .ldw_mask       (ldw_mask),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_ecc    (32'd0),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (),
    .fill_out_ecc   (),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // lane valids
  logic [7:0] lane_in_valid;
  logic [7:0] lane_fill_valid;
  logic [7:0][7:2] lane_stage_valid;

  assign lane_in_valid = {dut.u_lane7.in_valid, dut.u_lane6.in_valid, dut.u_lane5.in_valid, dut.u_lane4.in_valid,
                          dut.u_lane3.in_valid, dut.u_lane2.in_valid, dut.u_lane1.in_valid, dut.u_lane0.in_valid};
  assign lane_fill_valid = {dut.u_lane7.fill_out_valid, dut.u_lane6.fill_out_valid, dut.u_lane5.fill_out_valid,
                            dut.u_lane4.fill_out_valid, dut.u_lane3.fill_out_valid, dut.u_lane2.fill_out_valid,
                            dut.u_lane1.fill_out_valid, dut.u_lane0.fill_out_valid};
  assign lane_stage_valid = {dut.u_lane7.stage_valid, dut.u_lane6.stage_valid, dut.u_lane5.stage_valid,
                             dut.u_lane4.stage_valid, dut.u_lane3.stage_valid, dut.u_lane2.stage_valid,
                             dut.u_lane1.stage_valid, dut.u_lane0.stage_valid};

  // control outputs at every falling edge
  // Unknowns before the resets only show that the run starts from X.
  bit checking = 0;
  int samples = 0;
  int unknown = 0;
  int unknown_before = 0;
  int results = 0;

  task automatic sample(string clock);
    string names[$];
    samples += checking;
    if ($isunknown(res_valid)) names.push_back("res_valid");
    if ($isunknown(core_ready)) names.push_back("core_ready");
    if ($isunknown(fill_out_valid)) names.push_back("fill_out_valid");
    if ($isunknown(ahb_hreadyout)) names.push_back("ahb_hreadyout");
    if ($isunknown(ahb_hresp)) names.push_back("ahb_hresp");
    if ($isunknown(scan_out)) names.push_back("scan_out");
    for (int k = 0; k < 8; k++) begin
      if ($isunknown(lane_in_valid[k])) names.push_back($sformatf("u_lane%0d.in_valid", k));
      if ($isunknown(lane_fill_valid[k])) names.push_back($sformatf("u_lane%0d.fill_out_valid", k));
      if ($isunknown(lane_stage_valid[k])) names.push_back($sformatf("u_lane%0d.stage_valid", k));
    end
    if (!checking) begin
      unknown_before += names.size();
      return;
    end
    foreach (names[i]) begin
      if (unknown < 20) begin
        $display("xreset: %s unknown at %0.3f ns (%s edge)", names[i], $realtime, clock);
      end
      unknown++;
    end
  endtask

  always @(negedge core_clk) sample("core_clk");
  always @(negedge fabric_clk) sample("fabric_clk");

  always @(posedge core_clk) begin
    results += checking && res_valid === 1'b1;
  end

  task automatic issue(logic fmt, logic [7:0] mask, logic [2:0] op);
    @(negedge core_clk);
    iss_valid = 1'b1;
    iss_fmt = fmt;
    iss_lane_mask = mask;
    iss_op = op;
    iss_tag = iss_tag + 7'd1;
    iss_src_a = {16{$urandom()}};
    iss_src_b = {16{$urandom()}};
    iss_src_c = {16{$urandom()}};
    @(negedge core_clk);
    iss_valid = 1'b0;
  endtask

  // one register access
  task automatic ahb_access(logic write, logic [31:0] address, logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    for (int waits = 0; waits < 100 && ahb_hreadyout !== 1'b1; waits++) begin
      @(negedge fabric_clk);
    end
  endtask

  initial begin
    // all-X start
    repeat (3) @(posedge fabric_clk);
    #0.3;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    // both resets
    // Checking starts once they have been held for the minimum of four cycles.
    repeat (4) @(posedge fabric_clk);
    checking = 1;
    repeat (4) @(posedge fabric_clk);
    #0.3;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // idle and traffic
    repeat (20) @(posedge core_clk);
    issue(1'b0, 8'hff, 3'd0);
    issue(1'b1, 8'h01, 3'd1);
    issue(1'b0, 8'h0f, 3'd4);
    @(negedge core_clk);
    ldw_valid = 1'b1;
    ldw_entry = 6'd3;
    ldw_data = {16{$urandom()}};
    ldw_mask = '1;
    fill_in_valid = 1'b1;
    fill_in_data = {8{$urandom()}};
    @(negedge core_clk);
    ldw_valid = 1'b0;
    fill_in_valid = 1'b0;
    ahb_access(1'b1, 32'h0, 32'h20);
    ahb_access(1'b0, 32'h0, 32'h0);
    issue(1'b0, 8'hff, 3'd5);
    issue(1'b1, 8'h01, 3'd0);
    repeat (20) @(posedge core_clk);

    $display("xreset_unknown_before_reset %0d: %s", unknown_before,
             unknown_before > 0 ? "pass, the run starts from X" : "MISS, the run does not start from X");
    $display("xreset_results %0d of 5: %s", results, results == 5 ? "pass" : "MISS");
    $display("xreset_samples_after_reset %0d", samples);
    $display("xreset_unknown_control_samples %0d: %s", unknown, unknown == 0 ? "pass" : "MISS");
    if (unknown != 0 || unknown_before == 0 || results != 5) begin
      $error("control outputs unknown after reset, or the run did not exercise them");
    end
    $finish;
  end

endmodule
