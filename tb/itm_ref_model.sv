// Transaction-level reference model and scoreboard of the Leech-ITM slice
package itm_ref_model_pkg;

  import itm_tb_pkg::*;

  // One packet as the slice's framing sees it, with the fate of each cell
  class packet_record;
    int unsigned uid;
    int port;
    int queue;
    int cls;
    int cells;
    int counted;
    int delivered;
    int forced_end;
    int end_index;
    bit finished;
    int cell_bytes[$];
    bit cell_bad[$];
    longint cell_time[$];
    longint cell_ahead_mark[$];
    byte cell_verdict[$];
    bit cell_steady[$];

    function new(int unsigned uid_value, int port_value, int queue_value, int cls_value);
      uid = uid_value;
      port = port_value;
      queue = queue_value;
      cls = cls_value;
      cells = 0;
      counted = 0;
      delivered = 0;
      forced_end = -1;
      end_index = -1;
      finished = 1'b0;
    endfunction
  endclass

  // A cell whose admission window is still open
  typedef struct {
    packet_record record;
    int index;
    longint due;
  } pending_verdict_t;

  class itm_ref_model;

    // slice configuration, as last written
    logic [31:0] map_lo [PORTS];
    logic [31:0] map_hi [PORTS];
    int shift [PORTS][QUEUES];
    int max_cells [PORTS];
    bit map_guard [PORTS];

    // framing state per port
    packet_record open_packet [PORTS];
    bit missing_start [PORTS];
    bit missing_start_known [PORTS];

    // streams per port and queue
    packet_record streams [PORTS][QUEUES][$];
    packet_record by_uid [int unsigned];
    pending_verdict_t verdicts [$];

    // occupancy bounds
    longint counted_cells [PORTS][QUEUES];
    longint out_cells [PORTS][QUEUES];
    longint known_drops [PORTS][QUEUES];
    longint last_possible [PORTS][QUEUES];
    int free_margin;
    int length_margin;
    int admit_window;

    // failed queues
    bit failed [PORTS][QUEUES];
    bit parity_watch [PORTS][QUEUES];
    bit parity_cell_seen [PORTS][QUEUES];
    int served_after_failure [PORTS][QUEUES];
    longint lost [PORTS][QUEUES];

    // statistics since the last clear
    longint offered_cells [PORTS][QUEUES];
    longint offered_bytes [PORTS][QUEUES];
    longint served_cells [PORTS][QUEUES];
    longint served_bytes [PORTS][QUEUES];

    // admission above the threshold, judged from cells that left after a cell was admitted
    bit threshold_check;
    longint last_ready_low [PORTS];
    longint log_out [$];
    longint log_in [$];
    int log_key [$];

    // service order
    bit strict_check;
    int strict_hold;
    longint low_time [2][$];
    int low_port [2][$];
    int low_queue [2][$];
    int low_previous_port [2][$];
    longint last_egress_time;
    int last_egress_port;

    // latency and totals
    longint latency_max [PORTS][QUEUES];
    longint strict_overrun [PORTS];
    longint strict_overrun_wait [PORTS];
    longint strict_overrun_ahead [PORTS];
    longint egress_total;
    longint egress_port_cells [PORTS];
    longint egress_port_bytes [PORTS];
    longint egress_queue_bytes [PORTS][QUEUES];
    int expected_seq;
    bit no_drops;
    longint drops_seen;
    longint truncations_seen;

    // verdict
    int errors;
    string first_error;

    function new();
      errors = 0;
      first_error = "";
      free_margin = 24;
      length_margin = 2;
      admit_window = 24;
      strict_hold = 64;
      strict_check = 1'b0;
      threshold_check = 1'b0;
      no_drops = 1'b0;
      reset(0);
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1) begin
        first_error = text;
      end
      if (errors <= 20) begin
        $display("BENCH FAIL %0t: %s", $time, text);
      end
    endfunction

    // A core reset forgets every cell and restores the register defaults.
    function void reset(longint now);
      foreach (map_lo[p]) begin
        map_lo[p] = CLASS_MAP_LO_RESET;
        map_hi[p] = CLASS_MAP_HI_RESET;
        max_cells[p] = int'(MAX_PKT_CELLS_RESET);
        map_guard[p] = 1'b0;
        open_packet[p] = null;
        missing_start[p] = 1'b0;
        missing_start_known[p] = 1'b1;
        egress_port_cells[p] = 0;
        egress_port_bytes[p] = 0;
        last_ready_low[p] = now;
        for (int q = 0; q < QUEUES; q++) begin
          shift[p][q] = int'(SHIFT_RESET[4*q +: 4]);
          streams[p][q].delete();
          counted_cells[p][q] = 0;
          out_cells[p][q] = 0;
          known_drops[p][q] = 0;
          last_possible[p][q] = -1000000;
          failed[p][q] = 1'b0;
          parity_watch[p][q] = 1'b0;
          parity_cell_seen[p][q] = 1'b0;
          served_after_failure[p][q] = 0;
          lost[p][q] = 0;
          offered_cells[p][q] = 0;
          offered_bytes[p][q] = 0;
          served_cells[p][q] = 0;
          served_bytes[p][q] = 0;
          latency_max[p][q] = 0;
          egress_queue_bytes[p][q] = 0;
        end
        strict_overrun[p] = -1000000;
        strict_overrun_wait[p] = 0;
        strict_overrun_ahead[p] = 0;
      end
      by_uid.delete();
      verdicts.delete();
      log_out.delete();
      log_in.delete();
      log_key.delete();
      for (int h = 0; h < 2; h++) begin
        low_time[h].delete();
        low_port[h].delete();
        low_queue[h].delete();
        low_previous_port[h].delete();
      end
      last_egress_time = -10;
      last_egress_port = -1;
      egress_total = 0;
      expected_seq = 0;
      drops_seen = 0;
      truncations_seen = 0;
    endfunction

    function void clear_stats(int port, int queue);
      offered_cells[port][queue] = 0;
      offered_bytes[port][queue] = 0;
      served_cells[port][queue] = 0;
      served_bytes[port][queue] = 0;
    endfunction

    function void clear_egress_totals();
      foreach (egress_port_cells[p]) begin
        egress_port_cells[p] = 0;
        egress_port_bytes[p] = 0;
        for (int q = 0; q < QUEUES; q++) begin
          egress_queue_bytes[p][q] = 0;
          latency_max[p][q] = 0;
        end
        strict_overrun[p] = -1000000;
        strict_overrun_wait[p] = 0;
        strict_overrun_ahead[p] = 0;
      end
    endfunction

    function int queue_of(int port, int cls);
      return map_queue(map_lo[port], map_hi[port], cls);
    endfunction

    function longint buffered(int port, int queue);
      return counted_cells[port][queue] - out_cells[port][queue] - known_drops[port][queue];
    endfunction

    function longint pending_cells(int port, int queue);
      longint total;
      total = 0;
      foreach (streams[port][queue][k]) begin
        total += streams[port][queue][k].counted - streams[port][queue][k].delivered;
      end
      return total;
    endfunction

    function longint pending_total();
      longint total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          total += pending_cells(p, q);
        end
      end
      return total;
    endfunction

    // A cell taken by the slice at a MAC pin
    function void mac_cell(int port, bit sop, bit eop, int cls, int bytes, int unsigned uid, int index, longint now);
      packet_record record;
      bit bad;
      int position;
      pending_verdict_t entry;

      bad = (bytes == 0) || (bytes > 32) || (bytes < 32 && !eop);
      if (sop) begin
        if (map_guard[port]) begin
          error($sformatf("bench: port %0d started a packet while its class map was being written", port));
        end
        if (open_packet[port] != null) begin
          close_open(port);
        end
        record = new(uid, port, queue_of(port, cls), cls);
        by_uid[uid] = record;
        streams[port][record.queue].push_back(record);
        open_packet[port] = record;
      end else begin
        record = open_packet[port];
        if (record == null) begin
          missing_start[port] = 1'b1;
          return;
        end
        if (record.uid != uid) begin
          error($sformatf("bench: port %0d cell of packet %0d inside packet %0d", port, uid, record.uid));
          return;
        end
      end

      position = record.cells;
      if (position != index) begin
        error($sformatf("bench: port %0d packet %0d cell %0d taken as cell %0d", port, uid, index, position));
      end
      record.cells++;
      record.cell_bytes.push_back(bytes);
      record.cell_bad.push_back(bad);
      record.cell_time.push_back(now);
      record.cell_ahead_mark.push_back(out_cells[port][record.queue]);
      record.cell_verdict.push_back(0);
      record.cell_steady.push_back(1'b0);
      offered_cells[port][record.queue]++;
      offered_bytes[port][record.queue] += bytes;

      // cells that the framing rules drop never take buffer space
      if (!(record.finished || (record.forced_end >= 0 && position > record.forced_end))) begin
        record.counted++;
        counted_cells[port][record.queue]++;
        entry.record = record;
        entry.index = position;
        entry.due = now + admit_window;
        verdicts.push_back(entry);
      end

      // framing rules
      if (bad && record.forced_end < 0) begin
        record.forced_end = position;
        open_packet[port] = null;
      end else if (position == max_cells[port] && record.forced_end < 0) begin
        record.forced_end = position;
      end
      if (eop) begin
        record.end_index = position;
        if (open_packet[port] == record) begin
          open_packet[port] = null;
        end
      end
    endfunction

    // A start cell closes a packet that lost its end: its held cell becomes the end.
    function void close_open(int port);
      packet_record record;
      record = open_packet[port];
      if (record.forced_end < 0) begin
        record.forced_end = record.cells - 1;
      end
      open_packet[port] = null;
    endfunction

    // Was a drop of this cell allowed by the admission rule at some time in its window?
    function bit drop_allowed(packet_record record, int index);
      if (failed[record.port][record.queue]) begin
        return 1'b1;
      end
      if (no_drops) begin
        return 1'b0;
      end
      if (record.cell_verdict[index] != 0) begin
        return record.cell_verdict[index] == 1;
      end
      return last_possible[record.port][record.queue] >= record.cell_time[index] - 2;
    endfunction

    function void finish_record(packet_record record);
      int extra;
      extra = record.counted - record.delivered;
      known_drops[record.port][record.queue] += extra;
      record.finished = 1'b1;
    endfunction

    function void note_drop(packet_record record, string what);
      drops_seen++;
      if (failed[record.port][record.queue]) begin
        return;
      end
      if (!drop_allowed(record, 0)) begin
        error($sformatf("port %0d queue %0d packet %0d (%0d cells, start at cycle %0d) %s, where admission had to accept it (buffered <= %0d)",
                        record.port, record.queue, record.uid, record.cells, record.cell_time[0], what,
                        buffered(record.port, record.queue)));
      end
    endfunction

    // One cell on the egress bus
    function void egress_cell(logic [255:0] data, logic [23:0] meta, longint now);
      int port;
      int index;
      int unsigned uid;
      int meta_port;
      int meta_queue;
      bit meta_sop;
      bit meta_eop;
      bit meta_err;
      int meta_bytes;
      int meta_class;
      int meta_seq;
      packet_record record;
      int queue;
      bit parity_case;
      bit expect_eop;
      bit err_allowed;
      int h;
      int previous_port;

      meta_port = int'(meta[1:0]);
      meta_queue = int'(meta[4:2]);
      meta_sop = meta[5];
      meta_eop = meta[6];
      meta_err = meta[7];
      meta_bytes = int'(meta[13:8]);
      meta_class = int'(meta[17:14]);
      meta_seq = int'(meta[22:18]);

      previous_port = (last_egress_time == now - 1) ? last_egress_port : -1;
      last_egress_time = now;
      last_egress_port = meta_port;
      egress_total++;

      if (^meta !== 1'b0) begin
        error($sformatf("egr_meta 0x%06h fails even parity at cycle %0d", meta, now));
      end
      if (meta_seq != expected_seq) begin
        error($sformatf("egr_meta seq %0d at cycle %0d, expected %0d", meta_seq, now, expected_seq));
      end
      expected_seq = (meta_seq + 1) % 32;

      port = tag_port(data);
      index = tag_index(data);
      uid = tag_uid(data);
      if (data[0] !== 1'b1 || data !== cell_data(port, uid, index)) begin
        error($sformatf("egress cell at cycle %0d carries data that no MAC sent (meta 0x%06h, word 0 0x%08h)", now, meta, data[31:0]));
        return;
      end
      if (!by_uid.exists(uid) || by_uid[uid].port != port) begin
        error($sformatf("egress cell at cycle %0d: port %0d packet %0d cell %0d is duplicated, from before a reset, or was never taken",
                        now, port, uid, index));
        return;
      end
      record = by_uid[uid];
      queue = record.queue;
      if (record.finished) begin
        error($sformatf("egress cell at cycle %0d: port %0d packet %0d cell %0d after its packet had ended or was skipped",
                        now, port, uid, index));
        return;
      end
      if (meta_port != port || meta_queue != queue) begin
        error($sformatf("egress cell of port %0d queue %0d at cycle %0d labelled port %0d queue %0d", port, queue, now, meta_port, meta_queue));
      end

      // packets ahead of this one in the stream must have been dropped legally
      while (streams[port][queue].size() > 0 && streams[port][queue][0] != record) begin
        packet_record skipped;
        skipped = streams[port][queue][0];
        if (skipped.delivered > 0) begin
          if (!failed[port][queue]) begin
            error($sformatf("port %0d queue %0d packet %0d left the egress without its end cell (%0d of %0d cells)",
                            port, queue, skipped.uid, skipped.delivered, skipped.cells));
          end
        end else begin
          note_drop(skipped, "was dropped");
        end
        finish_record(skipped);
        void'(streams[port][queue].pop_front());
      end
      if (streams[port][queue].size() == 0) begin
        error($sformatf("egress cell at cycle %0d: port %0d queue %0d packet %0d cell %0d out of order or duplicated",
                        now, port, queue, uid, index));
        return;
      end
      if (index != record.delivered) begin
        error($sformatf("egress cell at cycle %0d: port %0d queue %0d packet %0d cell %0d, expected cell %0d",
                        now, port, queue, uid, index, record.delivered));
        return;
      end
      if (failed[port][queue] && parity_cell_seen[port][queue]) begin
        served_after_failure[port][queue]++;
        if (served_after_failure[port][queue] > 3) begin
          error($sformatf("port %0d queue %0d is still served at cycle %0d after its link word failed parity", port, queue, now));
        end
      end

      // flags of the cell
      parity_case = 1'b0;
      if (meta_err && parity_watch[port][queue] && !parity_cell_seen[port][queue]) begin
        parity_case = 1'b1;
        parity_cell_seen[port][queue] = 1'b1;
        failed[port][queue] = 1'b1;
        $display("NOTE %0t: port %0d queue %0d cell with failed link parity at egress cycle %0d", $time, port, queue, now);
      end
      if (meta_sop != (index == 0)) begin
        error($sformatf("port %0d packet %0d cell %0d at cycle %0d has sop %0d", port, uid, index, now, meta_sop));
      end
      if (meta_class != record.cls) begin
        error($sformatf("port %0d packet %0d cell %0d at cycle %0d has class %0d, sent %0d", port, uid, index, now, meta_class, record.cls));
      end
      // every cell keeps its byte count as given, one with a bad count too
      if (meta_bytes != record.cell_bytes[index]) begin
        error($sformatf("port %0d packet %0d cell %0d at cycle %0d has %0d bytes, sent %0d",
                        port, uid, index, now, meta_bytes, record.cell_bytes[index]));
      end
      if (index == record.forced_end) begin
        if (!meta_eop || !meta_err) begin
          error($sformatf("port %0d packet %0d cell %0d at cycle %0d must end the packet with err (framing rule), has eop %0d err %0d",
                          port, uid, index, now, meta_eop, meta_err));
        end
      end else if (index == record.end_index) begin
        if (!meta_eop) begin
          error($sformatf("port %0d packet %0d end cell %0d at cycle %0d lost its eop", port, uid, index, now));
        end
        if (meta_err && !parity_case && !drop_allowed(record, index)) begin
          error($sformatf("port %0d packet %0d end cell %0d at cycle %0d has err where admission had to accept it", port, uid, index, now));
        end
        if (meta_err && !parity_case) begin
          truncations_seen++;
        end
      end else if (meta_eop) begin
        truncations_seen++;
        if (!meta_err) begin
          error($sformatf("port %0d packet %0d cut at cell %0d (cycle %0d) without err", port, uid, index, now));
        end else if (!drop_allowed(record, index)) begin
          error($sformatf("port %0d queue %0d packet %0d cut at cell %0d (taken at cycle %0d, out at %0d) where admission had to accept it",
                          port, queue, uid, index, record.cell_time[index], now));
        end
      end else if (meta_err && !parity_case) begin
        error($sformatf("port %0d packet %0d cell %0d at cycle %0d has err inside the packet", port, uid, index, now));
      end

      // Ports that offer queue 7 are granted round-robin, so each cell of its own queue ahead of a queue-7 cell
      // holds it up for at most PORTS egress cycles, and strict_hold covers the way in from the MAC pins.
      if (queue == QUEUES - 1) begin
        longint wait_cycles;
        longint ahead;
        wait_cycles = now - record.cell_time[index];
        ahead = out_cells[port][queue] - record.cell_ahead_mark[index];
        if (wait_cycles - PORTS * ahead > strict_overrun[port]) begin
          strict_overrun[port] = wait_cycles - PORTS * ahead;
          strict_overrun_wait[port] = wait_cycles;
          strict_overrun_ahead[port] = ahead;
        end
      end

      // accounting
      record.delivered++;
      out_cells[port][queue]++;
      served_cells[port][queue]++;
      served_bytes[port][queue] += meta_bytes;
      egress_port_cells[port]++;
      egress_port_bytes[port] += meta_bytes;
      egress_queue_bytes[port][queue] += meta_bytes;
      if (now - record.cell_time[index] > latency_max[port][queue]) begin
        latency_max[port][queue] = now - record.cell_time[index];
      end
      if (meta_eop) begin
        finish_record(record);
        void'(streams[port][queue].pop_front());
      end

      log_out.push_back(now);
      log_in.push_back(record.cell_time[index]);
      log_key.push_back(port * QUEUES + queue);
      if (threshold_check && record.cell_steady[index] && record.cell_verdict[index] != 0 && !failed[port][queue]) begin
        check_threshold(port, queue, record.cell_time[index], now);
      end

      // strict priority: queue 7 ahead of 6 ahead of 0 to 5
      if (strict_check) begin
        for (h = 0; h < 2; h++) begin
          if (queue < 6 + h) begin
            low_time[h].push_back(now);
            low_port[h].push_back(port);
            low_queue[h].push_back(queue);
            low_previous_port[h].push_back(previous_port);
          end
        end
        if (queue >= 6) begin
          check_strict(queue - 6, port, record.cell_time[index], now);
        end
      end
    endfunction

    // Cells that left after this cell's admission were in the buffer when it was admitted.
    function void check_threshold(int port, int queue, longint taken, longint now);
      int low;
      int high;
      int middle;
      longint from;
      longint same;
      longint all;
      longint threshold;
      from = taken + admit_window + 6;
      low = 0;
      high = log_out.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (log_out[middle] <= from) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      same = 0;
      all = 0;
      for (int k = low; k < log_out.size() - 1; k++) begin
        if (log_key[k] == port * QUEUES + queue) begin
          same++;
        end
        if (log_in[k] < taken - admit_window) begin
          all++;
        end
      end
      threshold = (CELLS - all + free_margin) >> shift[port][queue];
      if (same >= threshold + length_margin) begin
        error($sformatf("port %0d queue %0d cell taken at cycle %0d was admitted with at least %0d cells queued and %0d buffered (threshold at most %0d)",
                        port, queue, taken, same, all, threshold));
      end
    endfunction

    // A high-priority cell that waited: no lower queue may have been served in between.
    function void check_strict(int h, int port, longint taken, longint now);
      int low;
      int high;
      int middle;
      longint from;
      from = taken + strict_hold + 6;
      if (from >= now || low_time[h].size() == 0) begin
        return;
      end
      low = 0;
      high = low_time[h].size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (low_time[h][middle] <= from) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      for (int k = low; k < low_time[h].size() && low_time[h][k] < now; k++) begin
        if (low_previous_port[h][k] != port) begin
          error($sformatf("strict order: port %0d queue %0d served at cycle %0d while port %0d queue %0d held a cell taken at cycle %0d (out at %0d)",
                          low_port[h][k], low_queue[h][k], low_time[h][k], port, 6 + h, taken, now));
          return;
        end
      end
    endfunction

    // Once per core cycle: where could admission drop a cell?
    function void tick(longint now);
      longint occupancy;
      longint free_low;
      longint threshold;
      occupancy = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          occupancy += buffered(p, q);
        end
      end
      free_low = CELLS - occupancy - free_margin;
      if (free_low < 0) begin
        free_low = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          threshold = free_low >> shift[p][q];
          if (failed[p][q] || buffered(p, q) + length_margin >= threshold) begin
            last_possible[p][q] = now;
          end
        end
      end
      while (verdicts.size() > 0 && verdicts[0].due <= now) begin
        pending_verdict_t entry;
        entry = verdicts.pop_front();
        entry.record.cell_steady[entry.index] = last_ready_low[entry.record.port] < entry.record.cell_time[entry.index] - 32;
        if (last_possible[entry.record.port][entry.record.queue] >= entry.record.cell_time[entry.index] - 2) begin
          entry.record.cell_verdict[entry.index] = 1;
        end else begin
          entry.record.cell_verdict[entry.index] = 2;
        end
      end
    endfunction

    // After the drain: whatever did not come out must have been dropped legally or lost in a failed queue.
    function void final_check();
      packet_record record;
      for (int p = 0; p < PORTS; p++) begin
        if (open_packet[p] != null) begin
          error($sformatf("bench: port %0d still has an open packet at the end", p));
        end
        for (int q = 0; q < QUEUES; q++) begin
          while (streams[p][q].size() > 0) begin
            record = streams[p][q][0];
            if (failed[p][q]) begin
              lost[p][q] += record.counted - record.delivered;
            end else if (record.delivered > 0) begin
              error($sformatf("port %0d queue %0d packet %0d stopped after %0d of %0d cells without an end cell",
                              p, q, record.uid, record.delivered, record.cells));
            end else begin
              note_drop(record, "never came out");
            end
            finish_record(record);
            void'(streams[p][q].pop_front());
          end
        end
      end
    endfunction

  endclass

endpackage
