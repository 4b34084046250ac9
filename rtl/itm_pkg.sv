package itm_pkg;

  // buffer geometry
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int WORDS = 256;
  localparam int WORD_BITS = 8;
  localparam int PTR_BITS = 11;
  localparam int CELLS = 2048;
  localparam int COUNT_BITS = 12;

  // cell
  localparam int DATA_BITS = 256;
  localparam int BYTE_BITS = 6;
  localparam int CLASS_BITS = 4;
  localparam int QUEUES = 8;
  localparam int QUEUE_BITS = 3;
  localparam int PORTS = 4;

  // metadata: {class, bytes, err, eop, sop}
  localparam int META_BITS = 13;
  localparam int META_SOP = 0;
  localparam int META_EOP = 1;
  localparam int META_ERR = 2;
  localparam int META_BYTES_LO = 3;
  localparam int META_CLASS_LO = 9;

  // link word: {parity, meta, ptr}
  localparam int LINK_BITS = 25;
  localparam int LINK_PARITY = 24;

  // head queue and interleave of the linked lists
  localparam int HEAD_SLOTS = 4;

  localparam int EGR_META_BITS = 24;

  // port partition
  localparam int SKID_DEPTH = 4;
  localparam int RETIME_CREDITS = 3;
  localparam int DRR_QUEUES = 6;
  localparam int DEFICIT_BITS = 11;
  localparam int QUANTUM_BITS = 8;
  localparam int SHIFT_BITS = 4;
  localparam int PKT_CELL_BITS = 9;
  localparam int CLASS_MAP_BITS = 48;
  localparam int CELL_BYTES = 32;

  // statistics events
  localparam int COUNTER_BITS = 32;
  localparam int STAT_SELECT_BITS = 3;
  localparam int STAT_SELECT_FIELDS = 6;
  localparam logic [2:0] EVENT_ENQUEUE_CELLS = 3'd0;
  localparam logic [2:0] EVENT_DROP_CELLS = 3'd1;
  localparam logic [2:0] EVENT_DEQUEUE_CELLS = 3'd2;
  localparam logic [2:0] EVENT_ENQUEUE_BYTES = 3'd3;
  localparam logic [2:0] EVENT_DROP_BYTES = 3'd4;
  localparam logic [2:0] EVENT_DEQUEUE_BYTES = 3'd5;

  // register ring
  localparam int RING_FRAME_BYTES = 6;
  localparam int RING_TIMEOUT = 24;
  localparam logic [1:0] RING_OP_READ = 2'd1;
  localparam logic [1:0] RING_OP_WRITE = 2'd2;
  localparam logic [2:0] RING_STATUS_DONE = 3'd1;
  localparam logic [2:0] RING_STATUS_RESET = 3'd2;
  localparam logic [2:0] RING_STATUS_INVALID = 3'd3;
  localparam logic [2:0] RING_STATUS_TIMEOUT = 3'd4;

  // partition register addresses
  localparam logic [7:0] REG_CLASS_MAP_LO = 8'h00;
  localparam logic [7:0] REG_CLASS_MAP_HI = 8'h01;
  localparam logic [7:0] REG_SHIFT = 8'h02;
  localparam logic [7:0] REG_QUANTUM = 8'h03;
  localparam logic [7:0] REG_QUANTUM_HI = 8'h04;
  localparam logic [7:0] REG_MAX_PKT_CELLS = 8'h05;
  localparam logic [7:0] REG_STAT_SELECT = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_LOST_CELLS = 8'h08;
  localparam logic [7:0] REG_QLEN_BASE = 8'h10;
  localparam logic [7:0] REG_COUNT_BASE = 8'h40;

  // partition register reset values
  localparam logic [23:0] RESET_CLASS_MAP_LO = 24'h6D2240;
  localparam logic [23:0] RESET_CLASS_MAP_HI = 24'hFF6B64;
  localparam logic [31:0] RESET_SHIFT = 32'h11111111;
  localparam logic [31:0] RESET_QUANTUM = 32'h40404040;
  localparam logic [15:0] RESET_QUANTUM_HI = 16'h4040;
  localparam logic [8:0] RESET_MAX_PKT_CELLS = 9'd288;
  localparam logic [17:0] RESET_STAT_SELECT = 18'h2C688;

endpackage
