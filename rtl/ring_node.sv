// Register ring node with the ring half of the register bridge.
module ring_node (
    input  logic        ring_clk,
    input  logic        rst_port_n,
    input  logic        rst_n,

    input  logic        ring_in_valid,
    input  logic [63:0] ring_in_data,
    output logic        ring_in_ready,
    output logic        ring_out_valid,
    output logic [63:0] ring_out_data,
    input  logic        ring_out_ready,

    output logic        br_req,
    output logic        br_write,
    output logic [15:0] br_addr,
    output logic [31:0] br_wdata,
    input  logic        br_ack,
    input  logic [31:0] br_rdata,
    input  logic [1:0]  br_status,
    input  logic        br_core_reset,
    output logic        br_reset_seen
);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd3;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_reset_sync;

  sync_2ff #(.WIDTH(2)) u_sync (
      .clk(ring_clk),
      .d  ({br_ack, br_core_reset}),
      .q  ({ack_sync, core_reset_sync})
  );

  // INPUT SKID BUFFER
  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        local_pending;  // a request for this node has been taken and not yet answered

  logic        push;
  logic        pop;
  logic        in_local;
  logic        head_local;

  assign push       = ring_in_valid && ring_in_ready;
  assign in_local   = !ring_in_data[63] && ring_in_data[61:58] == 4'd0;
  assign head_local = !head_data[63] && head_data[61:58] == 4'd0;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else if (push) begin
        head_valid <= 1'b1;
        skid_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      head_data <= skid_valid ? skid_data : ring_in_data;
    end else if (push && !head_valid) begin
      head_data <= ring_in_data;
    end
    if (push && (pop ? skid_valid : head_valid)) begin
      skid_data <= ring_in_data;
    end
  end

  // INPUT READY
  // Ready drops on the edge that takes a request for this node, so nothing
  // more is taken until its response has left the buffer.
  logic [1:0] count_next;
  logic       local_pending_next;
  logic       local_pop;

  assign count_next         = 2'(head_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);
  assign local_pending_next = (local_pending && !local_pop) || (push && in_local);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      local_pending <= 1'b0;
    end else begin
      local_pending <= local_pending_next;
    end
  end

  // A core reset seen while the request waits behind other flits leaves no
  // level by the time the request reaches the head, so it is remembered here
  // until the response leaves.
  logic reset_while_pending;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      reset_while_pending <= 1'b0;
    end else begin
      reset_while_pending <= local_pending_next && (reset_while_pending || core_reset_sync);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_port_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= count_next <= 2'd1 && !local_pending_next;
    end
  end

  // LOCAL ACCESS
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    REQUEST,
    RELEASE,
    RESPOND
  } state_t;

  state_t      state;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      br_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && head_local) begin
            state <= core_reset_sync || reset_while_pending ? RESPOND : SETUP;
          end
        end
        SETUP: begin
          if (core_reset_sync) begin
            state <= RESPOND;
          end else if (!ack_sync) begin
            br_req <= 1'b1;
            state  <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync || core_reset_sync) begin
            br_req <= 1'b0;
            state  <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (local_pop) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address and data are loaded a cycle ahead of the request and held until
  // the acknowledge has fallen.
  always_ff @(posedge ring_clk) begin
    if (state == IDLE) begin
      br_write <= head_data[62];
      br_addr  <= head_data[47:32];
      br_wdata <= head_data[31:0];
    end
  end

  // The acknowledge wins over a core reset seen in the same cycle, because
  // the core had already answered.
  always_ff @(posedge ring_clk) begin
    if (state == IDLE || (state == SETUP && core_reset_sync)) begin
      answer_status <= STATUS_RESET;
      answer_data   <= 32'd0;
    end else if (state == REQUEST && ack_sync) begin
      answer_status <= br_status;
      answer_data   <= br_rdata;
    end
  end

  // RESET SEEN
  // The seen level falls at least one cycle before a request can rise, so the
  // core side never holds a stale seen level while a request is pending. A
  // short second core reset would otherwise go unnoticed here and leave the
  // request waiting for an acknowledge that never comes.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      br_reset_seen <= 1'b0;
    end else begin
      br_reset_seen <= core_reset_sync && !br_req;
    end
  end

  // OUTPUT REGISTER
  logic        out_free;
  logic        forward_pop;
  logic [63:0] forward_data;
  logic [63:0] response_data;
  logic [31:0] response_payload;

  assign out_free    = !ring_out_valid || ring_out_ready;
  assign forward_pop = head_valid && !head_local && out_free;
  assign local_pop   = head_valid && head_local && state == RESPOND && out_free;
  assign pop         = forward_pop || local_pop;

  assign forward_data = head_data[63] ? head_data : {head_data[63:62], head_data[61:58] - 4'd1, head_data[57:0]};

  // A write response returns the write data. A read that was not done returns zero.
  always_comb begin
    if (head_data[62]) begin
      response_payload = head_data[31:0];
    end else if (answer_status == STATUS_OK) begin
      response_payload = answer_data;
    end else begin
      response_payload = 32'd0;
    end
  end

  assign response_data = {1'b1, head_data[62:58], answer_status, head_data[55:32], response_payload};

  always_ff @(posedge ring_clk) begin
    if (!rst_port_n) begin
      ring_out_valid <= 1'b0;
    end else if (pop) begin
      ring_out_valid <= 1'b1;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      ring_out_data <= local_pop ? response_data : forward_data;
    end
  end

endmodule
