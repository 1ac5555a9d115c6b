module pipe_ctrl_ahb (
  input  logic        fabric_clk,
  input  logic        fabric_rst_sync_n,
  input  logic        core_rst_fabric_n,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        request,
  output logic        reset_seen,
  output logic [1:0]  request_select,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  // state bits drive the outputs: bit 0 holds hreadyout low, bit 1 is the request
  // to the core side and bit 2 the error response
  localparam logic [2:0] READY = 3'b000;
  localparam logic [2:0] START = 3'b001;
  localparam logic [2:0] REQUEST = 3'b011;
  localparam logic [2:0] ERROR_FIRST = 3'b101;
  localparam logic [2:0] ERROR_LAST = 3'b100;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       acknowledge_sync;
  logic       core_in_reset;
  logic       transfer;
  logic       register_hit;
  logic [1:0] early;
  logic       early_hit;
  logic       held;
  logic       start;
  logic       complete;

  cdc_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign core_in_reset = ~core_rst_fabric_n;

  // A core reset as the state machine acts on it, one edge behind the synchronizer: it rises at
  // the edge at which a request is dropped with ERROR. The core side waits for it after each
  // core reset. It follows the synchronizer through a fabric reset as well, so it has no reset.
  always_ff @(posedge fabric_clk) begin
    reset_seen <= core_in_reset;
  end

  // address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans_active;
  assign register_hit = (ahb_haddr == 8'h00) || (ahb_haddr == 8'h04) || (ahb_haddr == 8'h08);

  // address phase held over the fabric reset release
  // These registers have no reset, since they must load while the slave is held in reset. They
  // clear within two edges of any reset because the master drives IDLE then.
  always_ff @(posedge fabric_clk) begin
    early[0] <= transfer & ~fabric_rst_sync_n;
    early[1] <= early[0] & ~fabric_rst_sync_n;
  end

  assign held = early[0] | early[1];
  assign start = (transfer & register_hit) | (held & early_hit);

  always_comb begin
    case (state)
      START: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          state_next = REQUEST;
        end else begin
          state_next = START;
        end
      end
      REQUEST: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = READY;
        end else begin
          state_next = REQUEST;
        end
      end
      ERROR_FIRST: state_next = ERROR_LAST;
      default: begin
        if (start) begin
          state_next = core_in_reset ? ERROR_FIRST : START;
        end else begin
          state_next = READY;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      state <= READY;
    end else begin
      state <= state_next;
    end
  end

  // held request fields, loaded in reset as well
  always_ff @(posedge fabric_clk) begin
    if (!state[0] && transfer) begin
      request_select <= ahb_haddr[3:2];
      request_write <= ahb_hwrite;
      early_hit <= register_hit;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (state == START) begin
      request_data <= ahb_hwdata;
    end
  end

  // read data: zero unless a register read completes
  assign complete = (state == REQUEST) && acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (complete) begin
      ahb_hrdata <= acknowledge_data;
    end else if (!state[0] && transfer) begin
      ahb_hrdata <= 32'd0;
    end
  end

  assign request = state[1];
  assign ahb_hreadyout = ~state[0] & ~held;
  assign ahb_hresp = state[2];

endmodule
