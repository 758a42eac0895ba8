// Eight SRAM banks with one write port and two read lanes.
module stripe_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic [5:0]   rd_bank,   // lane l at [3l+:3]
  input  logic [7:0]   rd_mask,   // banks read this cycle
  input  logic [63:0]  rd_addr,   // bank b at [8b+:8]

  output logic [255:0] lane_data  // lane l at [128l+:128]
);

  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0][7:0] bank_addr;
  logic [3:0][127:0] write_data;  // pair p feeds banks 2p and 2p+1
  logic [127:0] bank_rdata [8];
  logic [2:0]   read_bank_d1 [2];
  logic [2:0]   read_bank_d2 [2];

  // SRAM INPUT FLOPS
  // The write takes its bank first. A read aimed at the same bank is dropped,
  // which the scheduler never asks for.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else if (wr_valid && wr_bank == 3'(b)) begin
        bank_ce[b] <= 1'b1;
        bank_we[b] <= 1'b1;
      end else if (rd_mask[b]) begin
        bank_ce[b] <= 1'b1;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (wr_valid && wr_bank == 3'(b))
        bank_addr[b] <= wr_addr;
      else if (rd_mask[b])
        bank_addr[b] <= rd_addr[8*b +: 8];
    end
  end

  // WRITE DATA BY BANK PAIR
  // Only the copy of the pair being written loads, so the other three hold
  // still and their wires down the SRAM channels do not switch. One shared
  // copy made the channel repeaters the hottest cells of the block.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (wr_valid && wr_bank[2:1] == 2'(p))
        write_data[p] <= wr_data;
    end
  end

  // BANKS
  sram_bank u_bank_0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(write_data[0]), .rdata(bank_rdata[0]));
  sram_bank u_bank_1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(write_data[0]), .rdata(bank_rdata[1]));
  sram_bank u_bank_2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(write_data[1]), .rdata(bank_rdata[2]));
  sram_bank u_bank_3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(write_data[1]), .rdata(bank_rdata[3]));
  sram_bank u_bank_4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(write_data[2]), .rdata(bank_rdata[4]));
  sram_bank u_bank_5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(write_data[2]), .rdata(bank_rdata[5]));
  sram_bank u_bank_6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(write_data[3]), .rdata(bank_rdata[6]));
  sram_bank u_bank_7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(write_data[3]), .rdata(bank_rdata[7]));

  // READ SELECTION
  // The bank index follows the read through the input flop and the SRAM.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      read_bank_d1[l] <= rd_bank[3*l +: 3];
      read_bank_d2[l] <= read_bank_d1[l];
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++)
      lane_data[128*l +: 128] = bank_rdata[read_bank_d2[l]];
  end

endmodule
