// Core half of the four-phase register bridge from the ring.
module bridge_core (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        br_req,
    input  logic        br_write,
    input  logic [15:0] br_addr,
    input  logic [31:0] br_wdata,
    input  logic        br_reset_seen,
    output logic        br_ack,
    output logic [31:0] br_rdata,
    output logic [1:0]  br_status,
    output logic        br_core_reset,

    output logic        bus_req,
    output logic        bus_write,
    output logic [15:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_ack,
    input  logic [31:0] bus_rdata,
    input  logic [1:0]  bus_status
);

  // SYNCHRONIZERS
  logic req_sync;
  logic seen_sync;

  sync_2ff #(.WIDTH(2)) u_sync (
      .clk(clk),
      .d  ({br_req, br_reset_seen}),
      .q  ({req_sync, seen_sync})
  );

  // CORE RESET LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_core_reset <= 1'b1;
    end else if (seen_sync) begin
      br_core_reset <= 1'b0;
    end
  end

  // HANDSHAKE
  // Reset leaves the bridge waiting for the request to fall, so a request
  // held across a core reset is never executed a second time.
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= WAIT_LOW;
      br_ack  <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            br_ack <= 1'b0;
            state  <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            bus_req <= 1'b1;
            state   <= ACCESS;
          end
        end
        ACCESS: begin
          if (bus_ack) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          br_ack <= 1'b1;
          state  <= WAIT_LOW;
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // REQUEST AND RESPONSE DATA
  // Address and data are stable once the synchronized request is seen.
  // The read data is not reset, because a core reset just after the
  // acknowledge must not hand the ring a zero with an OK status.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      bus_write <= br_write;
      bus_addr  <= br_addr;
      bus_wdata <= br_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && bus_ack) begin
      br_rdata  <= bus_rdata;
      br_status <= bus_status;
    end
  end

endmodule
