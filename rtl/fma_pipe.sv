module fma_pipe (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  output logic         core_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out,
  input  logic         iss_valid,
  input  logic [2:0]   iss_op,
  input  logic         iss_fmt,
  input  logic [1:0]   iss_rm,
  input  logic [7:0]   iss_lane_mask,
  input  logic [6:0]   iss_tag,
  input  logic [511:0] iss_src_a,
  input  logic [511:0] iss_src_b,
  input  logic [511:0] iss_src_c,
  input  logic [1:0]   iss_mem_sel,
  input  logic [5:0]   iss_mem_entry,
  output logic         res_valid,
  output logic [6:0]   res_tag,
  output logic [511:0] res_data,
  output logic [31:0]  res_flags,
  input  logic         ldw_valid,
  input  logic [5:0]   ldw_entry,
  input  logic [511:0] ldw_data,
  input  logic [63:0]  ldw_mask,
  input  logic         fill_in_valid,
  input  logic [255:0] fill_in_data,
  input  logic [31:0]  fill_in_ecc,
  output logic         fill_out_valid,
  output logic [255:0] fill_out_data,
  output logic [31:0]  fill_out_ecc,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  logic                core_rst_sync_n;
  logic                fabric_rst_sync_n;
  logic                core_rst_fabric_n;
  logic                fabric_rst_core_n;

  logic                issue_valid;
  logic [7:0]          issue_negate_a;
  logic [7:0]          issue_negate_c;
  logic                issue_multiply_only;
  logic [7:0]          issue_add_only;
  logic [7:0]          issue_fmt;
  logic [1:0]          issue_rm;
  logic [7:0]          issue_lane_mask;
  logic [6:0]          issue_tag;
  logic [511:0]        issue_src_a;
  logic [511:0]        issue_src_b;
  logic [511:0]        issue_src_c;
  logic [7:0]          issue_mem_a;
  logic [7:0]          issue_mem_b;
  logic [7:0]          issue_mem_c;
  logic [7:0]          issue_lane_disabled;
  logic [511:0]        buffer_data;

  logic [7:0]          lane_valid;
  logic [7:0]          lane_fp128;
  logic [7:0][63:0]    lane_a;
  logic [7:0][63:0]    lane_b;
  logic [7:0][63:0]    lane_c;
  logic [7:0][63:0]    lane_data;
  logic [7:0][3:0]     lane_flags;
  logic [3:0][113:0]   product;
  logic                wide_valid;
  logic [127:0]        wide_a;
  logic [127:0]        wide_b;
  logic [127:0]        wide_c;
  logic [127:0]        wide_data;
  logic [3:0]          wide_flags;
  logic [7:0]          narrow_active;
  logic                disabled_hit;
  logic                issue_reserved;
  logic                reserved_set;

  logic [6:0]          fill_link_valid;
  logic [6:0][255:0]   fill_link_data;
  logic [6:0][31:0]    fill_link_ecc;

  logic [31:0]         flag_set;
  logic                status_set;
  logic [7:0]          lane_disable;
  logic                request;
  logic                reset_seen;
  logic [1:0]          request_select;
  logic                request_write;
  logic [31:0]         request_data;
  logic                acknowledge;
  logic [31:0]         acknowledge_data;

  // reset synchronizers
  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  rst_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // each reset seen in the other domain steers logic there, so it is synchronized on both
  // edges like data rather than asserted asynchronously
  cdc_sync u_core_rst_fabric_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_rst_fabric_n)
  );

  cdc_sync u_fabric_rst_core_sync (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_core_n)
  );

  // issue register (E1)
  pipe_issue u_issue (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_op          (iss_op),
    .iss_fmt         (iss_fmt),
    .iss_rm          (iss_rm),
    .iss_lane_mask   (iss_lane_mask),
    .iss_tag         (iss_tag),
    .iss_src_a       (iss_src_a),
    .iss_src_b       (iss_src_b),
    .iss_src_c       (iss_src_c),
    .iss_mem_sel     (iss_mem_sel),
    .lane_disable    (lane_disable),
    .valid           (issue_valid),
    .negate_a        (issue_negate_a),
    .negate_c        (issue_negate_c),
    .multiply_only   (issue_multiply_only),
    .add_only        (issue_add_only),
    .fmt             (issue_fmt),
    .rm              (issue_rm),
    .lane_mask       (issue_lane_mask),
    .tag             (issue_tag),
    .src_a           (issue_src_a),
    .src_b           (issue_src_b),
    .src_c           (issue_src_c),
    .mem_a           (issue_mem_a),
    .mem_b           (issue_mem_b),
    .mem_c           (issue_mem_c),
    .lane_disabled   (issue_lane_disabled),
    .reserved        (issue_reserved)
  );

  // load-operand buffer
  lbuf u_lbuf (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_mem_sel     (iss_mem_sel),
    .iss_mem_entry   (iss_mem_entry),
    .read_data       (buffer_data),
    .ldw_valid       (ldw_valid),
    .ldw_entry       (ldw_entry),
    .ldw_data        (ldw_data),
    .ldw_mask        (ldw_mask)
  );

  // operand feeders
  pipe_feed u_feed (
    .valid         (issue_valid),
    .negate_a      (issue_negate_a),
    .negate_c      (issue_negate_c),
    .add_only      (issue_add_only),
    .fmt           (issue_fmt),
    .lane_mask     (issue_lane_mask),
    .lane_disabled (issue_lane_disabled),
    .src_a         (issue_src_a),
    .src_b         (issue_src_b),
    .src_c         (issue_src_c),
    .mem_a         (issue_mem_a),
    .mem_b         (issue_mem_b),
    .mem_c         (issue_mem_c),
    .mem_data      (buffer_data),
    .lane_valid    (lane_valid),
    .lane_fp128    (lane_fp128),
    .lane_a        (lane_a),
    .lane_b        (lane_b),
    .lane_c        (lane_c),
    .wide_valid    (wide_valid),
    .wide_a        (wide_a),
    .wide_b        (wide_b),
    .wide_c        (wide_c),
    .narrow_active (narrow_active),
    .disabled_hit  (disabled_hit)
  );

  // lane tiles, fill bus chained west to east
  fma_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .in_valid        (lane_valid[0]),
    .in_fp128        (lane_fp128[0]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[0]),
    .in_b            (lane_b[0]),
    .in_c            (lane_c[0]),
    .out_data        (lane_data[0]),
    .out_flags       (lane_flags[0]),
    .pp_data         (product[0]),
    .fill_in_valid   (fill_in_valid),
    .fill_in_data    (fill_in_data),
    .fill_in_ecc     (fill_in_ecc),
    .fill_out_valid  (fill_link_valid[0]),
    .fill_out_data   (fill_link_data[0]),
    .fill_out_ecc    (fill_link_ecc[0])
  );

  fma_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_valid        (lane_valid[1]),
    .in_fp128        (lane_fp128[1]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[1]),
    .in_b            (lane_b[1]),
    .in_c            (lane_c[1]),
    .out_data        (lane_data[1]),
    .out_flags       (lane_flags[1]),
    .pp_data         (product[1]),
    .fill_in_valid   (fill_link_valid[0]),
    .fill_in_data    (fill_link_data[0]),
    .fill_in_ecc     (fill_link_ecc[0]),
    .fill_out_valid  (fill_link_valid[1]),
    .fill_out_data   (fill_link_data[1]),
    .fill_out_ecc    (fill_link_ecc[1])
  );

  fma_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .in_valid        (lane_valid[2]),
    .in_fp128        (lane_fp128[2]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[2]),
    .in_b            (lane_b[2]),
    .in_c            (lane_c[2]),
    .out_data        (lane_data[2]),
    .out_flags       (lane_flags[2]),
    .pp_data         (product[2]),
    .fill_in_valid   (fill_link_valid[1]),
    .fill_in_data    (fill_link_data[1]),
    .fill_in_ecc     (fill_link_ecc[1]),
    .fill_out_valid  (fill_link_valid[2]),
    .fill_out_data   (fill_link_data[2]),
    .fill_out_ecc    (fill_link_ecc[2])
  );

  fma_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .in_valid        (lane_valid[3]),
    .in_fp128        (lane_fp128[3]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[3]),
    .in_b            (lane_b[3]),
    .in_c            (lane_c[3]),
    .out_data        (lane_data[3]),
    .out_flags       (lane_flags[3]),
    .pp_data         (product[3]),
    .fill_in_valid   (fill_link_valid[2]),
    .fill_in_data    (fill_link_data[2]),
    .fill_in_ecc     (fill_link_ecc[2]),
    .fill_out_valid  (fill_link_valid[3]),
    .fill_out_data   (fill_link_data[3]),
    .fill_out_ecc    (fill_link_ecc[3])
  );

  fma_lane u_lane4 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .in_valid        (lane_valid[4]),
    .in_fp128        (lane_fp128[4]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[4]),
    .in_b            (lane_b[4]),
    .in_c            (lane_c[4]),
    .out_data        (lane_data[4]),
    .out_flags       (lane_flags[4]),
    .pp_data         (),
    .fill_in_valid   (fill_link_valid[3]),
    .fill_in_data    (fill_link_data[3]),
    .fill_in_ecc     (fill_link_ecc[3]),
    .fill_out_valid  (fill_link_valid[4]),
    .fill_out_data   (fill_link_data[4]),
    .fill_out_ecc    (fill_link_ecc[4])
  );

  fma_lane u_lane5 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .in_valid        (lane_valid[5]),
    .in_fp128        (lane_fp128[5]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[5]),
    .in_b            (lane_b[5]),
    .in_c            (lane_c[5]),
    .out_data        (lane_data[5]),
    .out_flags       (lane_flags[5]),
    .pp_data         (),
    .fill_in_valid   (fill_link_valid[4]),
    .fill_in_data    (fill_link_data[4]),
    .fill_in_ecc     (fill_link_ecc[4]),
    .fill_out_valid  (fill_link_valid[5]),
    .fill_out_data   (fill_link_data[5]),
    .fill_out_ecc    (fill_link_ecc[5])
  );

  fma_lane u_lane6 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .in_valid        (lane_valid[6]),
    .in_fp128        (lane_fp128[6]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[6]),
    .in_b            (lane_b[6]),
    .in_c            (lane_c[6]),
    .out_data        (lane_data[6]),
    .out_flags       (lane_flags[6]),
    .pp_data         (),
    .fill_in_valid   (fill_link_valid[5]),
    .fill_in_data    (fill_link_data[5]),
    .fill_in_ecc     (fill_link_ecc[5]),
    .fill_out_valid  (fill_link_valid[6]),
    .fill_out_data   (fill_link_data[6]),
    .fill_out_ecc    (fill_link_ecc[6])
  );

  fma_lane u_lane7 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .in_valid        (lane_valid[7]),
    .in_fp128        (lane_fp128[7]),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (lane_a[7]),
    .in_b            (lane_b[7]),
    .in_c            (lane_c[7]),
    .out_data        (lane_data[7]),
    .out_flags       (lane_flags[7]),
    .pp_data         (),
    .fill_in_valid   (fill_link_valid[6]),
    .fill_in_data    (fill_link_data[6]),
    .fill_in_ecc     (fill_link_ecc[6]),
    .fill_out_valid  (fill_out_valid),
    .fill_out_data   (fill_out_data),
    .fill_out_ecc    (fill_out_ecc)
  );

  // binary128 back end
  fma_b128 u_b128 (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .in_valid        (wide_valid),
    .in_rm           (issue_rm),
    .in_add_off      (issue_multiply_only),
    .in_a            (wide_a),
    .in_b            (wide_b),
    .in_c            (wide_c),
    .pp0             (product[0]),
    .pp1             (product[1]),
    .pp2             (product[2]),
    .pp3             (product[3]),
    .out_data        (wide_data),
    .out_flags       (wide_flags)
  );

  // op tracking and result register (E9)
  pipe_result u_result (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .narrow_active   (narrow_active),
    .wide_active     (wide_valid),
    .disabled_hit    (disabled_hit),
    .issue_reserved  (issue_reserved),
    .lane_data       (lane_data),
    .lane_flags      (lane_flags),
    .wide_data       (wide_data),
    .wide_flags      (wide_flags),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .res_flags       (res_flags),
    .flag_set        (flag_set),
    .status_set      (status_set),
    .reserved_set    (reserved_set)
  );

  // control registers
  pipe_ctrl_ahb u_ctrl_ahb (
    .fabric_clk        (fabric_clk),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .core_rst_fabric_n (core_rst_fabric_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[7:0]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .request           (request),
    .reset_seen        (reset_seen),
    .request_select    (request_select),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data)
  );

  pipe_ctrl_core u_ctrl_core (
    .core_clk          (core_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .fabric_rst_core_n (fabric_rst_core_n),
    .request           (request),
    .reset_seen        (reset_seen),
    .request_select    (request_select),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .flag_set          (flag_set),
    .status_set        (status_set),
    .reserved_set      (reserved_set),
    .lane_disable      (lane_disable),
    .core_ready        (core_ready)
  );

  // top core and fabric chains are stitched after synthesis
  assign scan_out[40:32] = 9'd0;

endmodule
