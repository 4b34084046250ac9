// Egress arbiter across the four ports. Candidates of queue 7, then of queue
// 6, win outright, round-robin among the ports that offer them; the rest share
// by deficit round-robin with the per-port quanta. A port in credit wins over
// one that is not, but a port out of credit is still granted when no port in
// credit can be, so no cycle is lost and the overdraft is charged. Every port
// gets its quantum again once no backlogged port is left in credit.
module top_port_arb (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        cand_valid,
  input  logic [3:0][2:0]   cand_queue,
  input  logic [3:0][5:0]   cand_bytes,
  output logic [3:0]        grant_valid,
  output logic [3:0][2:0]   grant_queue,

  input  logic              egr_credit,
  input  logic [5:0]        credit_limit,
  input  logic [3:0][7:0]   port_quantum,
  input  logic              hold,

  output logic [5:0]        outstanding,
  output logic              credit_error
);

  localparam int RECENT_CYCLES = 7;

  logic [3:0]             eligible;
  logic [3:0]             strict_high;
  logic [3:0]             strict_low;
  logic [3:0]             shared;
  logic [3:0]             shared_credit;
  logic [3:0]             pick_high;
  logic [3:0]             pick_low;
  logic [3:0]             pick_credit;
  logic [3:0]             pick_shared;
  logic [3:0]             winner;
  logic                   grant;
  logic                   grant_shared;
  logic [3:0]             granted;
  logic [3:0]             pointer;
  logic                   credit_open;
  logic                   returned;

  logic signed [3:0][9:0] deficit;
  logic [3:0]             in_credit;
  logic [3:0][2:0]        recent;
  logic [3:0]             backlogged;
  logic                   replenish;
  logic                   charge_valid;
  logic [3:0]             charge_port;
  logic [3:0][5:0]        offered_bytes;

  // First request at or after the pointer, in one-hot form.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] start);
    logic [3:0] upper;
    logic [3:0] pick;
    upper = request & ~(start - 4'd1);
    if (upper != '0) begin
      pick = upper & -upper;
    end else begin
      pick = request & -request;
    end
    return pick;
  endfunction

  // contenders
  assign eligible = cand_valid & ~granted & {4{credit_open && !hold}};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      strict_high[p] = eligible[p] && cand_queue[p] == 3'd7;
      strict_low[p] = eligible[p] && cand_queue[p] == 3'd6;
      shared[p] = eligible[p] && cand_queue[p][2:1] != 2'b11;
    end
  end

  assign shared_credit = shared & in_credit;

  // four picks side by side, then the level
  assign pick_high = round_robin(strict_high, pointer);
  assign pick_low = round_robin(strict_low, pointer);
  assign pick_credit = round_robin(shared_credit, pointer);
  assign pick_shared = round_robin(shared, pointer);

  always_comb begin
    if (strict_high != '0) begin
      winner = pick_high;
    end else if (strict_low != '0) begin
      winner = pick_low;
    end else if (shared_credit != '0) begin
      winner = pick_credit;
    end else begin
      winner = pick_shared;
    end
  end

  assign grant = eligible != '0;
  assign grant_shared = strict_high == '0 && strict_low == '0 && shared != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      pointer <= 4'd1;
    end else begin
      granted <= winner;
      if (grant) begin
        pointer <= {winner[2:0], winner[3]};
      end
    end
  end

  // Each partition gets its own grant register, placed at its pins. keep
  // stops synthesis from merging them with the arbiter's copy.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= winner;
    end
  end

  // a port's queue matters only when that port is granted
  always_ff @(posedge clk) begin
    grant_queue <= cand_queue;
  end

  // The deficit is charged one cycle after the grant, which is safe because
  // that port cannot be granted in the next cycle. The one stale in_credit
  // bit can only delay a replenish by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= grant_shared;
    end
  end

  always_ff @(posedge clk) begin
    charge_port <= winner;
    offered_bytes <= cand_bytes;
  end

  // A port granted in the last few cycles still counts as backlogged, so a
  // candidate that drops while its refill is on the way keeps its deficit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant_shared && winner[p]) begin
          recent[p] <= 3'(RECENT_CYCLES);
        end else if (recent[p] != '0) begin
          recent[p] <= recent[p] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      backlogged[p] = (cand_valid[p] && cand_queue[p][2:1] != 2'b11) || recent[p] != '0;
    end
  end

  assign replenish = (backlogged & in_credit) == '0;

  // Deficits. A replenish tops every port up by its quantum, at most to one
  // quantum, so an idle port saves no more than one round. A port already
  // near the floor is not charged, which keeps the deficit within 10 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit <= '0;
      in_credit <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic signed [10:0] quantum;
        logic signed [10:0] charge;
        logic signed [10:0] charged;
        logic signed [10:0] topped;
        logic               positive;
        quantum = 11'(port_quantum[p]);
        charge = '0;
        if (charge_valid && charge_port[p] && $signed(deficit[p]) >= -10'sd448) begin
          charge = 11'(offered_bytes[p]);
        end
        charged = 11'($signed(deficit[p])) - charge;
        topped = 11'($signed(deficit[p])) + quantum - charge;
        positive = charged > 11'sd0;
        if (!replenish) begin
          deficit[p] <= 10'(charged);
          in_credit[p] <= positive;
        end else if (positive) begin
          deficit[p] <= 10'(quantum);
          in_credit[p] <= port_quantum[p] != '0;
        end else begin
          deficit[p] <= 10'(topped);
          in_credit[p] <= topped > 11'sd0;
        end
      end
    end
  end

  // Cells granted and not credited back. Whether the next count is below
  // the limit is decided at the same edge, so the grant path starts from a
  // flop; a new limit therefore acts one cycle after it reaches the arbiter.
  assign returned = egr_credit && outstanding != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credit_open <= 1'b0;
      credit_error <= 1'b0;
    end else begin
      outstanding <= outstanding + 6'(grant) - 6'(returned);
      if (grant && !returned) begin
        credit_open <= 7'(outstanding) + 7'd1 < 7'(credit_limit);
      end else if (!grant && returned) begin
        credit_open <= outstanding <= credit_limit;
      end else begin
        credit_open <= outstanding < credit_limit;
      end
      credit_error <= egr_credit && outstanding == '0;
    end
  end

  // Simulation only: the checks start once a reset has acted, since a start
  // from random state has registers that no reset has set yet. They wait for
  // 24 edges with rst_n low, the shortest stretch that a reset gives,
  // because rst_n can itself start low and rise on the next edge.
  int unsigned reset_edges = 0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 23) begin
      reset_edges <= reset_edges + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  one_grant : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (granted & (granted - 4'd1)) == 4'd0);

  no_repeat : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (granted & winner) == 4'd0);

  pins_follow : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) grant_valid == granted);

endmodule
