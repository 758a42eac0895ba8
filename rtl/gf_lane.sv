// One read lane: a 16-byte beat times four GF(2^8) coefficients.
module gf_lane (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           tag_valid,
  input  logic [2:0]     tag_entry,
  input  logic [2:0]     tag_bank,
  input  logic           tag_ctx,
  input  logic           tag_last,

  input  logic [127:0]   beat,
  input  logic [5:0]     ctx_base,
  input  logic [3:0]     ctx_profile,
  input  logic [1023:0]  prof_coef,

  output logic           prod_valid,
  output logic [2:0]     prod_entry,
  output logic           prod_last,
  output logic [511:0]   prod         // row r at [128r+:128]
);

  logic       read_valid;
  logic [2:0] read_entry;
  logic       read_last;
  logic [7:0] read_coef [4];         // C[r] for this beat's fragment

  logic         beat_valid;
  logic [2:0]   beat_entry;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [7:0]   multiple [4][8];   // C[r] x^i
  logic [7:0]   coef_table [4][4][8];

  // 0x11D reduction
  function automatic logic [7:0] times_x(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 4; r++)
        for (int f = 0; f < 8; f++)
          coef_table[p][r][f] = prof_coef[((p*4 + r)*8 + f)*8 +: 8];
  end

  // TAG DURING SRAM READ
  // The coefficient column is selected while the SRAM reads, so the next stage
  // only forms the shifted multiples.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= tag_valid;
  end

  always_ff @(posedge clk) begin
    logic [1:0] profile;
    logic [2:0] frag;
    read_entry <= tag_entry;
    read_last  <= tag_last;
    profile = ctx_profile[2*tag_ctx +: 2];
    frag    = tag_bank - ctx_base[3*tag_ctx +: 3];
    for (int r = 0; r < 4; r++)
      read_coef[r] <= coef_table[profile][r][frag];
  end

  // LANE INPUT AND COEFFICIENT MULTIPLES
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    logic [7:0] coef;
    if (read_valid) begin
      beat_entry <= read_entry;
      beat_last  <= read_last;
      beat_data  <= beat;
      for (int r = 0; r < 4; r++) begin
        coef = read_coef[r];
        for (int i = 0; i < 8; i++) begin
          multiple[r][i] <= coef;
          coef = times_x(coef);
        end
      end
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      prod_valid <= 1'b0;
    else
      prod_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    logic [7:0] sum;
    if (beat_valid) begin
      prod_entry <= beat_entry;
      prod_last  <= beat_last;
      for (int r = 0; r < 4; r++) begin
        for (int n = 0; n < 16; n++) begin
          sum = 8'h00;
          for (int i = 0; i < 8; i++)
            sum = sum ^ (beat_data[8*n + i] ? multiple[r][i] : 8'h00);
          prod[128*r + 8*n +: 8] <= sum;
        end
      end
    end
  end

endmodule
