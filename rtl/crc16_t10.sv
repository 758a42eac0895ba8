// CRC-16 T10-DIF step over one 128-bit beat, byte 0 first and each byte MSB first.
module crc16_t10 (
    input  logic [15:0]  crc_in,
    input  logic [127:0] data,
    output logic [15:0]  crc_out
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // Column i of the step matrix lists the inputs that feed output bit i.
  // Inputs are numbered with data in 127:0 and the old state in 143:128.
  function automatic logic [15:0][143:0] step_matrix();
    logic [15:0][143:0] state;
    logic [143:0]       feedback;
    for (int i = 0; i < 16; i++) begin
      state[i] = 144'd0;
      state[i][128 + i] = 1'b1;
    end
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[15];
        feedback[8 * byte_index + bit_index] = ~feedback[8 * byte_index + bit_index];
        for (int i = 15; i > 0; i--) begin
          state[i] = POLY[i] ? state[i - 1] ^ feedback : state[i - 1];
        end
        state[0] = POLY[0] ? feedback : 144'd0;
      end
    end
    return state;
  endfunction

  localparam logic [15:0][143:0] MATRIX = step_matrix();

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_out[i] = ^(MATRIX[i] & {crc_in, data});
    end
  end

endmodule
