`timescale 1ns/1ps

module read_probe (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  // Sampled on the SRAM clock pin, so this is the read that the macro takes at the edge.
  always @(posedge clk)
    if (ce && !we) begin
      ec_engine_tb.sram_read_at = $realtime;
      ec_engine_tb.sram_read_addr = addr;
    end

endmodule

bind sram_bank read_probe u_read_probe (.clk(clk), .ce(ce), .we(we), .addr(addr));
