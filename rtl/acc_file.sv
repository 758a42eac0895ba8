// Parity accumulators, one entry of four rows per open slot.
module acc_file #(
  parameter int ACC_SLOTS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 merge0_valid,
  input  logic [2:0]           merge0_entry,
  input  logic                 merge0_last,
  input  logic [511:0]         merge0_data,
  input  logic                 merge1_valid,
  input  logic [2:0]           merge1_entry,
  input  logic                 merge1_last,
  input  logic [511:0]         merge1_data,

  input  logic                 drain_take,
  input  logic [2:0]           drain_entry,
  output logic [511:0]         drain_rows,
  output logic [15:0]          drain_crc,   // CRC of row 0 with a zero seed

  output logic [ACC_SLOTS-1:0] done      // last merge seen
);

  logic [511:0] entry_rows [ACC_SLOTS];
  logic [15:0]  entry_crc [ACC_SLOTS];
  logic [15:0]  merge0_crc;
  logic [15:0]  merge1_crc;

  // ROW 0 CRC
  // The CRC is linear, so each entry keeps the CRC of its row 0 by merging the
  // products' CRCs, and the drain's guard check needs no CRC of its own.
  crc16_t10 u_merge0_crc (
    .crc_in  (16'h0000),
    .data    (merge0_data[127:0]),
    .crc_out (merge0_crc)
  );

  crc16_t10 u_merge1_crc (
    .crc_in  (16'h0000),
    .data    (merge1_data[127:0]),
    .crc_out (merge1_crc)
  );

  // ENTRIES
  for (genvar e = 0; e < ACC_SLOTS; e++) begin : g_entry
    logic hit0;
    logic hit1;
    logic take;
    logic clear;
    logic load;
    logic entry_clk;
    logic [511:0] rows;
    logic [15:0]  crc;

    assign hit0  = merge0_valid && merge0_entry == 3'(e);
    assign hit1  = merge1_valid && merge1_entry == 3'(e);
    assign take  = drain_take && drain_entry == 3'(e);
    // Reset clears the rows as well, because the first merge of a slot XORs
    // into whatever the entry holds.
    assign clear = take || !rst_n;
    assign load  = hit0 || hit1 || clear;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (clear) begin
        rows <= '0;
        crc  <= '0;
      end else begin
        rows <= rows ^ (hit0 ? merge0_data : 512'b0) ^ (hit1 ? merge1_data : 512'b0);
        crc  <= crc ^ (hit0 ? merge0_crc : 16'h0000) ^ (hit1 ? merge1_crc : 16'h0000);
      end
    end

    assign entry_rows[e] = rows;
    assign entry_crc[e]  = crc;

    always_ff @(posedge clk) begin
      if (clear)
        done[e] <= 1'b0;
      else if ((hit0 && merge0_last) || (hit1 && merge1_last))
        done[e] <= 1'b1;
    end
  end

  // DRAIN READ
  always_comb begin
    drain_rows = '0;
    drain_crc  = '0;
    for (int e = 0; e < ACC_SLOTS; e++)
      if (drain_entry == 3'(e)) begin
        drain_rows = entry_rows[e];
        drain_crc  = entry_crc[e];
      end
  end

endmodule
