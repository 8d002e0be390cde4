module tss_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             iso_en,
  output logic [WIDTH-1:0] out
);

  logic iso_n;

  // a nor with both inputs tied serves as the inverter, so the clamp uses only and/nor cells
  NOR2x1_ASAP7_75t_R u_iso_n (
    .A (iso_en),
    .B (iso_en),
    .Y (iso_n)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (in[i]),
      .B (iso_n),
      .Y (out[i])
    );
  end

endmodule
