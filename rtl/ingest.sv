// Stripe start, sector checks, side information and bank write requests for the host stream.
module ingest (
    input  logic          clk,
    input  logic          rst_n,

    // host beats
    input  logic          beat_valid,
    input  logic [127:0]  beat_data,
    input  logic [63:0]   beat_user,
    input  logic          beat_last,
    output logic          beat_pop,
    input  logic          beat_accept,
    input  logic [1:0]    beat_held,
    output logic          beat_permit,

    // descriptors
    input  logic          head_valid,
    input  logic [63:0]   head_desc,
    output logic          head_pop,

    // profiles
    input  logic [3:0]    prof_valid,
    input  logic [15:0]   prof_k,
    input  logic [11:0]   prof_m,
    input  logic [3:0]    prof_rebuild,
    input  logic [3:0]    prof_row0_ones,
    input  logic [1023:0] prof_coef,
    output logic [3:0]    prof_busy,

    // bank write request
    output logic          wr_valid,
    output logic [2:0]    wr_bank,
    output logic [7:0]    wr_addr,
    output logic [127:0]  wr_data,
    output logic [2:0]    wr_next_bank,

    // stripe contexts
    output logic [1:0]    ctx_valid,
    output logic [5:0]    ctx_base,
    output logic [7:0]    ctx_k,
    output logic [5:0]    ctx_m,
    output logic [3:0]    ctx_profile,
    output logic [59:0]   ctx_row,
    output logic [1:0]    ctx_predict,
    output logic [15:0]   ctx_slots,
    output logic [511:0]  side_apptag,
    output logic [7:0]    side_poison,
    output logic [127:0]  side_guard,
    input  logic [1:0]    ctx_release,

    // events
    output logic          ev_guard_err,
    output logic          ev_reftag_err,
    output logic          ev_frame_err,

    // forward path
    output logic          fwd_valid,
    output logic [127:0]  fwd_data,
    output logic [63:0]   fwd_user,
    output logic [2:0]    fwd_dest,
    output logic          fwd_last,
    input  logic          fwd_space
);

  // GF(2^8) product, polynomial 0x11D
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // STRIPE STATE
  logic        active;
  logic        cur_ctx;
  logic        cur_rebuild;
  logic        next_ctx;
  logic [2:0]  next_base;
  logic [2:0]  cur_bank;       // bank of the fragment in progress
  logic [4:0]  beat_index;
  logic [2:0]  frag;
  logic [1:0]  csec;           // chunk sector
  logic [31:0] tag_expect;     // encode reference tag of the sector in progress
  logic [15:0] crc_q;
  logic        frame_bad;
  logic [10:0] port_count;     // beats of this stripe accepted at the host port

  // HEAD DESCRIPTOR
  logic [1:0] head_profile;
  logic       head_ready;
  logic       start;
  logic       running;

  assign head_profile = head_desc[63:62];
  assign head_ready   = head_valid && prof_valid[head_profile] && !ctx_valid[next_ctx];
  assign start        = !active && head_ready;
  assign running      = active || start;
  assign head_pop     = start;

  // PARAMETERS OF THE STRIPE TAKING BEATS
  // On the start cycle they come straight from the descriptor and its profile.
  logic        stripe_ctx;
  logic [3:0]  stripe_k;
  logic        stripe_rebuild;
  logic [2:0]  stripe_base;
  logic [29:0] stripe_row;
  logic [1:0]  stripe_profile;
  logic [2:0]  frag_bank;
  logic [31:0] sector_tag;
  logic [2:0]  base_plus_k;

  always_comb begin
    if (active) begin
      stripe_ctx     = cur_ctx;
      stripe_k       = ctx_k[4 * cur_ctx +: 4];
      stripe_rebuild = cur_rebuild;
      stripe_base    = ctx_base[3 * cur_ctx +: 3];
      stripe_row     = ctx_row[30 * cur_ctx +: 30];
      stripe_profile = ctx_profile[2 * cur_ctx +: 2];
      frag_bank      = cur_bank;
      sector_tag     = tag_expect;
    end else begin
      stripe_ctx     = next_ctx;
      stripe_k       = prof_k[4 * head_profile +: 4];
      stripe_rebuild = prof_rebuild[head_profile];
      stripe_base    = next_base;
      stripe_row     = head_desc[61:32];
      stripe_profile = head_profile;
      frag_bank      = next_base;
      sector_tag     = head_desc[31:0];
    end
  end

  assign base_plus_k = stripe_base + stripe_k[2:0];

  // BEAT ACCEPTANCE
  logic take;
  logic last_beat;
  logic last_frag;
  logic stripe_end;
  logic active_next;

  assign last_beat   = beat_index == 5'd31;
  assign last_frag   = {1'b0, frag} + 4'd1 == stripe_k;
  assign stripe_end  = last_beat && last_frag && csec == 2'd3;
  assign take        = beat_valid && running && (stripe_rebuild || !fwd_valid || fwd_space);
  assign beat_pop    = take;
  assign active_next = running && !(take && stripe_end);

  // host_tready rises only for beats of a running stripe or of a head stripe that can start.
  // Both outcomes of this cycle's host transfer are worked out ahead, so the
  // transfer only selects one on its way from the port to host_tready.
  logic [10:0] port_base;
  logic [10:0] port_count_next;
  logic        permit_taken;
  logic        permit_idle;

  assign port_base       = start ? {9'd0, beat_held} : port_count;
  assign port_count_next = port_base + {10'd0, beat_accept};
  assign permit_taken    = active_next && {1'b0, port_base} + 12'd1 < {1'b0, stripe_k, 7'd0};
  assign permit_idle     = active_next && port_base < {stripe_k, 7'd0};
  assign beat_permit     = (beat_accept ? permit_taken : permit_idle) || head_ready;

  // CRC AND FRAMING
  logic [15:0] crc_next;
  logic        frame_sector;

  crc16_t10 u_crc (
      .crc_in (beat_index == 5'd0 ? 16'd0 : crc_q),
      .data   (beat_data),
      .crc_out(crc_next)
  );

  assign frame_sector = (beat_index != 5'd0 && frame_bad) || (last_beat ? !beat_last : beat_last);

  // STRIPE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      next_ctx   <= 1'b0;
      next_base  <= 3'd0;
      beat_index <= 5'd0;
      frag       <= 3'd0;
      csec       <= 2'd0;
    end else begin
      active <= active_next;
      if (start) begin
        next_ctx  <= !next_ctx;
        next_base <= base_plus_k;
      end
      if (take) begin
        beat_index <= beat_index + 5'd1;
        if (last_beat) begin
          frag <= last_frag ? 3'd0 : frag + 3'd1;
          csec <= last_frag ? csec + 2'd1 : csec;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_ctx     <= next_ctx;
      cur_rebuild <= stripe_rebuild;
      cur_bank    <= next_base;
    end
    port_count <= port_count_next;
    if (take && last_beat) begin
      cur_bank <= last_frag ? stripe_base : frag_bank + 3'd1;
    end
    if (start) begin
      tag_expect <= head_desc[31:0];
    end else if (take && last_beat) begin
      tag_expect <= tag_expect + 32'd1;
    end
    if (take) begin
      crc_q     <= crc_next;
      frame_bad <= frame_sector;
    end
  end

  // BANK WRITE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      wr_next_bank <= 3'd0;
    end else begin
      wr_valid <= take;
      if (take) begin
        if (!last_frag) begin
          wr_next_bank <= frag_bank + 3'd1;
        end else if (csec != 2'd3) begin
          wr_next_bank <= stripe_base;
        end else begin
          wr_next_bank <= base_plus_k;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wr_bank <= frag_bank;
      wr_addr <= {stripe_ctx, csec, beat_index};
      wr_data <= beat_data;
    end
  end

  // CONTEXTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 2'b00;
      ctx_slots <= 16'd0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (ctx_release[c]) begin
          ctx_valid[c] <= 1'b0;
        end
        if (start && next_ctx == c[0]) begin
          ctx_valid[c]         <= 1'b1;
          ctx_slots[8 * c +: 8] <= 8'd0;
        end
        if (take && last_frag && stripe_ctx == c[0]) begin
          ctx_slots[8 * c +: 8] <= {1'b0, csec, beat_index} + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (start && next_ctx == c[0]) begin
        ctx_base[3 * c +: 3]     <= next_base;
        ctx_k[4 * c +: 4]        <= stripe_k;
        ctx_m[3 * c +: 3]        <= prof_m[3 * head_profile +: 3];
        ctx_profile[2 * c +: 2]  <= head_profile;
        ctx_row[30 * c +: 30]    <= head_desc[61:32];
        ctx_predict[c]           <= prof_row0_ones[head_profile];
      end
    end
  end

  always_comb begin
    prof_busy = 4'd0;
    for (int c = 0; c < 2; c++) begin
      if (ctx_valid[c]) begin
        prof_busy[ctx_profile[2 * c +: 2]] = 1'b1;
      end
    end
    if (start) begin
      prof_busy[head_profile] = 1'b1;
    end
  end

  // SECTOR CHECK STAGE
  // Loaded with the tuple of a sector's last beat, one cycle after the beat is taken.
  // crc_q then holds the CRC of the whole sector.
  logic        check_valid;
  logic        check_ctx;
  logic [1:0]  check_csec;
  logic [7:0]  check_coef [4];
  logic [15:0] check_guard;
  logic [15:0] check_apptag;
  logic [31:0] check_tag;
  logic [31:0] check_tag_expect;
  logic        check_frame;
  logic        guard_bad;
  logic        reftag_bad;
  logic        sector_failed;
  logic [15:0] out_guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= take && last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take && last_beat) begin
      check_ctx        <= stripe_ctx;
      check_csec       <= csec;
      for (int r = 0; r < 4; r++) begin
        check_coef[r]  <= prof_coef[{stripe_profile, r[1:0], frag, 3'd0} +: 8];
      end
      check_guard      <= beat_user[63:48];
      check_apptag     <= beat_user[47:32];
      check_tag        <= beat_user[31:0];
      check_tag_expect <= stripe_rebuild ? {stripe_row, csec} : sector_tag;
      check_frame      <= frame_sector;
    end
  end

  assign guard_bad     = crc_q != check_guard;
  assign reftag_bad    = check_tag != check_tag_expect;
  assign sector_failed = guard_bad || reftag_bad || check_frame;
  assign out_guard     = sector_failed ? ~crc_q : check_guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_guard_err  <= 1'b0;
      ev_reftag_err <= 1'b0;
      ev_frame_err  <= 1'b0;
    end else begin
      ev_guard_err  <= check_valid && guard_bad;
      ev_reftag_err <= check_valid && reftag_bad;
      ev_frame_err  <= check_valid && check_frame;
    end
  end

  // SIDE INFORMATION
  logic [3:0][15:0] apptag_code;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      apptag_code[r] = {gf_mul(check_coef[r], check_apptag[15:8]), gf_mul(check_coef[r], check_apptag[7:0])};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 4; s++) begin
        if (start && next_ctx == c[0]) begin
          side_poison[c * 4 + s]          <= 1'b0;
          side_guard[(c * 4 + s) * 16 +: 16] <= 16'd0;
          for (int r = 0; r < 4; r++) begin
            side_apptag[((c * 4 + s) * 4 + r) * 16 +: 16] <= 16'd0;
          end
        end else if (check_valid && check_ctx == c[0] && check_csec == s[1:0]) begin
          side_poison[c * 4 + s]             <= side_poison[c * 4 + s] || sector_failed;
          side_guard[(c * 4 + s) * 16 +: 16] <= side_guard[(c * 4 + s) * 16 +: 16] ^ check_guard;
          for (int r = 0; r < 4; r++) begin
            side_apptag[((c * 4 + s) * 4 + r) * 16 +: 16] <=
                side_apptag[((c * 4 + s) * 4 + r) * 16 +: 16] ^ apptag_code[r];
          end
        end
      end
    end
  end

  // FORWARD STAGE
  // This stage gives the check a cycle before the tuple is needed. The guard is kept
  // after that cycle because a following rebuild may move crc_q while the beat waits.
  logic        fwd_fresh;
  logic [47:0] fwd_tag;
  logic [15:0] fwd_guard_held;

  assign fwd_user = fwd_last ? {fwd_fresh ? out_guard : fwd_guard_held, fwd_tag} : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_fresh <= 1'b0;
    end else begin
      fwd_fresh <= take && !stripe_rebuild;
      if (take && !stripe_rebuild) begin
        fwd_valid <= 1'b1;
      end else if (fwd_space) begin
        fwd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !stripe_rebuild) begin
      fwd_data <= beat_data;
      fwd_dest <= frag;
      fwd_last <= last_beat;
      fwd_tag  <= {beat_user[47:32], stripe_row, csec};
    end
    if (fwd_fresh) begin
      fwd_guard_held <= out_guard;
    end
  end

endmodule
