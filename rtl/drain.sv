// Parity drain: slot buffer, sector tuples, row 0 prediction and the par_ output buffer.
module drain #(
  parameter int ACC_SLOTS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_port_n,
  input  logic                 scan_en,

  input  logic [1:0]           ctx_valid,
  input  logic [5:0]           ctx_m,
  input  logic [59:0]          ctx_row,
  input  logic [1:0]           ctx_predict,
  input  logic [15:0]          ctx_slots,
  input  logic [511:0]         side_apptag,
  input  logic [7:0]           side_poison,
  input  logic [127:0]         side_guard,

  input  logic [ACC_SLOTS-1:0] acc_done,
  input  logic [511:0]         acc_rows,
  input  logic [15:0]          acc_crc,       // row 0 CRC, zero seed
  output logic                 drain_take,
  output logic [2:0]           drain_entry,

  output logic [1:0]           ctx_release,
  output logic                 ev_predict_err,
  output logic                 ev_stripe_done,

  output logic [127:0]         par_tdata,
  output logic [63:0]          par_tuser,
  output logic [1:0]           par_tdest,
  output logic                 par_tlast,
  output logic                 par_tvalid,
  input  logic                 par_tready
);

  localparam int IW = $clog2(ACC_SLOTS);

  // SLOT STATE
  logic         slot_ctx;
  logic [6:0]   slot;
  logic         sending;          // rows 1 to m-1 of the taken slot
  logic [1:0]   row;
  logic [127:0] slot_rows [1:3];
  logic [15:0]  row_crc [4];
  logic         slot_mismatch;    // row 0 prediction failed for this slot

  // OUTPUT BUFFER
  logic         out_valid;
  logic [127:0] out_data;
  logic [63:0]  out_user;
  logic [1:0]   out_dest;
  logic         out_last;
  logic         out_final;        // last beat of a stripe
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [63:0]  skid_user;
  logic [1:0]   skid_dest;
  logic         skid_last;
  logic         skid_final;

  // NEXT BEAT
  logic [2:0]   m;
  logic [1:0]   sector;
  logic         sector_end;
  logic         stall;
  logic         take;
  logic         send;
  logic         push;
  logic         empty_done;
  logic [1:0]   push_row;
  logic [127:0] push_data;
  logic [15:0]  seed;
  logic [15:0]  seed_crc;
  logic [15:0]  send_crc;
  logic [15:0]  take_crc;
  logic [15:0]  push_crc;
  logic         predict_fail;
  logic         poison;
  logic [63:0]  push_user;
  logic         slot_end;
  logic         stripe_end;

  assign m          = ctx_m[3*slot_ctx +: 3];
  assign sector     = slot[6:5];
  assign sector_end = slot[4:0] == 5'd31;
  assign stall      = skid_valid;

  assign take       = !stall && !sending && ctx_valid[slot_ctx] && m != 3'd0 && acc_done[IW'(drain_entry)];
  assign send       = !stall && sending;
  assign push       = take || send;
  // A stripe without parity completes once all its input is in and the output
  // buffer is empty, so that its done event never meets another one.
  assign empty_done = !sending && ctx_valid[slot_ctx] && m == 3'd0 && ctx_slots[8*slot_ctx +: 8] == 8'd128 && !out_valid && !skid_valid;

  // While sending, no take can happen, so the data path is steered by the
  // sending flop alone and stays clear of the take decision.
  assign push_row   = sending ? row : 2'd0;
  assign push_data  = sending ? slot_rows[1] : acc_rows[127:0];
  assign seed       = slot[4:0] == 5'd0 ? 16'h0000 : row_crc[push_row];

  // GUARDS
  // Row 0 adds the seed's part to the CRC that the accumulator kept, which
  // keeps the 128-bit CRC off the prediction compare.
  crc16_t10 u_seed_crc (
    .crc_in  (seed),
    .data    (128'd0),
    .crc_out (seed_crc)
  );

  crc16_t10 u_send_crc (
    .crc_in  (seed),
    .data    (slot_rows[1]),
    .crc_out (send_crc)
  );

  assign take_crc = seed_crc ^ acc_crc;
  assign push_crc = sending ? send_crc : take_crc;

  assign predict_fail = take && sector_end && ctx_predict[slot_ctx] && take_crc != side_guard[16*{slot_ctx, sector} +: 16];
  assign poison       = side_poison[{slot_ctx, sector}] || predict_fail || (sending && slot_mismatch);

  always_comb begin
    push_user = 64'd0;
    if (sector_end) begin
      push_user[63:48] = push_crc ^ {16{poison}};
      push_user[47:32] = side_apptag[16*{slot_ctx, sector, push_row} +: 16];
      push_user[31:0]  = {ctx_row[30*slot_ctx +: 30], sector};
    end
  end

  assign slot_end   = push && {1'b0, push_row} == m - 3'd1;
  assign stripe_end = slot_end && slot == 7'd127;
  assign drain_take = take;

  // SLOT SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ctx    <= 1'b0;
      slot        <= 7'd0;
      sending     <= 1'b0;
      row         <= 2'd0;
      drain_entry <= 3'd0;
    end else begin
      if (take) begin
        drain_entry <= drain_entry == 3'(ACC_SLOTS - 1) ? 3'd0 : drain_entry + 3'd1;
        sending     <= m != 3'd1;
        row         <= 2'd1;
      end else if (send) begin
        sending <= !slot_end;
        row     <= row + 2'd1;
      end

      if (slot_end)
        slot <= slot + 7'd1;
      if (stripe_end || empty_done)
        slot_ctx <= !slot_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      row_crc[push_row] <= push_crc;
    if (take)
      slot_mismatch <= predict_fail;
  end

  // SLOT BUFFER
  logic slot_clk;

  // rows move down one place per beat sent
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (take || send),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (sending) begin
      slot_rows[1] <= slot_rows[2];
      slot_rows[2] <= slot_rows[3];
    end else begin
      slot_rows[1] <= acc_rows[255:128];
      slot_rows[2] <= acc_rows[383:256];
      slot_rows[3] <= acc_rows[511:384];
    end
  end

  // EVENTS
  logic transfer;

  assign transfer = out_valid && par_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_release    <= 2'b00;
      ev_predict_err <= 1'b0;
      ev_stripe_done <= 1'b0;
    end else begin
      ctx_release    <= (stripe_end || empty_done) ? 2'b01 << slot_ctx : 2'b00;
      ev_predict_err <= predict_fail;
      ev_stripe_done <= empty_done || (transfer && out_final);
    end
  end

  // OUTPUT BUFFER
  // The drain stalls on the registered skid state, so par_tready only steers
  // the output register load.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || par_tready) begin
      out_valid  <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The data registers load whether or not a beat is pushed, since the valid
  // flops say what they hold. This keeps the push decision off their enables.
  always_ff @(posedge clk) begin
    if (!out_valid || par_tready) begin
      if (skid_valid) begin
        out_data  <= skid_data;
        out_user  <= skid_user;
        out_dest  <= skid_dest;
        out_last  <= skid_last;
        out_final <= skid_final;
      end else begin
        out_data  <= push_data;
        out_user  <= push_user;
        out_dest  <= push_row;
        out_last  <= sector_end;
        out_final <= stripe_end;
      end
    end else if (!skid_valid) begin
      skid_data  <= push_data;
      skid_user  <= push_user;
      skid_dest  <= push_row;
      skid_last  <= sector_end;
      skid_final <= stripe_end;
    end
  end

  assign par_tdata  = out_data;
  assign par_tuser  = out_user;
  assign par_tdest  = out_dest;
  assign par_tlast  = out_last;
  assign par_tvalid = out_valid;

endmodule
