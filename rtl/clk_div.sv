// Divide-by-2 and divide-by-4 clocks with a synchronous start. The edge of
// clk_core that samples div_start high loads both divider flops with the phase
// that drives their outputs high from that edge. The flops have no reset, so a
// divider runs from an undefined phase until its first start pulse.
module clk_div (
  input  logic clk_core,
  input  logic div_start,
  input  logic test_mode,
  output logic clk_half,
  output logic clk_qtr
);

  logic half_phase;
  logic qtr_phase;

  always_ff @(posedge clk_core) begin
    if (div_start) begin
      half_phase <= 1'b1;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  // quarter toggles after each low half phase
  always_ff @(posedge clk_core) begin
    if (div_start) begin
      qtr_phase <= 1'b1;
    end else if (!half_phase) begin
      qtr_phase <= ~qtr_phase;
    end
  end

  // the muxes are the generated clocks' source cells and the scan bypass
  clock_mux u_half_mux (
    .clk0   (half_phase),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_half)
  );

  clock_mux u_qtr_mux (
    .clk0   (qtr_phase),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_qtr)
  );

endmodule
