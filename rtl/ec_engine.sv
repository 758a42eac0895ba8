// Erasure-coding protection-information engine, top level.
module ec_engine #(
  parameter int ACC_SLOTS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] host_tdata,
  input  logic [63:0]  host_tuser,
  input  logic         host_tlast,
  input  logic         host_tvalid,
  output logic         host_tready,

  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  output logic [127:0] src_tdata,
  output logic [63:0]  src_tuser,
  output logic [2:0]   src_tdest,
  output logic         src_tlast,
  output logic         src_tvalid,
  input  logic         src_tready,

  output logic [127:0] par_tdata,
  output logic [63:0]  par_tuser,
  output logic [1:0]   par_tdest,
  output logic         par_tlast,
  output logic         par_tvalid,
  input  logic         par_tready,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         ring_out_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_port_n;
  logic core_rst_n;
  logic ring_rst_port_n;
  logic ring_logic_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_port_n  (core_rst_port_n),
    .rst_logic_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_port_n  (ring_rst_port_n),
    .rst_logic_n (ring_logic_rst_n)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // HOST PORT AND DESCRIPTORS
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [63:0]  beat_user;
  logic         beat_last;
  logic         beat_pop;
  logic         beat_accept;
  logic [1:0]   beat_held;
  logic         beat_permit;
  logic         head_valid;
  logic [63:0]  head_desc;
  logic         head_pop;
  logic [1:0]   queue_count;

  host_rx u_host_rx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_port_n  (core_rst_port_n),
    .host_tdata  (host_tdata),
    .host_tuser  (host_tuser),
    .host_tlast  (host_tlast),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .beat_pop    (beat_pop),
    .beat_accept (beat_accept),
    .beat_held   (beat_held),
    .beat_permit (beat_permit)
  );

  desc_queue u_desc_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_port_n  (core_rst_port_n),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .head_valid  (head_valid),
    .head_desc   (head_desc),
    .head_pop    (head_pop),
    .queue_count (queue_count)
  );

  // PROFILES
  logic [3:0]    prof_valid;
  logic [15:0]   prof_k;
  logic [11:0]   prof_m;
  logic [3:0]    prof_rebuild;
  logic [3:0]    prof_row0_ones;
  logic [1023:0] prof_coef;
  logic [3:0]    prof_busy;

  // STRIPE CONTEXTS AND BANK WRITES
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic [2:0]   wr_next_bank;
  logic [1:0]   ctx_valid;
  logic [5:0]   ctx_base;
  logic [7:0]   ctx_k;
  logic [5:0]   ctx_m;
  logic [3:0]   ctx_profile;
  logic [59:0]  ctx_row;
  logic [1:0]   ctx_predict;
  logic [15:0]  ctx_slots;
  logic [511:0] side_apptag;
  logic [7:0]   side_poison;
  logic [127:0] side_guard;
  logic [1:0]   ctx_release;

  // EVENTS
  logic ev_guard_err;
  logic ev_reftag_err;
  logic ev_frame_err;
  logic ev_predict_err;
  logic ev_stripe_done;

  // FORWARD PATH
  logic         fwd_valid;
  logic [127:0] fwd_data;
  logic [63:0]  fwd_user;
  logic [2:0]   fwd_dest;
  logic         fwd_last;
  logic         fwd_space;

  ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .beat_pop       (beat_pop),
    .beat_accept    (beat_accept),
    .beat_held      (beat_held),
    .beat_permit    (beat_permit),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_pop       (head_pop),
    .prof_valid     (prof_valid),
    .prof_k         (prof_k),
    .prof_m         (prof_m),
    .prof_rebuild   (prof_rebuild),
    .prof_row0_ones (prof_row0_ones),
    .prof_coef      (prof_coef),
    .prof_busy      (prof_busy),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_next_bank   (wr_next_bank),
    .ctx_valid      (ctx_valid),
    .ctx_base       (ctx_base),
    .ctx_k          (ctx_k),
    .ctx_m          (ctx_m),
    .ctx_profile    (ctx_profile),
    .ctx_row        (ctx_row),
    .ctx_predict    (ctx_predict),
    .ctx_slots      (ctx_slots),
    .side_apptag    (side_apptag),
    .side_poison    (side_poison),
    .side_guard     (side_guard),
    .ctx_release    (ctx_release),
    .ev_guard_err   (ev_guard_err),
    .ev_reftag_err  (ev_reftag_err),
    .ev_frame_err   (ev_frame_err),
    .fwd_valid      (fwd_valid),
    .fwd_data       (fwd_data),
    .fwd_user       (fwd_user),
    .fwd_dest       (fwd_dest),
    .fwd_last       (fwd_last),
    .fwd_space      (fwd_space)
  );

  src_tx u_src_tx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_port_n (core_rst_port_n),
    .fwd_valid  (fwd_valid),
    .fwd_data   (fwd_data),
    .fwd_user   (fwd_user),
    .fwd_dest   (fwd_dest),
    .fwd_last   (fwd_last),
    .fwd_space  (fwd_space),
    .src_tdata  (src_tdata),
    .src_tuser  (src_tuser),
    .src_tdest  (src_tdest),
    .src_tlast  (src_tlast),
    .src_tvalid (src_tvalid),
    .src_tready (src_tready)
  );

  // PARITY PATH
  logic [1:0]           rd_valid;
  logic [5:0]           rd_bank;
  logic [7:0]           rd_mask;
  logic [63:0]          rd_addr;
  logic [255:0]         lane_data;
  logic [1:0]           tag_valid;
  logic [5:0]           tag_entry;
  logic [5:0]           tag_bank;
  logic [1:0]           tag_ctx;
  logic [1:0]           tag_last;
  logic [1:0]           prod_valid;
  logic [5:0]           prod_entry;
  logic [1:0]           prod_last;
  logic [1023:0]        prod_rows;
  logic                 drain_take;
  logic                 acc_free;
  logic [2:0]           drain_entry;
  logic [511:0]         acc_rows;
  logic [15:0]          acc_crc;
  logic [ACC_SLOTS-1:0] acc_done;

  // The scheduler sees an entry free one cycle after the drain takes it, which
  // keeps the drain's take decision off the scheduler's slot count.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      acc_free <= 1'b0;
    else
      acc_free <= drain_take;
  end

  stripe_buffer u_stripe_buffer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wr_valid  (wr_valid),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_bank   (rd_bank),
    .rd_mask   (rd_mask),
    .rd_addr   (rd_addr),
    .lane_data (lane_data)
  );

  scheduler #(.ACC_SLOTS(ACC_SLOTS)) u_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_next_bank (wr_next_bank),
    .ctx_valid    (ctx_valid),
    .ctx_base     (ctx_base),
    .ctx_k        (ctx_k),
    .ctx_m        (ctx_m),
    .ctx_slots    (ctx_slots),
    .ctx_release  (ctx_release),
    .acc_free     (acc_free),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_mask      (rd_mask),
    .rd_addr      (rd_addr),
    .tag_valid    (tag_valid),
    .tag_entry    (tag_entry),
    .tag_bank     (tag_bank),
    .tag_ctx      (tag_ctx),
    .tag_last     (tag_last)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    gf_lane u_gf_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .tag_valid   (tag_valid[lane]),
      .tag_entry   (tag_entry[3*lane +: 3]),
      .tag_bank    (tag_bank[3*lane +: 3]),
      .tag_ctx     (tag_ctx[lane]),
      .tag_last    (tag_last[lane]),
      .beat        (lane_data[128*lane +: 128]),
      .ctx_base    (ctx_base),
      .ctx_profile (ctx_profile),
      .prof_coef   (prof_coef),
      .prod_valid  (prod_valid[lane]),
      .prod_entry  (prod_entry[3*lane +: 3]),
      .prod_last   (prod_last[lane]),
      .prod        (prod_rows[512*lane +: 512])
    );
  end

  acc_file #(.ACC_SLOTS(ACC_SLOTS)) u_acc_file (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .merge0_valid (prod_valid[0]),
    .merge0_entry (prod_entry[2:0]),
    .merge0_last  (prod_last[0]),
    .merge0_data  (prod_rows[511:0]),
    .merge1_valid (prod_valid[1]),
    .merge1_entry (prod_entry[5:3]),
    .merge1_last  (prod_last[1]),
    .merge1_data  (prod_rows[1023:512]),
    .drain_take   (drain_take),
    .drain_entry  (drain_entry),
    .drain_rows   (acc_rows),
    .drain_crc    (acc_crc),
    .done         (acc_done)
  );

  drain #(.ACC_SLOTS(ACC_SLOTS)) u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_port_n     (core_rst_port_n),
    .scan_en        (scan_en),
    .ctx_valid      (ctx_valid),
    .ctx_m          (ctx_m),
    .ctx_row        (ctx_row),
    .ctx_predict    (ctx_predict),
    .ctx_slots      (ctx_slots),
    .side_apptag    (side_apptag),
    .side_poison    (side_poison),
    .side_guard     (side_guard),
    .acc_done       (acc_done),
    .acc_rows       (acc_rows),
    .acc_crc        (acc_crc),
    .drain_take     (drain_take),
    .drain_entry    (drain_entry),
    .ctx_release    (ctx_release),
    .ev_predict_err (ev_predict_err),
    .ev_stripe_done (ev_stripe_done),
    .par_tdata      (par_tdata),
    .par_tuser      (par_tuser),
    .par_tdest      (par_tdest),
    .par_tlast      (par_tlast),
    .par_tvalid     (par_tvalid),
    .par_tready     (par_tready)
  );

  // REGISTER RING AND BRIDGE
  logic        br_req;
  logic        br_write;
  logic [15:0] br_addr;
  logic [31:0] br_wdata;
  logic        br_ack;
  logic [31:0] br_rdata;
  logic [1:0]  br_status;
  logic        br_core_reset;
  logic        br_reset_seen;
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_status;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_port_n     (ring_rst_port_n),
    .rst_n          (ring_logic_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .br_req         (br_req),
    .br_write       (br_write),
    .br_addr        (br_addr),
    .br_wdata       (br_wdata),
    .br_ack         (br_ack),
    .br_rdata       (br_rdata),
    .br_status      (br_status),
    .br_core_reset  (br_core_reset),
    .br_reset_seen  (br_reset_seen)
  );

  bridge_core u_bridge_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_rdata      (br_rdata),
    .br_status     (br_status),
    .br_core_reset (br_core_reset),
    .br_reset_seen (br_reset_seen),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_status    (bus_status)
  );

  regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .bus_status     (bus_status),
    .prof_valid     (prof_valid),
    .prof_k         (prof_k),
    .prof_m         (prof_m),
    .prof_rebuild   (prof_rebuild),
    .prof_row0_ones (prof_row0_ones),
    .prof_coef      (prof_coef),
    .prof_busy      (prof_busy),
    .ev_guard_err   (ev_guard_err),
    .ev_reftag_err  (ev_reftag_err),
    .ev_frame_err   (ev_frame_err),
    .ev_predict_err (ev_predict_err),
    .ev_stripe_done (ev_stripe_done),
    .queue_count    (queue_count),
    .ctx_valid      (ctx_valid)
  );

endmodule
