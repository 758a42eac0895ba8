// Three-flop reset synchronizer with a port reset one stage ahead of the logic reset.
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_port_n,
    output logic rst_logic_n
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  // SYNCHRONIZER CHAIN
  // The first stage samples the raw pin, so it may go metastable and feeds
  // nothing but the second stage.
  always_ff @(posedge clk) begin
    stage_1 <= rst_in_n;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  // TEST BYPASS
  assign rst_port_n  = test_mode ? rst_in_n : stage_2;
  assign rst_logic_n = test_mode ? rst_in_n : stage_3;

endmodule
