// Head of the register ring. A host request for a partition is passed byte by
// byte to partition 0, and the frame that returns from partition 3 is passed
// byte by byte to the host. A request for node 0 is handed to the top's
// registers on clk_qtr by a four-phase request and acknowledge. One request is
// served at a time, and a request left unanswered is closed with status 4. A
// request that arrives while another is served is discarded and flips a
// toggle, whose changes the register file counts.
module top_ring_head #(
  parameter int TIMEOUT = 57
) (
  input  logic         clk,
  input  logic         rst_n,

  // host
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // partition ring
  output logic         node_out_valid,
  output logic [7:0]   node_out_data,
  input  logic         node_in_valid,
  input  logic [7:0]   node_in_data,

  // core state
  input  logic         core_reset_n,

  // register access on clk_qtr
  output logic         access_request,
  output logic [1:0]   access_op,
  output logic [7:0]   access_address,
  output logic [31:0]  access_write_data,
  input  logic         access_acknowledge,
  input  logic         access_hit,
  input  logic [31:0]  access_read_data,

  output logic         discard_toggle
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_RESET = 3'd2;
  localparam logic [2:0] STATUS_INVALID = 3'd3;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd4;

  logic         core_running;
  logic         acknowledged;

  logic         host_delay_valid;
  logic [7:0]   host_delay_data;
  logic         host_valid;
  logic [7:0]   host_data;

  logic [2:0]   in_count;
  logic         frame_start;
  logic         frame_end;
  logic         busy;
  logic         frame_accepted;
  logic         forwarding;
  logic [1:0]   request_op;
  logic [2:0]   request_node;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic [5:0]   timer;
  logic         timed_out;

  logic         local_pending;
  logic         waiting_acknowledge;
  logic         awaiting_return;

  logic [2:0]   return_count;
  logic         returning;
  logic         return_start;

  logic         response_load;
  logic [2:0]   response_status;
  logic [31:0]  response_data;
  logic         sending;
  logic [2:0]   send_count;
  logic [5:0][7:0] response_frame;

  // synchronizers
  sync_2ff #(
    .WIDTH (1)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_running)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledged)
  );

  // The host bytes pass two flops without reset, as rst_ring_n passes the
  // reset synchronizer, so a frame that starts in the first cycle after the
  // pin rises reaches this logic after its reset has ended.
  always_ff @(posedge clk) begin
    host_delay_valid <= ring_in_valid;
    host_delay_data <= ring_in_data;
    host_valid <= host_delay_valid;
    host_data <= host_delay_data;
  end

  // host frame bytes; a frame with a gap is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
    end else if (!host_valid || in_count == 3'd5) begin
      in_count <= '0;
    end else begin
      in_count <= in_count + 3'd1;
    end
  end

  assign frame_start = host_valid && in_count == 3'd0;
  assign frame_end = host_valid && in_count == 3'd5 && frame_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_accepted <= 1'b0;
      forwarding <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_accepted <= !busy;
        forwarding <= !busy && host_data[5:3] >= 3'd1 && host_data[5:3] <= 3'd4;
      end else if (!host_valid || in_count == 3'd5) begin
        frame_accepted <= 1'b0;
        forwarding <= 1'b0;
      end
    end
  end

  // The discard toggle has no reset, like its synchronizer and edge detector
  // in the register file, so that no reset of either side alone can make the
  // two differ and count a discard that never happened.
  always_ff @(posedge clk) begin
    if (rst_n && frame_start && busy) begin
      discard_toggle <= ~discard_toggle;
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (frame_start && !busy) begin
      request_op <= host_data[7:6];
      request_node <= host_data[5:3];
    end
    if (host_valid && frame_accepted && in_count == 3'd1) begin
      request_address <= host_data;
    end
    if (host_valid && frame_accepted && in_count >= 3'd2) begin
      request_data <= {request_data[23:0], host_data};
    end
  end

  // pass a partition request on to partition 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= host_valid
                        && ((frame_start && !busy && host_data[5:3] >= 3'd1 && host_data[5:3] <= 3'd4)
                            || (!frame_start && forwarding));
    end
  end

  always_ff @(posedge clk) begin
    node_out_data <= host_data;
  end

  // one request at a time, with a time-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (frame_start && !busy) begin
      timer <= '0;
    end else if (busy && timer != 6'(TIMEOUT)) begin
      timer <= timer + 6'd1;
    end
  end

  assign timed_out = busy && timer == 6'(TIMEOUT - 1) && !sending && !returning && !return_start;

  // node 0 access and local answers
  always_comb begin
    response_load = 1'b0;
    response_status = STATUS_INVALID;
    response_data = '0;
    if (timed_out) begin
      response_load = 1'b1;
      response_status = STATUS_TIMEOUT;
    end else if (frame_end && !forwarding && request_node != 3'd0) begin
      response_load = 1'b1;
    end else if (frame_end && request_node == 3'd0
                 && request_op != OP_READ && request_op != OP_WRITE) begin
      response_load = 1'b1;
    end else if ((local_pending || waiting_acknowledge) && !core_running) begin
      response_load = 1'b1;
      response_status = STATUS_RESET;
    end else if (waiting_acknowledge && acknowledged) begin
      response_load = 1'b1;
      response_status = access_hit ? STATUS_DONE : STATUS_INVALID;
      response_data = request_op == OP_READ ? access_read_data : request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pending <= 1'b0;
      waiting_acknowledge <= 1'b0;
      access_request <= 1'b0;
    end else if (response_load) begin
      local_pending <= 1'b0;
      waiting_acknowledge <= 1'b0;
      access_request <= 1'b0;
    end else if (frame_end && request_node == 3'd0) begin
      local_pending <= 1'b1;
    end else if (local_pending && !access_request && !acknowledged) begin
      local_pending <= 1'b0;
      waiting_acknowledge <= 1'b1;
      access_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_pending && !access_request) begin
      access_op <= request_op;
      access_address <= request_address;
      access_write_data <= request_data;
    end
  end

  // response frame from the top
  always_ff @(posedge clk) begin
    if (response_load) begin
      response_frame[0] <= {request_op, request_node, response_status};
      response_frame[1] <= request_address;
      response_frame[2] <= response_data[31:24];
      response_frame[3] <= response_data[23:16];
      response_frame[4] <= response_data[15:8];
      response_frame[5] <= response_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_count <= '0;
    end else if (response_load) begin
      sending <= 1'b1;
      send_count <= '0;
    end else if (sending) begin
      sending <= send_count != 3'd5;
      send_count <= send_count + 3'd1;
    end
  end

  // frame returning from partition 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_count <= '0;
    end else if (!node_in_valid || return_count == 3'd5) begin
      return_count <= '0;
    end else begin
      return_count <= return_count + 3'd1;
    end
  end

  assign return_start = node_in_valid && return_count == 3'd0 && awaiting_return && !sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_return <= 1'b0;
      returning <= 1'b0;
    end else begin
      if (frame_start && !busy && host_data[5:3] >= 3'd1 && host_data[5:3] <= 3'd4) begin
        awaiting_return <= 1'b1;
      end else if (return_start || timed_out) begin
        awaiting_return <= 1'b0;
      end
      if (return_start) begin
        returning <= 1'b1;
      end else if (!node_in_valid || return_count == 3'd5) begin
        returning <= 1'b0;
      end
    end
  end

  // busy from a request's first byte to its response's last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (frame_start && !busy) begin
      busy <= 1'b1;
    end else if ((sending && send_count == 3'd5)
                 || (returning && (!node_in_valid || return_count == 3'd5))) begin
      busy <= 1'b0;
    end
  end

  // host output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= sending || ((return_start || returning) && node_in_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      ring_out_data <= response_frame[send_count];
    end else if (return_start) begin
      ring_out_data <= {node_in_data[7:6], request_node,
                        node_in_data[2:0] == 3'd0 ? STATUS_INVALID : node_in_data[2:0]};
    end else begin
      ring_out_data <= node_in_data;
    end
  end

endmodule
