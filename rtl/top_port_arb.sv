// Egress arbiter across the four ports. Queue 7, then queue 6, wins
// outright, round-robin among the ports at that level with a pointer per
// level. Queues 0 to 5 go to the port with the earliest finish time, which a
// grant advances by the cell's bytes times the port's stride (16384 over its
// quantum), so byte shares follow the quanta. Finish times are raised to a
// floor below the virtual time, the last winner's, so a port held back by the
// every-other-cycle rule loses what it cannot use and an idle one saves at
// most a quantum.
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
  localparam int TIME_BITS = 23;
  localparam int STRIDE_BITS = 15;
  localparam int CHARGE_BITS = 21;
  localparam int STEP_BITS = 10;
  localparam int COARSE_BITS = TIME_BITS - STEP_BITS;
  localparam logic [TIME_BITS-1:0] BACKLOG_FLOOR = TIME_BITS'(32 * 16384);
  localparam logic [TIME_BITS-1:0] IDLE_FLOOR = TIME_BITS'(16384);
  // stride of the reset quantum, 64
  localparam logic [STRIDE_BITS-1:0] RESET_STRIDE = STRIDE_BITS'(256);

  logic [3:0]             eligible;
  logic [3:0]             strict_high;
  logic [3:0]             strict_low;
  logic [3:0]             shared;
  logic [3:0]             pick_high;
  logic [3:0]             pick_low;
  logic [3:0]             pick_shared;
  logic [3:0]             winner;
  logic                   grant;
  logic                   grant_shared;
  logic [3:0]             granted;
  logic [3:0]             pointer_high;
  logic [3:0]             pointer_low;
  logic [3:0]             pointer_shared;
  logic                   credit_open;
  logic                   returned;

  logic [3:0][TIME_BITS-1:0]   finish;
  logic [TIME_BITS-1:0]        virtual_time;
  logic [COARSE_BITS-1:0]      backlog_coarse;
  logic [COARSE_BITS-1:0]      idle_coarse;
  logic [TIME_BITS-1:0]        backlog_floor;
  logic [TIME_BITS-1:0]        idle_floor;
  logic [3:0]                  below_backlog_floor;
  logic [3:0]                  below_idle_floor;
  logic [3:0][TIME_BITS-1:0]   floored;
  logic [TIME_BITS-1:0]        winner_floored;
  logic [3:0][3:0]             ahead;
  logic [3:0]                  shared_upper;
  logic [3:0][2:0]             recent;
  logic [3:0]                  backlogged;
  logic                        charge_valid;
  logic [3:0]                  charge_port;
  logic [5:0]                  charge_bytes;
  logic [STRIDE_BITS-1:0]      charge_stride;
  logic [CHARGE_BITS-1:0]      charge_amount;
  logic [3:0][STRIDE_BITS-1:0] stride;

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

  // strict levels
  assign pick_high = round_robin(strict_high, pointer_high);
  assign pick_low = round_robin(strict_low, pointer_low);

  // Shared level: the earliest finish time wins, ties in round-robin order.
  // The order of every pair comes from registers only, so the late candidate
  // inputs pass through one AND-OR level here. The tie bit appended below
  // the finish times lets one subtraction give the order and the tie-break.
  assign shared_upper = ~(pointer_shared - 4'd1);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ahead[a][a] = 1'b1;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        logic               first;
        logic [TIME_BITS:0] gap;
        first = shared_upper[a] || !shared_upper[b];
        gap = {finish[a], 1'b0} - {finish[b], first};
        ahead[a][b] = gap[TIME_BITS];
        ahead[b][a] = !ahead[a][b];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      pick_shared[a] = shared[a];
      for (int b = 0; b < 4; b++) begin
        if (b != a && shared[b] && !ahead[a][b]) begin
          pick_shared[a] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (strict_high != '0) begin
      winner = pick_high;
    end else if (strict_low != '0) begin
      winner = pick_low;
    end else begin
      winner = pick_shared;
    end
  end

  assign grant = eligible != '0;
  assign grant_shared = strict_high == '0 && strict_low == '0 && shared != '0;

  // one pointer per level, moved only by that level's grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      pointer_high <= 4'd1;
      pointer_low <= 4'd1;
      pointer_shared <= 4'd1;
    end else begin
      granted <= winner;
      if (strict_high != '0) begin
        pointer_high <= {winner[2:0], winner[3]};
      end
      if (strict_high == '0 && strict_low != '0) begin
        pointer_low <= {winner[2:0], winner[3]};
      end
      if (grant_shared) begin
        pointer_shared <= {winner[2:0], winner[3]};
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

  // Strides, 16384 over each quantum rounded to the nearest, with a quantum
  // of 0 taken as 1. One serial divider serves the four ports in turn, 16
  // cycles each, so a new quantum is in use at most 80 cycles after it
  // reaches the arbiter.
  logic [1:0]  divide_port;
  logic [3:0]  divide_step;
  logic [7:0]  divisor;
  logic [8:0]  remainder;
  logic [14:0] quotient;
  logic        quotient_bit;
  logic [7:0]  remainder_left;
  logic [15:0] quotient_full;
  logic [7:0]  next_quantum;

  assign quotient_bit = remainder >= {1'b0, divisor};
  assign remainder_left = quotient_bit ? 8'(remainder - {1'b0, divisor}) : remainder[7:0];
  assign quotient_full = {quotient, quotient_bit};
  assign next_quantum = port_quantum[divide_port + 2'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_port <= '0;
      divide_step <= '0;
      divisor <= 8'd64;
      remainder <= 9'd1;
      quotient <= '0;
      stride <= {4{RESET_STRIDE}};
    end else begin
      divide_step <= divide_step + 4'd1;
      if (divide_step == 4'd15) begin
        stride[divide_port] <= STRIDE_BITS'((17'(quotient_full) + 17'd1) >> 1);
        divide_port <= divide_port + 2'd1;
        divisor <= next_quantum == '0 ? 8'd1 : next_quantum;
        remainder <= 9'd1;
        quotient <= '0;
      end else begin
        remainder <= {remainder_left, 1'b0};
        quotient <= quotient_full[14:0];
      end
    end
  end

  // Charges. The winner's bytes and stride are registered with the grant and
  // its finish time is charged one edge later, which is safe because that
  // port cannot be granted at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= grant_shared;
    end
  end

  always_ff @(posedge clk) begin
    charge_port <= winner;
    charge_bytes <= '0;
    charge_stride <= '0;
    for (int p = 0; p < 4; p++) begin
      if (winner[p]) begin
        charge_bytes <= cand_bytes[p];
        charge_stride <= stride[p];
      end
    end
  end

  assign charge_amount = CHARGE_BITS'(charge_bytes) * CHARGE_BITS'(charge_stride);

  // A port granted in the last few cycles still counts as backlogged, so a
  // candidate that drops while its refill is on the way keeps its place.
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

  // Floors below the virtual time, in steps of 1024, so that each is found
  // from the top 13 bits alone.
  assign backlog_coarse = virtual_time[TIME_BITS-1:STEP_BITS] - COARSE_BITS'(BACKLOG_FLOOR >> STEP_BITS);
  assign idle_coarse = virtual_time[TIME_BITS-1:STEP_BITS] - COARSE_BITS'(IDLE_FLOOR >> STEP_BITS);
  assign backlog_floor = {backlog_coarse, STEP_BITS'(0)};
  assign idle_floor = {idle_coarse, STEP_BITS'(0)};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [COARSE_BITS-1:0] to_backlog_floor;
      logic [COARSE_BITS-1:0] to_idle_floor;
      to_backlog_floor = finish[p][TIME_BITS-1:STEP_BITS] - backlog_coarse;
      to_idle_floor = finish[p][TIME_BITS-1:STEP_BITS] - idle_coarse;
      below_backlog_floor[p] = to_backlog_floor[COARSE_BITS-1];
      below_idle_floor[p] = to_idle_floor[COARSE_BITS-1];
      floored[p] = below_backlog_floor[p] ? backlog_floor : finish[p];
    end
  end

  // The virtual time is the winner's finish time after its floor, which is
  // also the base of its charge.
  always_comb begin
    winner_floored = '0;
    for (int p = 0; p < 4; p++) begin
      if (winner[p]) begin
        winner_floored = floored[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= '0;
      virtual_time <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (charge_valid && charge_port[p]) begin
          finish[p] <= virtual_time + TIME_BITS'(charge_amount);
        end else if (backlogged[p]) begin
          finish[p] <= floored[p];
        end else if (below_idle_floor[p]) begin
          finish[p] <= idle_floor;
        end
      end
      if (grant_shared) begin
        virtual_time <= winner_floored;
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

  // Every finish time stays within 2^21 of the others and of the virtual
  // time, so the comparisons modulo 2^23 give the true order.
  function automatic bit times_near(input logic [3:0][TIME_BITS-1:0] times, input logic [TIME_BITS-1:0] reference);
    logic [TIME_BITS-1:0] gap;
    bit near;
    near = 1'b1;
    for (int a = 0; a < 4; a++) begin
      gap = times[a] - reference;
      near &= gap[TIME_BITS-1] == gap[TIME_BITS-2];
      for (int b = 0; b < 4; b++) begin
        gap = times[a] - times[b];
        near &= gap[TIME_BITS-1] == gap[TIME_BITS-2];
      end
    end
    return near;
  endfunction

  one_grant : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (granted & (granted - 4'd1)) == 4'd0);

  no_repeat : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (granted & winner) == 4'd0);

  pins_follow : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) grant_valid == granted);

  never_idle : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) eligible == '0 || winner != '0);

  times_in_window : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) times_near(finish, virtual_time));

endmodule
