// Divider start: after each release of rst_core_n, at a random phase and from
// a random start state, the ten divider outputs of the slice and a MAC copy
// started from div_start_out rise on one clk_core edge and stay identical.
`timescale 1ps/1ps
module divider_tb;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic div_start_out;
  logic mac_half;
  logic mac_qtr;
  logic [9:0] half_outputs;
  logic [9:0] qtr_outputs;
  int errors = 0;
  int start_edge;
  int edge_count = 0;

  always #555 clk_core = ~clk_core;
  always #4000 clk_ring = ~clk_ring;

  itm_top dut (
    .clk_core (clk_core), .clk_ring (clk_ring), .scan_clk (1'b0),
    .rst_core_n (rst_core_n), .rst_ring_n (rst_ring_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (),
    .mac0_valid (1'b0), .mac0_data (256'd0), .mac0_sop (1'b0), .mac0_eop (1'b0), .mac0_class (4'd0), .mac0_bytes (6'd0), .mac0_ready (),
    .mac1_valid (1'b0), .mac1_data (256'd0), .mac1_sop (1'b0), .mac1_eop (1'b0), .mac1_class (4'd0), .mac1_bytes (6'd0), .mac1_ready (),
    .mac2_valid (1'b0), .mac2_data (256'd0), .mac2_sop (1'b0), .mac2_eop (1'b0), .mac2_class (4'd0), .mac2_bytes (6'd0), .mac2_ready (),
    .mac3_valid (1'b0), .mac3_data (256'd0), .mac3_sop (1'b0), .mac3_eop (1'b0), .mac3_class (4'd0), .mac3_bytes (6'd0), .mac3_ready (),
    .div_start_out (div_start_out),
    .egr_valid (), .egr_data (), .egr_meta (), .egr_credit (1'b0),
    .ring_in_valid (1'b0), .ring_in_data (8'd0), .ring_out_valid (), .ring_out_data ()
  );

  // MAC divider copy
  always_ff @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (div_start_out) begin
      mac_half <= 1'b1;
      mac_qtr <= 1'b1;
      start_edge <= edge_count + 1;
    end else begin
      mac_half <= ~mac_half;
      if (!mac_half) begin
        mac_qtr <= ~mac_qtr;
      end
    end
  end

`ifdef DIVIDER_NETLIST
  // The scan flops have QN only, so each phase is the inverse of QN.
  assign half_outputs = {~dut.\u_clk_rst.u_divider.half_phase$_SDFF_PP1_ .QN,
                         ~dut.u_port0.\u_clk_div.half_phase$_SDFF_PP1_ .QN,
                         ~dut.u_port1.\u_clk_div.half_phase$_SDFF_PP1_ .QN,
                         ~dut.u_port2.\u_clk_div.half_phase$_SDFF_PP1_ .QN,
                         ~dut.u_port3.\u_clk_div.half_phase$_SDFF_PP1_ .QN,
                         5'b00000};
  assign qtr_outputs = {~dut.\u_clk_rst.u_divider.qtr_phase$_SDFFE_PP1N_ .QN,
                        ~dut.u_port0.\u_clk_div.qtr_phase$_SDFFE_PP1N_ .QN,
                        ~dut.u_port1.\u_clk_div.qtr_phase$_SDFFE_PP1N_ .QN,
                        ~dut.u_port2.\u_clk_div.qtr_phase$_SDFFE_PP1N_ .QN,
                        ~dut.u_port3.\u_clk_div.qtr_phase$_SDFFE_PP1N_ .QN,
                        5'b00000};
`else
  assign half_outputs = {dut.u_clk_rst.u_divider.clk_half,
                         dut.u_port0.u_clk_div.clk_half, dut.u_port1.u_clk_div.clk_half,
                         dut.u_port2.u_clk_div.clk_half, dut.u_port3.u_clk_div.clk_half,
                         5'b00000};
  assign qtr_outputs = {dut.u_clk_rst.u_divider.clk_qtr,
                        dut.u_port0.u_clk_div.clk_qtr, dut.u_port1.u_clk_div.clk_qtr,
                        dut.u_port2.u_clk_div.clk_qtr, dut.u_port3.u_clk_div.clk_qtr,
                        5'b00000};
`endif

  task automatic check_release(int release_number);
    logic [4:0] half_before;
    logic [4:0] qtr_before;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(8 * 1111 + $urandom_range(1110));
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // the edge that samples div_start_out
    @(posedge div_start_out);
    @(negedge clk_core);
    half_before = half_outputs[9:5];
    qtr_before = qtr_outputs[9:5];
    @(negedge clk_core);
    if (half_outputs[9:5] != 5'b11111 || qtr_outputs[9:5] != 5'b11111 || !mac_half || !mac_qtr) begin
      $display("DIVIDER FAIL release %0d: not every output high after the start edge: half %b qtr %b mac %b%b",
               release_number, half_outputs[9:5], qtr_outputs[9:5], mac_half, mac_qtr);
      errors++;
    end
    repeat (32) begin
      @(negedge clk_core);
      if (half_outputs[9:5] != {5{mac_half}} || qtr_outputs[9:5] != {5{mac_qtr}}) begin
        $display("DIVIDER FAIL release %0d: copies differ from the MAC: half %b qtr %b mac %b%b",
                 release_number, half_outputs[9:5], qtr_outputs[9:5], mac_half, mac_qtr);
        errors++;
      end
    end
    $display("release %0d: half %b and quarter %b before the start edge, all ten outputs and the MAC copy high from clk_core edge %0d and equal for 32 cycles",
             release_number, half_before, qtr_before, start_edge);
  endtask

  initial begin
    #($urandom_range(3000));
    for (int release_number = 0; release_number < 3; release_number++) begin
      check_release(release_number);
    end
    if (errors == 0) begin
      $display("DIVIDER PASS");
    end else begin
      $display("DIVIDER FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000000);
    $display("DIVIDER FAIL watchdog");
    $finish;
  end

endmodule
