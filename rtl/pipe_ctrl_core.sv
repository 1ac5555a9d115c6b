module pipe_ctrl_core (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        fabric_rst_core_n,
  input  logic        request,
  input  logic        reset_seen,
  input  logic [1:0]  request_select,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  input  logic [31:0] flag_set,
  input  logic        status_set,
  input  logic        reserved_set,
  output logic [7:0]  lane_disable,
  output logic        core_ready
);

  localparam logic [1:0] SELECT_LANE_DISABLE = 2'd0;
  localparam logic [1:0] SELECT_FLAGS = 2'd1;
  localparam logic [1:0] SELECT_STATUS = 2'd2;

  logic        request_sync;
  logic        reset_seen_sync;
  logic        hold;
  logic        handshake_rst_n;
  logic        access;
  logic        write_lane_disable;
  logic        write_flags;
  logic        write_status;
  logic [31:0] flags;
  logic        status;
  logic        status_reserved;
  logic [31:0] flag_clear;
  logic        status_clear;
  logic        reserved_clear;

  cdc_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  cdc_sync u_reset_seen_sync (
    .clk (core_clk),
    .d   (reset_seen),
    .q   (reset_seen_sync)
  );

  // handshake, cleared by either reset
  assign handshake_rst_n = core_rst_sync_n & fabric_rst_core_n;

  // A request raised before the slave saw a core reset may reach the core side after the
  // reset has ended. From the first edge of a core reset, no request is served until the slave
  // shows that it has seen the reset; by then it has dropped such a request, and it raises the
  // next one only after it has seen the release.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n && core_ready) begin
      hold <= 1'b1;
    end else if (reset_seen_sync) begin
      hold <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync & ~hold;
    end
  end

  assign access = handshake_rst_n & request_sync & ~acknowledge & ~hold;

  // request select, write flag and data are held by the fabric side while the request is high
  assign write_lane_disable = access & request_write & (request_select == SELECT_LANE_DISABLE);
  assign write_flags = access & request_write & (request_select == SELECT_FLAGS);
  assign write_status = access & request_write & (request_select == SELECT_STATUS);

  // read data, loaded only by a served request and held until the next one
  always_ff @(posedge core_clk) begin
    if (access) begin
      case (request_select)
        SELECT_LANE_DISABLE: acknowledge_data <= {24'd0, lane_disable};
        SELECT_FLAGS: acknowledge_data <= flags;
        default: acknowledge_data <= {30'd0, status_reserved, status};
      endcase
    end
  end

  // lane disable, cleared only by both resets at once
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n && !fabric_rst_core_n) begin
      lane_disable <= 8'd0;
    end else if (write_lane_disable) begin
      lane_disable <= request_data[7:0];
    end
  end

  // sticky flags and status, a new event wins over its clear
  assign flag_clear = write_flags ? request_data : 32'd0;
  assign status_clear = write_status & request_data[0];
  assign reserved_clear = write_status & request_data[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      flags <= 32'd0;
      status <= 1'b0;
      status_reserved <= 1'b0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      status <= (status & ~status_clear) | status_set;
      status_reserved <= (status_reserved & ~reserved_clear) | reserved_set;
    end
  end

  // inputs accepted
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
