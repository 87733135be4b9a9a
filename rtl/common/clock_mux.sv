// Clock multiplexer for a static select: clk_out follows clk1 while sel is 1, else clk0.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~sel;

  // The kit has no mux cell, so the clock passes one AO22 that the layout keeps dont_touch.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
