// Write allocation for the two write lanes. wr_ready is promised one slot
// ahead, only while three banks would still hold prefetched pointers after
// every pointer that earlier promises may take. A sampled request picks a bank
// in the next cycle, avoiding the bank read at the write edge two cycles later,
// pops that bank's prefetched pointer and returns it to the partition. Banks
// with fewer cells in use than the others are searched first, so that the free
// cells stay spread over the banks.
module top_wr_alloc (
  input  logic               clk,
  input  logic               rst_n,

  // partitions
  output logic [3:0]         wr_slot,
  output logic [3:0]         wr_ready,
  input  logic [3:0]         wr_valid,
  input  logic [3:0][255:0]  wr_data,
  output logic [3:0]         wr_resp_valid,
  output logic [3:0][10:0]   wr_resp_ptr,

  // prefetched pointers
  input  logic [7:0][2:0]    prefetch_count,
  input  logic [7:0][7:0]    prefetch_word,
  output logic [7:0]         prefetch_pop,

  // dequeue on the deq_ pins, whose data bank is read at the write edge
  input  logic               read_valid,
  input  logic [2:0]         read_bank,

  // link-write hold
  input  logic               hold,

  // write crossbar
  output logic [1:0][255:0]  lane_data,
  output logic [7:0]         bank_write,
  output logic [7:0]         bank_lane,
  output logic [7:0][7:0]    bank_word
);

  localparam int START_WAIT = 8;

  // First set bit at or above position start, wrapping round, in one-hot form.
  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [2:0] start);
    logic [7:0] upper;
    logic [7:0] pick;
    upper = request & ~((8'd1 << start) - 8'd1);
    if (upper != '0) begin
      pick = upper & -upper;
    end else begin
      pick = request & -request;
    end
    return pick;
  endfunction

  logic             slot_even;
  logic             slot_odd;
  logic [1:0]       lane_ready;
  logic [3:0]       offered;
  logic [3:0]       accepted;
  logic [3:0]       start_count;
  logic             started;

  logic [1:0]       lane_valid;
  logic [1:0]       lane_valid_previous;
  logic [1:0]       lane_port;

  logic [5:0]       total_pointers;
  logic [2:0]       largest;
  logic [2:0]       second_largest;
  logic [3:0][7:0]  level_banks;
  logic [5:0]       total_registered;
  logic [3:0]       largest_two;
  logic [5:0]       margin;
  logic [3:0]       promised;
  logic             promise;

  logic [2:0]       rotation;
  logic [7:0]       popped;
  logic [7:0]       dequeued;
  logic [7:0][8:0]  bank_cells;
  logic [11:0]      cells_total;
  logic [1:0]       popped_count;
  logic [7:0]       below_average;
  logic [3:0]       below_count;
  logic [7:0]       preferred;
  logic             use_preferred;
  logic [7:0]       available;
  logic [7:0]       available_reversed;
  logic [7:0]       read_onehot;
  logic [7:0]       upward_first;
  logic [7:0]       upward_second;
  logic [7:0]       downward_first_reversed;
  logic [7:0]       downward_second_reversed;
  logic [7:0]       downward_first;
  logic [7:0]       downward_second;
  logic [1:0][7:0]  lane_bank;
  logic [1:0][7:0]  lane_select;
  logic [1:0][10:0] lane_ptr;

  // write slots, ports 0 and 2 first after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_even <= 1'b0;
      slot_odd <= 1'b0;
    end else begin
      slot_even <= ~slot_even;
      slot_odd <= slot_even;
    end
  end

  // Each partition gets its own slot and ready registers, placed at its pins.
  // keep stops synthesis from merging the copies that carry equal values.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_slot <= '0;
      wr_ready <= '0;
    end else begin
      wr_slot <= {slot_even, ~slot_even, slot_even, ~slot_even};
      wr_ready <= {4{promise}};
    end
  end

  // offers seen by the partitions at the edge they launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= '0;
    end else begin
      offered <= {slot_odd, slot_even, slot_odd, slot_even}
                 & {lane_ready[1], lane_ready[1], lane_ready[0], lane_ready[0]};
    end
  end

  assign accepted = wr_valid & offered;

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_valid_previous <= '0;
      lane_port <= '0;
    end else begin
      lane_valid <= {accepted[3] | accepted[2], accepted[1] | accepted[0]};
      lane_valid_previous <= lane_valid;
      lane_port <= {accepted[3], accepted[1]};
    end
  end

  // the lane takes the data of the port whose slot it was
  always_ff @(posedge clk) begin
    lane_data[0] <= offered[1] ? wr_data[1] : wr_data[0];
    lane_data[1] <= offered[3] ? wr_data[3] : wr_data[2];
  end

  // pointers outside the two largest banks, one cycle old
  always_comb begin
    total_pointers = '0;
    for (int b = 0; b < 8; b++) begin
      total_pointers = total_pointers + 6'(prefetch_count[b]);
    end
  end

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      level_banks[k-1] = '0;
      for (int b = 0; b < 8; b++) begin
        level_banks[k-1][b] = prefetch_count[b] >= 3'(k);
      end
    end
  end

  always_comb begin
    largest = '0;
    second_largest = '0;
    for (int k = 1; k <= 4; k++) begin
      if (level_banks[k-1] != '0) begin
        largest = 3'(k);
      end
      if ((level_banks[k-1] & (level_banks[k-1] - 8'd1)) != '0) begin
        second_largest = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_registered <= '0;
      largest_two <= '0;
    end else begin
      total_registered <= total_pointers;
      largest_two <= 4'(largest) + 4'(second_largest);
    end
  end

  assign margin = total_registered - 6'(largest_two);

  // Pointers that may still leave before the new promise is used: pops of
  // this and the previous cycle, requests on the pins and the standing
  // promises. Each may empty a bank of our choice, so three banks stay
  // nonempty only while the rest outside the two largest exceeds them.
  assign promised = 4'(lane_valid_previous[0]) + 4'(lane_valid_previous[1])
                  + 4'(lane_valid[0]) + 4'(lane_valid[1])
                  + 4'(accepted[0] | accepted[1]) + 4'(accepted[2] | accepted[3])
                  + 4'(lane_ready[0]) + 4'(lane_ready[1]);

  assign promise = started && !hold && margin > 6'(promised);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 4'd1;
    end
  end

  assign started = start_count == 4'(START_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
    end else begin
      lane_ready <= {2{promise}};
    end
  end

  // Bank choice, lane 0 upwards and lane 1 downwards from a moving pointer.
  // The pointer steps by 1 and 2 in turn, 3 every two cycles, because a step
  // that is even over the two slots of a lane would keep each port on half
  // of the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 3'd1 + 3'(slot_even);
    end
  end

  // cells in use per bank, from registered pops and dequeues
  assign popped_count = 2'(popped[0]) + 2'(popped[1]) + 2'(popped[2]) + 2'(popped[3])
                      + 2'(popped[4]) + 2'(popped[5]) + 2'(popped[6]) + 2'(popped[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= '0;
      dequeued <= '0;
      bank_cells <= '0;
      cells_total <= '0;
    end else begin
      popped <= prefetch_pop;
      dequeued <= read_onehot;
      for (int b = 0; b < 8; b++) begin
        bank_cells[b] <= bank_cells[b] + 9'(popped[b]) - 9'(dequeued[b]);
      end
      cells_total <= cells_total + 12'(popped_count) - 12'(dequeued != '0);
    end
  end

  // A bank is preferred while it holds fewer cells than the average plus four
  // and its FIFO holds at least three pointers. A bank loses at most one
  // pointer a cycle, so it still has two when the registered choice is used.
  always_comb begin
    below_count = '0;
    for (int b = 0; b < 8; b++) begin
      below_average[b] = prefetch_count[b] >= 3'd3 && {bank_cells[b], 3'd0} < cells_total + 12'd32;
      below_count = below_count + 4'(below_average[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preferred <= '0;
      use_preferred <= 1'b0;
    end else begin
      preferred <= below_average;
      use_preferred <= below_count >= 4'd3;
    end
  end

  // Banks with pointers, searched from the pointer before the read bank is
  // known: the first two upwards for lane 0 and downwards for lane 1. The
  // read bank comes from the partition pins late in the cycle, so it only
  // moves a lane from its first bank to its second.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      available[b] = use_preferred ? preferred[b] : prefetch_count[b] != 3'd0;
      available_reversed[b] = use_preferred ? preferred[7 - b] : prefetch_count[7 - b] != 3'd0;
      read_onehot[b] = read_valid && read_bank == 3'(b);
    end
  end

  assign upward_first = first_from(available, rotation);
  assign upward_second = first_from(available & ~upward_first, rotation);
  assign downward_first_reversed = first_from(available_reversed, 3'd0 - rotation);
  assign downward_second_reversed = first_from(available_reversed & ~downward_first_reversed, 3'd0 - rotation);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      downward_first[b] = downward_first_reversed[7 - b];
      downward_second[b] = downward_second_reversed[7 - b];
    end
  end

  assign lane_bank[0] = (upward_first & read_onehot) != '0 ? upward_second : upward_first;
  assign lane_bank[1] = (downward_first & read_onehot) != '0 ? downward_second : downward_first;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_select[l] = lane_bank[l] & {8{lane_valid[l]}};
    end
  end

  assign prefetch_pop = lane_select[0] | lane_select[1];
  assign bank_write = prefetch_pop;
  assign bank_lane = lane_select[1];
  assign bank_word = prefetch_word;

  // popped pointers
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_ptr[l] = '0;
      for (int b = 0; b < 8; b++) begin
        if (lane_bank[l][b]) begin
          lane_ptr[l] = lane_ptr[l] | {3'(b), prefetch_word[b]};
        end
      end
    end
  end

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_resp_valid <= '0;
    end else begin
      wr_resp_valid[0] <= lane_valid[0] && !lane_port[0];
      wr_resp_valid[1] <= lane_valid[0] && lane_port[0];
      wr_resp_valid[2] <= lane_valid[1] && !lane_port[1];
      wr_resp_valid[3] <= lane_valid[1] && lane_port[1];
    end
  end

  always_ff @(posedge clk) begin
    wr_resp_ptr[0] <= lane_ptr[0];
    wr_resp_ptr[1] <= lane_ptr[0];
    wr_resp_ptr[2] <= lane_ptr[1];
    wr_resp_ptr[3] <= lane_ptr[1];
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

  // a promised request always finds its own bank
  lane_has_bank : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (!lane_valid[0] || (lane_bank[0] & ~read_onehot) != '0) && (!lane_valid[1] || (lane_bank[1] & ~read_onehot) != '0));

  lanes_apart : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(lane_valid[0] && lane_valid[1] && lane_bank[0] == lane_bank[1]));

endmodule
