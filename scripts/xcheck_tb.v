// Four-state check that the control outputs of ec_engine are known from reset on.
`timescale 1ns/1ps

module xcheck_tb;

  // SETTINGS
  integer reset_cycles = 12;   // ring_clk cycles with both resets low
  integer idle_cycles = 400;   // clk cycles after release
  integer shift_cycles = 0;    // clk cycles of scan shift, 0 to leave scan_out unchecked
  integer report_limit = 20;

  // CLOCKS
  // Functional periods first, 10 ns for both in shift mode.
  real clk_half = 0.4705;
  real ring_half = 2.5;
  reg  clk = 1'b0;
  reg  ring_clk = 1'b0;

  always #(clk_half) clk = ~clk;
  always #(ring_half) ring_clk = ~ring_clk;

  // STIMULUS
  // Payload inputs stay X while their valid is low, so a control output that
  // depends on payload shows up here.
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [127:0] host_tdata = {128{1'bx}};
  reg  [63:0]  host_tuser = {64{1'bx}};
  reg          host_tlast = 1'bx;
  reg          host_tvalid = 1'b0;
  reg  [63:0]  desc_data = {64{1'bx}};
  reg          desc_valid = 1'b0;
  reg          src_tready = 1'b1;
  reg          par_tready = 1'b1;
  reg          ring_in_valid = 1'b0;
  reg  [63:0]  ring_in_data = {64{1'bx}};
  reg          ring_out_ready = 1'b1;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  wire         host_tready;
  wire         desc_ready;
  wire [127:0] src_tdata;
  wire [63:0]  src_tuser;
  wire [2:0]   src_tdest;
  wire         src_tlast;
  wire         src_tvalid;
  wire [127:0] par_tdata;
  wire [63:0]  par_tuser;
  wire [1:0]   par_tdest;
  wire         par_tlast;
  wire         par_tvalid;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [63:0]  ring_out_data;
  wire [7:0]   scan_out;

  xcheck_dut u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .host_tdata     (host_tdata),
    .host_tuser     (host_tuser),
    .host_tlast     (host_tlast),
    .host_tvalid    (host_tvalid),
    .host_tready    (host_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .src_tdata      (src_tdata),
    .src_tuser      (src_tuser),
    .src_tdest      (src_tdest),
    .src_tlast      (src_tlast),
    .src_tvalid     (src_tvalid),
    .src_tready     (src_tready),
    .par_tdata      (par_tdata),
    .par_tuser      (par_tuser),
    .par_tdest      (par_tdest),
    .par_tlast      (par_tlast),
    .par_tvalid     (par_tvalid),
    .par_tready     (par_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECKS
  // The port flops are low from the third edge of their clock in reset, so
  // sampling starts at the falling edge after that.
  integer core_edges = 0;
  integer ring_edges = 0;
  integer samples = 0;
  integer unknown = 0;
  reg     shifting = 1'b0;
  reg     scan_checked = 1'b0;

  task sample;
    input [8*16-1:0] name;
    input integer    bit_index;
    input            value;
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= report_limit && bit_index < 0)
          $display("xcheck: %0s is %b at %0.3f ns", name, value, $realtime);
        else if (unknown <= report_limit)
          $display("xcheck: %0s[%0d] is %b at %0.3f ns", name, bit_index, value, $realtime);
      end
    end
  endtask

  always @(posedge clk) core_edges = core_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  integer index;

  always @(negedge clk)
    if (core_edges >= 3 && !shifting) begin
      sample("host_tready", -1, host_tready);
      sample("desc_ready", -1, desc_ready);
      sample("src_tvalid", -1, src_tvalid);
      sample("par_tvalid", -1, par_tvalid);
      if (scan_checked)
        for (index = 0; index < 7; index = index + 1)
          sample("scan_out", index, scan_out[index]);
    end

  always @(negedge ring_clk)
    if (ring_edges >= 3 && !shifting) begin
      sample("ring_in_ready", -1, ring_in_ready);
      sample("ring_out_valid", -1, ring_out_valid);
      if (scan_checked)
        sample("scan_out", 7, scan_out[7]);
    end

  // SEQUENCE
  integer cycle;

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) ;
    if ($value$plusargs("idle_cycles=%d", idle_cycles)) ;
    if ($value$plusargs("shift_cycles=%d", shift_cycles)) ;

    repeat (reset_cycles) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);

    // Shift mode flushes every chain with known data. Outputs are not sampled
    // during the flush, because flops ahead of the data still hold X.
    if (shift_cycles > 0) begin
      @(negedge clk);
      shifting = 1'b1;
      test_mode = 1'b1;
      scan_en = 1'b1;
      clk_half = 5.0;
      ring_half = 5.0;
      for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
        @(negedge clk);
        scan_in = {scan_in[6:0], ~scan_in[7]};
      end
      scan_checked = 1'b1;
      shifting = 1'b0;
      repeat (16) @(posedge clk);
    end

    $display("xcheck: %0d samples, %0d unknown, scan_out %0s", samples, unknown,
             scan_checked ? "checked" : "not checked");
    if (samples == 0 || unknown != 0)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
