// Clock multiplexer wrapper
module clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire sel,
  output wire clk_out
);

  wire sel_n;

  // Select both inputs through one AND-OR cell so that either clock sees the
  // same single stage. The kit has no mux cell. Switch sel only while both
  // inputs are low, because the AND-OR form has a hazard on sel otherwise.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
