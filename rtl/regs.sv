// Register block: identity, status, error counters and the four coding profiles.
module regs (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          bus_req,
    input  logic          bus_write,
    input  logic [15:0]   bus_addr,
    input  logic [31:0]   bus_wdata,
    output logic          bus_ack,
    output logic [31:0]   bus_rdata,
    output logic [1:0]    bus_status,

    output logic [3:0]    prof_valid,
    output logic [15:0]   prof_k,
    output logic [11:0]   prof_m,
    output logic [3:0]    prof_rebuild,
    output logic [3:0]    prof_row0_ones,
    output logic [1023:0] prof_coef,

    input  logic [3:0]    prof_busy,
    input  logic          ev_guard_err,
    input  logic          ev_reftag_err,
    input  logic          ev_frame_err,
    input  logic          ev_predict_err,
    input  logic          ev_stripe_done,
    input  logic [1:0]    queue_count,
    input  logic [1:0]    ctx_valid
);

  localparam logic [31:0] ID_VALUE = 32'hEC0E_0001;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;

  // STORAGE
  logic [7:0]  config_word [4];      // {rebuild, m, k}
  logic [31:0] coef_word   [4][8];
  logic [8:0]  written     [4];      // config, then coefficient words 0 to 7
  logic [3:0]  valid;
  logic [31:0] counter     [5];

  logic [8:0]  word_load   [4];      // profile word loads on the next edge
  logic [31:0] write_data;

  // ADDRESS DECODE
  logic [1:0] profile;
  logic [3:0] offset;
  logic       hit_id;
  logic       hit_status;
  logic       hit_counter;
  logic       hit_config;
  logic       hit_coef;
  logic       hit_commit;
  logic       hit_profile;
  logic       mapped;
  logic [2:0] counter_index;
  logic [2:0] coef_index;

  assign profile       = bus_addr[5:4];
  assign offset        = bus_addr[3:0];
  assign counter_index = bus_addr[2:0];
  assign coef_index    = offset[2:0] - 3'd1;

  assign hit_id      = bus_addr == 16'h0000;
  assign hit_status  = bus_addr == 16'h0001;
  assign hit_counter = bus_addr[15:3] == 13'h0002 && counter_index <= 3'd4;
  assign hit_profile = bus_addr[15:6] == 10'h004;
  assign hit_config  = hit_profile && offset == 4'h0;
  assign hit_coef    = hit_profile && offset >= 4'h1 && offset <= 4'h8;
  assign hit_commit  = hit_profile && offset == 4'hF;
  assign mapped      = hit_id || hit_status || hit_counter || hit_config || hit_coef || hit_commit;

  // COMMIT CHECK
  // A word written in the previous cycle is still in write_data, so the
  // check looks through the pending load.
  logic [6:0] config_now;
  logic [3:0] k_now;
  logic [2:0] m_now;
  logic       commit_ok;

  assign config_now = word_load[profile][0] ? write_data[6:0] : config_word[profile][6:0];
  assign k_now      = config_now[3:0];
  assign m_now      = config_now[6:4];
  assign commit_ok  = &written[profile] && k_now >= 4'd1 && k_now <= 4'd8 && m_now <= 3'd4;

  // ACCESS RESULT
  logic       request_write;
  logic       write_counter;
  logic       write_word;
  logic       write_commit;
  logic       profile_busy;
  logic [1:0] status_now;

  assign profile_busy  = prof_busy[profile];
  assign request_write = bus_req && bus_write;

  always_comb begin
    if (!mapped) begin
      status_now = STATUS_ERROR;
    end else if (bus_write && (hit_id || hit_status)) begin
      status_now = STATUS_ERROR;
    end else if (bus_write && hit_profile && profile_busy) begin
      status_now = STATUS_BUSY;
    end else if (bus_write && hit_commit && !commit_ok) begin
      status_now = STATUS_ERROR;
    end else begin
      status_now = STATUS_OK;
    end
  end

  assign write_counter = request_write && hit_counter;
  assign write_word    = request_write && (hit_config || hit_coef) && !profile_busy;
  assign write_commit  = request_write && hit_commit && !profile_busy;

  // READ DATA
  logic [31:0] config_read   [4];
  logic [31:0] commit_read   [4];
  logic [31:0] status_read;
  logic [31:0] profile_read;
  logic [31:0] pending_read;
  logic        pending_hit;
  logic [31:0] rdata_now;

  for (genvar p = 0; p < 4; p++) begin : g_read
    assign config_read[p] = {23'd0, config_word[p][7], 1'b0, config_word[p][6:0]};
    assign commit_read[p] = {valid[p], 22'd0, written[p]};
  end

  assign status_read = {20'd0, prof_busy, valid, ctx_valid, queue_count};

  // Reads also look through a load that is still pending.
  assign pending_hit  = hit_config ? word_load[profile][0] : (hit_coef && word_load[profile][offset]);
  assign pending_read = hit_config ? {23'd0, write_data[8], 1'b0, write_data[6:0]} : write_data;

  always_comb begin
    if (hit_config) begin
      profile_read = config_read[profile];
    end else if (hit_coef) begin
      profile_read = coef_word[profile][coef_index];
    end else begin
      profile_read = commit_read[profile];
    end
  end

  always_comb begin
    rdata_now = 32'd0;
    if (!bus_write) begin
      if (hit_id) begin
        rdata_now = ID_VALUE;
      end else if (hit_status) begin
        rdata_now = status_read;
      end else if (hit_counter) begin
        rdata_now = counter[counter_index];
      end else if (hit_config || hit_coef || hit_commit) begin
        rdata_now = pending_hit ? pending_read : profile_read;
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= bus_req;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      bus_rdata  <= rdata_now;
      bus_status <= status_now;
    end
  end

  // PROFILE FLAGS
  // Profile words load one cycle after the request, so the clock-gate
  // enables come straight from flops and prof_busy stays off them.
  always_ff @(posedge clk) begin
    if (bus_req) begin
      write_data <= bus_wdata;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[p]   <= 9'd0;
        valid[p]     <= 1'b0;
        word_load[p] <= 9'd0;
      end else begin
        word_load[p] <= 9'd0;
        if (write_word && profile == p) begin
          word_load[p][offset] <= 1'b1;
          written[p][offset]   <= 1'b1;
          valid[p]             <= 1'b0;
        end
        if (write_commit && profile == p) begin
          valid[p] <= commit_ok;
        end
      end
    end
  end

  // PROFILE WORDS
  for (genvar p = 0; p < 4; p++) begin : g_profile
    logic config_clk;

    clock_gate u_config_gate (
        .clk        (clk),
        .enable     (word_load[p][0]),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
    );

    logic [7:0] config_value;

    always_ff @(posedge config_clk) begin
      config_value <= {write_data[8], write_data[6:0]};
    end

    assign config_word[p] = config_value;

    for (genvar w = 0; w < 8; w++) begin : g_coef
      logic coef_clk;

      clock_gate u_coef_gate (
          .clk        (clk),
          .enable     (word_load[p][w+1]),
          .test_enable(scan_en),
          .gated_clk  (coef_clk)
      );

      logic [31:0] coef_value;

      always_ff @(posedge coef_clk) begin
        coef_value <= write_data;
      end

      assign coef_word[p][w] = coef_value;
    end
  end

  // PROFILE OUTPUTS
  for (genvar p = 0; p < 4; p++) begin : g_outputs
    logic [7:0] row0_column_one;

    assign prof_valid[p]           = valid[p];
    assign prof_k[4*p +: 4]        = config_word[p][3:0];
    assign prof_m[3*p +: 3]        = config_word[p][6:4];
    assign prof_rebuild[p]         = config_word[p][7];

    for (genvar f = 0; f < 8; f++) begin : g_row0
      assign row0_column_one[f] = coef_word[p][f/4][8*(f%4) +: 8] == 8'h01 || f >= config_word[p][3:0];
    end

    assign prof_row0_ones[p] = &row0_column_one;

    for (genvar w = 0; w < 8; w++) begin : g_coef_out
      assign prof_coef[256*p + 32*w +: 32] = coef_word[p][w];
    end
  end

  // COUNTERS
  logic [4:0] events;

  assign events = {ev_stripe_done, ev_predict_err, ev_frame_err, ev_reftag_err, ev_guard_err};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (write_counter && counter_index == i) begin
        counter[i] <= 32'd0;
      end else if (events[i] && counter[i] != 32'hFFFF_FFFF) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
