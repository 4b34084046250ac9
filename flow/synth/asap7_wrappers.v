// ASAP7 cells behind the clock wrappers

// The AND-OR cell is the source of each generated clock, so its name is fixed.
module clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk
);

  wire select_n;

  INVx2_ASAP7_75t_L select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx1_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
