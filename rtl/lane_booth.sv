module lane_booth (
  input  logic [56:0]        multiplicand,
  input  logic [56:0]        multiplier,
  output logic [28:0][114:0] rows
);

  logic [58:0] digits;
  logic [57:0] single;
  logic [57:0] double;
  logic [28:0] negative;
  logic [28:0][57:0] selected;

  assign digits = {1'b0, multiplier, 1'b0};
  assign single = {1'b0, multiplicand};
  assign double = {multiplicand, 1'b0};

  // radix-4 recoding, one digit per row
  for (genvar j = 0; j < 29; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    logic pick_single;
    logic pick_double;

    assign high = digits[2*j+2];
    assign middle = digits[2*j+1];
    assign low = digits[2*j];
    assign negative[j] = high & ~(middle & low);
    assign pick_single = middle ^ low;
    assign pick_double = (high & ~middle & ~low) | (~high & middle & low);
    assign selected[j] = (({58{pick_single}} & single) | ({58{pick_double}} & double)) ^ {58{negative[j]}};
  end

  // rows with the sign-extension constant folded in
  always_comb begin
    rows = '0;
    for (int j = 0; j < 29; j++) begin
      rows[j][2*j +: 58] = selected[j];
      if (j >= 1) begin
        rows[j][2*j-2] = negative[j-1];
      end
    end
    rows[0][58] = negative[0];
    rows[0][59] = negative[0];
    rows[0][60] = ~negative[0];
    for (int j = 1; j < 28; j++) begin
      rows[j][58+2*j] = ~negative[j];
      rows[j][59+2*j] = 1'b1;
    end
    rows[28][114] = ~negative[28];
  end

endmodule
