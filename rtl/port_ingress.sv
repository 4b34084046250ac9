// MAC cell input of one port. The pins are registered by clk_core flops that
// load only where clk_half rises, and the cells are handed to clk_half in the
// middle of its cycle, into a skid FIFO behind a registered ready. A holding
// register keeps a packet's latest non-end cell until the next cell shows
// whether the packet continues. Framing is checked when a cell enters it, and
// the class map's queue is latched on the start cell.
module port_ingress
  import itm_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      half_edge,
  input  logic                      half_middle,
  input  logic                      clk_half,
  input  logic                      rst_half_n,

  input  logic                      mac_valid,
  input  logic [DATA_BITS-1:0]      mac_data,
  input  logic                      mac_sop,
  input  logic                      mac_eop,
  input  logic [CLASS_BITS-1:0]     mac_class,
  input  logic [BYTE_BITS-1:0]      mac_bytes,
  output logic                      mac_ready,

  input  logic [CLASS_MAP_BITS-1:0] class_map,

  output logic                      cell_valid,
  input  logic                      cell_take,
  output logic [DATA_BITS-1:0]      cell_data,
  output logic                      cell_sop,
  output logic                      cell_end,
  output logic                      cell_err,
  output logic                      cell_no_start,
  output logic [QUEUE_BITS-1:0]     cell_queue,
  output logic [CLASS_BITS-1:0]     cell_class,
  output logic [BYTE_BITS-1:0]      cell_bytes
);

  localparam int POINTER_BITS = $clog2(SKID_DEPTH);
  localparam int LEVEL_BITS = $clog2(SKID_DEPTH + 1);

  // MAC input register
  logic                  input_valid;
  logic [DATA_BITS-1:0]  input_data;
  logic                  input_sop;
  logic                  input_eop;
  logic [CLASS_BITS-1:0] input_class;
  logic [BYTE_BITS-1:0]  input_bytes;

  always_ff @(posedge clk_core) begin
    if (half_edge) begin
      if (!rst_half_n) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= mac_valid & mac_ready;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (half_edge) begin
      input_data <= mac_data;
      input_sop <= mac_sop;
      input_eop <= mac_eop;
      input_class <= mac_class;
      input_bytes <= mac_bytes;
    end
  end

  // The input register changes on the core edges where clk_half rises, where a
  // clk_half flop would take its new value in RTL simulation and its old one in
  // silicon. The cell is therefore copied in the middle of the clk_half cycle,
  // and only the copy feeds clk_half.
  logic                  handoff_valid;
  logic [DATA_BITS-1:0]  handoff_data;
  logic                  handoff_sop;
  logic                  handoff_eop;
  logic [CLASS_BITS-1:0] handoff_class;
  logic [BYTE_BITS-1:0]  handoff_bytes;

  always_ff @(posedge clk_core) begin
    if (half_middle) begin
      handoff_valid <= input_valid;
      handoff_data <= input_data;
      handoff_sop <= input_sop;
      handoff_eop <= input_eop;
      handoff_class <= input_class;
      handoff_bytes <= input_bytes;
    end
  end

  // skid FIFO
  logic [DATA_BITS-1:0]  fifo_data [SKID_DEPTH];
  logic                  fifo_sop [SKID_DEPTH];
  logic                  fifo_eop [SKID_DEPTH];
  logic [CLASS_BITS-1:0] fifo_class [SKID_DEPTH];
  logic [BYTE_BITS-1:0]  fifo_bytes [SKID_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;
  logic [LEVEL_BITS-1:0]   level_next;
  logic                    fifo_valid;
  logic                    pop;

  assign fifo_valid = level != '0;
  assign level_next = level + LEVEL_BITS'(handoff_valid) - LEVEL_BITS'(pop);

  always_ff @(posedge clk_half) begin
    if (handoff_valid) begin
      fifo_data[write_pointer] <= handoff_data;
      fifo_sop[write_pointer] <= handoff_sop;
      fifo_eop[write_pointer] <= handoff_eop;
      fifo_class[write_pointer] <= handoff_class;
      fifo_bytes[write_pointer] <= handoff_bytes;
    end
  end

  // FIFO pointers and level
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (handoff_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level_next;
    end
  end

  // Ready assumes a cell in every cycle that it stays high, so the FIFO holds
  // the cell in the input register and one more taken after this edge. Like
  // the input register it is a clk_core flop that loads where clk_half rises.
  always_ff @(posedge clk_core) begin
    if (half_edge) begin
      if (!rst_half_n) begin
        mac_ready <= 1'b0;
      end else begin
        mac_ready <= ({1'b0, level_next} + (LEVEL_BITS + 1)'(mac_ready) + 1'b1) <= (LEVEL_BITS + 1)'(SKID_DEPTH);
      end
    end
  end

  // framing of the FIFO head
  logic                  head_sop;
  logic                  head_eop;
  logic [CLASS_BITS-1:0] head_class;
  logic [BYTE_BITS-1:0]  head_bytes;
  logic                  head_bad_bytes;
  logic                  head_ends;
  logic [QUEUE_BITS-1:0] head_mapped_queue;

  assign head_sop = fifo_sop[read_pointer];
  assign head_eop = fifo_eop[read_pointer];
  assign head_class = fifo_class[read_pointer];
  assign head_bytes = fifo_bytes[read_pointer];
  assign head_bad_bytes = (head_bytes == '0)
                        | (head_bytes > BYTE_BITS'(CELL_BYTES))
                        | ((head_bytes != BYTE_BITS'(CELL_BYTES)) & !head_eop);
  assign head_ends = head_eop | head_bad_bytes;
  assign head_mapped_queue = class_map[head_class * QUEUE_BITS +: QUEUE_BITS];

  // holding register
  logic                  hold_valid;
  logic [DATA_BITS-1:0]  hold_data;
  logic                  hold_sop;
  logic                  hold_eop;
  logic                  hold_bad_bytes;
  logic                  hold_no_start;
  logic [QUEUE_BITS-1:0] hold_queue;
  logic [CLASS_BITS-1:0] hold_class;
  logic [BYTE_BITS-1:0]  hold_bytes;
  logic                  hold_ends;
  logic                  release_cell;
  logic                  load;

  logic                  packet_open;
  logic [QUEUE_BITS-1:0] packet_queue;
  logic [CLASS_BITS-1:0] packet_class;

  assign hold_ends = hold_eop | hold_bad_bytes | hold_no_start;
  assign cell_valid = hold_valid & (hold_ends | fifo_valid);
  assign release_cell = cell_valid & cell_take;
  assign load = fifo_valid & (!hold_valid | release_cell);
  assign pop = load;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      hold_valid <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      if (load) begin
        hold_valid <= 1'b1;
      end else if (release_cell) begin
        hold_valid <= 1'b0;
      end
      if (load) begin
        packet_open <= (head_sop | packet_open) & !head_ends;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (load) begin
      hold_data <= fifo_data[read_pointer];
      hold_sop <= head_sop;
      hold_eop <= head_eop;
      hold_bad_bytes <= head_bad_bytes;
      hold_no_start <= !head_sop & !packet_open;
      hold_bytes <= head_bytes;
      if (head_sop) begin
        hold_queue <= head_mapped_queue;
        hold_class <= head_class;
        packet_queue <= head_mapped_queue;
        packet_class <= head_class;
      end else begin
        hold_queue <= packet_queue;
        hold_class <= packet_class;
      end
    end
  end

  // A start cell behind a held cell closes the held packet with an error.
  assign cell_data = hold_data;
  assign cell_sop = hold_sop;
  assign cell_end = hold_ends | head_sop;
  assign cell_err = hold_bad_bytes | (!hold_ends & head_sop);
  assign cell_no_start = hold_no_start;
  assign cell_queue = hold_queue;
  assign cell_class = hold_class;
  assign cell_bytes = hold_bytes;

endmodule
