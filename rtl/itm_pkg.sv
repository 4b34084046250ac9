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

endpackage
