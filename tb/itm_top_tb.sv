// Self-checking top-level testbench of the Leech-ITM slice
module itm_top_tb;

  import itm_tb_pkg::*;
  import itm_ref_model_pkg::*;

  localparam longint FAR = 64'h0fff_ffff_ffff_ffff;

  // clocks, resets and scan
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // MAC ports
  logic mac_valid [PORTS];
  logic [255:0] mac_data [PORTS];
  logic mac_sop [PORTS];
  logic mac_eop [PORTS];
  logic [3:0] mac_class [PORTS];
  logic [5:0] mac_bytes [PORTS];
  logic mac_ready [PORTS];
  logic div_start_out;

  // egress and ring
  logic egr_valid;
  logic [255:0] egr_data;
  logic [23:0] egr_meta;
  logic egr_credit;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  itm_top dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mac0_valid    (mac_valid[0]),
    .mac0_data     (mac_data[0]),
    .mac0_sop      (mac_sop[0]),
    .mac0_eop      (mac_eop[0]),
    .mac0_class    (mac_class[0]),
    .mac0_bytes    (mac_bytes[0]),
    .mac0_ready    (mac_ready[0]),
    .mac1_valid    (mac_valid[1]),
    .mac1_data     (mac_data[1]),
    .mac1_sop      (mac_sop[1]),
    .mac1_eop      (mac_eop[1]),
    .mac1_class    (mac_class[1]),
    .mac1_bytes    (mac_bytes[1]),
    .mac1_ready    (mac_ready[1]),
    .mac2_valid    (mac_valid[2]),
    .mac2_data     (mac_data[2]),
    .mac2_sop      (mac_sop[2]),
    .mac2_eop      (mac_eop[2]),
    .mac2_class    (mac_class[2]),
    .mac2_bytes    (mac_bytes[2]),
    .mac2_ready    (mac_ready[2]),
    .mac3_valid    (mac_valid[3]),
    .mac3_data     (mac_data[3]),
    .mac3_sop      (mac_sop[3]),
    .mac3_eop      (mac_eop[3]),
    .mac3_class    (mac_class[3]),
    .mac3_bytes    (mac_bytes[3]),
    .mac3_ready    (mac_ready[3]),
    .div_start_out (div_start_out),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_meta      (egr_meta),
    .egr_credit    (egr_credit),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  itm_ref_model model;
  string test_name;
  real period_ns;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit checks_on = 1'b0;

  // Clocks
  // clk_core alternates 555 ps and the rest of the period so that the 1 ps grid keeps the period exact.
  initial begin
    real high_ns;
    real ring_start_ns;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(period_ns - high_ns) clk_core = 1'b1;
        #(high_ns) clk_core = 1'b0;
      end
      begin
        ring_start_ns = 3.37 + $urandom_range(0, 999) / 1000.0;
        #(ring_start_ns);
        forever begin
          #4.0 clk_ring = 1'b1;
          #4.0 clk_ring = 1'b0;
        end
      end
    join_none
  end

  // MAC divider model, started from div_start_out like the slice's own copies
  logic mac_half = 1'b0;
  bit div_start_seen = 1'b0;

  always @(posedge clk_core) begin
    mac_half <= div_start_seen ? 1'b1 : ~mac_half;
  end

  // MAC generators and drivers
  bit gen_on [PORTS];
  int gen_load [PORTS];
  int gen_weight [PORTS][CLASSES];
  int gen_length_max [PORTS];
  int gen_jumbo_percent [PORTS];
  bit gen_full_cells [PORTS];
  int gen_inner_gap [PORTS];
  packet_t directed [PORTS][$];
  int unsigned next_uid = 1;

  packet_t current [PORTS];
  bit mac_abandon = 1'b0;
  bit current_on [PORTS];
  int current_index [PORTS];
  int gap_left [PORTS];
  bit apply_pending [PORTS];
  logic next_valid [PORTS];
  logic [255:0] next_data [PORTS];
  logic next_sop [PORTS];
  logic next_eop [PORTS];
  logic [3:0] next_class [PORTS];
  logic [5:0] next_bytes [PORTS];
  bit ready_now [PORTS];
  bit ready_before [PORTS];
  bit half_before = 1'b0;
  bit phase_known = 1'b0;
  bit took_next [PORTS];
  bit took_half_before [PORTS];
  bit rose_half_before [PORTS];
  longint transfers_port [PORTS];
  longint last_transfer_cycle [PORTS];
  int unsigned last_transfer_uid [PORTS];
  int last_transfer_index [PORTS];

  function automatic packet_t make_packet(int cls, int cells, int last_bytes);
    packet_t packet;
    packet.uid = next_uid;
    next_uid++;
    packet.cls = cls;
    packet.cells = cells;
    packet.last_bytes = last_bytes;
    packet.bad_index = -1;
    packet.bad_bytes = 0;
    packet.no_start = 1'b0;
    packet.no_end = 1'b0;
    packet.gap = 0;
    return packet;
  endfunction

  function automatic int pick_class(int port);
    int total;
    int draw;
    total = 0;
    for (int c = 0; c < CLASSES; c++) begin
      total += gen_weight[port][c];
    end
    if (total == 0) begin
      return 0;
    end
    draw = $urandom_range(total - 1, 0);
    for (int c = 0; c < CLASSES; c++) begin
      if (draw < gen_weight[port][c]) begin
        return c;
      end
      draw -= gen_weight[port][c];
    end
    return 0;
  endfunction

  // Mixed lengths: mostly short packets, some long ones and a few jumbo frames
  function automatic packet_t random_packet(int port);
    packet_t packet;
    int draw;
    int cells;
    int last_bytes;
    draw = $urandom_range(99, 0);
    if (draw < 40) begin
      cells = 1;
    end else if (draw < 65) begin
      cells = $urandom_range(4, 2);
    end else if (draw < 85) begin
      cells = $urandom_range(16, 5);
    end else if (draw < 100 - gen_jumbo_percent[port]) begin
      cells = $urandom_range(64, 17);
    end else begin
      cells = $urandom_range(282, 200);
    end
    if (cells > gen_length_max[port]) begin
      cells = $urandom_range(gen_length_max[port], 1);
    end
    last_bytes = gen_full_cells[port] ? 32 : $urandom_range(32, 1);
    packet = make_packet(pick_class(port), cells, last_bytes);
    if (gen_load[port] < 100) begin
      packet.gap = (cells * (100 - gen_load[port]) + $urandom_range(gen_load[port] - 1, 0)) / gen_load[port];
    end
    return packet;
  endfunction

  function automatic void present_cell(int port);
    packet_t packet;
    int index;
    packet = current[port];
    index = current_index[port];
    next_valid[port] = 1'b1;
    next_data[port] = cell_data(port, packet.uid, index);
    next_sop[port] = (index == 0) && !packet.no_start;
    next_eop[port] = (index == packet.cells - 1) && !packet.no_end;
    next_class[port] = (index == 0) ? packet.cls[3:0] : 4'($urandom);
    if (index == packet.bad_index) begin
      next_bytes[port] = packet.bad_bytes[5:0];
    end else if (index == packet.cells - 1 && !packet.no_end) begin
      next_bytes[port] = packet.last_bytes[5:0];
    end else begin
      next_bytes[port] = 6'd32;
    end
  endfunction

  function automatic void present_idle(int port);
    next_valid[port] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      next_data[port][32*k +: 32] = $urandom;
    end
    next_sop[port] = 1'($urandom);
    next_eop[port] = 1'($urandom);
    next_class[port] = 4'($urandom);
    next_bytes[port] = 6'($urandom);
  endfunction

  // At the clk_core negedge before a clk_half rising edge: the transfer, then the next cell.
  function automatic void mac_decide(int port);
    bit took;
    took = mac_valid[port] && ready_now[port];
    took_next[port] = took;
    if (took) begin
      if (checks_on) begin
        model.mac_cell(port, mac_sop[port], mac_eop[port], int'(mac_class[port]), int'(mac_bytes[port]),
                       current[port].uid, current_index[port], core_cycle);
      end
      transfers_port[port]++;
      last_transfer_cycle[port] = core_cycle;
      last_transfer_uid[port] = current[port].uid;
      last_transfer_index[port] = current_index[port];
      current_index[port]++;
      if (current_index[port] >= current[port].cells) begin
        current_on[port] = 1'b0;
      end else begin
        gap_left[port] = gen_inner_gap[port];
      end
    end
    if (mac_valid[port] && !took && !mac_abandon) begin
      apply_pending[port] = 1'b0;
      return;
    end
    if (!current_on[port]) begin
      if (directed[port].size() > 0) begin
        current[port] = directed[port].pop_front();
        current_on[port] = 1'b1;
      end else if (gen_on[port]) begin
        current[port] = random_packet(port);
        current_on[port] = 1'b1;
      end
      if (current_on[port]) begin
        current_index[port] = 0;
        gap_left[port] = current[port].gap;
      end
    end
    if (current_on[port] && gap_left[port] == 0) begin
      present_cell(port);
    end else begin
      if (gap_left[port] > 0) begin
        gap_left[port]--;
      end
      present_idle(port);
    end
    apply_pending[port] = 1'b1;
  endfunction

  function automatic void mac_apply(int port);
    if (!apply_pending[port]) begin
      return;
    end
    apply_pending[port] = 1'b0;
    mac_valid[port] = next_valid[port];
    mac_data[port] = next_data[port];
    mac_sop[port] = next_sop[port];
    mac_eop[port] = next_eop[port];
    mac_class[port] = next_class[port];
    mac_bytes[port] = next_bytes[port];
  endfunction

  function automatic bit port_idle(int port);
    return !current_on[port] && directed[port].size() == 0 && !mac_valid[port];
  endfunction

  // Scheduler model on egr_credit
  // Credits leave in order; a held credit waits at FAR until it is released.
  localparam int CREDIT_AUTO = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_SPACED = 2;
  int credit_mode = CREDIT_AUTO;
  int credit_delay_min = 1;
  int credit_delay_max = 4;
  int credit_spacing = 8;
  longint credit_due [$];
  longint credit_last_due = 0;
  bit credit_spurious = 1'b0;
  longint credits_given = 0;
  longint cells_seen = 0;
  int credit_limit_now = 24;
  int credit_limit_bound = 24;
  longint release_at = -1;
  int release_count = 0;

  function automatic longint next_due();
    longint due;
    if (credit_mode == CREDIT_HOLD) begin
      return FAR;
    end
    if (credit_mode == CREDIT_SPACED) begin
      due = core_cycle + credit_spacing;
      if (credit_last_due + credit_spacing > due) begin
        due = credit_last_due + credit_spacing;
      end
    end else begin
      due = core_cycle + $urandom_range(credit_delay_max, credit_delay_min);
      if (credit_last_due > due) begin
        due = credit_last_due;
      end
    end
    credit_last_due = due;
    return due;
  endfunction

  function automatic void credits_mode(int mode);
    credit_mode = mode;
    credit_last_due = core_cycle;
    foreach (credit_due[k]) begin
      if (credit_due[k] == FAR) begin
        credit_due[k] = next_due();
      end
    end
  endfunction

  function automatic void release_credits(int count);
    int left;
    left = count;
    foreach (credit_due[k]) begin
      if (left > 0 && credit_due[k] == FAR) begin
        credit_due[k] = core_cycle;
        left--;
      end
    end
  endfunction

  // Reset tracking
  bit core_pin_before = 1'b1;
  longint core_fall = -1000;
  longint core_rise = -1000;
  longint flush_at = -1;
  int div_pulses = 0;
  bit div_before = 1'b0;
  bit sched_active = 1'b0;
  bit ring_pin_before = 1'b1;
  longint ring_fall = -1000;
  longint ring_rise = -1000;
  bit ring_reset_done = 1'b0;
  bit ring_garbage = 1'b0;

  // Edge 0 of a core reset is the clk_core edge at which the top's synchronizer first reads rst_core_n low.
  bit core_pin_at_edge = 1'b1;
  bit core_pin_edge_before = 1'b1;
  longint core_edge_zero = -1000;

  always @(posedge clk_core) begin
    core_pin_at_edge = rst_core_n;
  end

  function automatic bit core_quiet();
    return checks_on && flush_at >= 0 && core_cycle >= flush_at && (!rst_core_n || core_cycle <= core_rise + 22);
  endfunction

  // Measurement window
  bit window_on = 1'b0;
  bit window_ready_rule = 1'b0;
  bit window_egress_rule = 1'b0;
  longint window_cycles = 0;
  longint window_in = 0;
  longint window_out = 0;
  longint window_ready_low = 0;
  longint window_bubbles = 0;
  longint window_first_low = -1;
  longint window_first_bubble = -1;
  longint window_port_cells [PORTS];
  longint window_port_bytes [PORTS];
  longint window_queue_bytes [QUEUES];
  longint window_port_queue_bytes [PORTS][QUEUES];
  longint egress_cells_total = 0;

  // Turns of one queue of one port: bytes of its cells at the egress between cells of the port's other queues
  bit turn_watch = 1'b0;
  int turn_port = 0;
  int turn_queue = 0;
  int turn_bytes = 0;
  int turn_run_bytes [$];

  // Cells and bytes of queues 0 and 1 of one port at the egress, until either has sent share_limit cells
  bit share_watch = 1'b0;
  int share_port = 0;
  int share_limit = 0;
  int share_cells [2];
  int share_bytes [2];

  // Turn order of queues 0 to 5 of every port by the rule of the interface (Dequeue loop), for rounds whose cells
  // are all in their queues before the first grant, so that a queue has a head-queue entry exactly while it holds
  // a cell not yet granted. Each port keeps its own turn and deficits, since a partition's turn depends only on
  // its own grants and not on how the top interleaves the ports.
  bit order_watch = 1'b0;
  bit order_failed = 1'b0;
  string order_what = "turn order";
  int order_turn [PORTS];
  int order_quantum [PORTS][6];
  int order_deficit [PORTS][6];
  int order_bytes [PORTS][6][64];
  int order_first [PORTS][6];
  int order_last [PORTS][6];
  int order_cells [PORTS];

  function automatic int order_left(int port, int queue);
    return order_last[port][queue] - order_first[port][queue];
  endfunction

  function automatic void order_add(int port, int queue, int bytes);
    order_bytes[port][queue][order_last[port][queue] % 64] = bytes;
    order_last[port][queue]++;
  endfunction

  function automatic int order_total();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < 6; q++) begin
        total += order_left(p, q);
      end
    end
    return total;
  endfunction

  // Quantum of a queue when its turn starts or passes it by, scaled by the queues of its port with a cell left
  function automatic int order_scaled(int port, int queue);
    int largest;
    int factor;
    largest = -1;
    for (int q = 0; q < 6; q++) begin
      if (order_left(port, q) > 0 && order_quantum[port][q] > largest) begin
        largest = order_quantum[port][q];
      end
    end
    if (largest <= 0) begin
      return 32;
    end
    if (order_quantum[port][queue] == 0) begin
      return 0;
    end
    factor = 1;
    while (largest * factor < 32) begin
      factor *= 2;
    end
    return order_quantum[port][queue] * factor > 255 ? 255 : order_quantum[port][queue] * factor;
  endfunction

  // Queue of a port whose cell is granted next: the turn stays while its deficit is above zero, and otherwise
  // moves on, every queue with a cell that it reaches taking its quantum, lap after lap
  longint order_laps = 0;   // turns that took more than one lap

  function automatic int order_next(int port);
    if (order_left(port, order_turn[port]) > 0 && order_deficit[port][order_turn[port]] > 0) begin
      return order_turn[port];
    end
    for (int lap = 0; lap < 64; lap++) begin
      for (int i = 1; i <= 6; i++) begin
        int q;
        q = (order_turn[port] + i) % 6;
        if (order_left(port, q) > 0) begin
          order_deficit[port][q] += order_scaled(port, q);
          if (order_deficit[port][q] > 0) begin
            order_turn[port] = q;
            order_laps += lap > 0;
            return q;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic void order_egress(int port, int queue, int bytes);
    int expected;
    if (order_failed) begin
      return;
    end
    expected = order_next(port);
    order_cells[port]++;
    if (expected != queue || order_left(port, queue) == 0 || order_bytes[port][queue][order_first[port][queue] % 64] != bytes) begin
      model.error($sformatf("drr %s: cell %0d of port %0d came from queue %0d with %0d bytes, expected queue %0d with %0d (deficits %0d %0d %0d %0d %0d %0d)",
                            order_what, order_cells[port], port, queue, bytes, expected,
                            order_left(port, queue) > 0 ? order_bytes[port][queue][order_first[port][queue] % 64] : -1,
                            order_deficit[port][0], order_deficit[port][1], order_deficit[port][2], order_deficit[port][3],
                            order_deficit[port][4], order_deficit[port][5]));
      order_failed = 1'b1;
      return;
    end
    order_deficit[port][queue] -= bytes;
    order_first[port][queue]++;
    if (order_left(port, queue) == 0 && order_deficit[port][queue] > 0) begin
      order_deficit[port][queue] = 0;
    end
  endfunction

  // Every core cycle, at the falling edge: sample, check, then drive.
  always @(negedge clk_core) begin
    bit half_rises;
    longint reset_edge;
    core_cycle++;
    foreach (ready_now[p]) begin
      ready_now[p] = mac_ready[p];
      if (!ready_now[p]) begin
        model.last_ready_low[p] = core_cycle;
      end
    end

    // resets
    if (!rst_core_n && core_pin_before) begin
      core_fall = core_cycle;
      flush_at = core_cycle + 10;
      credit_due.delete();
    end
    if (rst_core_n && !core_pin_before) begin
      core_rise = core_cycle;
      div_pulses = 0;
    end
    core_pin_before = rst_core_n;
    sched_active = rst_core_n && flush_at >= 0 && core_cycle > flush_at;

    // divider start and the MAC's copy of clk_half
    if (div_start_out) begin
      if (checks_on) begin
        if (div_before) begin
          model.error($sformatf("div_start_out high for more than one cycle at cycle %0d", core_cycle));
        end
        // the synchronizer sees a falling pin two or three cycles late
        if (!(core_rise > core_fall && core_cycle >= core_rise && core_cycle <= core_rise + 40) && !(core_cycle <= core_fall + 3)) begin
          model.error($sformatf("div_start_out pulse at cycle %0d outside the reset stretch", core_cycle));
        end
        phase_known = 1'b1;
      end
      div_pulses++;
    end
    div_before = div_start_out;
    div_start_seen = div_start_out;
    if (checks_on && core_cycle == core_rise + 41 && core_rise > core_fall && div_pulses != 1) begin
      model.error($sformatf("%0d div_start_out pulses after the core reset released at cycle %0d, expected one", div_pulses, core_rise));
    end
    half_rises = mac_half && !half_before;
    if (phase_known) begin
      foreach (ready_now[p]) begin
        if (ready_now[p] != ready_before[p] && !half_rises) begin
          model.error($sformatf("mac%0d_ready changed at cycle %0d, not on a rising edge of the MAC's clk_half", p, core_cycle));
        end
      end
    end
    half_before = mac_half;

    // A core reset lowers macN_ready at the first clk_half edge from its edge 4 on and no earlier, and from edge 10
    // the check of ready in reset below takes over. Otherwise ready falls only at the clk_half edge after one that
    // took a cell or at which it rose.
    if (!core_pin_at_edge && core_pin_edge_before) begin
      core_edge_zero = core_cycle;
    end
    core_pin_edge_before = core_pin_at_edge;
    reset_edge = core_cycle - core_edge_zero;
    if (checks_on && phase_known) begin
      foreach (ready_now[p]) begin
        if (half_rises && ready_before[p] && !ready_now[p] && reset_edge != 4 && reset_edge != 5 && !took_half_before[p]
            && !rose_half_before[p]) begin
          if (reset_edge >= 0 && reset_edge < 4) begin
            model.error($sformatf("mac%0d_ready fell at edge %0d of a core reset, before the first clk_half edge from edge 4",
                                  p, reset_edge));
          end else begin
            model.error($sformatf("mac%0d_ready fell at cycle %0d, after a clk_half edge that took no cell and did not raise it",
                                  p, core_cycle));
          end
        end
        if (((reset_edge == 4 && half_rises) || (reset_edge >= 5 && reset_edge <= 10)) && ready_now[p]) begin
          model.error($sformatf("mac%0d_ready high after edge %0d of a core reset, past the first clk_half edge from edge 4", p,
                                reset_edge));
        end
      end
    end
    if (half_rises) begin
      foreach (ready_now[p]) begin
        took_half_before[p] = took_next[p];
        rose_half_before[p] = ready_now[p] && !ready_before[p];
      end
    end

    // nothing moves while the core is in reset
    if (core_quiet()) begin
      foreach (ready_now[p]) begin
        if (ready_now[p]) begin
          model.error($sformatf("mac%0d_ready high at cycle %0d during the core reset", p, core_cycle));
        end
      end
      if (egr_valid) begin
        model.error($sformatf("egr_valid high at cycle %0d during the core reset", core_cycle));
      end
    end
    if (checks_on && core_cycle == core_rise + 60 && core_rise > core_fall) begin
      foreach (ready_now[p]) begin
        if (!ready_now[p]) begin
          model.error($sformatf("mac%0d_ready still low 60 cycles after the core reset released", p));
        end
      end
    end

    // egress monitor and scheduler
    if (egr_valid && checks_on && !core_quiet()) begin
      model.egress_cell(egr_data, egr_meta, core_cycle);
      egress_cells_total++;
      if (turn_watch && int'(egr_meta[1:0]) == turn_port) begin
        if (int'(egr_meta[4:2]) == turn_queue) begin
          turn_bytes += int'(egr_meta[13:8]);
        end else if (turn_bytes > 0) begin
          turn_run_bytes.push_back(turn_bytes);
          turn_bytes = 0;
        end
      end
      if (order_watch && egr_meta[4:2] < 3'd6) begin
        order_egress(int'(egr_meta[1:0]), int'(egr_meta[4:2]), int'(egr_meta[13:8]));
      end
      if (share_watch && int'(egr_meta[1:0]) == share_port && egr_meta[4:2] < 3'd2) begin
        share_cells[egr_meta[2]]++;
        share_bytes[egr_meta[2]] += int'(egr_meta[13:8]);
        if (share_cells[egr_meta[2]] == share_limit) begin
          share_watch = 1'b0;
        end
      end
      if (sched_active) begin
        cells_seen++;
        credit_due.push_back(next_due());
        if (cells_seen - credits_given > credit_limit_bound) begin
          model.error($sformatf("cycle %0d: %0d cells out and not credited, CREDIT_LIMIT %0d", core_cycle, cells_seen - credits_given,
                                credit_limit_bound));
        end
      end
    end
    if (core_cycle == flush_at) begin
      model.reset(core_cycle);
      cells_seen = 0;
      credits_given = 0;
      credit_limit_now = 24;
      credit_limit_bound = 24;
      checks_on = 1'b1;
    end

    // measurement window
    if (window_on) begin
      window_cycles++;
      if (egr_valid) begin
        window_out++;
        window_port_cells[egr_meta[1:0]]++;
        window_port_bytes[egr_meta[1:0]] += egr_meta[13:8];
        window_queue_bytes[egr_meta[4:2]] += egr_meta[13:8];
        window_port_queue_bytes[egr_meta[1:0]][egr_meta[4:2]] += egr_meta[13:8];
      end else begin
        window_bubbles++;
        if (window_first_bubble < 0) begin
          window_first_bubble = core_cycle;
        end
      end
      foreach (ready_now[p]) begin
        if (!ready_now[p]) begin
          window_ready_low++;
          if (window_first_low < 0) begin
            window_first_low = core_cycle;
          end
        end
      end
    end

    // MAC ports: decide before a clk_half rising edge, drive after it
    foreach (mac_valid[p]) begin
      if ((div_start_out || !mac_half) && !mac_half) begin
        if (window_on && mac_valid[p] && ready_now[p]) begin
          window_in++;
        end
        mac_decide(p);
      end else begin
        mac_apply(p);
      end
      ready_before[p] = ready_now[p];
    end

    // credits for the next edge
    egr_credit = 1'b0;
    if (!sched_active) begin
      credit_due.delete();
      credit_last_due = core_cycle;
    end else begin
      if (release_at >= 0 && core_cycle >= release_at) begin
        release_credits(release_count);
        release_at = -1;
      end
      if (credit_spurious) begin
        egr_credit = 1'b1;
        credit_spurious = 1'b0;
      end else if (credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
        egr_credit = 1'b1;
        void'(credit_due.pop_front());
        credits_given++;
      end
    end

    if (checks_on) begin
      model.tick(core_cycle);
    end
    if (model.errors > 40) begin
      $display("BENCH FAIL %0d errors, first: %s", model.errors, model.first_error);
      $finish;
    end
  end

  // Bank scoreboard
  // We count the cells in use in each data bank from the accesses that the
  // SRAM models see: a write is a cell allocated to the bank, and a read is a
  // dequeued cell, which the allocator counts as freed. The allocator's own
  // count cannot be read from here, so each bank choice is held to the
  // preference rule of the Leech-ITM specification (Write lanes and
  // allocation) applied to our count.
  localparam int BANKS = 8;
  localparam int BANK_HISTORY = 6;
  localparam int FRESH_LAST_WORD = 240;

  int bank_used [BANKS];
  int bank_last_word [BANKS];
  int bank_used_history [BANK_HISTORY][BANKS];
  int bank_total_history [BANK_HISTORY];
  longint bank_writes_seen [BANKS] = '{default: 0};
  longint bank_reads_seen [BANKS] = '{default: 0};
  longint bank_release = 0;
  int bank_clear_left = 0;
  bit bank_armed = 1'b0;

  function automatic void bank_clear();
    foreach (bank_used[b]) begin
      bank_used[b] = 0;
      bank_last_word[b] = -1;
    end
    foreach (bank_used_history[h, b]) begin
      bank_used_history[h][b] = 0;
    end
    foreach (bank_total_history[h]) begin
      bank_total_history[h] = 0;
    end
  endfunction

  // The allocator's choice counts the writes up to three edges and the reads
  // up to four edges before the write that it causes. A bank is judged only
  // when the rule gives the same answer at every state from two to six edges
  // back, with one more cell in the bank and two more in the buffer allowed
  // for.
  function automatic bit bank_surely_under(int bank);
    for (int h = 1; h <= 5; h++) begin
      if (8 * (bank_used_history[h][bank] + 1) >= bank_total_history[h] + 32) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit bank_surely_over(int bank);
    for (int h = 1; h <= 5; h++) begin
      if (8 * bank_used_history[h][bank] < bank_total_history[h] + 2 + 32) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // While a bank still has fresh cells, its prefetch FIFO is refilled in
  // every cycle that it has room, so it never holds fewer than three
  // pointers. A bank under the average plus four cells is then preferred,
  // and the lanes may pass it over only when it is the read bank. Up to six
  // fresh pointers can be in the FIFO or on their way to the bank beyond the
  // last word written, so we stop judging a bank well short of word 255.
  function automatic bit bank_surely_preferred(int bank);
    return bank_last_word[bank] <= FRESH_LAST_WORD && bank_surely_under(bank);
  endfunction

  // Two writes in one cycle come from the two lanes. One lane searched the
  // banks between them on one side, so that side holds no available bank
  // other than the read bank.
  function automatic int banks_passed_over(int first, int second, int read_bank);
    for (int step = 1; step < BANKS; step++) begin
      int bank;
      bank = (first + step) % BANKS;
      if (bank == second) begin
        return -1;
      end
      if (bank != read_bank && bank_surely_preferred(bank)) begin
        return bank;
      end
    end
    return -1;
  endfunction

  always @(negedge clk_core) begin
    bit written [BANKS];
    bit read [BANKS];
    int read_bank;
    int writes;
    int first_bank;
    int second_bank;
    int preferred;
    int skipped_up;
    int skipped_down;

    // accesses at the last rising edge
    read_bank = -1;
    writes = 0;
    first_bank = -1;
    second_bank = -1;
    foreach (written[b]) begin
      written[b] = data_writes[b] != bank_writes_seen[b];
      read[b] = data_reads[b] != bank_reads_seen[b];
      bank_writes_seen[b] = data_writes[b];
      bank_reads_seen[b] = data_reads[b];
      if (read[b]) begin
        read_bank = b;
      end
      if (written[b]) begin
        writes++;
        if (first_bank < 0) begin
          first_bank = b;
        end else begin
          second_bank = b;
        end
      end
    end

    // A core reset clears the allocator's counts and the fresh-cell counters.
    // The pin reaches the core two or three edges late, so the counts are
    // held clear a few cycles longer.
    if (!rst_core_n) begin
      bank_armed = 1'b1;
      bank_clear_left = 8;
    end
    if (!bank_armed || bank_clear_left > 0) begin
      bank_clear();
      if (bank_clear_left > 0) begin
        bank_clear_left--;
      end
      bank_release = core_cycle;
    end else begin
      if (data_banks_unnamed > 0) begin
        model.error($sformatf("%0d data bank models found no bank number in their instance path", data_banks_unnamed));
        data_banks_unnamed = 0;
      end

      // rule checks on the writes of this edge
      preferred = 0;
      for (int b = 0; b < BANKS; b++) begin
        preferred += int'(bank_surely_preferred(b));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (written[b] && preferred >= 3 && bank_surely_over(b)) begin
          model.error($sformatf("cycle %0d (%0d after the core reset): a cell went to data bank %0d with %0d of %0d cells in use, at or above the average plus four, while %0d banks were preferred",
                                core_cycle, core_cycle - bank_release, b, bank_used_history[1][b], bank_total_history[1], preferred));
        end
      end
      if (writes == 2) begin
        skipped_up = banks_passed_over(first_bank, second_bank, read_bank);
        skipped_down = banks_passed_over(second_bank, first_bank, read_bank);
        if (skipped_up >= 0 && skipped_down >= 0) begin
          model.error($sformatf("cycle %0d (%0d after the core reset): the lanes chose data banks %0d and %0d and passed over preferred banks %0d and %0d (%0d and %0d of %0d cells in use)",
                                core_cycle, core_cycle - bank_release, first_bank, second_bank, skipped_up, skipped_down,
                                bank_used_history[1][skipped_up], bank_used_history[1][skipped_down], bank_total_history[1]));
        end
      end

      // count
      foreach (bank_used[b]) begin
        if (written[b]) begin
          bank_used[b]++;
          if (data_write_word[b] > bank_last_word[b]) begin
            bank_last_word[b] = data_write_word[b];
          end
        end
        if (read[b]) begin
          bank_used[b]--;
        end
        if (bank_used[b] < 0 || bank_used[b] > 256) begin
          model.error($sformatf("cycle %0d: data bank %0d has %0d cells in use", core_cycle, b, bank_used[b]));
          bank_used[b] = bank_used[b] < 0 ? 0 : 256;
        end
      end
    end

    // history, newest first
    for (int h = BANK_HISTORY - 1; h > 0; h--) begin
      bank_used_history[h] = bank_used_history[h - 1];
      bank_total_history[h] = bank_total_history[h - 1];
    end
    bank_used_history[0] = bank_used;
    bank_total_history[0] = 0;
    foreach (bank_used[b]) begin
      bank_total_history[0] += bank_used[b];
    end
  end

  // Register ring host
  typedef struct {
    logic [47:0] frame;
    longint first;
  } ring_frame_t;
  logic [47:0] ring_tx_q [$];
  logic [47:0] ring_tx_frame;
  int ring_tx_pos = 0;
  int ring_tx_length = 6;
  longint ring_tx_first = 0;
  longint ring_tx_done = 0;
  longint ring_tx_next = 0;
  ring_frame_t ring_rx_q [$];
  logic [7:0] ring_rx_bytes [6];
  int ring_rx_count = 0;
  longint ring_rx_first = 0;
  bit ring_busy = 1'b0;

  always @(negedge clk_ring) begin
    ring_cycle++;
    if (!rst_ring_n && ring_pin_before) begin
      ring_fall = ring_cycle;
      ring_rx_count = 0;
      ring_tx_pos = 0;
      ring_tx_q.delete();
    end
    if (rst_ring_n && !ring_pin_before) begin
      ring_rise = ring_cycle;
      // The random pins of the start-up give pulses below the 4-cycle minimum, which leave
      // the ring in its power-up state, so frames are judged only after a full-length reset.
      if (ring_rise - ring_fall >= 3) begin
        ring_reset_done = 1'b1;
      end
    end
    ring_pin_before = rst_ring_n;
    if (checks_on && !rst_ring_n && ring_cycle >= ring_fall + 3 && ring_out_valid) begin
      model.error($sformatf("ring_out_valid high at ring cycle %0d during the ring reset", ring_cycle));
    end

    // responses
    if (ring_out_valid) begin
      if (ring_rx_count == 0) begin
        ring_rx_first = ring_cycle;
      end
      ring_rx_bytes[ring_rx_count] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 6) begin
        ring_frame_t response;
        response.frame = {ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2], ring_rx_bytes[3], ring_rx_bytes[4], ring_rx_bytes[5]};
        response.first = ring_rx_first;
        if (rst_ring_n && checks_on) begin
          ring_rx_q.push_back(response);
        end
        ring_rx_count = 0;
      end
    end else if (ring_rx_count != 0) begin
      if (checks_on && ring_reset_done && rst_ring_n && ring_cycle > ring_fall + 3) begin
        model.error($sformatf("ring response frame of %0d bytes at ring cycle %0d", ring_rx_count, ring_cycle));
      end
      ring_rx_count = 0;
    end

    // requests
    if (!rst_ring_n) begin
      ring_in_valid = ring_garbage ? 1'($urandom) : 1'b0;
      ring_in_data = 8'($urandom);
    end else if (ring_tx_pos > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_frame[47 - 8*ring_tx_pos -: 8];
      ring_tx_pos++;
      if (ring_tx_pos >= ring_tx_length) begin
        ring_tx_pos = 0;
        ring_tx_length = 6;
        ring_tx_done = ring_cycle;
        ring_tx_next = ring_cycle + 2;
      end
    end else if (ring_tx_q.size() > 0 && ring_cycle >= ring_tx_next) begin
      ring_tx_frame = ring_tx_q.pop_front();
      ring_tx_first = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_frame[47:40];
      ring_tx_pos = 1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  end

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic ring_send(int op, int node, int address, logic [31:0] data);
    logic [7:0] address_bits;
    address_bits = address[7:0];
    ring_tx_q.push_back({frame_head(op, node, 0), address_bits, data});
  endtask

  task automatic ring_wait_sent();
    @(negedge clk_ring);
    while (ring_tx_q.size() > 0 || ring_tx_pos != 0) begin
      @(negedge clk_ring);
    end
  endtask

  // Wait for the response to the request last sent; status is -1 when none came.
  task automatic ring_collect(int node, int address, output int status, output logic [31:0] read_data);
    longint sent;
    ring_frame_t response;
    ring_wait_sent();
    sent = ring_tx_done;
    while (ring_rx_q.size() == 0 && ring_cycle < sent + 100 && rst_ring_n) begin
      @(negedge clk_ring);
    end
    if (ring_rx_q.size() == 0) begin
      status = -1;
      read_data = 32'd0;
    end else begin
      response = ring_rx_q.pop_front();
      status = int'(response.frame[42:40]);
      read_data = response.frame[31:0];
      if (response.first - sent > 64) begin
        model.error($sformatf("ring response to node %0d address 0x%02h came %0d ring cycles after the request", node, address,
                              response.first - sent));
      end
      if (response.frame[39:32] != address[7:0]) begin
        model.error($sformatf("ring response to node %0d address 0x%02h carries address 0x%02h", node, address, response.frame[39:32]));
      end
    end
  endtask

  task automatic ring_access(int op, int node, int address, logic [31:0] data, output int status, output logic [31:0] read_data);
    while (ring_busy) begin
      @(negedge clk_ring);
    end
    ring_busy = 1'b1;
    ring_rx_q.delete();
    ring_send(op, node, address, data);
    ring_collect(node, address, status, read_data);
    ring_busy = 1'b0;
  endtask

  task automatic reg_read(int node, int address, output logic [31:0] value);
    int status;
    ring_access(OP_READ, node, address, 32'd0, status, value);
    if (status != STATUS_DONE) begin
      model.error($sformatf("ring read of node %0d address 0x%02h: status %0d", node, address, status));
    end
  endtask

  task automatic reg_write(int node, int address, logic [31:0] value);
    int status;
    logic [31:0] unused;
    ring_access(OP_WRITE, node, address, value, status, unused);
    if (status != STATUS_DONE) begin
      model.error($sformatf("ring write of node %0d address 0x%02h: status %0d", node, address, status));
    end
  endtask

  task automatic expect_reg(int node, int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(node, address, value);
    if ((value & mask) != (expected & mask)) begin
      model.error($sformatf("%s: node %0d address 0x%02h reads 0x%08h, expected 0x%08h", what, node, address, value & mask,
                            expected & mask));
    end
  endtask

  // Register writes that the model follows
  task automatic set_shift(int port, logic [31:0] value);
    reg_write(port + 1, REG_SHIFT, value);
    for (int q = 0; q < QUEUES; q++) begin
      model.shift[port][q] = int'(value[4*q +: 4]);
    end
  endtask

  task automatic set_class_map(int port, logic [31:0] low, logic [31:0] high);
    model.map_guard[port] = 1'b1;
    reg_write(port + 1, REG_CLASS_MAP_LO, low);
    reg_write(port + 1, REG_CLASS_MAP_HI, high);
    model.map_lo[port] = low;
    model.map_hi[port] = high;
    model.map_guard[port] = 1'b0;
  endtask

  task automatic set_max_cells(int port, int value);
    reg_write(port + 1, REG_MAX_PKT_CELLS, value);
    model.max_cells[port] = value;
  endtask

  task automatic set_credit_limit(int value);
    if (value > credit_limit_bound) begin
      credit_limit_bound = value;
    end
    reg_write(NODE_TOP, REG_CREDIT_LIMIT, value);
    wait_core(12);
    credit_limit_now = value;
    credit_limit_bound = value;
  endtask

  // Traffic set-up
  task automatic traffic(int port, int load, logic [15:0] classes, int length_max, int jumbo_percent);
    for (int c = 0; c < CLASSES; c++) begin
      gen_weight[port][c] = classes[c] ? 1 : 0;
    end
    gen_load[port] = load;
    gen_length_max[port] = length_max;
    gen_jumbo_percent[port] = jumbo_percent;
    gen_full_cells[port] = 1'b0;
    gen_inner_gap[port] = 0;
    gen_on[port] = 1'b1;
  endtask

  task automatic traffic_off();
    foreach (gen_on[p]) begin
      gen_on[p] = 1'b0;
    end
  endtask

  task automatic wait_ports_idle(int limit);
    int waited;
    waited = 0;
    while (!(port_idle(0) && port_idle(1) && port_idle(2) && port_idle(3)) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      model.error("MAC ports did not finish their packets");
    end
  endtask

  // Wait until a given number of cells is out and not credited back
  task automatic wait_outstanding(int count, int limit);
    int waited;
    waited = 0;
    while (cells_seen - credits_given != count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      model.error($sformatf("bench: %0d cells outstanding after %0d cycles, expected %0d", cells_seen - credits_given, limit, count));
    end
  endtask

  task automatic send(int port, packet_t packet);
    directed[port].push_back(packet);
  endtask

  // Stop the MACs, return every credit, and wait until the egress has been idle for a while.
  task automatic drain();
    int idle;
    int waited;
    traffic_off();
    wait_ports_idle(40000);
    credit_delay_min = 1;
    credit_delay_max = 4;
    credits_mode(CREDIT_AUTO);
    idle = 0;
    waited = 0;
    while (idle < 300 && waited < 40000) begin
      @(negedge clk_core);
      idle = egr_valid ? 0 : idle + 1;
      waited++;
    end
    if (waited >= 40000) begin
      model.error("the egress did not drain");
    end
  endtask

  function automatic logic [31:0] status_expected(int port);
    logic [31:0] value;
    value = 32'd0;
    value[8] = model.missing_start[port];
    for (int q = 0; q < QUEUES; q++) begin
      value[q] = model.failed[port][q];
    end
    return value;
  endfunction

  task automatic end_checks(int free_expected);
    int in_use;
    model.final_check();
    in_use = 0;
    foreach (bank_used[b]) begin
      in_use += bank_used[b];
    end
    if (in_use != CELLS - free_expected) begin
      model.error($sformatf("%0d cells in use over the data banks after the drain, expected %0d", in_use, CELLS - free_expected));
    end
    expect_reg(NODE_TOP, REG_FREE_COUNT, free_expected, 32'hffff_ffff, "FREE_COUNT after the drain");
    expect_reg(NODE_TOP, REG_OUTSTANDING, 0, 32'hffff_ffff, "OUTSTANDING after the drain");
    expect_reg(NODE_TOP, REG_LIST_STATUS, 0, 32'hffff_ffff, "LIST_STATUS after the drain");
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(p + 1, REG_STATUS, status_expected(p), model.missing_start_known[p] ? 32'hffff_ffff : 32'h0000_00ff,
                 $sformatf("STATUS of port %0d", p));
    end
  endtask

  function automatic longint event_count(int port, int queue, int event_select);
    case (event_select)
      EVENT_ENQ_CELLS: return model.served_cells[port][queue];
      EVENT_DROP_CELLS: return model.offered_cells[port][queue] - model.served_cells[port][queue];
      EVENT_DEQ_CELLS: return model.served_cells[port][queue];
      EVENT_ENQ_BYTES: return model.served_bytes[port][queue];
      EVENT_DROP_BYTES: return model.offered_bytes[port][queue] - model.served_bytes[port][queue];
      EVENT_DEQ_BYTES: return model.served_bytes[port][queue];
      default: return 0;
    endcase
  endfunction

  // After a drain the counters of a queue follow from what went in and what came out.
  task automatic check_counters(int port, int queue, logic [31:0] select, int counters);
    logic [31:0] value;
    int event_select;
    for (int k = 0; k < counters; k++) begin
      event_select = int'(select[3*k +: 3]);
      reg_read(port + 1, REG_COUNT + 8*queue + k, value);
      if (longint'(value) != (event_count(port, queue, event_select) & 64'hffff_ffff)) begin
        model.error($sformatf("COUNT_%0d_%0d of port %0d (event %0d) reads %0d, expected %0d", queue, k, port, event_select,
                              value, event_count(port, queue, event_select)));
      end
    end
  endtask

  // Counters present per queue: addresses beyond the last answer with status 3.
  task automatic find_counters(output int counters);
    int status;
    logic [31:0] value;
    counters = 0;
    for (int k = 0; k < 8; k++) begin
      ring_access(OP_READ, 1, REG_COUNT + k, 0, status, value);
      if (status == STATUS_DONE && counters == k) begin
        counters = k + 1;
      end else if (status != STATUS_NO_SUCH && !(status == STATUS_DONE && counters == k + 1)) begin
        model.error($sformatf("COUNT_0_%0d: status %0d", k, status));
      end
    end
    if (counters < 2 || counters > 6) begin
      model.error($sformatf("%0d statistics counters per queue, the specification allows 2 to 6", counters));
      counters = 2;
    end
  endtask

  // Each port's counters start at another event, so the four ports together count all six.
  function automatic logic [31:0] rotated_select(int port, int counters, int offset);
    logic [31:0] select;
    select = STAT_SELECT_RESET;
    for (int k = 0; k < counters; k++) begin
      select[3*k +: 3] = 3'((k + 2 * port + offset) % 6);
    end
    return select & 32'h0003_ffff;
  endfunction

  // Every counter of every queue and port, after a drain
  task automatic check_all_counters(logic [31:0] select [PORTS], int counters);
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        check_counters(p, q, select[p], counters);
      end
    end
  endtask

  task automatic window_start();
    window_cycles = 0;
    window_in = 0;
    window_out = 0;
    window_ready_low = 0;
    window_bubbles = 0;
    window_first_low = -1;
    window_first_bubble = -1;
    foreach (window_port_cells[p]) begin
      window_port_cells[p] = 0;
      window_port_bytes[p] = 0;
    end
    foreach (window_queue_bytes[q]) begin
      window_queue_bytes[q] = 0;
    end
    foreach (window_port_queue_bytes[p, q]) begin
      window_port_queue_bytes[p][q] = 0;
    end
    window_on = 1'b1;
  endtask

  task automatic window_stop();
    window_on = 1'b0;
    $display("NOTE window of %0d cycles: %0d cells in, %0d out, %0d port-cycles with ready low (first at %0d), %0d bubbles (first at %0d)",
             window_cycles, window_in, window_out, window_ready_low, window_first_low, window_bubbles, window_first_bubble);
    if (window_ready_rule && window_ready_low > 0) begin
      model.error($sformatf("macN_ready low in %0d port-cycles of a steady-state window, first at cycle %0d", window_ready_low,
                            window_first_low));
    end
    if (window_egress_rule && window_bubbles > 0) begin
      model.error($sformatf("%0d egress bubbles with backlogged ports and credits available, first at cycle %0d", window_bubbles,
                            window_first_bubble));
    end
    window_ready_rule = 1'b0;
    window_egress_rule = 1'b0;
  endtask

  // Resets
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(cycles);
    rst_core_n = 1'b1;
  endtask

  // The pin falls at a falling edge and rises 1 ns after a rising edge, so exactly `cycles` rising edges see it low.
  task automatic ring_reset(int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    wait_ring(cycles - 1);
    @(posedge clk_ring);
    #1.0ns;
    rst_ring_n = 1'b1;
  endtask

  // A read whose first byte is sampled at the first rising edge after the ring reset ends
  task automatic ring_reset_then_read(int cycles, int node, int address, logic [31:0] expected, string what);
    int status;
    logic [31:0] value;
    while (ring_busy) begin
      @(negedge clk_ring);
    end
    ring_busy = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    wait_ring(1);
    ring_rx_q.delete();
    ring_send(OP_READ, node, address, 0);
    wait_ring(cycles - 2);
    @(posedge clk_ring);
    #1.0ns;
    rst_ring_n = 1'b1;
    ring_collect(node, address, status, value);
    ring_busy = 1'b0;
    if (status != STATUS_DONE || value != expected) begin
      model.error($sformatf("%s: node %0d address 0x%02h gives status %0d and 0x%08h, expected 0x%08h", what, node, address, status, value,
                            expected));
    end
  endtask

  // The sampling block sees a pin change at the next negedge at the latest.
  task automatic wait_core_ready();
    wait_core(2);
    while (!rst_core_n || core_cycle < core_rise + 62) begin
      @(negedge clk_core);
    end
  endtask

  // The ring reset is synchronized in the top, so the first access goes a few ring cycles after the pin rises.
  localparam int RING_SETTLE = 4;

  task automatic wait_ring_ready();
    wait_ring(2);
    while (!rst_ring_n || ring_cycle < ring_rise + RING_SETTLE) begin
      @(negedge clk_ring);
    end
  endtask

  // Random pins, then both resets at their minimum length
  task automatic start_up(int core_cycles, int ring_cycles);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    foreach (mac_valid[p]) begin
      gen_on[p] = 1'b0;
      current_on[p] = 1'b0;
      apply_pending[p] = 1'b0;
      transfers_port[p] = 0;
      gen_load[p] = 100;
      gen_length_max[p] = 282;
      gen_jumbo_percent[p] = 0;
      gen_full_cells[p] = 1'b0;
      gen_inner_gap[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        gen_weight[p][c] = 1;
      end
    end
    repeat (24) begin
      @(negedge clk_core);
      foreach (mac_valid[p]) begin
        present_idle(p);
        next_valid[p] = 1'($urandom);
        apply_pending[p] = 1'b1;
        mac_apply(p);
      end
      egr_credit = 1'($urandom);
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
      rst_core_n = 1'($urandom_range(7, 0) != 0);
      rst_ring_n = 1'($urandom_range(7, 0) != 0);
    end
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    foreach (mac_valid[p]) begin
      present_idle(p);
      apply_pending[p] = 1'b1;
      mac_apply(p);
    end
    wait_core(4);
    fork
      core_reset(core_cycles);
      ring_reset(ring_cycles);
    join
    wait_core_ready();
    wait_ring_ready();
  endtask


  // Report
  task automatic report();
    wait_core(20);
    $display("NOTE %s: %0d cells out, %0d packets dropped and %0d cut short as judged by the model", test_name, egress_cells_total,
             model.drops_seen, model.truncations_seen);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", model.errors, model.first_error);
    end
    $finish;
  endtask

  function automatic logic [15:0] class_bit(int cls);
    logic [15:0] bits;
    bits = 16'd0;
    bits[cls] = 1'b1;
    return bits;
  endfunction

  task automatic check_latency(int port, int queue, int limit, string what);
    if (model.latency_max[port][queue] > limit) begin
      model.error($sformatf("%s: port %0d queue %0d cells waited up to %0d cycles", what, port, queue, model.latency_max[port][queue]));
    end
  endtask

  task automatic check_strict_wait(int port, string what);
    $display("NOTE %s: port %0d queue 7 cells waited up to %0d cycles, %0d beyond %0d cycles a cell ahead (%0d behind %0d)",
             what, port, model.latency_max[port][QUEUES - 1], model.strict_overrun[port], PORTS, model.strict_overrun_wait[port],
             model.strict_overrun_ahead[port]);
    if (model.out_cells[port][QUEUES - 1] == 0) begin
      model.error($sformatf("%s: no cell of port %0d queue 7 left the egress", what, port));
    end
    if (model.strict_overrun[port] > model.strict_hold) begin
      model.error($sformatf("%s: port %0d queue 7 cell waited %0d cycles behind %0d cells of its queue, %0d beyond %0d cycles a cell (at most %0d)",
                            what, port, model.strict_overrun_wait[port], model.strict_overrun_ahead[port], model.strict_overrun[port],
                            PORTS, model.strict_hold));
    end
  endtask

  // The workload again from a core reset, with its traffic drawn from its own seed
  task automatic seeded_workload(int seed);
    // Put the slice in reset first, since it would take the random cells that start_up presents.
    core_reset(8);
    void'($urandom(seed));
    start_up(8, 4);
    model.threshold_check = 1'b1;
    model.strict_check = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 100, 16'hffff, 282, 5);
    end
    wait_core(1500);
    window_ready_rule = 1'b1;
    window_egress_rule = 1'b1;
    window_start();
    wait_core(4000);
    window_stop();
    drain();
    model.final_check();
  endtask

  // Sustained workload: all four ports at line rate, every class, mixed lengths
  task automatic test_workload();
    logic [31:0] select [PORTS];
    int counters;
    start_up(8, 4);
    model.threshold_check = 1'b1;
    model.strict_check = 1'b1;
    find_counters(counters);
    for (int p = 0; p < PORTS; p++) begin
      select[p] = rotated_select(p, counters, 0);
      reg_write(p + 1, REG_STAT_SELECT, select[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 100, 16'hffff, 282, 5);
    end
    wait_core(1500);
    window_ready_rule = 1'b1;
    window_egress_rule = 1'b1;
    window_start();
    wait_core(4000);
    window_stop();
    $display("FIGURE ingress_cells_per_kcycle %0d", window_in * 1000 / window_cycles);
    $display("FIGURE egress_cells_per_kcycle %0d", window_out * 1000 / window_cycles);
    $display("NOTE workload: %0d truncated packets, %0d dropped packets seen so far", model.truncations_seen, model.drops_seen);
    drain();
    model.final_check();
    check_all_counters(select, counters);
    end_checks(CELLS);
    report();
  endtask

  // One class per port: not oversubscribed, so nothing may be dropped and the egress keeps up
  task automatic test_one_class();
    int classes [PORTS];
    start_up(8, 4);
    model.threshold_check = 1'b1;
    model.strict_check = 1'b1;
    model.no_drops = 1'b1;

    // two single-class ports at line rate, refills of one queue overlapping
    traffic(0, 100, class_bit(0), 282, 5);
    traffic(1, 100, class_bit(14), 282, 5);
    wait_core(500);
    window_ready_rule = 1'b1;
    window_start();
    wait_core(3000);
    window_stop();
    check_latency(0, 0, 150, "two ports at line rate");
    check_latency(1, 7, 150, "two ports at line rate");
    traffic_off();
    wait_ports_idle(2000);
    wait_core(300);

    traffic(2, 100, class_bit(5), 282, 5);
    traffic(3, 100, class_bit(9), 282, 5);
    wait_core(300);
    window_ready_rule = 1'b1;
    window_start();
    wait_core(2000);
    window_stop();
    check_latency(2, 2, 150, "two ports at line rate");
    check_latency(3, 4, 150, "two ports at line rate");
    traffic_off();
    wait_ports_idle(2000);
    wait_core(300);

    // four ports just under half rate, one class each
    model.clear_egress_totals();
    classes = '{3, 7, 11, 12};
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 45, class_bit(classes[p]), 282, 2);
    end
    wait_core(3000);
    traffic_off();
    wait_ports_idle(2000);
    wait_core(300);
    for (int p = 0; p < PORTS; p++) begin
      check_latency(p, model.queue_of(p, classes[p]), 1500, "four ports just under half rate");
    end

    // four ports at line rate, one class each: oversubscribed, equal port shares
    model.no_drops = 1'b0;
    classes = '{0, 6, 8, 10};
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 100, class_bit(classes[p]), 282, 5);
    end
    wait_core(1500);
    window_egress_rule = 1'b1;
    window_start();
    wait_core(3000);
    window_stop();
    for (int p = 0; p < PORTS; p++) begin
      if (window_port_cells[p] * 100 < window_out * 21 || window_port_cells[p] * 100 > window_out * 29) begin
        model.error($sformatf("one class per port at line rate: port %0d got %0d of %0d egress cells", p, window_port_cells[p], window_out));
      end
    end
    drain();
    end_checks(CELLS);
    report();
  endtask

  // Queue 7 on one port and queue 6 on two others, every port at line rate. Queue 7 takes every other cycle,
  // and the cycles between go to the two queue-6 ports, which must share them about equally. Their own
  // round-robin order alternates them, so only cycles where a candidate is missing can tip the split, and each
  // must get at least 45% of them.
  task automatic strict_low_pair(int high_port, int low_first, int low_second);
    longint pair;
    traffic(high_port, 100, class_bit(14), 16, 0);
    traffic(low_first, 100, class_bit(12), 16, 0);
    traffic(low_second, 100, class_bit(12), 16, 0);
    gen_full_cells[high_port] = 1'b1;
    gen_full_cells[low_first] = 1'b1;
    gen_full_cells[low_second] = 1'b1;
    wait_core(1000);
    window_egress_rule = 1'b1;
    window_start();
    wait_core(4000);
    window_stop();
    pair = window_port_cells[low_first] + window_port_cells[low_second];
    $display("NOTE strict: port %0d at queue 7 took %0d cells, ports %0d and %0d at queue 6 took %0d and %0d", high_port,
             window_port_cells[high_port], low_first, low_second, window_port_cells[low_first], window_port_cells[low_second]);
    if (window_port_cells[low_first] * 100 < pair * 45 || window_port_cells[low_second] * 100 < pair * 45) begin
      model.error($sformatf("port %0d at queue 7: ports %0d and %0d at queue 6 took %0d and %0d cells, expected about equal",
                            high_port, low_first, low_second, window_port_cells[low_first], window_port_cells[low_second]));
    end
    drain();
  endtask

  // Strict priority on every port
  task automatic test_strict();
    packet_t packet;
    int classes [3];
    start_up(8, 4);
    model.threshold_check = 1'b1;
    model.strict_check = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 100, 16'hffff, 64, 0);
      for (int c = 0; c < 12; c++) begin
        gen_weight[p][c] = 5;
      end
      for (int c = 12; c < 16; c++) begin
        gen_weight[p][c] = 35;
      end
    end
    wait_core(5000);
    for (int p = 0; p < PORTS; p++) begin
      check_latency(p, 7, 200, "queue 7 under strict-priority load");
      check_strict_wait(p, "queue 7 under strict-priority load");
    end
    traffic_off();
    wait_ports_idle(4000);
    wait_core(3000);

    // one port with a backlog in queues 7, 6 and 0
    credits_mode(CREDIT_HOLD);
    classes = '{14, 12, 0};
    for (int k = 0; k < 60; k++) begin
      packet = make_packet(classes[$urandom_range(2, 0)], $urandom_range(6, 1), $urandom_range(32, 1));
      send(0, packet);
    end
    wait_ports_idle(4000);
    wait_core(200);
    credits_mode(CREDIT_AUTO);
    wait_core(800);
    drain();

    // queue 6 beside queue 7 of another port, both ways round
    strict_low_pair(0, 1, 2);
    strict_low_pair(3, 0, 1);
    end_checks(CELLS);
    report();
  endtask

  // Resets alone and together, mid-traffic, at their minimum lengths, and during ring transfers
  task automatic test_resets();
    int status;
    int invalid_ops [2] = '{0, 3};
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    longint start;
    int latency;
    int counters;
    logic [31:0] select [PORTS];
    start_up(4, 4);
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 70, 16'hffff, 64, 0);
    end
    wait_core(1500);

    // core reset alone, with a ring access under way
    fork
      core_reset(4);
      begin
        ring_access(OP_READ, NODE_TOP, REG_FREE_COUNT, 0, status, value);
        if (status != STATUS_DONE && status != STATUS_IN_RESET) begin
          model.error($sformatf("ring read across a core reset: status %0d", status));
        end
      end
    join
    while (core_cycle < core_rise + 27) begin
      @(negedge clk_core);
    end
    expect_reg(1, REG_CLASS_MAP_LO, CLASS_MAP_LO_RESET, 32'hffff_ffff, "first ring access after a core reset");
    wait_core(1500);

    // ring reset alone, with a frame in flight
    ring_send(OP_READ, 3, REG_QUANTUM, 0);
    wait_ring(3);
    ring_reset(4);
    wait_ring(80);
    if (ring_rx_q.size() != 0) begin
      model.error("a response came for a ring frame lost in the ring reset");
    end
    ring_rx_q.delete();
    ring_reset_then_read(4, 3, REG_QUANTUM, QUANTUM_RESET, "first ring access after a ring reset");
    wait_core(1000);

    // both together
    fork
      core_reset(4);
      ring_reset(4);
    join
    wait_core_ready();
    fork
      core_reset(4);
      ring_reset_then_read(8, 2, REG_SHIFT, SHIFT_RESET, "first ring access after both resets");
    join
    wait_core_ready();
    wait_core(1000);

    // a long core reset: accesses to core registers complete with status 2
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(30);
    ring_access(OP_READ, NODE_TOP, REG_FREE_COUNT, 0, status, value);
    if (status != STATUS_IN_RESET) begin
      model.error($sformatf("ring read of the top during a core reset: status %0d, expected 2", status));
    end
    ring_access(OP_WRITE, 2, REG_SHIFT, 32'h2222_2222, status, value);
    if (status != STATUS_IN_RESET) begin
      model.error($sformatf("ring write of port 1 during a core reset: status %0d, expected 2", status));
    end
    ring_access(OP_READ, 4, REG_QLEN, 0, status, value);
    if (status != STATUS_IN_RESET) begin
      model.error($sformatf("ring read of port 3 during a core reset: status %0d, expected 2", status));
    end
    // operations 0 and 3 reach no register, so they are answered with status 3 in a core reset too
    for (int node = 0; node <= PORTS; node++) begin
      foreach (invalid_ops[k]) begin
        ring_access(invalid_ops[k], node, REG_SHIFT, 0, status, value);
        if (status != STATUS_NO_SUCH) begin
          model.error($sformatf("operation %0d to node %0d during a core reset: status %0d, expected 3", invalid_ops[k], node, status));
        end
      end
    end
    rst_core_n = 1'b1;
    wait_core_ready();
    expect_reg(2, REG_SHIFT, SHIFT_RESET, 32'hffff_ffff, "SHIFT written during a core reset");

    // resets in each cycle of a ring transfer
    traffic_off();
    wait_ports_idle(2000);
    start = ring_cycle;
    reg_write(2, REG_QUANTUM, 32'h1111_1111);
    latency = int'(ring_cycle - start);
    previous = 32'h1111_1111;
    for (int k = 0; k <= latency; k++) begin
      written = 32'h0101_0101 * (k + 2);
      ring_send(OP_WRITE, 2, REG_QUANTUM, written);
      wait_ring(k + 1);
      ring_reset(4);
      wait_ring_ready();
      wait_ring(70);
      reg_read(2, REG_QUANTUM, value);
      if (value != previous && value != written) begin
        model.error($sformatf("ring reset %0d cycles into a write: QUANTUM reads 0x%08h, expected 0x%08h or 0x%08h", k, value, previous,
                              written));
      end
      previous = value;
    end
    for (int k = 0; k <= latency * 2; k++) begin
      written = 32'h0201_0201 * (k + 2);
      while (ring_busy) begin
        @(negedge clk_ring);
      end
      ring_busy = 1'b1;
      ring_rx_q.delete();
      ring_send(OP_WRITE, 2, REG_QUANTUM, written);
      while (!(ring_tx_pos != 0)) begin
        @(negedge clk_core);
      end
      wait_core(4 * k);
      core_reset(4);
      start = ring_cycle;
      while (ring_rx_q.size() == 0 && ring_cycle < start + 100) begin
        @(negedge clk_ring);
      end
      status = -1;
      if (ring_rx_q.size() > 0) begin
        status = int'(ring_rx_q[0].frame[42:40]);
      end
      ring_rx_q.delete();
      ring_busy = 1'b0;
      if (status != STATUS_DONE && status != STATUS_IN_RESET && status != STATUS_TIMEOUT) begin
        model.error($sformatf("core reset %0d cycles into a ring write: status %0d", 4 * k, status));
      end
      wait_core_ready();
      reg_read(2, REG_QUANTUM, value);
      if (value != QUANTUM_RESET && !(value == written && status == STATUS_DONE)) begin
        model.error($sformatf("core reset %0d cycles into a ring write (status %0d): QUANTUM reads 0x%08h", 4 * k, status, value));
      end
    end
    // A core reset in mid-traffic, with the MACs reset alongside, then exact counts of the traffic after it
    find_counters(counters);
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 50, 16'hffff, 32, 0);
    end
    wait_core(800);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    traffic_off();
    mac_abandon = 1'b1;
    foreach (current_on[p]) begin
      current_on[p] = 1'b0;
      directed[p].delete();
    end
    wait_core(4);
    rst_core_n = 1'b1;
    wait_core(4);
    mac_abandon = 1'b0;
    wait_core_ready();
    for (int p = 0; p < PORTS; p++) begin
      select[p] = rotated_select(p, counters, 1);
      reg_write(p + 1, REG_STAT_SELECT, select[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 50, 16'hffff, 32, 0);
    end
    wait_core(1000);
    drain();
    model.final_check();
    check_all_counters(select, counters);
    end_checks(CELLS);
    report();
  endtask

  // A core reset at every offset into a ring write, on the nodes that the resets run leaves out. A write that
  // completes with status 2 changes no register. Once a reset has given status 2, the node held the request
  // before every reset that begins 16 steps (64 core cycles) later: the node can see the core in reset until
  // the 4-cycle pin, the 24-cycle stretch, the reset and core-ready registers on clk_qtr and two synchronizers
  // have passed, under 64 cycles in all. Such a write never takes effect after the reset, so QUANTUM must read
  // its reset value.
  task automatic test_handshake();
    int nodes [3];
    int status;
    int first_in_reset;
    int last_in_reset;
    logic [31:0] value;
    logic [31:0] written;
    longint start;
    start_up(8, 4);
    nodes = '{1, 3, 4};
    foreach (nodes[n]) begin
      first_in_reset = -1;
      last_in_reset = -1;
      for (int k = 0; k <= 44; k++) begin
        written = 32'h0102_0304 * (k + 2);
        while (ring_busy) begin
          @(negedge clk_ring);
        end
        ring_busy = 1'b1;
        ring_rx_q.delete();
        ring_send(OP_WRITE, nodes[n], REG_QUANTUM, written);
        while (!(ring_tx_pos != 0)) begin
          @(negedge clk_core);
        end
        wait_core(4 * k);
        core_reset(4);
        start = ring_cycle;
        while (ring_rx_q.size() == 0 && ring_cycle < start + 100) begin
          @(negedge clk_ring);
        end
        status = -1;
        if (ring_rx_q.size() > 0) begin
          status = int'(ring_rx_q[0].frame[42:40]);
        end
        ring_rx_q.delete();
        ring_busy = 1'b0;
        wait_core_ready();
        reg_read(nodes[n], REG_QUANTUM, value);
        if (status == STATUS_IN_RESET && first_in_reset < 0) begin
          first_in_reset = k;
        end
        if (status != STATUS_DONE && status != STATUS_IN_RESET && status != STATUS_TIMEOUT) begin
          model.error($sformatf("node %0d: core reset %0d cycles into a ring write: status %0d", nodes[n], 4 * k, status));
        end
        if (value != QUANTUM_RESET && !(value == written && status == STATUS_DONE)) begin
          model.error($sformatf("node %0d: core reset %0d cycles into a ring write (status %0d): QUANTUM reads 0x%08h", nodes[n], 4 * k,
                                status, value));
        end
        // Status 2 at step j means the node took the frame at least two clk_ring cycles after the core reset had
        // reached clk_qtr. A reset up to three steps (13 ns) later therefore still began before the node took the
        // frame, so the write arrived during the reset and must change no register.
        if (last_in_reset >= 0 && k <= last_in_reset + 3 && value != QUANTUM_RESET) begin
          model.error($sformatf("node %0d: a write that arrived during a core reset %0d cycles into it took effect (status %0d, QUANTUM 0x%08h)",
                                nodes[n], 4 * k, status, value));
        end
        if (status == STATUS_IN_RESET) begin
          last_in_reset = k;
        end
        if (first_in_reset >= 0 && k >= first_in_reset + 16 && value != QUANTUM_RESET) begin
          model.error($sformatf("node %0d: a write held before a core reset %0d cycles into it took effect after the reset (status %0d, QUANTUM 0x%08h)",
                                nodes[n], 4 * k, status, value));
        end
      end
      if (first_in_reset < 0 || first_in_reset + 16 > 44) begin
        model.error($sformatf("bench: no core reset fell inside a ring write to node %0d", nodes[n]));
      end
    end
    end_checks(CELLS);
    report();
  endtask

  // The free count reaches admission a few clk_half cycles late, and each of those cycles can let in one cell.
  localparam int FREE_LAG_CELLS = 4;

  // Framing faults (DR-7, DR-18)
  task automatic test_framing();
    packet_t packet;
    packet_t long_packet;
    logic [31:0] value;
    logic [31:0] map;
    int lowest;
    int lengths [8];
    int shifts [QUEUES];
    logic [31:0] shift_word;
    int held;
    int expected;
    int cls;
    start_up(8, 4);
    model.threshold_check = 1'b1;
    model.strict_check = 1'b1;

    // port 0: a short packet limit and every framing fault
    set_max_cells(0, 24);
    send(0, make_packet(0, 10, 7));
    send(0, make_packet(1, 60, 32));
    send(0, make_packet(2, 3, 12));
    packet = make_packet(3, 5, 32);
    packet.no_end = 1'b1;
    send(0, packet);
    send(0, make_packet(4, 4, 9));
    packet = make_packet(5, 3, 20);
    packet.no_start = 1'b1;
    send(0, packet);
    send(0, make_packet(6, 2, 32));
    packet = make_packet(7, 6, 32);
    packet.bad_index = 2;
    packet.bad_bytes = 0;
    send(0, packet);
    packet = make_packet(8, 4, 32);
    packet.bad_index = 0;
    packet.bad_bytes = 40;
    send(0, packet);
    packet = make_packet(9, 8, 32);
    packet.bad_index = 3;
    packet.bad_bytes = 20;
    send(0, packet);
    packet = make_packet(10, 5, 32);
    packet.bad_index = 4;
    packet.bad_bytes = 0;
    send(0, packet);
    send(0, make_packet(11, 1, 1));
    send(0, make_packet(12, 282, 5));
    send(0, make_packet(13, 24, 32));
    send(0, make_packet(14, 25, 32));
    send(0, make_packet(15, 2, 3));
    wait_ports_idle(4000);
    wait_core(400);

    // port 1: a class map write lands in mid-packet
    gen_inner_gap[1] = 3;
    long_packet = make_packet(6, 282, 32);
    send(1, long_packet);
    while (!(last_transfer_uid[1] == long_packet.uid && last_transfer_index[1] >= 8)) begin
      @(negedge clk_core);
    end
    map = set_map_queue(CLASS_MAP_LO_RESET, 6, 5);
    set_class_map(1, map, CLASS_MAP_HI_RESET);
    if (!(current_on[1] && current[1].uid == long_packet.uid)) begin
      model.error("bench: the class map write did not land in mid-packet");
    end
    wait_ports_idle(4000);
    gen_inner_gap[1] = 0;
    send(1, make_packet(6, 3, 32));
    send(1, make_packet(6, 40, 32));
    wait_ports_idle(4000);
    wait_core(400);
    set_max_cells(0, 288);

    // every port: a short packet limit, with idle cycles between the cells of a packet
    lengths = '{5, 6, 7, 8, 13, 1, 2, 11};
    for (int p = 0; p < PORTS; p++) begin
      set_max_cells(p, 6);
      gen_inner_gap[p] = (p % 2 == 0) ? 1 : 3;
      foreach (lengths[k]) begin
        send(p, make_packet((3 * k + p) % 12, lengths[k], 32));
      end
    end
    wait_ports_idle(6000);
    wait_core(400);
    for (int p = 0; p < PORTS; p++) begin
      set_max_cells(p, 288);
      gen_inner_gap[p] = 0;
    end

    // Each queue of port 0 its own SHIFT. With nothing granted, each queue in turn is offered more cells than
    // it may take, and its length settles where it meets the free count shifted by that queue's SHIFT.
    shifts = '{3, 5, 4, 6, 2, 7, 8, 1};
    shift_word = 32'd0;
    foreach (shifts[q]) begin
      shift_word[4*q +: 4] = 4'(shifts[q]);
    end
    set_shift(0, shift_word);
    set_credit_limit(0);
    held = 0;
    for (int q = 0; q < QUEUES; q++) begin
      expected = 0;
      while (expected < ((CELLS - held - expected) >> shifts[q])) begin
        expected++;
      end
      cls = 0;
      while (model.queue_of(0, cls) != q) begin
        cls++;
      end
      repeat (expected + 12) begin
        send(0, make_packet(cls, 1, 32));
      end
      wait_ports_idle(4000);
      wait_core(100);
      reg_read(1, REG_QLEN + q, value);
      $display("NOTE framing: queue %0d with SHIFT %0d holds %0d cells, threshold reached at %0d", q, shifts[q], value, expected);
      if (int'(value) < expected || int'(value) > expected + FREE_LAG_CELLS) begin
        model.error($sformatf("port 0 queue %0d with SHIFT %0d holds %0d cells with %0d in other queues, expected %0d", q, shifts[q],
                              value, held, expected));
      end
      held += int'(value);
    end
    set_credit_limit(24);
    drain();
    set_shift(0, SHIFT_RESET);

    // jumbo frames over the threshold on every port, and a stream that lost its end
    packet = make_packet(4, 1500, 32);
    packet.no_end = 1'b1;
    send(2, packet);
    send(2, make_packet(9, 2, 32));
    // Line-rate jumbo frames alone settle into dropping every other frame whole, so shorter packets vary the start points.
    traffic(0, 100, class_bit(0) | class_bit(1), 282, 50);
    traffic(1, 100, class_bit(5), 282, 50);
    traffic(2, 100, class_bit(8) | class_bit(4), 282, 50);
    traffic(3, 100, class_bit(10), 282, 50);
    wait_core(2500);
    window_ready_rule = 1'b1;
    window_start();
    lowest = CELLS;
    repeat (12) begin
      reg_read(NODE_TOP, REG_FREE_COUNT, value);
      if (int'(value) < lowest) begin
        lowest = int'(value);
      end
      if (value == 0) begin
        model.error("FREE_COUNT reached zero under jumbo frames");
      end
    end
    window_stop();
    $display("NOTE framing: lowest FREE_COUNT %0d under jumbo frames, %0d truncated packets", lowest, model.truncations_seen);
    drain();
    end_checks(CELLS);
    if (model.truncations_seen + model.drops_seen == 0) begin
      model.error("jumbo frames on every port never reached the admission threshold");
    end
    report();
  endtask

  // A link word fails parity (DR-16)
  task automatic test_parity();
    logic [31:0] value;
    logic [31:0] list_status;
    int failed_port;
    bit list_failed;
    longint lost_cells;
    packet_t packet;
    start_up(8, 4);
    model.strict_check = 1'b1;
    set_shift(0, 32'h1111_0111);
    set_shift(1, 32'h1111_0111);
    credits_mode(CREDIT_HOLD);
    for (int k = 0; k < 65; k++) begin
      send(0, make_packet(6, 10, 32));
      send(1, make_packet(7, 10, 32));
    end
    wait_ports_idle(4000);
    wait_core(200);

    // the flipped word is read when its cell leaves, while the buffer holds about 1300 cells
    link_flip_bank = 5;
    link_flip_word = 120;
    link_flip_armed = 1'b1;
    model.parity_watch[0][3] = 1'b1;
    model.parity_watch[1][3] = 1'b1;
    credits_mode(CREDIT_AUTO);
    traffic(2, 60, 16'h0fff, 16, 0);
    traffic(3, 60, 16'h0fff, 16, 0);
    wait_core(3500);
    drain();
    if (link_flip_armed) begin
      model.error("parity: the armed link word was never read");
      link_flip_armed = 1'b0;
    end
    model.final_check();
    reg_read(NODE_TOP, REG_LIST_STATUS, list_status);
    failed_port = -1;
    for (int p = 0; p < 2; p++) begin
      if (model.failed[p][3]) begin
        failed_port = p;
      end
    end
    if (failed_port >= 0) begin
      lost_cells = model.lost[failed_port][3];
      $display("NOTE parity: port %0d queue 3 failed with %0d cells lost", failed_port, lost_cells);
      expect_reg(failed_port + 1, REG_LOST_CELLS, 32'(lost_cells), 32'hffff_ffff, "LOST_CELLS of the failed queue");
      for (int p = 0; p < PORTS; p++) begin
        expect_reg(p + 1, REG_STATUS, status_expected(p), 32'hffff_ffff, $sformatf("STATUS of port %0d after the parity error", p));
      end
      expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS - 32'(lost_cells), 32'hffff_ffff, "FREE_COUNT with a failed queue");
      if (list_status != 0) begin
        model.error($sformatf("LIST_STATUS 0x%02h after a parity error in a queue", list_status));
      end

      // a failed queue drops every later cell, the rest keeps working
      for (int k = 0; k < 3; k++) begin
        send(failed_port, make_packet(6 + failed_port, 4, 32));
        send(1 - failed_port, make_packet(0, 4, 32));
      end
      wait_ports_idle(2000);
      drain();
      model.final_check();
    end else if (list_status != 0) begin
      $display("NOTE parity: free list of banks 0x%02h abandoned", list_status);
      if (list_status != 32'h20) begin
        model.error($sformatf("LIST_STATUS 0x%02h, the flipped word was in bank 5", list_status));
      end
      for (int p = 0; p < PORTS; p++) begin
        expect_reg(p + 1, REG_STATUS, status_expected(p), 32'hffff_ffff, $sformatf("STATUS of port %0d", p));
      end
    end else begin
      model.error("parity: the flipped link word failed no queue and abandoned no free list");
    end

    // a core reset clears the failure
    core_reset(4);
    wait_core_ready();
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(p + 1, REG_STATUS, 0, 32'hffff_ffff, "STATUS after the core reset");
      expect_reg(p + 1, REG_LOST_CELLS, 0, 32'hffff_ffff, "LOST_CELLS after the core reset");
    end
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS, 32'hffff_ffff, "FREE_COUNT after the core reset");
    expect_reg(NODE_TOP, REG_LIST_STATUS, 0, 32'hffff_ffff, "LIST_STATUS after the core reset");
    model.no_drops = 1'b1;
    for (int k = 0; k < 5; k++) begin
      send(0, make_packet(6, 5, 32));
      send(1, make_packet(7, 5, 32));
    end
    drain();
    end_checks(CELLS);

    // A free-list read fails parity. The first fill uses up the fresh cells and its drain puts every cell but
    // the prefetched ones on its bank's list. With CREDIT_LIMIT at 0 nothing is granted, so during the next fill
    // the only link reads are list reads, and they walk each list from its head.
    model.no_drops = 1'b0;
    // The model does not know how many cells the abandoned list takes, so drops are allowed a list's worth early.
    model.free_margin += 256;
    for (int p = 0; p < PORTS; p++) begin
      set_shift(p, 32'h0000_0000);
    end
    set_credit_limit(0);
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 100, 16'hffff, 8, 0);
    end
    wait_core(2000);
    set_credit_limit(24);
    drain();
    model.final_check();
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS, 32'hffff_ffff, "FREE_COUNT after the first fill");
    set_credit_limit(0);
    list_failed = 1'b0;
    for (int round = 0; round < 4 && !list_failed; round++) begin
      link_flip_bank = 5;
      link_flip_word = 128;
      link_flip_armed = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        traffic(p, 100, 16'hffff, 8, 0);
      end
      wait_core(2000);
      list_failed = !link_flip_armed;
      // The word was prefetched or last on the list, so it was allocated without a list read. The flip is
      // disarmed before the drain, whose refill reads would otherwise find it, and the fill is repeated.
      if (!list_failed) begin
        link_flip_armed = 1'b0;
        set_credit_limit(24);
        drain();
        model.final_check();
        set_credit_limit(0);
      end
    end
    if (!list_failed) begin
      model.error("parity: the armed free-list word was never read in four fills");
    end
    expect_reg(NODE_TOP, REG_LIST_STATUS, 32'h20, 32'hffff_ffff, "LIST_STATUS after a list read failed parity in bank 5");
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(p + 1, REG_STATUS, status_expected(p), 32'hffff_ffff, $sformatf("STATUS of port %0d after a list read failed", p));
    end
    set_credit_limit(24);
    drain();
    model.final_check();
    reg_read(NODE_TOP, REG_FREE_COUNT, value);
    lost_cells = CELLS - longint'(value);
    $display("NOTE parity: free list of bank 5 abandoned with %0d cells", lost_cells);
    if (lost_cells < 1 || lost_cells > 255) begin
      model.error($sformatf("FREE_COUNT %0d after bank 5's list was abandoned, expected 1 to 255 cells fewer than %0d", value, CELLS));
    end

    // the abandoned cells stay lost until a core reset, and the slice keeps working
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 60, 16'hffff, 16, 0);
    end
    wait_core(3000);
    drain();
    model.final_check();
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS - 32'(lost_cells), 32'hffff_ffff, "FREE_COUNT after more traffic with a list abandoned");
    expect_reg(NODE_TOP, REG_LIST_STATUS, 32'h20, 32'hffff_ffff, "LIST_STATUS after more traffic");
    core_reset(4);
    wait_core_ready();
    model.free_margin -= 256;
    expect_reg(NODE_TOP, REG_LIST_STATUS, 0, 32'hffff_ffff, "LIST_STATUS after the core reset");
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS, 32'hffff_ffff, "FREE_COUNT after the core reset");
    model.no_drops = 1'b1;
    for (int k = 0; k < 5; k++) begin
      send(2, make_packet(3, 5, 32));
      send(3, make_packet(12, 5, 32));
    end
    drain();
    end_checks(CELLS);
    report();
  endtask

  // Credits (DR-17)
  task automatic test_credits();
    int limits [6];
    longint previous;
    logic [31:0] value;
    start_up(8, 4);
    model.strict_check = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 40, 16'hffff, 64, 0);
    end
    wait_core(1000);

    // the limit changed under traffic
    limits = '{6, 40, 1, 63, 0, 24};
    foreach (limits[k]) begin
      set_credit_limit(limits[k]);
      previous = egress_cells_total;
      wait_core(800);
      if (limits[k] == 0 && egress_cells_total != previous) begin
        model.error($sformatf("%0d cells left with CREDIT_LIMIT 0", egress_cells_total - previous));
      end
    end

    // credits exhausted
    credits_mode(CREDIT_HOLD);
    wait_core(400);
    if (cells_seen - credits_given != credit_limit_now) begin
      model.error($sformatf("credits withheld: %0d cells outstanding, CREDIT_LIMIT %0d", cells_seen - credits_given, credit_limit_now));
    end
    expect_reg(NODE_TOP, REG_OUTSTANDING, credit_limit_now, 32'hffff_ffff, "OUTSTANDING with credits withheld");
    credits_mode(CREDIT_AUTO);
    wait_core(600);

    // a core reset with credits outstanding
    credits_mode(CREDIT_HOLD);
    wait_core(300);
    core_reset(4);
    wait_core_ready();
    wait_core(600);
    if (cells_seen != credit_limit_now || credits_given != 0) begin
      model.error($sformatf("after a reset with credits outstanding: %0d cells out with credits withheld, expected %0d", cells_seen,
                            credit_limit_now));
    end
    expect_reg(NODE_TOP, REG_OUTSTANDING, credit_limit_now, 32'hffff_ffff, "OUTSTANDING after the reset");
    credits_mode(CREDIT_AUTO);
    wait_core(600);

    // a credit with nothing outstanding
    traffic_off();
    wait_ports_idle(4000);
    drain();
    expect_reg(NODE_TOP, REG_OUTSTANDING, 0, 32'hffff_ffff, "OUTSTANDING when idle");
    reg_write(NODE_TOP, REG_CREDIT_ERRORS, 0);
    expect_reg(NODE_TOP, REG_CREDIT_ERRORS, 0, 32'hffff_ffff, "CREDIT_ERRORS after a clear");
    credit_spurious = 1'b1;
    wait_core(20);
    expect_reg(NODE_TOP, REG_CREDIT_ERRORS, 1, 32'hffff_ffff, "CREDIT_ERRORS after a stray credit");
    expect_reg(NODE_TOP, REG_OUTSTANDING, 0, 32'hffff_ffff, "OUTSTANDING after a stray credit");
    reg_write(NODE_TOP, REG_CREDIT_ERRORS, 32'h1234_5678);
    expect_reg(NODE_TOP, REG_CREDIT_ERRORS, 0, 32'hffff_ffff, "CREDIT_ERRORS cleared by a write");
    for (int k = 1; k <= 13; k++) begin
      credit_spurious = 1'b1;
      wait_core(3 + k % 4);
    end
    wait_core(20);
    expect_reg(NODE_TOP, REG_CREDIT_ERRORS, 13, 32'hffff_ffff, "CREDIT_ERRORS after 13 stray credits");
    expect_reg(NODE_TOP, REG_OUTSTANDING, 0, 32'hffff_ffff, "OUTSTANDING after 13 stray credits");
    reg_write(NODE_TOP, REG_CREDIT_ERRORS, 0);

    // the count did not go below zero: exactly the limit leaves with credits withheld
    reg_write(NODE_TOP, REG_EGRESS_CELLS, 0);
    previous = egress_cells_total;
    credits_mode(CREDIT_HOLD);
    previous = cells_seen - credits_given;
    for (int k = 0; k < 8; k++) begin
      send(k % 4, make_packet(k, 5, 32));
    end
    wait_ports_idle(2000);
    wait_core(200);
    if (cells_seen - credits_given != credit_limit_now) begin
      model.error($sformatf("after a stray credit: %0d cells outstanding with credits withheld, expected %0d",
                            cells_seen - credits_given, credit_limit_now));
    end
    credits_mode(CREDIT_AUTO);
    drain();
    expect_reg(NODE_TOP, REG_EGRESS_CELLS, 40, 32'hffff_ffff, "EGRESS_CELLS after 40 cells");
    end_checks(CELLS);
    report();
  endtask

  // Traffic seeds of the workloads after the bank runs. From the mutant check's start (run seed 1, all ones) each of
  // them lowers macN_ready when bit 0 of the allocator's count of bank 6 is inverted, which the workload's own
  // traffic does not.
  localparam int BANK_SEEDS [2] = '{12, 44};

  // Free pointers in few banks and long runs of dequeues (DR-3, DR-10), then the workload at two more seeds (DR-24)
  task automatic test_banks();
    logic [31:0] value;
    start_up(8, 4);
    for (int p = 0; p < PORTS; p++) begin
      set_shift(p, 32'h0000_0000);
    end
    credits_mode(CREDIT_HOLD);
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 100, 16'hffff, 8, 0);
    end
    wait_core(2500);
    reg_read(NODE_TOP, REG_FREE_COUNT, value);
    $display("NOTE banks: FREE_COUNT %0d with the buffer full", value);
    credit_spacing = 6;
    credits_mode(CREDIT_SPACED);
    wait_core(3000);
    credits_mode(CREDIT_AUTO);
    wait_core(1500);
    credits_mode(CREDIT_HOLD);
    wait_core(800);
    traffic_off();
    credits_mode(CREDIT_AUTO);
    drain();
    model.final_check();
    for (int q = 0; q < QUEUES; q++) begin
      expect_reg(1, REG_QLEN + q, 0, 32'hffff_ffff, "QLEN after the drain");
    end
    foreach (BANK_SEEDS[s]) begin
      seeded_workload(BANK_SEEDS[s]);
    end
    end_checks(CELLS);
    report();
  endtask

  // A one-cell queue meets an enqueue response at every offset around its grant (DR-6)
  task automatic test_race();
    packet_t first;
    packet_t second;
    start_up(8, 4);
    model.no_drops = 1'b1;
    set_credit_limit(1);
    for (int p = 0; p < PORTS; p++) begin
      for (int offset = 0; offset < 24; offset++) begin
        credits_mode(CREDIT_HOLD);
        send((p + 1) % PORTS, make_packet(0, 1, 32));
        wait_core(60);
        first = make_packet(2, 1, 32);
        send(p, first);
        wait_core(50);
        second = make_packet(2, 1, 32);
        send(p, second);
        while (!(last_transfer_uid[p] == second.uid)) begin
          @(negedge clk_core);
        end
        release_count = 1;
        release_at = last_transfer_cycle[p] + offset;
        wait_core(80);
        credits_mode(CREDIT_AUTO);
        wait_core(40);
        if (model.pending_cells(p, 1) != 0) begin
          model.error($sformatf("port %0d: a cell of the one-cell queue was lost with the credit at offset %0d", p, offset));
        end
      end
    end
    set_credit_limit(24);
    for (int p = 0; p < PORTS; p++) begin
      for (int spacing = 0; spacing < 10; spacing++) begin
        send(p, make_packet(2, 1, 32));
        second = make_packet(2, 1, 32);
        second.gap = spacing;
        send(p, second);
        wait_ports_idle(500);
        wait_core(40);
      end
    end
    drain();
    end_checks(CELLS);
    report();
  endtask

  // Every register kind on every node, counters with each event select (DR-15)
  task automatic test_ring();
    int status;
    int counters;
    logic [31:0] value;
    logic [31:0] select;
    logic [31:0] select_mask;
    int base;
    int ports [4];
    int queues [4];
    int classes [4];
    longint first;
    start_up(8, 4);
    model.no_drops = 1'b1;

    // statistics counters present
    find_counters(counters);
    $display("NOTE ring: %0d counters per queue", counters);
    select_mask = 32'h0003_ffff;

    // reset values
    expect_reg(NODE_TOP, REG_PORT_QUANTUM, PORT_QUANTUM_RESET, 32'hffff_ffff, "reset value");
    expect_reg(NODE_TOP, REG_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 32'hffff_ffff, "reset value");
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS, 32'hffff_ffff, "reset value");
    for (int address = REG_LIST_STATUS; address <= REG_RING_STATUS; address++) begin
      expect_reg(NODE_TOP, address, 0, 32'hffff_ffff, "reset value");
    end
    for (int node = 1; node <= PORTS; node++) begin
      expect_reg(node, REG_CLASS_MAP_LO, CLASS_MAP_LO_RESET, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_CLASS_MAP_HI, CLASS_MAP_HI_RESET, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_SHIFT, SHIFT_RESET, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_QUANTUM, QUANTUM_RESET, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_QUANTUM_HI, QUANTUM_HI_RESET, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_MAX_PKT_CELLS, MAX_PKT_CELLS_RESET, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_STAT_SELECT, STAT_SELECT_RESET, select_mask, "reset value");
      expect_reg(node, REG_STATUS, 0, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_LOST_CELLS, 0, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_QLEN + node + 2, 0, 32'hffff_ffff, "reset value");
      expect_reg(node, REG_COUNT + 8 * (node + 1) + counters - 1, 0, 32'hffff_ffff, "reset value");
    end

    // Read-write registers, written upwards with odd values and then downwards back to their resets, and
    // read back in full after each pass, so a write that also lands on another register shows.
    for (int node = 1; node <= PORTS; node++) begin
      logic [31:0] written [7];
      logic [31:0] kept [7];
      logic [31:0] reset_values [7];
      written = '{32'hff12_3456 ^ node, 32'h00fe_dcba ^ (node << 4), 32'hba98_7654, 32'h0180_ff7f ^ node, 32'hdead_beef ^ node,
                  32'h0001_2345 + node, 32'h0003_5ac1};
      kept = '{32'h00ff_ffff, 32'h00ff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_ffff, 32'h0000_01ff, select_mask};
      reset_values = '{CLASS_MAP_LO_RESET, CLASS_MAP_HI_RESET, SHIFT_RESET, QUANTUM_RESET, QUANTUM_HI_RESET, MAX_PKT_CELLS_RESET,
                       STAT_SELECT_RESET};
      for (int address = REG_CLASS_MAP_LO; address <= REG_STAT_SELECT; address++) begin
        reg_write(node, address, written[address]);
      end
      for (int address = REG_CLASS_MAP_LO; address <= REG_STAT_SELECT; address++) begin
        expect_reg(node, address, written[address] & kept[address], address == REG_STAT_SELECT ? select_mask : 32'hffff_ffff,
                   "register written upwards");
      end
      for (int address = REG_STAT_SELECT; address >= REG_CLASS_MAP_LO; address--) begin
        reg_write(node, address, reset_values[address]);
      end
      for (int address = REG_CLASS_MAP_LO; address <= REG_STAT_SELECT; address++) begin
        expect_reg(node, address, reset_values[address], address == REG_STAT_SELECT ? select_mask : 32'hffff_ffff,
                   "register written downwards");
      end
    end
    reg_write(NODE_TOP, REG_PORT_QUANTUM, 32'h1122_3344);
    expect_reg(NODE_TOP, REG_PORT_QUANTUM, 32'h1122_3344, 32'hffff_ffff, "PORT_QUANTUM written");
    reg_write(NODE_TOP, REG_PORT_QUANTUM, PORT_QUANTUM_RESET);
    reg_write(NODE_TOP, REG_CREDIT_LIMIT, 32'hffff_ffc5);
    expect_reg(NODE_TOP, REG_CREDIT_LIMIT, 32'h0000_0005, 32'hffff_ffff, "CREDIT_LIMIT written");
    set_credit_limit(24);

    // read-only registers ignore writes
    ring_access(OP_WRITE, 1, REG_STATUS, 32'hffff_ffff, status, value);
    ring_access(OP_WRITE, 2, REG_LOST_CELLS, 32'hffff_ffff, status, value);
    ring_access(OP_WRITE, 3, REG_QLEN + 3, 32'hffff_ffff, status, value);
    ring_access(OP_WRITE, NODE_TOP, REG_FREE_COUNT, 32'h0000_0001, status, value);
    ring_access(OP_WRITE, NODE_TOP, REG_OUTSTANDING, 32'h0000_0011, status, value);
    ring_access(OP_WRITE, NODE_TOP, REG_LIST_STATUS, 32'h0000_00ff, status, value);
    expect_reg(1, REG_STATUS, 0, 32'hffff_ffff, "STATUS after a write");
    expect_reg(2, REG_LOST_CELLS, 0, 32'hffff_ffff, "LOST_CELLS after a write");
    expect_reg(3, REG_QLEN + 3, 0, 32'hffff_ffff, "QLEN3 after a write");
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS, 32'hffff_ffff, "FREE_COUNT after a write");
    expect_reg(NODE_TOP, REG_OUTSTANDING, 0, 32'hffff_ffff, "OUTSTANDING after a write");
    expect_reg(NODE_TOP, REG_LIST_STATUS, 0, 32'hffff_ffff, "LIST_STATUS after a write");

    // no such register, node or operation
    ring_access(OP_READ, 1, 'h09, 0, status, value);
    if (status != STATUS_NO_SUCH) model.error($sformatf("read of partition address 0x09: status %0d", status));
    ring_access(OP_READ, 2, 'h3f, 0, status, value);
    if (status != STATUS_NO_SUCH) model.error($sformatf("read of partition address 0x3f: status %0d", status));
    ring_access(OP_READ, NODE_TOP, 'h08, 0, status, value);
    if (status != STATUS_NO_SUCH) model.error($sformatf("read of top address 0x08: status %0d", status));
    ring_access(OP_READ, 5, 'h00, 0, status, value);
    if (status != STATUS_NO_SUCH) model.error($sformatf("read of node 5: status %0d", status));
    ring_access(OP_READ, 7, 'h00, 0, status, value);
    if (status != STATUS_NO_SUCH) model.error($sformatf("read of node 7: status %0d", status));
    ring_access(0, 1, 'h00, 0, status, value);
    if (status != STATUS_NO_SUCH) model.error($sformatf("operation 0: status %0d", status));
    ring_access(3, NODE_TOP, 'h00, 0, status, value);
    if (status != STATUS_NO_SUCH) model.error($sformatf("operation 3: status %0d", status));

    // queue length, free count and outstanding cells with cells held
    set_credit_limit(0);
    send(1, make_packet(4, 10, 32));
    wait_ports_idle(500);
    wait_core(100);
    expect_reg(2, REG_QLEN + 2, 10, 32'hffff_ffff, "QLEN2 with 10 cells held");
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS - 10, 32'hffff_ffff, "FREE_COUNT with 10 cells held");
    expect_reg(NODE_TOP, REG_OUTSTANDING, 0, 32'hffff_ffff, "OUTSTANDING with CREDIT_LIMIT 0");
    set_credit_limit(24);
    wait_core(200);
    expect_reg(2, REG_QLEN + 2, 0, 32'hffff_ffff, "QLEN2 after the cells left");
    expect_reg(NODE_TOP, REG_FREE_COUNT, CELLS, 32'hffff_ffff, "FREE_COUNT after the cells left");
    expect_reg(NODE_TOP, REG_EGRESS_CELLS, 10, 32'hffff_ffff, "EGRESS_CELLS after 10 cells");
    reg_write(NODE_TOP, REG_EGRESS_CELLS, 32'hffff_ffff);
    expect_reg(NODE_TOP, REG_EGRESS_CELLS, 0, 32'hffff_ffff, "EGRESS_CELLS cleared by a write");

    // counters with every event select; a short packet limit gives exact drops
    model.no_drops = 1'b0;
    ports = '{0, 1, 2, 3};
    queues = '{1, 2, 5, 4};
    classes = '{2, 5, 11, 8};
    foreach (ports[n]) begin
      set_max_cells(ports[n], 2);
      base = 0;
      while (base < 6) begin
        select = 32'd0;
        for (int k = 0; k < counters; k++) begin
          select[3*k +: 3] = 3'((base + k) % 6);
        end
        reg_write(ports[n] + 1, REG_STAT_SELECT, select);
        for (int k = 0; k < counters; k++) begin
          reg_write(ports[n] + 1, REG_COUNT + 8 * queues[n] + k, 32'hffff_ffff);
        end
        model.clear_stats(ports[n], queues[n]);
        for (int k = 0; k < 6; k++) begin
          send(ports[n], make_packet(classes[n], 5, 17));
        end
        wait_ports_idle(1000);
        wait_core(200);
        check_counters(ports[n], queues[n], select, counters);
        base += counters;
      end

      // selects 6 and 7 count nothing
      select = 32'd0;
      for (int k = 0; k < counters; k++) begin
        select[3*k +: 3] = 3'(6 + (k + n) % 2);
      end
      reg_write(ports[n] + 1, REG_STAT_SELECT, select);
      for (int k = 0; k < counters; k++) begin
        reg_write(ports[n] + 1, REG_COUNT + 8 * queues[n] + k, 32'hffff_ffff);
      end
      model.clear_stats(ports[n], queues[n]);
      for (int k = 0; k < 6; k++) begin
        send(ports[n], make_packet(classes[n], 5, 17));
      end
      wait_ports_idle(1000);
      wait_core(200);
      check_counters(ports[n], queues[n], select, counters);
      reg_write(ports[n] + 1, REG_COUNT + 8 * queues[n], 0);
      expect_reg(ports[n] + 1, REG_COUNT + 8 * queues[n], 0, 32'hffff_ffff, "counter cleared by a write");
      set_max_cells(ports[n], 288);
      reg_write(ports[n] + 1, REG_STAT_SELECT, STAT_SELECT_RESET);
    end

    // a request while another is outstanding is discarded and counted
    while (ring_busy) begin
      @(negedge clk_ring);
    end
    ring_busy = 1'b1;
    ring_rx_q.delete();
    ring_send(OP_READ, 4, REG_SHIFT, 0);
    ring_send(OP_READ, NODE_TOP, REG_CREDIT_LIMIT, 0);
    ring_wait_sent();
    wait_ring(150);
    if (ring_rx_q.size() != 1) begin
      model.error($sformatf("two requests in a row gave %0d responses, expected one", ring_rx_q.size()));
    end else if (ring_rx_q[0].frame[39:32] != REG_SHIFT || ring_rx_q[0].frame[31:0] != SHIFT_RESET) begin
      model.error($sformatf("two requests in a row: the response 0x%012h is not the first request's", ring_rx_q[0].frame));
    end
    ring_busy = 1'b0;
    expect_reg(NODE_TOP, REG_RING_STATUS, 1, 32'hffff_ffff, "RING_STATUS after a discarded request");
    reg_write(NODE_TOP, REG_RING_STATUS, 0);
    expect_reg(NODE_TOP, REG_RING_STATUS, 0, 32'hffff_ffff, "RING_STATUS cleared by a write");

    // A request cut short after three bytes ends within the time-out, with status 4 if it is answered, and the
    // ring serves the next request.
    for (int node = 0; node <= PORTS; node++) begin
      while (ring_busy) begin
        @(negedge clk_ring);
      end
      ring_busy = 1'b1;
      ring_rx_q.delete();
      ring_tx_length = 3;
      ring_send(OP_READ, node, REG_SHIFT, 0);
      ring_wait_sent();
      first = ring_tx_first;
      wait_ring(72);
      if (ring_rx_q.size() > 1) begin
        model.error($sformatf("a request to node %0d cut short gave %0d responses", node, ring_rx_q.size()));
      end else if (ring_rx_q.size() == 1) begin
        if (ring_rx_q[0].frame[42:40] != STATUS_TIMEOUT || ring_rx_q[0].first - first > 64) begin
          model.error($sformatf("a request to node %0d cut short: status %0d after %0d ring cycles, expected 4 within 64", node,
                                ring_rx_q[0].frame[42:40], ring_rx_q[0].first - first));
        end
      end
      ring_rx_q.delete();
      ring_busy = 1'b0;
      expect_reg(node, REG_SHIFT, node == NODE_TOP ? 32'd0 : SHIFT_RESET, node == NODE_TOP ? 32'd0 : 32'hffff_ffff,
                 "the request after one cut short");
    end
    expect_reg(NODE_TOP, REG_RING_STATUS, 0, 32'hffff_ffff, "RING_STATUS after requests cut short");

    // RING_STATUS across each reset after an odd number of discards: a ring reset alone keeps the count, a
    // core reset alone or with a ring reset clears it, and the next discard counts one. The count starts
    // from a ring reset and a clear, so that one discard is also an odd number since the last ring reset.
    ring_reset(4);
    wait_ring_ready();
    reg_write(NODE_TOP, REG_RING_STATUS, 0);
    ring_discard_top(1, "RING_STATUS after a discarded node-0 request");
    ring_reset(4);
    wait_ring_ready();
    expect_reg(NODE_TOP, REG_RING_STATUS, 1, 32'hffff_ffff, "RING_STATUS after a ring reset alone");
    ring_discard_top(2, "RING_STATUS after a discard that follows a ring reset");
    ring_discard_top(3, "RING_STATUS after a third discard");
    core_reset(4);
    wait_core_ready();
    expect_reg(NODE_TOP, REG_RING_STATUS, 0, 32'hffff_ffff, "RING_STATUS after a core reset alone");
    ring_discard_top(1, "RING_STATUS after a discard that follows a core reset");
    fork
      core_reset(4);
      ring_reset(4);
    join
    wait_core_ready();
    wait_ring_ready();
    expect_reg(NODE_TOP, REG_RING_STATUS, 0, 32'hffff_ffff, "RING_STATUS after both resets");
    ring_discard_top(1, "RING_STATUS after a discard that follows both resets");
    reg_write(NODE_TOP, REG_RING_STATUS, 0);

    drain();
    end_checks(CELLS);
    report();
  endtask

  // A node-0 read and a second request right behind it, which the busy ring head discards
  task automatic ring_discard_top(int expected, string what);
    while (ring_busy) begin
      @(negedge clk_ring);
    end
    ring_busy = 1'b1;
    ring_rx_q.delete();
    ring_send(OP_READ, NODE_TOP, REG_CREDIT_LIMIT, 0);
    ring_send(OP_READ, NODE_TOP, REG_PORT_QUANTUM, 0);
    ring_wait_sent();
    wait_ring(150);
    if (ring_rx_q.size() != 1) begin
      model.error($sformatf("two node-0 requests in a row gave %0d responses, expected one", ring_rx_q.size()));
    end else if (ring_rx_q[0].frame[39:32] != REG_CREDIT_LIMIT || ring_rx_q[0].frame[31:0] != CREDIT_LIMIT_RESET) begin
      model.error($sformatf("two node-0 requests in a row: the response 0x%012h is not the first request's", ring_rx_q[0].frame));
    end
    ring_busy = 1'b0;
    expect_reg(NODE_TOP, REG_RING_STATUS, expected, 32'hffff_ffff, what);
  endtask

  // Water-filling: shares in proportion to the quanta, a share above one half capped at one half and the rest
  // shared out again by the same rule. A quantum of 0 counts as 1.
  function automatic real fair_share(int quanta [PORTS], int port);
    bit capped [PORTS];
    bit again;
    real left;
    real total;
    left = 1.0;
    foreach (capped[p]) begin
      capped[p] = 1'b0;
    end
    do begin
      again = 1'b0;
      total = 0.0;
      foreach (quanta[p]) begin
        if (!capped[p]) begin
          total += quanta[p] == 0 ? 1.0 : real'(quanta[p]);
        end
      end
      foreach (quanta[p]) begin
        if (!capped[p] && !again && left * (quanta[p] == 0 ? 1.0 : real'(quanta[p])) / total > 0.5) begin
          capped[p] = 1'b1;
          left -= 0.5;
          again = 1'b1;
        end
      end
    end while (again);
    if (capped[port]) begin
      return 0.5;
    end
    return left * (quanta[port] == 0 ? 1.0 : real'(quanta[port])) / total;
  endfunction

  // Byte shares of four backlogged ports, one class each, against PORT_QUANTUM, with a tolerance taken from
  // the rule. The rounded strides move each weight by at most 1/128 of itself, and so a share s by at most
  // 2 s (1 - s) / 128, below 0.004. Finish times of two ports that the every-other-cycle limit does not hold
  // back differ by at most one cell's charge each at either end of the window, so a port's bytes can be off by
  // two of its own cells and by two of another's at their quantum ratio, 64 (1 + ratio) bytes of the window's
  // total. A port held at the limit takes exactly half of the bytes while every cell is full.
  task automatic port_share_row(int quanta [PORTS], logic [PORTS-1:0] full_cells);
    longint total;
    int weight;
    int smallest;
    int largest;
    real tolerance;
    real share [PORTS];
    real expected [PORTS];
    reg_write(NODE_TOP, REG_PORT_QUANTUM, {8'(quanta[3]), 8'(quanta[2]), 8'(quanta[1]), 8'(quanta[0])});
    foreach (gen_full_cells[p]) begin
      gen_full_cells[p] = full_cells[p];
    end
    wait_core(1000);
    window_egress_rule = 1'b1;
    window_start();
    wait_core(8000);
    window_stop();
    total = 0;
    smallest = 256;
    largest = 1;
    foreach (quanta[p]) begin
      total += window_port_bytes[p];
      expected[p] = fair_share(quanta, p);
      weight = quanta[p] == 0 ? 1 : quanta[p];
      if (expected[p] < 0.5) begin
        smallest = weight < smallest ? weight : smallest;
        largest = weight > largest ? weight : largest;
      end
    end
    tolerance = 0.004 + 64.0 * (1.0 + real'(largest) / real'(smallest)) / real'(total);
    foreach (quanta[p]) begin
      share[p] = real'(window_port_bytes[p]) / real'(total);
    end
    $display("NOTE drr: port quanta %0d %0d %0d %0d, byte shares %.4f %.4f %.4f %.4f, expected %.4f %.4f %.4f %.4f within %.4f",
             quanta[0], quanta[1], quanta[2], quanta[3], share[0], share[1], share[2], share[3], expected[0], expected[1],
             expected[2], expected[3], tolerance);
    foreach (quanta[p]) begin
      if (share[p] < expected[p] - tolerance || share[p] > expected[p] + tolerance) begin
        model.error($sformatf("port quanta %0d %0d %0d %0d: port %0d took %.4f of %0d bytes, expected %.4f within %.4f", quanta[0],
                              quanta[1], quanta[2], quanta[3], p, share[p], total, expected[p], tolerance));
      end
    end
  endtask

  // Turn changes at line rate. A port alone at line rate is not oversubscribed, and the top grants it at most
  // every other cycle, so a candidate missing in any cycle costs a grant for good. Credits are held at first so
  // that the queues hold a backlog, and then returned at once. With a candidate in every cycle exactly one cell
  // leaves every other cycle, half the cycles of the window, and the backlog stays. Queues 0 and 1, then
  // queues 0 to 5, each at the reset quanta and then at quanta below a cell beside a large one, where the
  // queues that can take the turn keep running empty.
  task automatic drr_line_rate();
    logic [15:0] class_sets [4];
    logic [31:0] quanta_low [4];
    logic [31:0] quanta_high [4];
    class_sets = '{16'h0005, 16'h0555, 16'h0005, 16'h0555};
    quanta_low = '{QUANTUM_RESET, QUANTUM_RESET, 32'h0101_0160, 32'h041f_1008};
    quanta_high = '{QUANTUM_HI_RESET, QUANTUM_HI_RESET, 32'h0000_0101, 32'h0000_0c18};
    foreach (class_sets[k]) begin
      reg_write(1, REG_QUANTUM, quanta_low[k]);
      reg_write(1, REG_QUANTUM_HI, quanta_high[k]);
      model.no_drops = 1'b1;
      traffic(0, 100, class_sets[k], 64, 0);
      gen_full_cells[0] = 1'b1;
      credits_mode(CREDIT_HOLD);
      wait_core(300);
      credit_delay_min = 1;
      credit_delay_max = 1;
      credits_mode(CREDIT_AUTO);
      wait_core(500);
      window_ready_rule = 1'b1;
      window_start();
      wait_core(4000);
      window_stop();
      $display("NOTE drr line rate, classes 0x%04h, quanta 0x%08h 0x%04h: %0d cells in and %0d out in %0d cycles", class_sets[k],
               quanta_low[k], quanta_high[k][15:0], window_in, window_port_cells[0], window_cycles);
      if (window_port_cells[0] != window_cycles / 2) begin
        model.error($sformatf("drr line rate, classes 0x%04h, quanta 0x%08h 0x%04h: %0d cells out of port 0 in %0d cycles, expected %0d",
                              class_sets[k], quanta_low[k], quanta_high[k][15:0], window_port_cells[0], window_cycles, window_cycles / 2));
      end
      drain();
      model.no_drops = 1'b0;
    end
    reg_write(1, REG_QUANTUM, QUANTUM_RESET);
    reg_write(1, REG_QUANTUM_HI, QUANTUM_HI_RESET);
  endtask

  // Quanta as the scheduler applies them: while every backlogged queue's quantum is below one cell, all of
  // them are doubled until the largest reaches a cell, and with every quantum 0 each queue takes one cell.
  function automatic void scaled_quanta(int quanta [6], output int scaled [6]);
    int largest;
    int factor;
    largest = 0;
    foreach (quanta[q]) begin
      if (quanta[q] > largest) begin
        largest = quanta[q];
      end
    end
    factor = 1;
    while (largest > 0 && largest * factor < 32) begin
      factor *= 2;
    end
    foreach (quanta[q]) begin
      scaled[q] = largest == 0 ? 32 : quanta[q] * factor;
    end
  endfunction

  // Byte shares of queues 0 to 5 of port 0, all backlogged with 32-byte cells, against their quanta. A credit
  // comes back every third cycle, so grants come about as often as three ports at line rate give them. Queue q
  // gets 0.8 of its expected share of the arrivals plus 1/30, at least 1/5 more than it can be served, so
  // every queue stays backlogged. In a window, queue q takes its scaled quantum S(q) once a round, within one
  // round of every other queue, and its deficit stays between -31 and S(q). Its bytes then differ from
  // S(q)/sum(S) of the total by at most 3 S(q) + 31 bytes plus its share of 6 x 31 bytes, compared here in
  // whole numbers, so a quantum of 0 beside nonzero ones may take no cell.
  task automatic drr_shares(int quanta [6], string what);
    int scaled [6];
    int scaled_sum;
    longint total;
    longint expected;
    longint deviation;
    longint tolerance;
    scaled_quanta(quanta, scaled);
    scaled_sum = 0;
    foreach (scaled[q]) begin
      scaled_sum += scaled[q];
    end
    reg_write(1, REG_QUANTUM, {8'(quanta[3]), 8'(quanta[2]), 8'(quanta[1]), 8'(quanta[0])});
    reg_write(1, REG_QUANTUM_HI, {16'd0, 8'(quanta[5]), 8'(quanta[4])});
    credit_spacing = 3;
    credits_mode(CREDIT_SPACED);
    traffic(0, 100, 16'h0555, 4, 0);
    for (int q = 0; q < 6; q++) begin
      gen_weight[0][2 * q] = 24 * scaled[q] + scaled_sum;
    end
    gen_full_cells[0] = 1'b1;
    wait_core(1500);
    window_start();
    wait_core(8000);
    window_stop();
    total = 0;
    for (int q = 0; q < 6; q++) begin
      total += window_port_queue_bytes[0][q];
    end
    $display("NOTE drr %s: quanta %0d %0d %0d %0d %0d %0d, queue bytes %0d %0d %0d %0d %0d %0d of %0d", what, quanta[0], quanta[1],
             quanta[2], quanta[3], quanta[4], quanta[5], window_port_queue_bytes[0][0], window_port_queue_bytes[0][1],
             window_port_queue_bytes[0][2], window_port_queue_bytes[0][3], window_port_queue_bytes[0][4],
             window_port_queue_bytes[0][5], total);
    for (int q = 0; q < 6; q++) begin
      expected = total * scaled[q] / scaled_sum;
      deviation = window_port_queue_bytes[0][q] * scaled_sum - total * scaled[q];
      tolerance = (3 * scaled[q] + 31) * scaled_sum + 6 * 31 * scaled[q];
      if (deviation > tolerance || -deviation > tolerance) begin
        model.error($sformatf("drr %s: queue %0d with quantum %0d took %0d of %0d bytes, expected %0d within %0d", what, q, quanta[q],
                              window_port_queue_bytes[0][q], total, expected, tolerance / scaled_sum));
      end
    end
    traffic_off();
    drain();
  endtask

  // Quanta below a cell, a quantum of 1 beside larger ones, quanta of 0, and every quantum 0
  task automatic drr_small_quanta();
    drr_shares('{32, 32, 32, 32, 32, 1}, "small quanta");
    drr_shares('{96, 1, 1, 1, 1, 1}, "small quanta");
    drr_shares('{8, 16, 31, 4, 24, 12}, "small quanta");
    drr_shares('{0, 64, 0, 0, 5, 0}, "zero quanta");
    drr_shares('{0, 0, 0, 0, 0, 0}, "zero quanta");
    reg_write(1, REG_QUANTUM, QUANTUM_RESET);
    reg_write(1, REG_QUANTUM_HI, QUANTUM_HI_RESET);
  endtask

  // A queue whose first cell in a round, alone in its port, takes exactly 32 bytes, whether or not the scale counts
  // it yet: a quantum that is a power of two up to 32, or any queue while every quantum of the port is 0
  function automatic bit order_lone_32(int port, int queue);
    bit all_zero;
    all_zero = 1'b1;
    for (int q = 0; q < 6; q++) begin
      if (order_quantum[port][q] != 0) begin
        all_zero = 1'b0;
      end
    end
    return all_zero || order_quantum[port][queue] inside {1, 2, 4, 8, 16, 32};
  endfunction

  // Egress stopped by 24 cells of queue 7 of port 1 whose credits are held
  task automatic hold_egress();
    credits_mode(CREDIT_HOLD);
    repeat (6) begin
      send(1, make_packet(14, 4, 32));
    end
    wait_ports_idle(1000);
    wait_outstanding(credit_limit_now, 1000);
  endtask

  // Cell bytes of a turn-order round, 1 to 32, and with long_percent above 0 that share of cells with 0 or 33
  // to 63 bytes, which a cell with an error carries and is charged
  function automatic int order_draw_bytes(int long_percent);
    if (long_percent > 0) begin
      if ($urandom_range(99, 0) < long_percent) begin
        return $urandom_range(9, 0) == 0 ? 0 : $urandom_range(63, 33);
      end
    end
    return $urandom_range(1, 0) == 1 ? 32 : $urandom_range(31, 1);
  endfunction

  // Exact turn order of every port over rounds drawn at random. In each round the egress is stopped by 24 cells
  // of queue 7 of port 1 whose credits are held, which the turn rule leaves out, the queues of every port are
  // filled with cells of any length, and the credits are then returned, so that the queues only run empty. In
  // each port the first queue to get a cell takes 32 bytes alone (order_lone_32), lap after lap until it is
  // above zero, and it takes the turn before the others arrive. Deficits and the turn carry over from one round
  // to the next, from the reset. Every port gets new quanta in the first round, and after that one port in each
  // round, in turn, so that a round costs two ring writes. With below_cell set, every quantum is below a cell,
  // so the scale decides every turn, and every third set of quanta of a port has quanta of 0 and 1 alone. With
  // long_percent above 0, that share of the cells carries 0 or 33 to 63 bytes (one-cell packets with an error),
  // so debts reach 62 and a turn can need a second lap.
  task automatic drr_turn_order(int rounds, bit below_cell, int long_percent, string what);
    int first_quanta [7] = '{0, 1, 2, 4, 8, 16, 32};
    int draws [PORTS];
    order_what = what;
    for (int p = 0; p < PORTS; p++) begin
      draws[p] = 0;
      order_turn[p] = 0;
      order_cells[p] = 0;
      for (int q = 0; q < 6; q++) begin
        order_deficit[p][q] = 0;
        order_first[p][q] = 0;
        order_last[p][q] = 0;
      end
    end
    order_failed = 1'b0;
    order_laps = 0;
    order_watch = 1'b1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    for (int r = 0; r < rounds && !order_failed; r++) begin
      int counts [PORTS][6];
      int first [PORTS];
      int order [PORTS][$];

      // new quanta, with at least one queue that takes 32 bytes alone
      for (int p = 0; p < PORTS; p++) begin
        bit lone;
        if (r > 0 && p != r % PORTS) begin
          continue;
        end
        for (int q = 0; q < 6; q++) begin
          int draw;
          draw = $urandom_range(9, 0);
          if (!below_cell) begin
            order_quantum[p][q] = draw == 0 ? 0 : draw == 1 ? 1 : draw == 2 ? $urandom_range(31, 2)
                                : draw == 3 ? first_quanta[$urandom_range(6, 1)] : draw == 4 ? 255
                                : draw < 7 ? $urandom_range(96, 32) : $urandom_range(255, 1);
          end else if (draws[p] % 3 == 0) begin
            order_quantum[p][q] = draw < 4 ? 0 : 1;
          end else begin
            order_quantum[p][q] = draw < 2 ? 0 : draw < 4 ? 1 : draw < 6 ? first_quanta[$urandom_range(5, 1)] : $urandom_range(31, 2);
          end
        end
        if ($urandom_range(7, 0) == 0) begin
          for (int q = 0; q < 6; q++) begin
            order_quantum[p][q] = 0;
          end
        end
        lone = 1'b0;
        for (int q = 0; q < 6; q++) begin
          lone |= order_lone_32(p, q);
        end
        if (!lone) begin
          order_quantum[p][$urandom_range(5, 0)] = first_quanta[$urandom_range(below_cell ? 5 : 6, 1)];
        end
        draws[p]++;
        reg_write(p + 1, REG_QUANTUM, {8'(order_quantum[p][3]), 8'(order_quantum[p][2]), 8'(order_quantum[p][1]), 8'(order_quantum[p][0])});
        reg_write(p + 1, REG_QUANTUM_HI, {16'd0, 8'(order_quantum[p][5]), 8'(order_quantum[p][4])});
      end

      // cell counts, and the first queue of each port
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < 6; q++) begin
          counts[p][q] = $urandom_range(2, 0) == 0 ? 0 : $urandom_range(8, 1);
        end
        first[p] = -1;
        for (int q = 0; q < 6; q++) begin
          if (counts[p][q] > 0 && order_lone_32(p, q) && (first[p] < 0 || $urandom_range(1, 0) == 1)) begin
            first[p] = q;
          end
        end
        if (first[p] < 0) begin
          do begin
            first[p] = $urandom_range(5, 0);
          end while (!order_lone_32(p, first[p]));
          counts[p][first[p]] = $urandom_range(8, 1);
        end
      end

      // stop the egress
      hold_egress();

      // fill the queues, the first queue of each port alone at first
      for (int p = 0; p < PORTS; p++) begin
        order[p].delete();
        for (int q = 0; q < 6; q++) begin
          for (int k = 0; k < counts[p][q]; k++) begin
            if (q == first[p]) begin
              int bytes;
              bytes = order_draw_bytes(long_percent);
              order_add(p, q, bytes);
              send(p, make_packet(2 * q, 1, bytes));
            end else begin
              order[p].push_back(q);
            end
          end
        end
        order[p].shuffle();
      end
      wait_ports_idle(1000);
      wait_core(30);
      for (int p = 0; p < PORTS; p++) begin
        do begin
          order_deficit[p][first[p]] += 32;
        end while (order_deficit[p][first[p]] <= 0);
        order_turn[p] = first[p];
        foreach (order[p][k]) begin
          int queue;
          int bytes;
          queue = order[p][k];
          bytes = order_draw_bytes(long_percent);
          order_add(p, queue, bytes);
          send(p, make_packet(2 * queue, 1, bytes));
        end
      end
      wait_ports_idle(1000);
      wait_core(30);

      // release, and wait until every cell of the round is out
      credits_mode(CREDIT_AUTO);
      for (int waited = 0; waited < 2000; waited++) begin
        if (order_total() == 0 || order_failed) begin
          break;
        end
        @(negedge clk_core);
      end
      if (!order_failed && order_total() != 0) begin
        model.error($sformatf("drr %s: round %0d, cells still queued after 2000 cycles", what, r));
        order_failed = 1'b1;
      end
      wait_outstanding(0, 1000);
    end
    $display("NOTE drr %s: %0d, %0d, %0d and %0d cells of ports 0 to 3 in the rule's order, %0d turns of two laps or more", what,
             order_cells[0], order_cells[1], order_cells[2], order_cells[3], order_laps);
    if (long_percent > 0 && !order_failed && order_laps == 0) begin
      model.error($sformatf("drr %s: no turn took a second lap, so none was checked", what));
    end
    order_watch = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p + 1, REG_QUANTUM, QUANTUM_RESET);
      reg_write(p + 1, REG_QUANTUM_HI, QUANTUM_HI_RESET);
    end
  endtask

  // A queue that loses its head entry with credit left keeps the credit, and takes its quantum again at its
  // next turn, so its deficit can climb far above its quantum. Queue 0 of port 0, with a quantum of 255, gets
  // full cells every sixth cycle and is served as they come, so it often loses its head entry with credit
  // left. Queues 1 and 2, with quanta of 32 and backlogs of full cells, end each turn with one cell, and queue
  // 1 always comes between two turns of queue 2, so queue 2 sends one cell at most between cells of the others.
  task automatic drr_kept_credit();
    int longest;
    reg_write(1, REG_QUANTUM, 32'h0020_20ff);
    reg_write(1, REG_QUANTUM_HI, 32'h0000_0000);
    credits_mode(CREDIT_HOLD);
    repeat (25) begin
      send(0, make_packet(4, 8, 32));
    end
    repeat (25) begin
      send(0, make_packet(2, 8, 32));
    end
    wait_ports_idle(4000);
    wait_outstanding(credit_limit_now, 1000);
    gen_inner_gap[0] = 2;
    repeat (2) begin
      send(0, make_packet(0, 64, 32));
    end
    wait_core(20);
    credit_delay_min = 1;
    credit_delay_max = 1;
    credits_mode(CREDIT_AUTO);
    turn_port = 0;
    turn_queue = 2;
    turn_run_bytes.delete();
    turn_bytes = 0;
    turn_watch = 1'b1;
    wait_ports_idle(2000);
    wait_core(40);
    turn_watch = 1'b0;
    gen_inner_gap[0] = 0;
    longest = 0;
    foreach (turn_run_bytes[k]) begin
      if (turn_run_bytes[k] > longest) begin
        longest = turn_run_bytes[k];
      end
    end
    $display("NOTE drr kept credit: %0d runs of queue 2 between cells of queues 0 and 1, the longest %0d bytes", turn_run_bytes.size(),
             longest);
    if (turn_run_bytes.size() < 100 || longest > 32) begin
      model.error($sformatf("drr kept credit: %0d runs of queue 2 of port 0 between cells of queues 0 and 1, the longest %0d bytes, expected 100 or more of 32 bytes at most",
                            turn_run_bytes.size(), longest));
    end
    drain();
    reg_write(1, REG_QUANTUM, QUANTUM_RESET);
    reg_write(1, REG_QUANTUM_HI, QUANTUM_HI_RESET);
  endtask

  // A debt of 62 carried into the queue's next turn, from a core reset and at the reset quanta of 64. Queue 1 of
  // port 0 gets its cells alone first, so it takes the turn with 64 bytes: a packet of 32 and 31 bytes, a
  // one-cell packet of 63 bytes with an error, and six cells of 32. Queue 0 then gets eight cells of 32, and
  // the port is granted at every chance. The 63-byte cell leaves queue 1 at -62, so its next turn lifts it to
  // 2 and ends after one cell, where a scheduler that dropped the debt would send two. Every cell is checked in
  // the turn order and by the reference model.
  task automatic drr_long_debt();
    for (int q = 0; q < 6; q++) begin
      order_quantum[0][q] = 64;
      order_deficit[0][q] = 0;
      order_first[0][q] = 0;
      order_last[0][q] = 0;
    end
    order_turn[0] = 0;
    order_cells[0] = 0;
    order_failed = 1'b0;
    order_laps = 0;
    order_what = "long cells, debt of 62";
    order_watch = 1'b1;
    model.no_drops = 1'b1;

    hold_egress();

    // queue 1 alone takes the turn and its quantum
    send(0, make_packet(2, 2, 31));
    order_add(0, 1, 32);
    order_add(0, 1, 31);
    send(0, make_packet(2, 1, 63));
    order_add(0, 1, 63);
    repeat (6) begin
      send(0, make_packet(2, 1, 32));
      order_add(0, 1, 32);
    end
    wait_ports_idle(1000);
    wait_core(30);
    order_deficit[0][1] = 64;
    order_turn[0] = 1;
    repeat (8) begin
      send(0, make_packet(0, 1, 32));
      order_add(0, 0, 32);
    end
    wait_ports_idle(1000);
    wait_core(30);

    credit_delay_min = 1;
    credit_delay_max = 1;
    credits_mode(CREDIT_AUTO);
    for (int waited = 0; waited < 1000 && order_total() != 0 && !order_failed; waited++) begin
      @(negedge clk_core);
    end
    if (!order_failed && order_total() != 0) begin
      model.error($sformatf("drr long cells, debt of 62: %0d cells still queued after 1000 cycles", order_total()));
    end
    wait_outstanding(0, 1000);
    order_watch = 1'b0;
    model.no_drops = 1'b0;
    $display("NOTE drr long cells, debt of 62: %0d cells of port 0 in the rule's order", order_cells[0]);
  endtask

  // Byte shares with long cells. Queue 0 of port 0, with a quantum of 40, gets 120 one-cell packets of 32 bytes,
  // and queue 1, with a quantum of 10, 120 of 63 bytes with an error, while the grants are held. The port is
  // then granted at every chance, and the bytes are counted until one queue has sent all its cells. Each queue
  // takes its quantum Q once a lap, so the two are within one lap of each other, and a deficit stays between
  // 1 - 63 and Q. Against the laps N of either queue, a queue's bytes therefore differ from N Q by at most
  // 2 Q + 62, and queue 1's bytes differ from Q(1) / (Q(0) + Q(1)) of the total by at most
  // 4 Q(0) Q(1) / (Q(0) + Q(1)) + 62, 94 bytes here.
  task automatic drr_long_share();
    int quantum [2];
    longint deviation;
    longint tolerance;
    int total;
    quantum = '{40, 10};
    reg_write(1, REG_QUANTUM, {16'h4040, 8'(quantum[1]), 8'(quantum[0])});
    model.no_drops = 1'b1;
    hold_egress();
    repeat (120) begin
      send(0, make_packet(0, 1, 32));
      send(0, make_packet(2, 1, 63));
    end
    wait_ports_idle(2000);
    wait_core(30);

    share_port = 0;
    share_limit = 120;
    share_cells = '{0, 0};
    share_bytes = '{0, 0};
    share_watch = 1'b1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    credits_mode(CREDIT_AUTO);
    for (int waited = 0; waited < 2000 && share_watch; waited++) begin
      @(negedge clk_core);
    end
    total = share_bytes[0] + share_bytes[1];
    $display("NOTE drr long cells, quanta 40 and 10: queue 0 sent %0d cells and %0d bytes, queue 1 %0d cells and %0d bytes, share %.4f",
             share_cells[0], share_bytes[0], share_cells[1], share_bytes[1], total == 0 ? 0.0 : real'(share_bytes[1]) / real'(total));
    deviation = longint'(share_bytes[1]) * (quantum[0] + quantum[1]) - longint'(total) * quantum[1];
    tolerance = 4 * quantum[0] * quantum[1] + 62 * (quantum[0] + quantum[1]);
    if (share_watch) begin
      model.error($sformatf("drr long cells, quanta 40 and 10: %0d and %0d cells out after 2000 cycles, expected %0d of one queue",
                            share_cells[0], share_cells[1], share_limit));
      share_watch = 1'b0;
    end else if (deviation > tolerance || -deviation > tolerance) begin
      model.error($sformatf("drr long cells, quanta 40 and 10: queue 1 took %0d of %0d bytes, expected %0d within %0d", share_bytes[1],
                            total, total * quantum[1] / (quantum[0] + quantum[1]), tolerance / (quantum[0] + quantum[1])));
    end
    drain();
    model.no_drops = 1'b0;
    reg_write(1, REG_QUANTUM, QUANTUM_RESET);
  endtask

  // Deficit round-robin weights with two ports (DR-11)
  task automatic test_drr();
    longint ratio;
    int quanta_base [6];
    int quanta [PORTS][6];
    int quantum_sum [PORTS];
    start_up(8, 4);
    model.threshold_check = 1'b1;
    model.strict_check = 1'b1;

    drr_turn_order(40, 1'b0, 0, "turn order");
    drr_line_rate();
    drr_small_quanta();

    // a port's share stays at most half, whatever its weight
    reg_write(NODE_TOP, REG_PORT_QUANTUM, 32'h4040_01ff);
    traffic(0, 100, class_bit(0), 64, 0);
    traffic(1, 100, class_bit(0), 64, 0);
    gen_full_cells[0] = 1'b1;
    gen_full_cells[1] = 1'b1;
    credits_mode(CREDIT_HOLD);
    wait_core(800);
    credits_mode(CREDIT_AUTO);
    wait_core(100);
    window_egress_rule = 1'b1;
    window_start();
    wait_core(1000);
    window_stop();
    if (window_port_cells[0] * 100 > window_out * 51 || window_port_cells[1] * 100 < window_out * 49) begin
      model.error($sformatf("quanta 255 and 1: port 0 got %0d and port 1 %0d of %0d cells", window_port_cells[0], window_port_cells[1],
                            window_out));
    end
    traffic_off();
    drain();

    // weights 3:1 between ports when credits come slowly
    reg_write(NODE_TOP, REG_PORT_QUANTUM, 32'h4040_2060);
    credit_spacing = 8;
    credits_mode(CREDIT_SPACED);
    traffic(0, 100, class_bit(0), 64, 0);
    traffic(1, 100, class_bit(0), 64, 0);
    gen_full_cells[0] = 1'b1;
    gen_full_cells[1] = 1'b1;
    wait_core(1200);
    window_start();
    wait_core(4000);
    window_stop();
    ratio = window_port_bytes[0] * 100 / (window_port_bytes[1] + 1);
    $display("NOTE drr: port bytes %0d and %0d", window_port_bytes[0], window_port_bytes[1]);
    if (ratio < 260 || ratio > 340) begin
      model.error($sformatf("port quanta 96 and 32: byte ratio %0d.%02d, expected 3", ratio / 100, ratio % 100));
    end
    traffic_off();
    drain();
    reg_write(NODE_TOP, REG_PORT_QUANTUM, PORT_QUANTUM_RESET);

    // weights 3:1 between two queues of a port
    reg_write(1, REG_QUANTUM, 32'h4040_2060);
    credits_mode(CREDIT_SPACED);
    traffic(0, 100, class_bit(0) | class_bit(2), 64, 0);
    gen_full_cells[0] = 1'b1;
    wait_core(1200);
    window_start();
    wait_core(4000);
    window_stop();
    ratio = window_queue_bytes[0] * 100 / (window_queue_bytes[1] + 1);
    $display("NOTE drr: queue bytes %0d and %0d", window_queue_bytes[0], window_queue_bytes[1]);
    if (ratio < 260 || ratio > 340) begin
      model.error($sformatf("queue quanta 96 and 32: byte ratio %0d.%02d, expected 3", ratio / 100, ratio % 100));
    end
    traffic_off();
    drain();
    reg_write(1, REG_QUANTUM, QUANTUM_RESET);

    // A queue that runs empty keeps no credit, so its next turn starts from one quantum. Port 0 holds a cell of
    // queue 0 and a lone cell of queue 4, and their two credits are released at each offset from the transfer of
    // a second queue-0 cell, so that queue 4 runs empty at every point of the turn moving on. Queue 4 then gets
    // 16 full cells against a backlogged queue 0, and no turn of it may pass its quantum of 255 bytes by more
    // than one cell. Queue 0 has a quantum of one cell while the lone cells leave, so that its turn ends with its
    // first cell, and 96 bytes afterwards, so that it sends a cell in each of its turns.
    reg_write(1, REG_QUANTUM_HI, 32'h0000_40ff);
    turn_port = 0;
    turn_queue = 4;
    for (int offset = 0; offset < 16; offset++) begin
      packet_t second;
      int longest;
      wait_outstanding(0, 1000);
      credits_mode(CREDIT_HOLD);
      repeat (6) begin
        send(1, make_packet(2, 4, 32));
      end
      wait_ports_idle(1000);
      wait_outstanding(credit_limit_now, 1000);
      reg_write(1, REG_QUANTUM, 32'h4040_4020);
      send(0, make_packet(0, 1, 32));
      send(0, make_packet(8, 1, 32));
      wait_core(60);
      second = make_packet(0, 1, 32);
      send(0, second);
      while (!(last_transfer_uid[0] == second.uid)) begin
        @(negedge clk_core);
      end
      release_count = 2;
      release_at = last_transfer_cycle[0] + offset;
      wait_core(80);

      reg_write(1, REG_QUANTUM, 32'h4040_4060);
      repeat (2) begin
        send(0, make_packet(0, 4, 32));
      end
      repeat (16) begin
        send(0, make_packet(8, 1, 32));
      end
      wait_ports_idle(1000);
      turn_run_bytes.delete();
      turn_bytes = 0;
      turn_watch = 1'b1;
      credit_spacing = 8;
      credits_mode(CREDIT_SPACED);
      wait_core(260);
      turn_watch = 1'b0;
      longest = 0;
      foreach (turn_run_bytes[k]) begin
        if (turn_run_bytes[k] > longest) begin
          longest = turn_run_bytes[k];
        end
      end
      if (longest > 255 + 32) begin
        model.error($sformatf("queue 4 of port 0, empty at offset %0d: a turn of %0d bytes with a quantum of 255", offset, longest));
      end
      credits_mode(CREDIT_AUTO);
    end
    drain();
    reg_write(1, REG_QUANTUM, QUANTUM_RESET);
    reg_write(1, REG_QUANTUM_HI, QUANTUM_HI_RESET);

    // Six queues on every port, with quanta from 128 to 240 bytes so that deficits pass 128, cells of any
    // length so that deficits also go below zero, and queues 4 and 5 weighted through QUANTUM_HI: each
    // queue's bytes follow its quantum.
    quanta_base = '{128, 144, 160, 176, 208, 240};
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] low;
      logic [31:0] high;
      quantum_sum[p] = 0;
      for (int q = 0; q < 6; q++) begin
        quanta[p][q] = quanta_base[(q + p) % 6];
        quantum_sum[p] += quanta[p][q];
      end
      low = {8'(quanta[p][3]), 8'(quanta[p][2]), 8'(quanta[p][1]), 8'(quanta[p][0])};
      high = {16'd0, 8'(quanta[p][5]), 8'(quanta[p][4])};
      reg_write(p + 1, REG_QUANTUM, low);
      reg_write(p + 1, REG_QUANTUM_HI, high);
      expect_reg(p + 1, REG_QUANTUM_HI, high, 32'hffff_ffff, "QUANTUM_HI written");
    end
    // One credit every other cycle, and packets of at most 4 cells, so that every queue stays
    // backlogged. Packets of up to 64 cells left a queue empty in the window from some random
    // starts, and its share fell short.
    credit_spacing = 2;
    credits_mode(CREDIT_SPACED);
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 100, 16'h0fff, 4, 0);
    end
    wait_core(1500);
    window_start();
    wait_core(6000);
    window_stop();
    for (int p = 0; p < PORTS; p++) begin
      longint total;
      longint expected;
      total = 0;
      for (int q = 0; q < 6; q++) begin
        total += window_port_queue_bytes[p][q];
      end
      $display("NOTE drr: port %0d queue bytes %0d %0d %0d %0d %0d %0d", p, window_port_queue_bytes[p][0],
               window_port_queue_bytes[p][1], window_port_queue_bytes[p][2], window_port_queue_bytes[p][3],
               window_port_queue_bytes[p][4], window_port_queue_bytes[p][5]);
      for (int q = 0; q < 6; q++) begin
        expected = total * quanta[p][q] / quantum_sum[p];
        if (window_port_queue_bytes[p][q] < expected - quanta[p][q] - 64 || window_port_queue_bytes[p][q] > expected + quanta[p][q] + 64) begin
          model.error($sformatf("port %0d queue %0d with quantum %0d of %0d: %0d of %0d bytes, expected %0d", p, q, quanta[p][q],
                                quantum_sum[p], window_port_queue_bytes[p][q], total, expected));
        end
      end
    end
    traffic_off();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p + 1, REG_QUANTUM, QUANTUM_RESET);
      reg_write(p + 1, REG_QUANTUM_HI, QUANTUM_HI_RESET);
    end

    // Port shares with every port backlogged, one class each on queues 0, 1, 2 and 5 and credits returned at
    // once: full cells, a quantum of 0, and then short packets of cells of any length on ports 2 and 3, whose
    // byte shares must still follow the quanta.
    credits_mode(CREDIT_AUTO);
    traffic(0, 100, class_bit(0), 16, 0);
    traffic(1, 100, class_bit(2), 16, 0);
    traffic(2, 100, class_bit(4), 16, 0);
    traffic(3, 100, class_bit(10), 16, 0);
    port_share_row('{96, 64, 32, 32}, 4'b1111);
    port_share_row('{112, 48, 32, 64}, 4'b1111);
    port_share_row('{255, 1, 1, 1}, 4'b1111);
    port_share_row('{32, 128, 33, 77}, 4'b1111);
    port_share_row('{8, 16, 4, 24}, 4'b1111);
    port_share_row('{0, 1, 2, 255}, 4'b1111);
    gen_length_max[2] = 2;
    gen_length_max[3] = 2;
    port_share_row('{96, 32, 64, 48}, 4'b0011);
    traffic_off();
    drain();
    reg_write(NODE_TOP, REG_PORT_QUANTUM, PORT_QUANTUM_RESET);
    drr_kept_credit();

    // exact turn order with quanta below a cell, from another reset
    core_reset(8);
    start_up(8, 4);
    drr_turn_order(16, 1'b1, 0, "turn order, quanta below a cell");
    end_checks(CELLS);

    // cells of 0 and of 33 to 63 bytes, from two more resets
    core_reset(8);
    start_up(8, 4);
    drr_long_debt();
    drr_long_share();
    core_reset(8);
    start_up(8, 4);
    drr_turn_order(8, 1'b0, 25, "turn order, long cells");
    end_checks(CELLS);
    report();
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = 400000;
    end
    #(limit_ns * 1.0ns);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $time);
    $finish;
  end

  initial begin
    wait (model != null);
    #1;
    case (test_name)
      "workload": test_workload();
      "one_class": test_one_class();
      "strict": test_strict();
      "resets": test_resets();
      "framing": test_framing();
      "parity": test_parity();
      "credits": test_credits();
      "banks": test_banks();
      "race": test_race();
      "ring": test_ring();
      "drr": test_drr();
      "handshake": test_handshake();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
