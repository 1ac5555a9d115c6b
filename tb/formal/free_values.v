module free_values (
  output [4095:0] value
);

  assign value = $anyseq;

endmodule
