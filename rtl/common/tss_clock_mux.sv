module tss_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // the kit has no mux cell, so an and-or gate with an inverted select takes its place
  INVx2_ASAP7_75t_R u_select_n (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
