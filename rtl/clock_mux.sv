// Static clock select for test: sel high passes clk1, low passes clk0.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The library has no two-input mux, so the select is an AND-OR of two kit
  // cells whose pins the constraints can name.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
