// Scan shift through every chain of a level's layout netlist
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 32768;

  logic scan_clk = 1'b0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int cycles;
  int failures = 0;

`ifdef SCAN_TOP
  // The functional clocks run on, so a leak through the clock muxes would add
  // edges and show as a wrong length.
  always #0.556 clk_core = ~clk_core;
  always #4 clk_ring = ~clk_ring;

  itm_top dut (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_n),
    .rst_ring_n (rst_n),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // In shift the top drives scan_clk onto both clock pins of a partition.
  itm_port dut (
    .clk_core   (scan_clk),
    .clk_ring   (scan_clk),
    .rst_core_n (rst_n),
    .rst_ring_n (rst_n),
    .div_start  (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // xorshift32, one sequence per chain
  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Lowest shift that explains what a chain returned, for the failure message
  function automatic string diagnose(int chain);
    for (int shift = 0; shift + MARGIN <= cycles; shift++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = shift; cycle <= cycles && match; cycle++) begin
          match = seen[chain][cycle] == (sent[chain][cycle - shift] ^ polarity[0]);
        end
        if (match && polarity) begin
          return $sformatf("shifts like %0d registers, inverting", shift);
        end else if (match) begin
          return $sformatf("shifts like %0d registers", shift);
        end
      end
    end
    return "matches no shift";
  endfunction

  task automatic shift_pass(string name, logic [31:0] seed);
    int mismatches [CHAINS];
    int first [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = seed ^ (32'(chain + 1) * 32'h0101_0107);
      mismatches[chain] = 0;
      first[chain] = -1;
    end

    // Cycle c drives bit c, clocks it in on rising edge c + 1, and strobes
    // the outputs late in the low phase that follows.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #3;
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain][cycle] = scan_out[chain];
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
          mismatches[chain]++;
          if (first[chain] < 0) begin
            first[chain] = cycle;
          end
        end
      end
      if (mismatches[chain] != 0) begin
        $display("chain %0d, %s: FAIL, %0d of %0d bits wrong from cycle %0d, %s", chain, name,
                 mismatches[chain], cycles - length[chain] + 1, first[chain], diagnose(chain));
        failures++;
      end else begin
        $display("chain %0d, %s: pass, %0d bits after %0d cycles, inverted %0d", chain, name,
                 cycles - length[chain] + 1, length[chain], invert[chain]);
      end
    end
  endtask

  initial begin
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL: no expected length or polarity for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d registers exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Every reset is synchronous and scan_en overrides it, so shift must work
    // with the resets asserted and released.
    rst_n = 1'b0;
    shift_pass("reset low", 32'h9e37_79b9);
    rst_n = 1'b1;
    shift_pass("reset high", 32'h5bd1_e995);

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles per pass", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d chain checks failed", failures);
    end
    $finish;
  end

endmodule
