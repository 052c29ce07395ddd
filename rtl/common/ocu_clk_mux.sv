// Static two-input clock select built from kit cells.
module ocu_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux cell. The select is static in every mode, so
  // a plain AND-OR is used and no glitch filter is needed.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_select_ao (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
