// Register-ring node of one port. Frames pass through on clk_ring with the
// node field of a request lowered by one; a request whose node field is 1 is
// taken off the ring, handed to clk_qtr by a four-phase request and
// acknowledge through two-flop synchronizers, and answered with a response
// frame. After its own reset each side waits for the other's handshake signal
// to be low, so a request is never executed twice.
module port_ring_node
  import itm_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_known
);

  localparam int INDEX_BITS = $clog2(RING_FRAME_BYTES);
  localparam int TIMER_BITS = $clog2(RING_TIMEOUT + 1);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT_LOW,
    RING_REQUEST,
    RING_SEND
  } ring_state_t;

  typedef enum logic [1:0] {
    QTR_WAIT_LOW,
    QTR_IDLE,
    QTR_ACCESS,
    QTR_DONE
  } qtr_state_t;

  // handshake signals
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_ready;
  logic core_ready_seen;

  // The request synchronizer is left out of the core reset. Reset to 0, it
  // let the clk_qtr side see the request low at once after a core reset and
  // then carry out a request raised before it.
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk_qtr),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff #(.WIDTH(2)) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     ({core_ready, acknowledge}),
    .q     ({core_ready_seen, acknowledge_seen})
  );

  // ring input register and framing
  logic                  in_valid;
  logic [7:0]            in_data;
  logic [INDEX_BITS-1:0] in_index;
  logic                  frame_taken;
  logic                  frame_captured;
  logic                  first_byte;
  logic                  for_node;
  logic                  lower_node;
  logic                  taking;
  logic                  pass_valid;
  logic [7:0]            pass_data;
  ring_state_t           ring_state;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
  end

  assign first_byte = in_valid & (in_index == '0);
  assign for_node = (in_data[2:0] == 3'd0) & (in_data[5:3] == 3'd1);
  assign lower_node = (in_data[2:0] == 3'd0) & (in_data[5:3] > 3'd1);
  assign taking = first_byte ? for_node : frame_taken;
  assign pass_valid = in_valid & !taking;
  assign pass_data = (first_byte & lower_node) ? {in_data[7:6], in_data[5:3] - 3'd1, in_data[2:0]} : in_data;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_index <= '0;
      frame_taken <= 1'b0;
      frame_captured <= 1'b0;
    end else begin
      if (!in_valid | (in_index == INDEX_BITS'(RING_FRAME_BYTES - 1))) begin
        in_index <= '0;
      end else begin
        in_index <= in_index + 1'b1;
      end
      if (first_byte) begin
        frame_taken <= for_node;
        frame_captured <= for_node & (ring_state == RING_IDLE);
      end
    end
  end

  // request capture, only while no other request is held
  logic [1:0]  request_op;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        capture;
  logic        request_complete;

  assign capture = (first_byte ? for_node : (in_valid & frame_captured)) & (ring_state == RING_IDLE);
  assign request_complete = capture & (in_index == INDEX_BITS'(RING_FRAME_BYTES - 1));

  always_ff @(posedge clk_ring) begin
    if (capture) begin
      case (in_index)
        INDEX_BITS'(0): request_op <= in_data[7:6];
        INDEX_BITS'(1): request_addr <= in_data;
        default: request_data <= {request_data[23:0], in_data};
      endcase
    end
  end

  // ring side of the handshake
  logic [TIMER_BITS-1:0] timer;
  logic                  timed_out;
  logic [2:0]            response_status;
  logic [31:0]           response_data;
  logic [2:0]            qtr_status;
  logic [31:0]           qtr_data;
  logic                  valid_op;

  assign valid_op = (request_op == RING_OP_READ) | (request_op == RING_OP_WRITE);
  assign timed_out = timer == TIMER_BITS'(RING_TIMEOUT);

  // response shift-out
  logic                  sending;
  logic [INDEX_BITS-1:0] send_index;
  logic                  send_start;
  logic [7:0]            send_byte;

  assign send_start = (ring_state == RING_SEND) & !sending & !in_valid;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      timer <= '0;
      sending <= 1'b0;
      send_index <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          timer <= '0;
          if (request_complete) begin
            ring_state <= RING_WAIT_LOW;
          end
        end
        RING_WAIT_LOW: begin
          timer <= timer + 1'b1;
          if (!valid_op | !core_ready_seen) begin
            ring_state <= RING_SEND;
          end else if (timed_out) begin
            ring_state <= RING_SEND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          timer <= timer + 1'b1;
          if (acknowledge_seen | timed_out) begin
            request <= 1'b0;
            ring_state <= RING_SEND;
          end
        end
        RING_SEND: begin
          if (sending & (send_index == INDEX_BITS'(RING_FRAME_BYTES - 1))) begin
            ring_state <= RING_IDLE;
          end
        end
        default: ring_state <= RING_IDLE;
      endcase
      if (send_start) begin
        sending <= 1'b1;
        send_index <= '0;
      end else if (sending) begin
        if (send_index == INDEX_BITS'(RING_FRAME_BYTES - 1)) begin
          sending <= 1'b0;
        end
        send_index <= send_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_state == RING_WAIT_LOW) begin
      response_data <= request_data;
      if (!valid_op) begin
        response_status <= RING_STATUS_INVALID;
      end else if (!core_ready_seen) begin
        response_status <= RING_STATUS_RESET;
      end else begin
        response_status <= RING_STATUS_TIMEOUT;
      end
    end else if (ring_state == RING_REQUEST) begin
      if (acknowledge_seen) begin
        response_status <= qtr_status;
        response_data <= qtr_data;
      end else if (!core_ready_seen) begin
        response_status <= RING_STATUS_RESET;
      end
    end
  end

  always_comb begin
    case (send_index)
      INDEX_BITS'(0): send_byte = {request_op, 3'd1, response_status};
      INDEX_BITS'(1): send_byte = request_addr;
      INDEX_BITS'(2): send_byte = response_data[31:24];
      INDEX_BITS'(3): send_byte = response_data[23:16];
      INDEX_BITS'(4): send_byte = response_data[15:8];
      default: send_byte = response_data[7:0];
    endcase
  end

  // ring output register
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= sending | pass_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= sending ? send_byte : pass_data;
  end

  // clk_qtr side of the handshake
  qtr_state_t qtr_state;
  logic [1:0] qtr_op;
  logic       qtr_write;

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      qtr_state <= QTR_WAIT_LOW;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      case (qtr_state)
        QTR_WAIT_LOW: begin
          if (!request_seen) begin
            qtr_state <= QTR_IDLE;
          end
        end
        QTR_IDLE: begin
          if (request_seen) begin
            qtr_state <= QTR_ACCESS;
          end
        end
        QTR_ACCESS: begin
          acknowledge <= 1'b1;
          qtr_state <= QTR_DONE;
        end
        QTR_DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            qtr_state <= QTR_IDLE;
          end
        end
        default: qtr_state <= QTR_WAIT_LOW;
      endcase
    end
  end

  // request fields are stable while the request is high
  always_ff @(posedge clk_qtr) begin
    if ((qtr_state == QTR_IDLE) & request_seen) begin
      qtr_op <= request_op;
      access_addr <= request_addr;
      access_wdata <= request_data;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (qtr_state == QTR_ACCESS) begin
      qtr_status <= access_known ? RING_STATUS_DONE : RING_STATUS_INVALID;
      qtr_data <= (access_known & !qtr_write) ? access_rdata : access_wdata;
    end
  end

  assign qtr_write = qtr_op == RING_OP_WRITE;
  assign access_valid = qtr_state == QTR_ACCESS;
  assign access_write = qtr_write;

endmodule
