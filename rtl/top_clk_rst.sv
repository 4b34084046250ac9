// Shift-mode clock muxes, reset synchronizers and the divider start sequencer.
// The synchronized core reset is stretched to 24 clk_core cycles, and one
// div_start pulse leaves the sequencer at cycle 8 of the stretch. Every copy of
// the pulse, for the top's divider, the partitions and the MAC, passes the same
// two registers, so all dividers rise on one clk_core edge. A phase register
// started by the same pulse marks the core edges between clk_half edges.
module top_clk_rst (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,

  output logic       core_clock,
  output logic       ring_clock,
  output logic       clk_half,
  output logic       clk_qtr,

  output logic       core_reset_n,
  output logic [3:0] port_reset_n,
  output logic       ring_reset_n,
  output logic [3:0] port_div_start,
  output logic       div_start_out,
  output logic       half_middle
);

  localparam int STRETCH = 24;
  localparam int START_CYCLE = 8;

  logic       core_pin_synced;
  logic [4:0] stretch_count;
  logic       sequencer_start;
  logic       top_div_start;

  // shift-mode muxes near the pins
  clock_mux u_core_mux (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (core_clock)
  );

  clock_mux u_ring_mux (
    .clk0   (clk_ring),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (ring_clock)
  );

  // reset synchronizers
  sync_2ff #(
    .WIDTH (1)
  ) u_core_sync (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_pin_synced)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_ring_sync (
    .clk   (ring_clock),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_reset_n)
  );

  // reset stretch
  always_ff @(posedge core_clock) begin
    if (!core_pin_synced) begin
      stretch_count <= '0;
    end else if (stretch_count != 5'(STRETCH)) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  // One reset and one divider start register per receiver, each placed at
  // its receiver. keep stops synthesis from merging the equal copies.
  (* keep *)
  always_ff @(posedge core_clock) begin
    if (!core_pin_synced) begin
      core_reset_n <= 1'b0;
      port_reset_n <= '0;
    end else begin
      core_reset_n <= stretch_count == 5'(STRETCH - 1) || core_reset_n;
      port_reset_n <= {4{stretch_count == 5'(STRETCH - 1) || core_reset_n}};
    end
  end

  // divider start, first stage
  always_ff @(posedge core_clock) begin
    if (!core_pin_synced) begin
      sequencer_start <= 1'b0;
    end else begin
      sequencer_start <= stretch_count == 5'(START_CYCLE - 1);
    end
  end

  // divider start, second stage
  (* keep *)
  always_ff @(posedge core_clock) begin
    if (!core_pin_synced) begin
      top_div_start <= 1'b0;
      port_div_start <= '0;
      div_start_out <= 1'b0;
    end else begin
      top_div_start <= sequencer_start;
      port_div_start <= {4{sequencer_start}};
      div_start_out <= sequencer_start;
    end
  end

  clk_div u_divider (
    .clk_core  (core_clock),
    .div_start (top_div_start),
    .test_mode (test_mode),
    .clk_half  (clk_half),
    .clk_qtr   (clk_qtr)
  );

  // The phase register follows the divider from the same start pulse, and
  // like the divider it has no reset. half_middle is high in the core cycles
  // that end at an edge where neither clk_half nor clk_qtr rises.
  logic phase;

  always_ff @(posedge core_clock) begin
    if (top_div_start) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign half_middle = !phase;

endmodule
