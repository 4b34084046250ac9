// Transfer of admitted cells from clk_half onto clk_core and into the write
// slot. A cell offered on clk_half is captured at the core edge in the middle
// of its half cycle into the write register or a two-entry buffer behind it,
// which clk_half never overruns because it sends only against credits. A cell
// is launched at the end of a slot cycle in which the top raised wr_ready, and
// its credit returns through a toggle that changes only between clk_half edges.
module port_retime
  import itm_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  half_middle,

  input  logic                  in_valid,
  input  logic [DATA_BITS-1:0]  in_data,
  input  logic [QUEUE_BITS-1:0] in_queue,
  input  logic [META_BITS-1:0]  in_meta,
  output logic                  credit_toggle,

  input  logic                  wr_slot,
  input  logic                  wr_ready,
  output logic                  wr_valid,
  output logic [DATA_BITS-1:0]  wr_data,

  output logic [QUEUE_BITS-1:0] launch_queue,
  output logic [META_BITS-1:0]  launch_meta,
  output logic                  launch_meta_parity
);

  // write register and buffer
  logic                  write_full;
  logic [QUEUE_BITS-1:0] write_queue;
  logic [META_BITS-1:0]  write_meta;
  logic                  first_full;
  logic [DATA_BITS-1:0]  first_data;
  logic [QUEUE_BITS-1:0] first_queue;
  logic [META_BITS-1:0]  first_meta;
  logic                  second_full;
  logic [DATA_BITS-1:0]  second_data;
  logic [QUEUE_BITS-1:0] second_queue;
  logic [META_BITS-1:0]  second_meta;

  logic capture;
  logic write_free;
  logic load_from_buffer;
  logic load_from_input;
  logic first_from_second;
  logic first_from_input;
  logic second_from_input;
  logic launch;
  logic launch_toggle;

  // The write register can be reloaded at the edge after its launch, when the
  // top samples the request.
  assign capture = half_middle & in_valid;
  assign write_free = !write_full | wr_valid;
  assign load_from_buffer = write_free & first_full;
  assign load_from_input = write_free & !first_full & capture;
  assign first_from_second = load_from_buffer & second_full;
  assign first_from_input = capture & !load_from_input
                          & ((!first_full & !second_full) | (load_from_buffer & !second_full));
  assign second_from_input = capture & !load_from_input & !first_from_input;
  assign launch = wr_slot & wr_ready & write_full & !wr_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_full <= 1'b0;
      first_full <= 1'b0;
      second_full <= 1'b0;
      wr_valid <= 1'b0;
      launch_toggle <= 1'b0;
      credit_toggle <= 1'b0;
    end else begin
      if (write_free) begin
        write_full <= load_from_buffer | load_from_input;
      end
      first_full <= (first_full & !load_from_buffer) | first_from_second | first_from_input;
      second_full <= (second_full & !first_from_second) | second_from_input;
      wr_valid <= launch;
      if (launch) begin
        launch_toggle <= !launch_toggle;
      end
      if (half_middle) begin
        credit_toggle <= launch_toggle ^ launch;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_from_buffer) begin
      wr_data <= first_data;
      write_queue <= first_queue;
      write_meta <= first_meta;
    end else if (load_from_input) begin
      wr_data <= in_data;
      write_queue <= in_queue;
      write_meta <= in_meta;
    end
    if (first_from_second) begin
      first_data <= second_data;
      first_queue <= second_queue;
      first_meta <= second_meta;
    end else if (first_from_input) begin
      first_data <= in_data;
      first_queue <= in_queue;
      first_meta <= in_meta;
    end
    if (second_from_input) begin
      second_data <= in_data;
      second_queue <= in_queue;
      second_meta <= in_meta;
    end
  end

  // metadata of the launched request
  always_ff @(posedge clk_core) begin
    if (launch) begin
      launch_queue <= write_queue;
      launch_meta <= write_meta;
      launch_meta_parity <= ^write_meta;
    end
  end

endmodule
