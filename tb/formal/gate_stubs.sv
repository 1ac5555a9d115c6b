// A datapath stand-in drives free values, and the miters assume that equal arguments give
// equal values in the two copies, which every function satisfies.

// lane datapath
module lane_unpack (
  input  logic [63:0]        op_a,
  input  logic [63:0]        op_b,
  input  logic [63:0]        op_c,
  input  logic               add_off,
  input  logic               fp128,
  output logic [56:0]        multiplicand,
  output logic [56:0]        multiplier,
  output logic [59:0]        addend_partial,
  output logic [2:0]         align_fine,
  output logic [4:0]         align_coarse,
  output logic               addend_anchor,
  output logic               addend_beyond,
  output logic               addend_far,
  output logic [12:0]        base_exponent,
  output logic               product_sign,
  output logic               subtract,
  output logic               special,
  output logic               special_nan,
  output logic               special_sign,
  output logic               invalid
);

  logic [$bits({op_a, op_b, op_c, add_off, fp128})-1:0] arguments;
  logic [$bits({multiplicand, multiplier, addend_partial, align_fine, align_coarse, addend_anchor,
                             addend_beyond, addend_far, base_exponent, product_sign, subtract, special,
                             special_nan, special_sign, invalid})-1:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {op_a, op_b, op_c, add_off, fp128};
  assign {multiplicand, multiplier, addend_partial, align_fine, align_coarse, addend_anchor, addend_beyond,
          addend_far, base_exponent, product_sign, subtract, special, special_nan, special_sign,
          invalid} = values;

endmodule

module lane_booth (
  input  logic [56:0]        multiplicand,
  input  logic [56:0]        multiplier,
  output logic [28:0][114:0] rows
);

  logic [113:0] arguments;
  logic [$bits(rows)-1:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {multiplicand, multiplier};
  assign rows = values;

endmodule

module lane_tree_first (
  input  logic [28:0][114:0] rows,
  output logic [6:0][114:0]  reduced
);

  logic [$bits(rows)-1:0] arguments;
  logic [$bits(reduced)-1:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = rows;
  assign reduced = values;

endmodule

module lane_align (
  input  logic [59:0]  partial,
  input  logic [2:0]   fine,
  input  logic [4:0]   coarse,
  input  logic         anchor,
  input  logic         beyond,
  input  logic         far,
  output logic [162:0] window,
  output logic         sticky
);

  logic [$bits({partial, fine, coarse, anchor, beyond, far})-1:0] arguments;
  logic [163:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {partial, fine, coarse, anchor, beyond, far};
  assign {window, sticky} = values;

endmodule

module lane_tree_final (
  input  logic [6:0][114:0] rows,
  input  logic [164:0]      addend,
  output logic [164:0]      sum,
  output logic [164:0]      carry
);

  logic [$bits({rows, addend})-1:0] arguments;
  logic [329:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {rows, addend};
  assign {sum, carry} = values;

endmodule

module lane_lza (
  input  logic [164:0] in_a,
  input  logic [164:0] in_b,
  output logic [163:0] indicator
);

  logic [329:0] arguments;
  logic [163:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {in_a, in_b};
  assign indicator = values;

endmodule

module lane_select (
  input  logic [164:0] sum,
  input  logic [163:0] indicator,
  input  logic         subtract,
  input  logic         sticky,
  input  logic         product_sign,
  input  logic [7:0]   shift_limit,
  input  logic [8:0]   limit_plus_one,
  input  logic [8:0]   limit_plus_two,
  output logic [162:0] magnitude,
  output logic         sign,
  output logic [7:0]   coarse_shift,
  output logic [1:0]   fine_limit
);

  logic [$bits({sum, indicator, subtract, sticky, product_sign, shift_limit, limit_plus_one,
                limit_plus_two})-1:0] arguments;
  logic [$bits({magnitude, sign, coarse_shift, fine_limit})-1:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {sum, indicator, subtract, sticky, product_sign, shift_limit, limit_plus_one, limit_plus_two};
  assign {magnitude, sign, coarse_shift, fine_limit} = values;

endmodule

module lane_norm (
  input  logic [162:0] magnitude,
  input  logic [7:0]   coarse_shift,
  input  logic [1:0]   fine_limit,
  input  logic [12:0]  top_exponent,
  input  logic         sticky_in,
  output logic [52:0]  significand,
  output logic         round_bit,
  output logic         next_bit,
  output logic         sticky,
  output logic [12:0]  exponent
);

  logic [$bits({magnitude, coarse_shift, fine_limit, top_exponent, sticky_in})-1:0] arguments;
  logic [$bits({significand, round_bit, next_bit, sticky, exponent})-1:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {magnitude, coarse_shift, fine_limit, top_exponent, sticky_in};
  assign {significand, round_bit, next_bit, sticky, exponent} = values;

endmodule

module lane_round (
  input  logic [52:0] significand,
  input  logic        round_bit,
  input  logic        next_bit,
  input  logic        sticky,
  input  logic [12:0] exponent,
  input  logic        sign,
  input  logic [1:0]  rounding_mode,
  input  logic        subtract,
  input  logic        product_sign,
  input  logic        special,
  input  logic        special_nan,
  input  logic        special_sign,
  input  logic        invalid,
  output logic [63:0] result,
  output logic [3:0]  flags
);

  logic [$bits({significand, round_bit, next_bit, sticky, exponent, sign, rounding_mode, subtract, product_sign,
                special, special_nan, special_sign, invalid})-1:0] arguments;
  logic [67:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {significand, round_bit, next_bit, sticky, exponent, sign, rounding_mode, subtract, product_sign,
                      special, special_nan, special_sign, invalid};
  assign {result, flags} = values;

endmodule

// binary128 back end
// Each of these modules registers a function of its inputs on its own gated clock. The
// stand-ins keep those registers (in held) and load them from the free values.
module b128_classify (
  input  logic               core_clk,
  input  logic [127:0]       a,
  input  logic [127:0]       b,
  input  logic [127:0]       c,
  input  logic [1:0]         rm,
  input  logic               add_off,
  output logic [112:0]       addend_q,
  output logic [8:0]         addend_floor_q,
  output logic [8:0]         shift_q,
  output logic               subtract_q,
  output logic               product_sign_q,
  output logic               squash_q,
  output logic               product_sticky_q,
  output logic signed [17:0] top_exponent_q,
  output logic               limit_valid_q,
  output logic [8:0]         limit_position_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  logic [$bits({a, b, c, rm, add_off})-1:0] arguments;
  logic [$bits({addend_q, addend_floor_q, shift_q, subtract_q, product_sign_q, squash_q,
                             product_sticky_q, top_exponent_q, limit_valid_q, limit_position_q, rm_q,
                             special_q, special_sign_q})-1:0] values;
  logic [4095:0] free;
  logic [$bits(values)-1:0] held;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {a, b, c, rm, add_off};

  always_ff @(posedge core_clk) begin
    held <= values;
  end

  assign {addend_q, addend_floor_q, shift_q, subtract_q, product_sign_q, squash_q, product_sticky_q, top_exponent_q,
          limit_valid_q, limit_position_q, rm_q, special_q, special_sign_q} = held;

endmodule

// two register stages, of which only the first computes
module b128_align (
  input  logic               core_clk,
  input  logic [112:0]       addend,
  input  logic [8:0]         addend_floor,
  input  logic [8:0]         shift,
  input  logic               subtract,
  input  logic               product_sign,
  input  logic               squash,
  input  logic               product_sticky,
  input  logic signed [17:0] top_exponent,
  input  logic               limit_valid,
  input  logic [8:0]         limit_position,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [342:0]       addend_q,
  output logic               addend_sticky_q,
  output logic               subtract_q,
  output logic               product_sign_q,
  output logic               squash_q,
  output logic               product_sticky_q,
  output logic signed [17:0] top_exponent_q,
  output logic               limit_valid_q,
  output logic [8:0]         limit_position_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  logic [$bits({addend, addend_floor, shift, subtract, product_sign, squash, product_sticky, top_exponent,
                limit_valid, limit_position, rm, special, special_sign})-1:0] arguments;
  logic [$bits({addend_q, addend_sticky_q, subtract_q, product_sign_q, squash_q, product_sticky_q,
                             top_exponent_q, limit_valid_q, limit_position_q, rm_q, special_q,
                             special_sign_q})-1:0] values;
  logic [4095:0] free;
  logic [$bits(values)-1:0] held_e4;
  logic [$bits(values)-1:0] held;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {addend, addend_floor, shift, subtract, product_sign, squash, product_sticky, top_exponent,
                      limit_valid, limit_position, rm, special, special_sign};

  always_ff @(posedge core_clk) begin
    held_e4 <= values;
    held <= held_e4;
  end

  assign {addend_q, addend_sticky_q, subtract_q, product_sign_q, squash_q, product_sticky_q, top_exponent_q,
          limit_valid_q, limit_position_q, rm_q, special_q, special_sign_q} = held;

endmodule

module b128_merge (
  input  logic               core_clk,
  input  logic [113:0]       pp0,
  input  logic [113:0]       pp1,
  input  logic [113:0]       pp2,
  input  logic [111:0]       pp3,
  input  logic [342:0]       addend,
  input  logic               addend_sticky,
  input  logic               subtract,
  input  logic               product_sign,
  input  logic               squash,
  input  logic               product_sticky,
  input  logic signed [17:0] top_exponent,
  input  logic               limit_valid,
  input  logic [8:0]         limit_position,
  input  logic [1:0]         rm,
  input  logic               special_sign,
  input  logic [2:0]         special,
  output logic [342:0]       sum0_q,
  output logic [342:0]       sum1_q,
  output logic [5:0]         carry0_q,
  output logic [5:0]         carry1_q,
  output logic [341:0]       leading_q,
  output logic               addend_sticky_q,
  output logic               subtract_q,
  output logic               product_sign_q,
  output logic               product_sticky_q,
  output logic signed [17:0] top_exponent_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  logic [$bits({pp0, pp1, pp2, pp3, addend, addend_sticky, subtract, product_sign, squash, product_sticky,
                top_exponent, limit_valid, limit_position, rm, special_sign, special})-1:0] arguments;
  logic [$bits({sum0_q, sum1_q, carry0_q, carry1_q, leading_q, addend_sticky_q, subtract_q,
                             product_sign_q, product_sticky_q, top_exponent_q, rm_q, special_q,
                             special_sign_q})-1:0] values;
  logic [4095:0] free;
  logic [$bits(values)-1:0] held;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {pp0, pp1, pp2, pp3, addend, addend_sticky, subtract, product_sign, squash, product_sticky,
                      top_exponent, limit_valid, limit_position, rm, special_sign, special};

  always_ff @(posedge core_clk) begin
    held <= values;
  end

  assign {sum0_q, sum1_q, carry0_q, carry1_q, leading_q, addend_sticky_q, subtract_q, product_sign_q,
          product_sticky_q, top_exponent_q, rm_q, special_q, special_sign_q} = held;

endmodule

module b128_select (
  input  logic               core_clk,
  input  logic [342:0]       sum0,
  input  logic [342:0]       sum1,
  input  logic [5:0]         carry0,
  input  logic [5:0]         carry1,
  input  logic [341:0]       leading,
  input  logic               addend_sticky,
  input  logic               subtract,
  input  logic               product_sign,
  input  logic               product_sticky,
  input  logic signed [17:0] top_exponent,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [341:0]       magnitude_q,
  output logic [8:0]         count_q,
  output logic               sign_q,
  output logic               sticky_q,
  output logic signed [17:0] top_exponent_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  logic [$bits({sum0, sum1, carry0, carry1, leading, addend_sticky, subtract, product_sign, product_sticky,
                top_exponent, rm, special, special_sign})-1:0] arguments;
  logic [$bits({magnitude_q, count_q, sign_q, sticky_q, top_exponent_q, rm_q, special_q,
                             special_sign_q})-1:0] values;
  logic [4095:0] free;
  logic [$bits(values)-1:0] held;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {sum0, sum1, carry0, carry1, leading, addend_sticky, subtract, product_sign, product_sticky,
                      top_exponent, rm, special, special_sign};

  always_ff @(posedge core_clk) begin
    held <= values;
  end

  assign {magnitude_q, count_q, sign_q, sticky_q, top_exponent_q, rm_q, special_q, special_sign_q} = held;

endmodule

module b128_normalize (
  input  logic               core_clk,
  input  logic [341:0]       magnitude,
  input  logic [8:0]         count,
  input  logic               sign,
  input  logic               sticky,
  input  logic signed [17:0] top_exponent,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [114:0]       window_q,
  output logic               sticky_q,
  output logic               sign_q,
  output logic signed [17:0] exponent_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  logic [$bits({magnitude, count, sign, sticky, top_exponent, rm, special, special_sign})-1:0] arguments;
  logic [$bits({window_q, sticky_q, sign_q, exponent_q, rm_q, special_q, special_sign_q})-1:0] values;
  logic [4095:0] free;
  logic [$bits(values)-1:0] held;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {magnitude, count, sign, sticky, top_exponent, rm, special, special_sign};

  always_ff @(posedge core_clk) begin
    held <= values;
  end

  assign {window_q, sticky_q, sign_q, exponent_q, rm_q, special_q, special_sign_q} = held;

endmodule

module b128_round (
  input  logic [114:0]       window,
  input  logic               sticky,
  input  logic               sign,
  input  logic signed [17:0] exponent,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [127:0]       result,
  output logic [3:0]         flags
);

  logic [$bits({window, sticky, sign, exponent, rm, special, special_sign})-1:0] arguments;
  logic [131:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign arguments = {window, sticky, sign, exponent, rm, special, special_sign};
  assign {result, flags} = values;

endmodule

// load-buffer macro
// The content is not modelled. The read register loads a free value, and gate_miter
// assumes equal values for equal read addresses while both copies have seen the same
// writes. The write on the falling edge is therefore not modelled either.
module lbuf_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= values;
    end
  end

endmodule

// control block
// Its outputs are free and gate_miter takes them equal in both copies. It asserts that
// the control block's inputs from the pipe are equal, so both copies of it would agree.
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

  logic [70:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign {ahb_hreadyout, ahb_hrdata, ahb_hresp, request, reset_seen, request_select, request_write, request_data} = values;

endmodule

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

  logic [41:0] values;
  logic [4095:0] free;

  free_values u_free (.value(free));
  assign values = free[$bits(values)-1:0];
  assign {acknowledge, acknowledge_data, lane_disable, core_ready} = values;

endmodule
