// Two-entry output buffer for the forwarded source sectors.
module src_tx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_port_n,

    input  logic         fwd_valid,
    input  logic [127:0] fwd_data,
    input  logic [63:0]  fwd_user,
    input  logic [2:0]   fwd_dest,
    input  logic         fwd_last,
    output logic         fwd_space,  // skid entry free, a beat offered now is taken

    output logic [127:0] src_tdata,
    output logic [63:0]  src_tuser,
    output logic [2:0]   src_tdest,
    output logic         src_tlast,
    output logic         src_tvalid,
    input  logic         src_tready
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [63:0]  skid_user;
  logic [2:0]   skid_dest;
  logic         skid_last;
  logic         take;
  logic         out_free;

  assign fwd_space = !skid_valid;
  assign take      = fwd_valid && !skid_valid;

  // src_tready only steers the output register and the skid flag.
  assign out_free = !src_tvalid || src_tready;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      src_tvalid <= 1'b0;
    end else if (out_free) begin
      src_tvalid <= skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || take)) begin
      src_tdata <= skid_valid ? skid_data : fwd_data;
      src_tuser <= skid_valid ? skid_user : fwd_user;
      src_tdest <= skid_valid ? skid_dest : fwd_dest;
      src_tlast <= skid_valid ? skid_last : fwd_last;
    end
    if (!out_free && take) begin
      skid_data <= fwd_data;
      skid_user <= fwd_user;
      skid_dest <= fwd_dest;
      skid_last <= fwd_last;
    end
  end

endmodule
