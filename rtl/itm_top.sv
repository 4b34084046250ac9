module itm_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // MAC port 0, clk_half
  input  logic         mac0_valid,
  input  logic [255:0] mac0_data,
  input  logic         mac0_sop,
  input  logic         mac0_eop,
  input  logic [3:0]   mac0_class,
  input  logic [5:0]   mac0_bytes,
  output logic         mac0_ready,

  // MAC port 1, clk_half
  input  logic         mac1_valid,
  input  logic [255:0] mac1_data,
  input  logic         mac1_sop,
  input  logic         mac1_eop,
  input  logic [3:0]   mac1_class,
  input  logic [5:0]   mac1_bytes,
  output logic         mac1_ready,

  // MAC port 2, clk_half
  input  logic         mac2_valid,
  input  logic [255:0] mac2_data,
  input  logic         mac2_sop,
  input  logic         mac2_eop,
  input  logic [3:0]   mac2_class,
  input  logic [5:0]   mac2_bytes,
  output logic         mac2_ready,

  // MAC port 3, clk_half
  input  logic         mac3_valid,
  input  logic [255:0] mac3_data,
  input  logic         mac3_sop,
  input  logic         mac3_eop,
  input  logic [3:0]   mac3_class,
  input  logic [5:0]   mac3_bytes,
  output logic         mac3_ready,

  output logic         div_start_out,

  // egress, clk_core
  output logic         egr_valid,
  output logic [255:0] egr_data,
  output logic [23:0]  egr_meta,
  input  logic         egr_credit,

  // register ring, clk_ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

endmodule
