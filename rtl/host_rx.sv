// Skid buffer at the host port with a registered host_tready.
module host_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_port_n,

    input  logic [127:0] host_tdata,
    input  logic [63:0]  host_tuser,
    input  logic         host_tlast,
    input  logic         host_tvalid,
    output logic         host_tready,

    output logic         beat_valid,
    output logic [127:0] beat_data,
    output logic [63:0]  beat_user,
    output logic         beat_last,
    input  logic         beat_pop,

    output logic         beat_accept,  // host transfer this cycle
    output logic [1:0]   beat_held,    // beats buffered
    input  logic         beat_permit   // ingest allows another transfer next cycle
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [63:0]  skid_user;
  logic         skid_last;
  logic         main_load;
  logic         skid_load;
  logic         skid_valid_next;

  assign beat_accept = host_tvalid && host_tready;
  assign beat_held   = {1'b0, beat_valid} + {1'b0, skid_valid};

  // BUFFER CONTROL
  // host_tready is low while the skid entry is full, so a transfer never meets a full skid.
  always_comb begin
    if (!beat_valid || beat_pop) begin
      main_load       = skid_valid || beat_accept;
      skid_load       = 1'b0;
      skid_valid_next = 1'b0;
    end else begin
      main_load       = 1'b0;
      skid_load       = beat_accept;
      skid_valid_next = skid_valid || beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      host_tready <= 1'b0;
    end else begin
      host_tready <= !skid_valid_next && beat_permit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!beat_valid || beat_pop) begin
        beat_valid <= skid_valid || beat_accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge clk) begin
    if (main_load) begin
      beat_data <= skid_valid ? skid_data : host_tdata;
      beat_user <= skid_valid ? skid_user : host_tuser;
      beat_last <= skid_valid ? skid_last : host_tlast;
    end
    if (skid_load) begin
      skid_data <= host_tdata;
      skid_user <= host_tuser;
      skid_last <= host_tlast;
    end
  end

endmodule
