module lbuf (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         iss_valid,
  input  logic [1:0]   iss_mem_sel,
  input  logic [5:0]   iss_mem_entry,
  output logic [511:0] read_data,
  input  logic         ldw_valid,
  input  logic [5:0]   ldw_entry,
  input  logic [511:0] ldw_data,
  input  logic [63:0]  ldw_mask
);

  logic                 read_enable;
  logic                 load_valid;
  logic [5:0]           load_entry;
  logic [511:0]         load_data;
  logic [63:0]          load_mask;
  logic [7:0]           column_write;
  logic [7:0][5:0]      column_entry;
  logic [7:0][63:0]     column_data;
  logic [7:0][7:0]      column_byte_mask;
  logic [7:0][63:0]     column_bit_mask;

  // read address goes straight from the issue port into the macros (E1)
  assign read_enable = iss_valid & (iss_mem_sel != 2'd0) & core_rst_sync_n;

  // load write at the east edge (E1)
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ldw_valid;
    end
  end

  // load and column registers load only with a write on its way, and hold otherwise
  logic       load_clock;
  logic [7:0] column_clock;

  clk_gate u_clk_gate_load (.clk(core_clk), .enable(ldw_valid | ~core_rst_sync_n), .scan_en(scan_en),
                            .gclk(load_clock));

  always_ff @(posedge load_clock) begin
    load_entry <= ldw_entry;
    load_data <= ldw_data;
    load_mask <= ldw_mask;
  end

  // column registers (E2), written on the falling edge that follows
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      column_write <= 8'd0;
    end else begin
      column_write <= {8{load_valid}};
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_column
    clk_gate u_clk_gate (.clk(core_clk), .enable(load_valid | ~core_rst_sync_n), .scan_en(scan_en),
                         .gclk(column_clock[k]));

    always_ff @(posedge column_clock[k]) begin
      column_entry[k] <= load_entry;
      column_data[k] <= load_data[64*k +: 64];
      column_byte_mask[k] <= load_mask[8*k +: 8];
    end
  end

  // byte mask to bit mask
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 64; j++) begin
        column_bit_mask[k][j] = column_byte_mask[k][j / 8];
      end
    end
  end

  lbuf_ram u_ram0 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[63:0]),
    .write_enable  (column_write[0]),
    .write_address (column_entry[0]),
    .write_data    (column_data[0]),
    .write_mask    (column_bit_mask[0])
  );

  lbuf_ram u_ram1 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[127:64]),
    .write_enable  (column_write[1]),
    .write_address (column_entry[1]),
    .write_data    (column_data[1]),
    .write_mask    (column_bit_mask[1])
  );

  lbuf_ram u_ram2 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[191:128]),
    .write_enable  (column_write[2]),
    .write_address (column_entry[2]),
    .write_data    (column_data[2]),
    .write_mask    (column_bit_mask[2])
  );

  lbuf_ram u_ram3 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[255:192]),
    .write_enable  (column_write[3]),
    .write_address (column_entry[3]),
    .write_data    (column_data[3]),
    .write_mask    (column_bit_mask[3])
  );

  lbuf_ram u_ram4 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[319:256]),
    .write_enable  (column_write[4]),
    .write_address (column_entry[4]),
    .write_data    (column_data[4]),
    .write_mask    (column_bit_mask[4])
  );

  lbuf_ram u_ram5 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[383:320]),
    .write_enable  (column_write[5]),
    .write_address (column_entry[5]),
    .write_data    (column_data[5]),
    .write_mask    (column_bit_mask[5])
  );

  lbuf_ram u_ram6 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[447:384]),
    .write_enable  (column_write[6]),
    .write_address (column_entry[6]),
    .write_data    (column_data[6]),
    .write_mask    (column_bit_mask[6])
  );

  lbuf_ram u_ram7 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (iss_mem_entry),
    .read_data     (read_data[511:448]),
    .write_enable  (column_write[7]),
    .write_address (column_entry[7]),
    .write_data    (column_data[7]),
    .write_mask    (column_bit_mask[7])
  );

endmodule
