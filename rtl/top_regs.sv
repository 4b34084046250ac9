// Top registers on clk_qtr, reached from the ring head by a four-phase
// request and acknowledge. The egress and credit-error counters count on
// clk_core and are read and cleared from clk_qtr. Every clk_core value that
// clk_qtr reads, the core reset included, changes only at the core edges
// between clk_half edges (half_middle), where clk_qtr never rises.
module top_regs (
  input  logic               clk_qtr,
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               half_middle,

  // access from the ring head
  input  logic               access_request,
  input  logic [1:0]         access_op,
  input  logic [7:0]         access_address,
  input  logic [31:0]        access_write_data,
  output logic               access_acknowledge,
  output logic               access_hit,
  output logic [31:0]        access_read_data,
  input  logic               discard_toggle,

  // registers
  output logic [3:0][7:0]    port_quantum,
  output logic [5:0]         credit_limit,
  input  logic [11:0]        free_count,
  input  logic [7:0]         list_status,
  input  logic [5:0]         outstanding,

  // clk_core events
  input  logic               egress_event,
  input  logic               credit_error_event
);

  localparam logic [7:0] ADDRESS_PORT_QUANTUM = 8'h00;
  localparam logic [7:0] ADDRESS_CREDIT_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_FREE_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_LIST_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_OUTSTANDING = 8'h04;
  localparam logic [7:0] ADDRESS_EGRESS_CELLS = 8'h05;
  localparam logic [7:0] ADDRESS_CREDIT_ERRORS = 8'h06;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h07;

  logic        qtr_reset_n;
  logic [7:0]  list_status_copy;
  logic [5:0]  outstanding_copy;
  logic        egress_pending;
  logic        error_pending;
  logic        requested;
  logic        armed;
  logic        access;
  logic        write;
  logic        discarded;
  logic        discard_seen;
  logic [31:0] ring_discards;
  logic [31:0] egress_cells;
  logic [31:0] credit_errors;
  logic        clear_egress;
  logic        clear_errors;
  logic [31:0] read_value;

  // A clk_qtr flop would take a clk_core register that changes on its own
  // edge with the new value in RTL simulation and the old one in silicon, so
  // clk_qtr reads the reset and these values from copies. free_count is such
  // a copy already.
  always_ff @(posedge clk_core) begin
    if (half_middle) begin
      qtr_reset_n <= rst_n;
      list_status_copy <= list_status;
      outstanding_copy <= outstanding;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk_qtr),
    .rst_n (qtr_reset_n),
    .d     (access_request),
    .q     (requested)
  );

  // The discard toggle, this synchronizer and its edge detector have no
  // reset, so they stay in step through either reset, and a core reset
  // clears only the count.
  sync_2ff #(
    .WIDTH (1)
  ) u_discard_sync (
    .clk   (clk_qtr),
    .rst_n (1'b1),
    .d     (discard_toggle),
    .q     (discarded)
  );

  // A request still high from before a reset is not served: the handshake
  // is armed only after the request has been seen low.
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      armed <= 1'b0;
    end else if (!requested) begin
      armed <= 1'b1;
    end
  end

  assign access = requested && armed && !access_acknowledge;
  assign write = access && access_op == 2'd2;

  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      access_acknowledge <= 1'b0;
    end else if (access) begin
      access_acknowledge <= 1'b1;
    end else if (!requested) begin
      access_acknowledge <= 1'b0;
    end
  end

  // read data, held with the acknowledge
  always_comb begin
    case (access_address)
      ADDRESS_PORT_QUANTUM:  read_value = port_quantum;
      ADDRESS_CREDIT_LIMIT:  read_value = {26'd0, credit_limit};
      ADDRESS_FREE_COUNT:    read_value = {20'd0, free_count};
      ADDRESS_LIST_STATUS:   read_value = {24'd0, list_status_copy};
      ADDRESS_OUTSTANDING:   read_value = {26'd0, outstanding_copy};
      ADDRESS_EGRESS_CELLS:  read_value = egress_cells;
      ADDRESS_CREDIT_ERRORS: read_value = credit_errors;
      ADDRESS_RING_STATUS:   read_value = ring_discards;
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk_qtr) begin
    if (access) begin
      access_read_data <= read_value;
      access_hit <= access_address < 8'h08;
    end
  end

  // control registers
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      port_quantum <= 32'h40404040;
      credit_limit <= 6'd24;
    end else begin
      if (write && access_address == ADDRESS_PORT_QUANTUM) begin
        port_quantum <= access_write_data;
      end
      if (write && access_address == ADDRESS_CREDIT_LIMIT) begin
        credit_limit <= access_write_data[5:0];
      end
    end
  end

  // discarded ring requests
  always_ff @(posedge clk_qtr) begin
    discard_seen <= discarded;
    if (!qtr_reset_n) begin
      ring_discards <= '0;
    end else begin
      if (write && access_address == ADDRESS_RING_STATUS) begin
        ring_discards <= '0;
      end else if (discarded != discard_seen) begin
        ring_discards <= ring_discards + 32'd1;
      end
    end
  end

  // clears of the clk_core counters last one clk_qtr cycle
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      clear_egress <= 1'b0;
      clear_errors <= 1'b0;
    end else begin
      clear_egress <= write && access_address == ADDRESS_EGRESS_CELLS;
      clear_errors <= write && access_address == ADDRESS_CREDIT_ERRORS;
    end
  end

  // The counters change only at half_middle edges, their reset and clear
  // too. An event in the cycle before a clk_half edge waits one cycle in its
  // pending flop.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      egress_pending <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      egress_pending <= egress_event && !half_middle;
      error_pending <= credit_error_event && !half_middle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (half_middle) begin
      if (!rst_n || clear_egress) begin
        egress_cells <= '0;
      end else begin
        egress_cells <= egress_cells + 32'(egress_pending) + 32'(egress_event);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (half_middle) begin
      if (!rst_n || clear_errors) begin
        credit_errors <= '0;
      end else begin
        credit_errors <= credit_errors + 32'(error_pending) + 32'(credit_error_event);
      end
    end
  end

  // Simulation only: the checks start once a reset has acted, since a start
  // from random state has registers that no reset has set yet. They wait for
  // 24 edges with rst_n low, the shortest stretch that a reset gives,
  // because rst_n can itself start low and rise on the next edge.
  int unsigned reset_edges = 0;
  bit checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 23) begin
      reset_edges <= reset_edges + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // What clk_qtr reads from clk_core holds at every core edge where clk_qtr
  // rises, so RTL simulation and silicon take the same value there.
  free_count_steady : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_on)
    $rose(clk_qtr) |-> $stable(free_count));
  list_status_steady : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_on)
    $rose(clk_qtr) |-> $stable(list_status_copy));
  outstanding_steady : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_on)
    $rose(clk_qtr) |-> $stable(outstanding_copy));
  egress_cells_steady : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_on)
    $rose(clk_qtr) |-> $stable(egress_cells));
  credit_errors_steady : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_on)
    $rose(clk_qtr) |-> $stable(credit_errors));
  qtr_reset_steady : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_on)
    $rose(clk_qtr) |-> $stable(qtr_reset_n));

endmodule
