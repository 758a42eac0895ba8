// Slot allocation and two bank reads a cycle around the ingest write.
module scheduler #(
  parameter int ACC_SLOTS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [2:0]  wr_bank,
  input  logic [2:0]  wr_next_bank,

  input  logic [1:0]  ctx_valid,
  input  logic [5:0]  ctx_base,
  input  logic [7:0]  ctx_k,
  input  logic [5:0]  ctx_m,
  input  logic [15:0] ctx_slots,

  input  logic [1:0]  ctx_release,
  input  logic        acc_free,       // drain took the oldest entry

  output logic [1:0]  rd_valid,
  output logic [5:0]  rd_bank,        // lane l at [3l+:3]
  output logic [7:0]  rd_mask,        // banks read this cycle
  output logic [63:0] rd_addr,        // bank b at [8b+:8]

  output logic [1:0]  tag_valid,
  output logic [5:0]  tag_entry,
  output logic [5:0]  tag_bank,
  output logic [1:0]  tag_ctx,
  output logic [1:0]  tag_last        // combinational, from the updated masks
);

  localparam int N  = ACC_SLOTS;
  localparam int IW = $clog2(N);

  function automatic logic [2:0] entry_add(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 4'(N))
      sum = sum - 4'(N);
    return sum[2:0];
  endfunction

  // SLOT STATE
  logic       open_ctx;           // context whose slots are being opened
  logic [6:0] open_slot;
  logic [1:0] ctx_opened;         // every slot of the stripe opened
  logic [2:0] head;               // oldest occupied entry
  logic [2:0] tail;
  logic [3:0] count;
  logic [7:0] need [N];           // banks still to read, per entry
  logic       entry_ctx [N];
  logic [6:0] entry_slot [N];

  // OPEN
  logic [2:0] open_base;
  logic [3:0] open_k;
  logic [2:0] open_m;
  logic       stripe_ready;
  logic       open_now;
  logic       skip_now;
  logic [7:0] open_mask;

  assign open_base    = ctx_base[3*open_ctx +: 3];
  assign open_k       = ctx_k[4*open_ctx +: 4];
  assign open_m       = ctx_m[3*open_ctx +: 3];
  assign stripe_ready = ctx_valid[open_ctx] && !ctx_opened[open_ctx];
  assign open_now     = stripe_ready && open_m != 3'd0 && {1'b0, open_slot} < ctx_slots[8*open_ctx +: 8] && count != 4'(N);
  assign skip_now     = stripe_ready && open_m == 3'd0;

  always_comb begin
    logic [7:0]  frag_mask;
    logic [15:0] shifted;
    frag_mask = 8'hFF >> (4'd8 - open_k);
    shifted   = {8'h00, frag_mask} << open_base;
    open_mask = shifted[7:0] | shifted[15:8];
  end

  // CANDIDATES BY AGE
  logic [7:0] blocked;
  logic [7:0] need_by_age [N];
  logic [7:0] present;
  logic [2:0] bank_age [8];
  logic [5:0] bank_key [8];

  always_comb begin
    blocked = wr_valid ? 8'(1) << wr_bank : 8'h00;
    for (int a = 0; a < N; a++)
      need_by_age[a] = need[IW'(entry_add(head, 3'(a)))] & ~blocked;

    for (int b = 0; b < 8; b++) begin
      present[b]  = 1'b0;
      bank_age[b] = 3'd0;
      for (int a = N - 1; a >= 0; a--) begin
        if (need_by_age[a][b]) begin
          present[b]  = 1'b1;
          bank_age[b] = 3'(a);
        end
      end
      bank_key[b] = {bank_age[b], 3'(b) - wr_next_bank};
    end
  end

  function automatic logic one_set(input logic [7:0] bits);
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < 8; i++) begin
      twice = twice || (seen && bits[i]);
      seen  = seen || bits[i];
    end
    return seen && !twice;
  endfunction

  // TWO BEST BANKS
  // Keys differ between banks, so the best and second best are distinct banks.
  logic [7:0] beats [8];
  logic [7:0] pick0;
  logic [7:0] pick1;

  always_comb begin
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 8; c++)
        beats[b][c] = (b == c) || (present[b] && (!present[c] || bank_key[b] < bank_key[c]));

    // The second best is beaten by exactly one bank, which keeps it off the
    // best bank's decision.
    for (int b = 0; b < 8; b++) begin
      pick0[b] = present[b] && &beats[b];
      pick1[b] = present[b] && one_set(~beats[b]);
    end
  end

  // BANK REQUESTS
  // Each bank's entry and address follow from its age alone, so they are
  // ready while the picks are compared, and a pick only gates them.
  logic [2:0] bank_entry [8];

  always_comb begin
    rd_mask = pick0 | pick1;
    for (int b = 0; b < 8; b++) begin
      bank_entry[b]     = entry_add(head, bank_age[b]);
      rd_addr[8*b +: 8] = {entry_ctx[IW'(bank_entry[b])], entry_slot[IW'(bank_entry[b])]};
    end
  end

  // LANE REQUESTS
  logic [2:0] lane_bank [2];
  logic [2:0] lane_entry [2];
  logic       lane_ctx [2];
  logic [7:0] lane_pick [2];

  always_comb begin
    lane_pick[0] = pick0;
    lane_pick[1] = pick1;
    for (int l = 0; l < 2; l++) begin
      lane_bank[l] = 3'd0;
      for (int b = 0; b < 8; b++)
        if (lane_pick[l][b])
          lane_bank[l] = 3'(b);
      lane_entry[l]     = bank_entry[lane_bank[l]];
      lane_ctx[l]       = entry_ctx[IW'(lane_entry[l])];
      rd_valid[l]       = |lane_pick[l];
      rd_bank[3*l +: 3] = lane_bank[l];
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_ctx   <= 1'b0;
      open_slot  <= 7'd0;
      ctx_opened <= 2'b00;
      head       <= 3'd0;
      tail       <= 3'd0;
      count      <= 4'd0;
      for (int e = 0; e < N; e++)
        need[e] <= 8'h00;
    end else begin
      for (int e = 0; e < N; e++)
        for (int b = 0; b < 8; b++)
          if (rd_mask[b] && bank_entry[b] == 3'(e))
            need[e][b] <= 1'b0;

      for (int c = 0; c < 2; c++)
        if (ctx_release[c])
          ctx_opened[c] <= 1'b0;

      if (open_now) begin
        need[IW'(tail)] <= open_mask;
        tail       <= entry_add(tail, 3'd1);
        open_slot  <= open_slot + 7'd1;
        if (open_slot == 7'd127) begin
          ctx_opened[open_ctx] <= 1'b1;
          open_ctx             <= !open_ctx;
        end
      end else if (skip_now) begin
        ctx_opened[open_ctx] <= 1'b1;
        open_ctx             <= !open_ctx;
      end

      if (acc_free)
        head <= entry_add(head, 3'd1);
      count <= count + {3'd0, open_now} - {3'd0, acc_free};
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      entry_ctx[IW'(tail)]  <= open_ctx;
      entry_slot[IW'(tail)] <= open_slot;
    end
  end

  // READ TAGS
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= 2'b00;
    else
      tag_valid <= rd_valid;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      tag_entry[3*l +: 3] <= lane_entry[l];
      tag_bank[3*l +: 3]  <= lane_bank[l];
      tag_ctx[l]          <= lane_ctx[l];
    end
  end

  // A read is the last of its slot when the entry has nothing left to read
  // one cycle after the issue. Reading the mask here keeps the check off the
  // issue path, and the entry cannot be reused before it is drained.
  always_comb begin
    for (int l = 0; l < 2; l++)
      tag_last[l] = need[IW'(tag_entry[3*l +: 3])] == 8'h00;
  end

endmodule
