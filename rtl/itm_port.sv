module itm_port #(
  parameter int STATS_PER_QUEUE = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         div_start,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // MAC side, clk_half
  input  logic         mac_valid,
  input  logic [255:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [3:0]   mac_class,
  input  logic [5:0]   mac_bytes,
  output logic         mac_ready,

  // free count, clk_half
  input  logic [11:0]  free_cells,

  // write lane
  input  logic         wr_slot,
  input  logic         wr_ready,
  output logic         wr_valid,
  output logic [255:0] wr_data,
  input  logic         wr_resp_valid,
  input  logic [10:0]  wr_resp_ptr,

  // link write
  output logic         lw_valid,
  output logic [10:0]  lw_addr,
  output logic [24:0]  lw_word,

  // scheduling
  output logic         cand_valid,
  output logic [2:0]   cand_queue,
  output logic [5:0]   cand_bytes,
  input  logic         grant_valid,
  input  logic [2:0]   grant_queue,

  // dequeue and refill
  output logic         deq_valid,
  output logic [10:0]  deq_ptr,
  output logic [2:0]   deq_queue,
  output logic [12:0]  deq_meta,
  output logic         deq_refill,
  input  logic         lr_valid,
  input  logic [2:0]   lr_queue,
  input  logic [24:0]  lr_word,
  input  logic         lr_perr,

  // register ring, clk_ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

endmodule
