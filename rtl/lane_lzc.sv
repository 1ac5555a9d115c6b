module lane_lzc #(
  parameter int WIDTH = 164,
  parameter int COUNT_WIDTH = 8
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int PADDED = 1 << COUNT_WIDTH;

  logic [PADDED-1:0]      padded;
  logic [PADDED-1:0]      found;
  logic [COUNT_WIDTH-1:0] zeros [PADDED];

  // a one below the value stops the count at WIDTH
  assign padded = {value, 1'b1, {(PADDED-WIDTH-1){1'b0}}};

  // pairwise merge, high half first
  always_comb begin
    found = padded;
    for (int n = 0; n < PADDED; n++) begin
      zeros[n] = '0;
    end
    for (int level = 1; level <= COUNT_WIDTH; level++) begin
      for (int n = 0; n < (PADDED >> level); n++) begin
        if (found[2*n+1]) begin
          zeros[n] = zeros[2*n+1];
        end else begin
          zeros[n] = zeros[2*n] | (COUNT_WIDTH'(1) << (level - 1));
        end
        found[n] = found[2*n+1] | found[2*n];
      end
    end
    count = zeros[0];
  end

endmodule
