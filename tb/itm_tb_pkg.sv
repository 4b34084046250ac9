// Testbench types, constants and controls shared with the SRAM models
package itm_tb_pkg;

  // link parity error injection, one flip of rd_out bit 0 per arming
  bit link_flip_armed = 1'b0;
  int link_flip_bank = 0;
  int link_flip_word = 0;

  // data bank accesses, counted by the SRAM models for the bank scoreboard
  longint data_writes [8] = '{default: 0};
  longint data_reads [8] = '{default: 0};
  int data_write_word [8] = '{default: 0};
  int data_banks_unnamed = 0;

  localparam int PORTS = 4;
  localparam int QUEUES = 8;
  localparam int CLASSES = 16;
  localparam int CELLS = 2048;
  localparam int MAX_INDEX = 2047;

  // ring frame fields
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_IN_RESET = 2;
  localparam int STATUS_NO_SUCH = 3;
  localparam int STATUS_TIMEOUT = 4;
  localparam int NODE_TOP = 0;

  // partition registers
  localparam int REG_CLASS_MAP_LO = 'h00;
  localparam int REG_CLASS_MAP_HI = 'h01;
  localparam int REG_SHIFT = 'h02;
  localparam int REG_QUANTUM = 'h03;
  localparam int REG_QUANTUM_HI = 'h04;
  localparam int REG_MAX_PKT_CELLS = 'h05;
  localparam int REG_STAT_SELECT = 'h06;
  localparam int REG_STATUS = 'h07;
  localparam int REG_LOST_CELLS = 'h08;
  localparam int REG_QLEN = 'h10;
  localparam int REG_COUNT = 'h40;

  // top registers
  localparam int REG_PORT_QUANTUM = 'h00;
  localparam int REG_CREDIT_LIMIT = 'h01;
  localparam int REG_FREE_COUNT = 'h02;
  localparam int REG_LIST_STATUS = 'h03;
  localparam int REG_OUTSTANDING = 'h04;
  localparam int REG_EGRESS_CELLS = 'h05;
  localparam int REG_CREDIT_ERRORS = 'h06;
  localparam int REG_RING_STATUS = 'h07;

  // reset values
  localparam logic [31:0] CLASS_MAP_LO_RESET = 32'h006D2240;
  localparam logic [31:0] CLASS_MAP_HI_RESET = 32'h00FF6B64;
  localparam logic [31:0] SHIFT_RESET = 32'h11111111;
  localparam logic [31:0] QUANTUM_RESET = 32'h40404040;
  localparam logic [31:0] QUANTUM_HI_RESET = 32'h00004040;
  localparam logic [31:0] MAX_PKT_CELLS_RESET = 32'd288;
  localparam logic [31:0] STAT_SELECT_RESET = 32'h0002C688;
  localparam logic [31:0] PORT_QUANTUM_RESET = 32'h40404040;
  localparam logic [31:0] CREDIT_LIMIT_RESET = 32'd24;

  // statistics events
  localparam int EVENT_ENQ_CELLS = 0;
  localparam int EVENT_DROP_CELLS = 1;
  localparam int EVENT_DEQ_CELLS = 2;
  localparam int EVENT_ENQ_BYTES = 3;
  localparam int EVENT_DROP_BYTES = 4;
  localparam int EVENT_DEQ_BYTES = 5;

  // A packet as the MAC sends it, framing faults included
  typedef struct {
    int unsigned uid;
    int cls;
    int cells;
    int last_bytes;
    int bad_index;
    int bad_bytes;
    bit no_start;
    bit no_end;
    int gap;
  } packet_t;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 tags the cell with its packet, index and port; the rest is a hash of the tag.
  function automatic logic [31:0] cell_tag(int port, int unsigned uid, int index);
    logic [17:0] uid_bits;
    logic [10:0] index_bits;
    logic [1:0] port_bits;
    uid_bits = uid[17:0];
    index_bits = index[10:0];
    port_bits = port[1:0];
    return {uid_bits, index_bits, port_bits, 1'b1};
  endfunction

  function automatic logic [255:0] cell_data(int port, int unsigned uid, int index);
    logic [255:0] data;
    logic [31:0] tag;
    tag = cell_tag(port, uid, index);
    data[31:0] = tag;
    for (int k = 1; k < 8; k++) begin
      data[32*k +: 32] = mix32(tag ^ (32'h9e3779b9 * k));
    end
    return data;
  endfunction

  function automatic int tag_port(logic [255:0] data);
    return int'(data[2:1]);
  endfunction

  function automatic int tag_index(logic [255:0] data);
    return int'(data[13:3]);
  endfunction

  function automatic int unsigned tag_uid(logic [255:0] data);
    return int'(data[31:14]);
  endfunction

  function automatic int map_queue(logic [31:0] map_lo, logic [31:0] map_hi, int cls);
    if (cls < 8) begin
      return int'(map_lo[3*cls +: 3]);
    end
    return int'(map_hi[3*(cls-8) +: 3]);
  endfunction

  function automatic logic [31:0] set_map_queue(logic [31:0] map, int slot, int queue);
    logic [31:0] result;
    result = map;
    result[3*slot +: 3] = queue[2:0];
    return result;
  endfunction

  function automatic logic [7:0] frame_head(int op, int node, int status);
    logic [1:0] op_bits;
    logic [2:0] node_bits;
    logic [2:0] status_bits;
    op_bits = op[1:0];
    node_bits = node[2:0];
    status_bits = status[2:0];
    return {op_bits, node_bits, status_bits};
  endfunction

endpackage
