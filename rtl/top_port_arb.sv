// Egress arbiter across the four ports. Candidates of queue 7, then of queue
// 6, win outright; the rest share by deficit round-robin with the per-port
// quanta. A port is never granted at two edges in a row, and grants stop while
// the cells granted and not credited reach the credit limit or while a link
// write queue is above its watermark. The deficit of a grant is charged one
// cycle later, which is safe because that port cannot win the next cycle.
module top_port_arb (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        cand_valid,
  input  logic [3:0][2:0]   cand_queue,
  input  logic [3:0][5:0]   cand_bytes,
  output logic [3:0]        grant_valid,
  output logic [2:0]        grant_queue,

  input  logic              egr_credit,
  input  logic [5:0]        credit_limit,
  input  logic [3:0][7:0]   port_quantum,
  input  logic              hold,

  output logic [5:0]        outstanding,
  output logic              credit_error
);

  logic signed [3:0][9:0] deficit;
  logic [3:0]             eligible;
  logic [3:0]             strict_high;
  logic [3:0]             strict_low;
  logic [3:0]             contenders;
  logic                   strict;
  logic [3:0]             positive;
  logic [3:0]             preferred;
  logic [3:0]             choice;
  logic [1:0]             pointer;
  logic [1:0]             winner;
  logic                   grant;
  logic                   replenish;

  logic                   charge_valid;
  logic [1:0]             charge_port;
  logic [5:0]             charge_bytes;
  logic                   replenish_pending;
  logic [3:0]             replenish_ports;

  // contenders
  assign eligible = cand_valid & ~grant_valid & {4{outstanding < credit_limit && !hold}};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      strict_high[p] = eligible[p] && cand_queue[p] == 3'd7;
      strict_low[p] = eligible[p] && cand_queue[p] == 3'd6;
      positive[p] = deficit[p] > 10'sd0 || replenish_pending;
    end
  end

  always_comb begin
    if (strict_high != '0) begin
      contenders = strict_high;
    end else if (strict_low != '0) begin
      contenders = strict_low;
    end else begin
      contenders = eligible;
    end
  end

  assign strict = strict_high != '0 || strict_low != '0;
  assign preferred = contenders & (positive | {4{strict}});
  assign choice = preferred != '0 ? preferred : contenders;
  assign grant = contenders != '0;
  assign replenish = grant && preferred == '0;

  // round-robin from the port after the last winner
  always_comb begin
    winner = pointer;
    for (int k = 3; k >= 0; k--) begin
      if (choice[2'(pointer + 2'(k))]) begin
        winner = pointer + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      pointer <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        grant_valid[p] <= grant && winner == 2'(p);
      end
      if (grant) begin
        pointer <= winner + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_queue <= cand_queue[winner];
  end

  // deficit update, one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
      replenish_pending <= 1'b0;
    end else begin
      charge_valid <= grant && !strict;
      replenish_pending <= replenish;
    end
  end

  always_ff @(posedge clk) begin
    charge_port <= winner;
    charge_bytes <= cand_bytes[winner];
    replenish_ports <= cand_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic signed [11:0] next;
        next = 12'(deficit[p]);
        if (replenish_pending && replenish_ports[p]) begin
          next = next + 12'(port_quantum[p]);
        end
        if (charge_valid && charge_port == 2'(p)) begin
          next = next - 12'(charge_bytes);
        end
        if (next > 12'sd511) begin
          deficit[p] <= 10'sd511;
        end else if (next < -12'sd512) begin
          deficit[p] <= -10'sd512;
        end else begin
          deficit[p] <= 10'(next);
        end
      end
    end
  end

  // cells granted and not credited back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credit_error <= 1'b0;
    end else begin
      outstanding <= outstanding + 6'(grant) - 6'(egr_credit && outstanding != '0);
      credit_error <= egr_credit && outstanding == '0;
    end
  end

  one_grant : assert property (@(posedge clk) disable iff (!rst_n) (grant_valid & (grant_valid - 4'd1)) == 4'd0);

endmodule
