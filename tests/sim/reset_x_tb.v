// Four-state reset check: from an unknown start, no control output of the
// slice is unknown once the resets have ended, idle or with a few cells.
`timescale 1ps/1ps
module reset_x_tb;

  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'bx;
  reg rst_ring_n = 1'bx;
  reg mac_valid = 1'b0;
  reg mac_sop = 1'b0;
  reg mac_eop = 1'b0;
  reg [255:0] mac_data = 256'd0;
  reg egr_credit = 1'b0;
  reg checking = 1'b0;
  integer errors = 0;
  integer cycle;
  integer cells_out = 0;

  wire [3:0] ready;
  wire egr_valid;
  wire [23:0] egr_meta;
  wire ring_out_valid;
  wire div_start_out;
  wire [7:0] scan_out;

  always #(555) clk_core = ~clk_core;
  always #(4000) clk_ring = ~clk_ring;

  itm_top dut (
    .clk_core (clk_core), .clk_ring (clk_ring), .scan_clk (1'b0),
    .rst_core_n (rst_core_n), .rst_ring_n (rst_ring_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .mac0_valid (mac_valid), .mac0_data (mac_data), .mac0_sop (mac_sop), .mac0_eop (mac_eop), .mac0_class (4'd14), .mac0_bytes (6'd32), .mac0_ready (ready[0]),
    .mac1_valid (mac_valid), .mac1_data (mac_data), .mac1_sop (mac_sop), .mac1_eop (mac_eop), .mac1_class (4'd3), .mac1_bytes (6'd32), .mac1_ready (ready[1]),
    .mac2_valid (mac_valid), .mac2_data (mac_data), .mac2_sop (mac_sop), .mac2_eop (mac_eop), .mac2_class (4'd8), .mac2_bytes (6'd32), .mac2_ready (ready[2]),
    .mac3_valid (mac_valid), .mac3_data (mac_data), .mac3_sop (mac_sop), .mac3_eop (mac_eop), .mac3_class (4'd0), .mac3_bytes (6'd32), .mac3_ready (ready[3]),
    .div_start_out (div_start_out),
    .egr_valid (egr_valid), .egr_data (), .egr_meta (egr_meta), .egr_credit (egr_credit),
    .ring_in_valid (1'b0), .ring_in_data (8'd0), .ring_out_valid (ring_out_valid), .ring_out_data ()
  );

  always @(negedge clk_core) begin
    if (checking) begin
      if ((^{ready, egr_valid, ring_out_valid, div_start_out, scan_out}) === 1'bx) begin
        $display("RESET_X FAIL at %0t: ready %b egr_valid %b ring_out_valid %b div_start_out %b scan_out %b",
                 $time, ready, egr_valid, ring_out_valid, div_start_out, scan_out);
        errors = errors + 1;
      end
      if (egr_valid === 1'b1 && (^egr_meta) === 1'bx) begin
        $display("RESET_X FAIL at %0t: egr_meta %b", $time, egr_meta);
        errors = errors + 1;
      end
      if (egr_valid === 1'b1) begin
        cells_out = cells_out + 1;
      end
    end
  end

  initial begin
    #(3000);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // the divided clocks start in the reset stretch, which ends 24 cycles after the release
    repeat (30) @(posedge clk_core);
    checking = 1'b1;

    // three one-cell packets on every port once ready is up
    repeat (30) @(posedge clk_core);
    for (cycle = 0; cycle < 6; cycle = cycle + 1) begin
      @(posedge dut.\u_port0.u_clk_div.clk_half );
      #(100);
      mac_valid = (cycle % 2) == 0;
      mac_sop = 1'b1;
      mac_eop = 1'b1;
      mac_data = {8{cycle[31:0]}};
    end
    @(posedge dut.\u_port0.u_clk_div.clk_half );
    #(100);
    mac_valid = 1'b0;

    repeat (200) begin
      @(posedge clk_core);
      #(100);
      egr_credit = egr_valid;
    end
    if (cells_out == 0) begin
      $display("RESET_X FAIL: no cell reached the egress");
      errors = errors + 1;
    end
    if (errors == 0) $display("RESET_X PASS: %0d cells out, no unknown control output", cells_out);
    else $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
