`timescale 1ns/1ps

module ec_engine_tb;

  // PARAMETERS
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_DESC    = 64;
  localparam int MAX_STRIPES = 64;           // stripes of a run over all passes
  localparam int RATE_STRIPES = 20;          // fewest stripes for a steady rate
  localparam int MAX_RING    = 256;
  localparam int MAX_ERRORS  = 20;
  localparam int IDLE_LIMIT  = 60000;        // clk cycles without any transfer
  localparam int LATENCY_LIMIT = 8;          // SRAM read to par_ output register
  localparam int FRONT_DEPTH = 5;            // host handshake to SRAM read at k = 4

  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_ERROR = 2'd1;
  localparam logic [1:0] ST_BUSY  = 2'd2;
  localparam logic [1:0] ST_RESET = 2'd3;

  localparam logic [15:0] A_ID      = 16'h000;
  localparam logic [15:0] A_STATUS  = 16'h001;
  localparam logic [15:0] A_COUNTER = 16'h010;
  localparam logic [31:0] ID_VALUE  = 32'hEC0E_0001;

  // CLOCKS AND RESETS
  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    int  high_ps;
    real high_ns, low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    high_ns = high_ps / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns)  clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Offset by a non-multiple of the core period so that the edges drift.
  initial begin
    #1.337;
    forever begin
      ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      #2.5;
    end
  end

  // DUT
  logic [127:0] host_tdata;
  logic [63:0]  host_tuser;
  logic         host_tlast;
  logic         host_tvalid = 1'b0;
  logic         host_tready;
  logic [63:0]  desc_data;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] src_tdata;
  logic [63:0]  src_tuser;
  logic [2:0]   src_tdest;
  logic         src_tlast, src_tvalid;
  logic         src_tready = 1'b1;
  logic [127:0] par_tdata;
  logic [63:0]  par_tuser;
  logic [1:0]   par_tdest;
  logic         par_tlast, par_tvalid;
  logic         par_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         ring_out_ready = 1'b1;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;

  ec_engine dut (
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
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // RESULT REPORTING
  int errors = 0;

  // Park the caller so that nothing runs on after the finish.
  task automatic finish_run();
    $finish;
    #1;
  endtask

  // The verdict goes out after the simulator's own finish message.
  final
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL: %s (t=%0.3f ns)", message, $realtime);
  endfunction

  always @(posedge clk)
    if (errors >= MAX_ERRORS)
      finish_run();

  function automatic logic [31:0] next_rand(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CASE STORAGE
  string case_root = "tests/cases";
  string case_name = "";

  logic [195:0] host_mem  [MAX_BEATS];
  logic [195:0] src_mem   [MAX_BEATS];
  logic [195:0] par_mem   [MAX_BEATS];
  logic [63:0]  desc_mem  [MAX_DESC];
  logic [47:0]  ring_mem  [MAX_RING];
  logic [47:0]  ring2_mem [MAX_RING];
  logic [31:0]  counts_mem [5];
  logic [31:0]  sizes_mem  [7];

  // The files hold one pass of the case, which is sent passes times back to back. The
  // counts below are over all passes, and the case_ counts give one pass.
  int n_ring, n_desc, n_host, n_src, n_par, n_ring2;
  int case_desc, case_host, case_src, case_par;
  int passes;

  int prof_k [4];
  int prof_m [4];
  logic [3:0] prof_committed;
  int stripe_k       [MAX_STRIPES];
  int stripe_par_end [MAX_STRIPES];           // last par beat of each stripe with m above 0
  int n_par_stripes;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit case_file(string dir, string file, int lines);
    if (lines > 0 && !file_exists({dir, "/", file}))
      fail($sformatf("%s/%s is missing", dir, file));
    return lines > 0;
  endfunction

  // A pass count of 0 takes the one that the case gives.
  task automatic load_case(string name, int run_passes = 0);
    string dir = {case_root, "/", name};
    int par_total;

    case_name = name;
    if (!file_exists({dir, "/sizes.hex"})) begin
      fail($sformatf("case %s not found under %s", name, case_root));
      finish_run();
    end
    // A line missing from sizes.hex keeps its all-ones fill and fails below.
    foreach (sizes_mem[i])
      sizes_mem[i] = '1;
    $readmemh({dir, "/sizes.hex"}, sizes_mem);
    if (case_file(dir, "counts.hex", 1))
      $readmemh({dir, "/counts.hex"}, counts_mem);
    n_ring    = sizes_mem[0];
    case_desc = sizes_mem[1];
    case_host = sizes_mem[2];
    case_src  = sizes_mem[3];
    case_par  = sizes_mem[4];
    n_ring2   = sizes_mem[5];
    passes    = run_passes > 0 ? run_passes : sizes_mem[6];
    if (n_ring > MAX_RING || n_ring2 > MAX_RING || case_desc > MAX_DESC || case_host > MAX_BEATS ||
        case_src > MAX_BEATS || case_par > MAX_BEATS || passes < 1 || case_desc * passes > MAX_STRIPES) begin
      fail($sformatf("case %s exceeds the bench storage or gives no pass", name));
      finish_run();
    end
    n_desc = case_desc * passes;
    n_host = case_host * passes;
    n_src  = case_src * passes;
    n_par  = case_par * passes;
    if (case_file(dir, "ring.hex",  n_ring))    $readmemh({dir, "/ring.hex"},  ring_mem);
    if (case_file(dir, "ring2.hex", n_ring2))   $readmemh({dir, "/ring2.hex"}, ring2_mem);
    if (case_file(dir, "desc.hex",  case_desc)) $readmemh({dir, "/desc.hex"},  desc_mem);
    if (case_file(dir, "host.hex",  case_host)) $readmemh({dir, "/host.hex"},  host_mem);
    if (case_file(dir, "src.hex",   case_src))  $readmemh({dir, "/src.hex"},   src_mem);
    if (case_file(dir, "par.hex",   case_par))  $readmemh({dir, "/par.hex"},   par_mem);

    // stripe shapes from the profile writes
    for (int p = 0; p < 4; p++) begin
      prof_k[p] = 0;
      prof_m[p] = 0;
    end
    prof_committed = 4'h0;
    for (int i = 0; i < n_ring; i++)
      if (ring_mem[i][47:32] >= 16'h100 && ring_mem[i][47:32] < 16'h140) begin
        if (ring_mem[i][35:32] == 4'h0) begin
          prof_k[ring_mem[i][37:36]] = int'(ring_mem[i][3:0]);
          prof_m[ring_mem[i][37:36]] = int'(ring_mem[i][6:4]);
        end
        if (ring_mem[i][35:32] == 4'hF)
          prof_committed[ring_mem[i][37:36]] = 1'b1;
      end
    par_total = 0;
    n_par_stripes = 0;
    for (int s = 0; s < n_desc; s++) begin
      int p = int'(desc_mem[s % case_desc][63:62]);
      stripe_k[s] = prof_k[p];
      if (prof_m[p] > 0) begin
        par_total += 128 * prof_m[p];
        stripe_par_end[n_par_stripes] = par_total - 1;
        n_par_stripes++;
      end
    end
    if (par_total != n_par)
      fail($sformatf("case %s: %0d par beats listed, profiles give %0d", name, n_par, par_total));
    $display("case %s: %0d descriptors, %0d host beats, %0d src beats, %0d par beats, %0d passes",
             name, n_desc, n_host, n_src, n_par, passes);
  endtask

  // CORE SIDE DRIVERS AND MONITORS
  longint cycle = 0;
  int     idle = 0;

  bit driver_run = 1'b0;
  bit restart = 1'b0;
  bit mon_enable = 1'b0;
  bit stall = 1'b0;                           // random ready and valid gaps
  bit par_block = 1'b0;                       // par_tready held low
  bit host_steady = 1'b0;                     // no host valid gaps under stall
  bit commit_sent = 1'b0;
  int host_limit = 0;
  int desc_limit = 0;

  int host_idx = 0;
  int desc_idx = 0;
  int src_idx = 0;
  int par_idx = 0;
  int par_stripe = 0;
  int desc_beats = 0;                         // host beats of the accepted descriptors
  longint stripe_end [MAX_STRIPES];
  longint last_hs_cycle = -1;
  longint appear_cycle = -1;
  realtime last_hs_at = -1.0;
  realtime appear_at = -1.0;

  // Written by the read probe (tb/read_probe.sv) where run_bench.sh builds it in. The
  // sign-off builds leave the probe out, because their bench may not look inside the design.
  realtime     sram_read_at = -1.0;
  logic [7:0]  sram_read_addr = 8'd0;

  logic [31:0] rs_host = 32'h1234_5671;
  logic [31:0] rs_desc = 32'h0bad_cafe;
  logic [31:0] rs_src  = 32'h5eed_0001;
  logic [31:0] rs_par  = 32'h7a11_0003;

  logic [195:0] src_now, par_now, src_last, par_last;
  bit src_hold = 1'b0;
  bit par_hold = 1'b0;

  assign src_now = {src_tdest, src_tlast, src_tuser, src_tdata};
  assign par_now = {1'b0, par_tdest, par_tlast, par_tuser, par_tdata};

  function automatic string beat_text(logic [195:0] beat);
    return $sformatf("dest %0d last %0d user %016h data %032h",
                     beat[195:193], beat[192], beat[191:128], beat[127:0]);
  endfunction

  always @(posedge clk) begin
    cycle++;
    idle++;

    if (restart) begin
      host_idx = 0;
      desc_idx = 0;
      src_idx = 0;
      par_idx = 0;
      par_stripe = 0;
      desc_beats = 0;
      src_hold = 1'b0;
      par_hold = 1'b0;
      last_hs_cycle = -1;
      appear_cycle = -1;
      last_hs_at = -1.0;
      appear_at = -1.0;
      mon_enable = 1'b1;
      restart = 1'b0;
    end

    // descriptors
    if (desc_valid && desc_ready) begin
      if (desc_idx < n_desc)
        desc_beats += 128 * stripe_k[desc_idx];
      desc_idx++;
      idle = 0;
    end
    if (!driver_run)
      desc_valid <= 1'b0;
    else if (!desc_valid || desc_ready) begin
      if (desc_idx < desc_limit && (!stall || next_rand(rs_desc) % 3 != 0)) begin
        desc_valid <= 1'b1;
        desc_data <= desc_mem[desc_idx % case_desc];
      end else
        desc_valid <= 1'b0;
    end

    // host stream
    if (host_tvalid && host_tready) begin
      if (mon_enable && !commit_sent)
        fail("host beat taken before its profile was committed");
      if (mon_enable && host_idx >= desc_beats)
        fail($sformatf("host beat %0d taken with %0d descriptors accepted", host_idx, desc_idx));
      if (host_idx == n_host - 1) begin
        last_hs_cycle = cycle;
        last_hs_at = $realtime;
      end
      host_idx++;
      idle = 0;
    end
    if (!driver_run)
      host_tvalid <= 1'b0;
    else if (!host_tvalid || host_tready) begin
      if (host_idx < host_limit && (!stall || host_steady || next_rand(rs_host) % 4 != 0)) begin
        host_tvalid <= 1'b1;
        {host_tlast, host_tuser, host_tdata} <= host_mem[host_idx % case_host][192:0];
      end else
        host_tvalid <= 1'b0;
    end

    if (mon_enable) begin
      // source stream
      if (src_hold && (!src_tvalid || src_now != src_last))
        fail($sformatf("src_ beat %0d changed while stalled", src_idx));
      if (src_tvalid && src_tready) begin
        if (src_idx >= n_src)
          fail($sformatf("extra src_ beat: %s", beat_text(src_now)));
        else if (src_now != src_mem[src_idx % case_src])
          fail($sformatf("src_ beat %0d: got %s, expected %s", src_idx,
                         beat_text(src_now), beat_text(src_mem[src_idx % case_src])));
        src_idx++;
        idle = 0;
      end
      src_hold = src_tvalid && !src_tready;
      src_last = src_now;

      // parity stream
      if (par_hold && (!par_tvalid || par_now != par_last))
        fail($sformatf("par_ beat %0d changed while stalled", par_idx));
      if (par_tvalid && par_idx == n_par - 1 && appear_cycle < 0) begin
        appear_cycle = cycle;
        appear_at = $realtime;
      end
      if (par_tvalid && par_tready) begin
        if (par_idx >= n_par)
          fail($sformatf("extra par_ beat: %s", beat_text(par_now)));
        else if (par_now != par_mem[par_idx % case_par])
          fail($sformatf("par_ beat %0d: got %s, expected %s", par_idx,
                         beat_text(par_now), beat_text(par_mem[par_idx % case_par])));
        if (par_stripe < n_par_stripes && par_idx == stripe_par_end[par_stripe]) begin
          stripe_end[par_stripe] = cycle;
          par_stripe++;
        end
        par_idx++;
        idle = 0;
      end
      par_hold = par_tvalid && !par_tready;
      par_last = par_now;
    end

    src_tready <= !stall || next_rand(rs_src) % 3 != 0;
    par_tready <= !par_block && (!stall || next_rand(rs_par) % 4 != 0);

    if (idle > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (host %0d/%0d, desc %0d/%0d, src %0d/%0d, par %0d/%0d)",
                     IDLE_LIMIT, host_idx, n_host, desc_idx, n_desc, src_idx, n_src, par_idx, n_par));
      finish_run();
    end
  end

  // Hard stop in case the clock-domain watchdog itself never runs.
  initial begin
    #2ms;
    fail("watchdog: simulation time limit");
    finish_run();
  end

  // PORT STATE IN CORE RESET
  // In test mode the synchronizer is bypassed, so the ports follow rst_n from the first edge.
  int core_fall_edges = 0;
  int core_rise_edges = 2;
  bit core_window = 1'b1;
  int core_enter_edges;
  int core_leave_edges;

  assign core_enter_edges = test_mode ? 1 : 3;
  assign core_leave_edges = test_mode ? 1 : 2;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_window = 1'b1;
  end

  always @(posedge clk) begin
    if (core_window) begin
      core_fall_edges++;
      if (rst_n)
        core_rise_edges++;
      if (rst_n && core_rise_edges >= core_leave_edges)
        core_window = 1'b0;
    end
  end

  always @(posedge rst_n)
    core_rise_edges = 0;

  always @(negedge clk)
    if (core_window && core_fall_edges >= core_enter_edges && (!rst_n || core_rise_edges < core_leave_edges) &&
        (host_tready || desc_ready || src_tvalid || par_tvalid))
      fail($sformatf("port active in core reset: host_tready %b desc_ready %b src_tvalid %b par_tvalid %b",
                     host_tready, desc_ready, src_tvalid, par_tvalid));

  // RING MASTER
  logic [63:0] ring_rx_q [$];
  logic [63:0] ring_log [$];                  // every flit out, in order
  logic [7:0]  ring_tag = 8'h00;
  logic [31:0] rs_ring = 32'h2468_ace1;
  bit          ring_stall = 1'b1;
  bit          ring_block = 1'b0;             // ring_out_ready held low
  bit          ring_check = 1'b0;
  bit          ring_hold = 1'b0;
  logic [63:0] ring_last;
  realtime     ring_sent_at = 0;
  bit          ring_powered = 1'b0;

  // Flits before the first ring reset release are dropped. The port flops start in any
  // state and only enter reset at the third ring_clk edge, so a flit can leave before then.
  always @(posedge ring_clk) begin
    if (ring_check && ring_rst_n && ring_hold && (!ring_out_valid || ring_out_data != ring_last))
      fail("ring_out flit changed while stalled");
    if (ring_powered && ring_out_valid && ring_out_ready) begin
      ring_rx_q.push_back(ring_out_data);
      ring_log.push_back(ring_out_data);
      idle = 0;
    end
    ring_hold = ring_out_valid && !ring_out_ready;
    ring_last = ring_out_data;
    ring_out_ready <= !ring_block && (!ring_stall || next_rand(rs_ring) % 4 != 0);
  end

  function automatic logic [63:0] request_flit(bit write, logic [3:0] hops, logic [7:0] tag,
                                               logic [15:0] addr, logic [31:0] data);
    return {1'b0, write, hops, 2'b00, tag, addr, data};
  endfunction

  // Inputs change a little after the edge to stay clear of the sampling.
  task automatic ring_send(logic [63:0] flit);
    #0.1;
    ring_in_data  = flit;
    ring_in_valid = 1'b1;
    forever begin
      @(posedge ring_clk);
      if (ring_in_ready)
        break;
    end
    ring_sent_at = $realtime;
    #0.1 ring_in_valid = 1'b0;
  endtask

  function automatic int find_flit(logic [63:0] flit, logic [63:0] mask);
    foreach (ring_rx_q[i])
      if (((ring_rx_q[i] ^ flit) & mask) == 64'd0)
        return i;
    return -1;
  endfunction

  task automatic ring_expect(logic [63:0] flit, logic [63:0] mask, int timeout, output bit found);
    int index = -1;
    for (int t = 0; t < timeout && index < 0; t++) begin
      index = find_flit(flit, mask);
      if (index < 0)
        @(posedge ring_clk);
    end
    found = index >= 0;
    if (found)
      ring_rx_q.delete(index);
  endtask

  task automatic ring_access(bit write, logic [15:0] addr, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [7:0] tag = ring_tag;
    bit found = 1'b0;

    ring_tag++;
    ring_send(request_flit(write, 4'd0, tag, addr, data));
    status = ST_ERROR;
    read_data = '0;
    for (int t = 0; t < 4000 && !found; t++) begin
      int index = find_flit({1'b1, 7'd0, tag, 48'd0}, {1'b1, 7'd0, 8'hFF, 48'd0});
      if (index >= 0) begin
        logic [63:0] resp = ring_rx_q[index];
        ring_rx_q.delete(index);
        found = 1'b1;
        status = resp[57:56];
        read_data = resp[31:0];
        if (resp[62] != write || resp[47:32] != addr)
          fail($sformatf("ring response %016h does not match its request (write %b addr %03h)",
                         resp, write, addr));
        if (write && resp[31:0] != data)
          fail($sformatf("write response %016h does not return the write data %08h", resp, data));
      end else
        @(posedge ring_clk);
    end
    if (!found)
      fail($sformatf("no ring response for %s of %03h", write ? "write" : "read", addr));
  endtask

  task automatic ring_read_expect(logic [15:0] addr, logic [31:0] value, string what);
    logic [1:0]  status;
    logic [31:0] data;
    ring_access(1'b0, addr, 32'd0, status, data);
    if (status != ST_OK || data != value)
      fail($sformatf("%s: read %03h gave status %0d data %08h, expected OK %08h",
                     what, addr, status, data, value));
  endtask

  task automatic ring_write_expect(logic [15:0] addr, logic [31:0] value, logic [1:0] expected,
                                   string what);
    logic [1:0]  status;
    logic [31:0] data;
    ring_access(1'b1, addr, value, status, data);
    if (status != expected)
      fail($sformatf("%s: write %03h gave status %0d, expected %0d", what, addr, status, expected));
  endtask

  // A write that meets the tail of a core reset answers RESET and is sent again.
  task automatic program_profiles(bit second_set);
    int count = second_set ? n_ring2 : n_ring;
    int first_profile = n_desc > 0 ? int'(desc_mem[0][63:62]) : 0;
    for (int i = 0; i < count; i++) begin
      logic [47:0] entry = second_set ? ring2_mem[i] : ring_mem[i];
      logic [1:0]  status;
      logic [31:0] data;
      int tries = 0;
      do begin
        if (!second_set && entry[47:32] == 16'h10F + 16'(16 * first_profile))
          commit_sent = 1'b1;
        ring_access(1'b1, entry[47:32], entry[31:0], status, data);
        tries++;
        if (status == ST_RESET)
          repeat (4) @(posedge ring_clk);
      end while (status == ST_RESET && tries < 20);
      if (status != ST_OK)
        fail($sformatf("profile write %03h = %08h returned status %0d",
                       entry[47:32], entry[31:0], status));
    end
  endtask

  // counts.hex gives one pass, and the counters saturate
  task automatic check_counters();
    string names [5] = '{"GUARD_ERRORS", "REFTAG_ERRORS", "FRAME_ERRORS",
                         "PREDICT_ERRORS", "STRIPES_DONE"};
    for (int i = 0; i < 5; i++) begin
      longint total = longint'(counts_mem[i]) * passes;
      ring_read_expect(A_COUNTER + 16'(i), total > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(total),
                       {case_name, " ", names[i]});
    end
  endtask

  // Any write clears a counter, and the counts that follow must stay exact.
  task automatic clear_counters();
    for (int i = 0; i < 5; i++)
      ring_write_expect(A_COUNTER + 16'(i), 32'(i), ST_OK, "counter clear");
  endtask

  // The interface specification does not say whether STATUS[3:2] counts the contexts in use
  // or gives one bit per context, so either form is accepted.
  task automatic status_expect(int queued, logic [1:0] contexts, logic [3:0] valid, logic [3:0] busy,
                               string what);
    logic [1:0]  status;
    logic [31:0] data;
    logic [1:0]  count;
    ring_access(1'b0, A_STATUS, 32'd0, status, data);
    count = 2'(contexts[0]) + 2'(contexts[1]);
    if (status != ST_OK || data[31:12] != 20'd0 || data[11:8] != busy || data[7:4] != valid ||
        data[1:0] != 2'(queued) || !(data[3:2] == count || data[3:2] == contexts))
      fail($sformatf("%s: STATUS gave status %0d data %08h, expected %0d queued, contexts %02b, valid %04b, busy %04b",
                     what, status, data, queued, contexts, valid, busy));
  endtask

  function automatic bit register_mapped(logic [15:0] addr);
    return addr <= A_STATUS || (addr >= A_COUNTER && addr <= A_COUNTER + 16'd4) ||
           (addr >= 16'h100 && addr < 16'h140 && (addr[3:0] <= 4'h8 || addr[3:0] == 4'hF));
  endfunction

  task automatic commit_expect(int profile, logic [31:0] value, string what);
    ring_read_expect(16'h10F + 16'(16 * profile), value, what);
  endtask

  function automatic logic [31:0] config_word(int k, int m, bit rebuild);
    return {23'd0, rebuild, 1'b0, 3'(m), 4'(k)};
  endfunction

  // All nine words of a profile with a fixed pattern, then the commit
  task automatic fill_profile(int profile, logic [31:0] config_value, string what);
    logic [15:0] base = 16'h100 + 16'(16 * profile);
    ring_write_expect(base, config_value, ST_OK, what);
    for (int w = 1; w < 9; w++)
      ring_write_expect(base + 16'(w), {8'(profile), 8'(w), 16'h0101}, ST_OK, what);
    ring_write_expect(base + 16'hF, 32'd1, ST_OK, what);
  endtask

  // PORT STATE IN RING RESET
  int ring_fall_edges = 0;
  bit ring_window = 1'b1;

  always @(negedge ring_rst_n) begin
    ring_fall_edges = 0;
    ring_window = 1'b1;
  end

  always @(posedge ring_clk)
    if (ring_window) begin
      if (ring_rst_n)
        ring_window = 1'b0;
      else
        ring_fall_edges++;
    end

  always @(negedge ring_clk)
    if (ring_window && ring_fall_edges >= 3 && !ring_rst_n && (ring_in_ready || ring_out_valid))
      fail($sformatf("ring port active in ring reset: ring_in_ready %b ring_out_valid %b",
                     ring_in_ready, ring_out_valid));

  // SEQUENCES
  task automatic core_reset(int length);
    driver_run = 1'b0;
    mon_enable = 1'b0;
    commit_sent = 1'b0;
    @(posedge clk);
    #0.29 rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.31 rst_n = 1'b1;
  endtask

  // Clear the indexes and offer the first descriptor and beat at the next edge.
  task automatic start_traffic(int hosts, int descs);
    @(negedge clk);
    host_limit = hosts;
    desc_limit = descs;
    driver_run = 1'b1;
    restart = 1'b1;
    wait (!restart);
  endtask

  task automatic wait_outputs(string what);
    wait (src_idx >= n_src && par_idx >= n_par);
    repeat (40) @(posedge clk);
    if (host_idx != n_host || desc_idx != n_desc || src_idx != n_src || par_idx != n_par)
      fail($sformatf("%s: host %0d/%0d desc %0d/%0d src %0d/%0d par %0d/%0d at the end", what,
                     host_idx, n_host, desc_idx, n_desc, src_idx, n_src, par_idx, n_par));
  endtask

  task automatic power_up();
    ring_check = 1'b1;
    repeat (10) @(posedge ring_clk);
    #0.7 ring_rst_n = 1'b1;
    ring_powered = 1'b1;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
  endtask

  // Reset, program, send the whole case, check the streams and the counters.
  task automatic run_case(string name);
    load_case(name);
    core_reset(6);
    repeat (30) @(posedge clk);
    program_profiles(1'b0);
    clear_counters();
    start_traffic(n_host, n_desc);
    wait_outputs(name);
    check_counters();
  endtask

  // Steady rate: the mean interval between the last parity beats of consecutive stripes over
  // the second half of the run. The last stripe is left out, because it is encoded with no
  // ingest beside it. The window holds whole passes where the half has room for one, so that
  // every stripe of the case counts equally often.
  task automatic rate_check(string name, output real interval);
    int  last = n_desc - 2;
    int  count = n_desc / 2 - 1;
    int  first;
    real limit = 0.0;

    interval = -1.0;
    if (n_desc < RATE_STRIPES || n_par_stripes != n_desc) begin
      fail($sformatf("%s: %0d stripes, %0d with parity, too few for a steady rate",
                     name, n_desc, n_par_stripes));
      return;
    end
    if (count >= case_desc)
      count -= count % case_desc;
    first = last - count + 1;
    for (int s = first; s <= last; s++)
      limit += 1100.0 * stripe_k[s] / 8.0;
    limit = limit / count;
    interval = real'(stripe_end[last] - stripe_end[first - 1]) / count;
    $display("%s: %0.2f cycles a stripe over stripes %0d to %0d of %0d, limit %0.2f",
             name, interval, first, last, n_desc, limit);
    if (interval > limit)
      fail($sformatf("%s: %0.2f cycles a stripe, over the limit of %0.2f", name, interval, limit));
  endtask

  // RUNS
  task automatic test_workload();
    real interval;
    run_case("workload");
    rate_check("workload", interval);
    if (interval >= 0.0)
      $display("FIGURE stripe_cycles %0.1f", interval);
  endtask

  task automatic test_latency();
    int m;
    load_case("latency");
    core_reset(6);
    repeat (30) @(posedge clk);
    program_profiles(1'b0);
    m = prof_m[desc_mem[0][63:62]];
    start_traffic(n_host - 1, n_desc);
    wait (src_idx >= n_src - 1 && par_idx >= n_par - m);
    repeat (200) @(posedge clk);
    if (src_idx != n_src - 1 || par_idx != n_par - m || appear_cycle >= 0)
      fail($sformatf("latency: output ahead of the held beat (src %0d par %0d)", src_idx, par_idx));
    host_limit = n_host;
    wait_outputs("latency");
    check_counters();
    if (last_hs_cycle < 0 || appear_cycle < 0)
      fail("latency: handshake or parity beat not seen");
    else begin
      // The output register loads one edge before the beat is first seen at the port. Without
      // the probe the SRAM read is taken FRONT_DEPTH edges after the host handshake, which the
      // probe builds check on every run.
      int latency = int'(appear_cycle - 1 - last_hs_cycle) - FRONT_DEPTH;
      $display("port to port %0d cycles", appear_cycle - last_hs_cycle);

      // edges from times, since the probe runs on the SRAM clock pin
      if ($test$plusargs("read_probe")) begin
        if (sram_read_at <= last_hs_at || sram_read_addr[6:0] != 7'd127)
          fail("latency: read probe saw no SRAM read of slot 127 after the held beat");
        else begin
          int front = int'((sram_read_at - last_hs_at) / period_ns);
          latency = int'((appear_at - sram_read_at) / period_ns) - 1;
          $display("SRAM read of slot 127 at %0.3f ns, %0d edges after the host handshake",
                   sram_read_at, front);
          $display("par_ output register loaded %0d edges after the SRAM read", latency);
          if (front != FRONT_DEPTH)
            fail($sformatf("latency: SRAM read %0d edges after the host handshake, the port figure assumes %0d",
                           front, FRONT_DEPTH));
        end
      end

      $display("FIGURE parity_latency_cycles %0d", latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency: %0d cycles from the SRAM read to the par_ output register, limit %0d",
                       latency, LATENCY_LIMIT));
    end
  endtask

  // Stripes of every k at m = 4, then k = 4 alternating with stripes that share banks
  task automatic test_rates();
    string names [8] = '{"rate_k4", "rate_k5", "rate_k6", "rate_k7",
                         "rate_k4_k7", "rate_k4_k6", "rate_k4_k5", "mixed"};
    real interval;
    foreach (names[i]) begin
      run_case(names[i]);
      rate_check(names[i], interval);
    end
  endtask

  // With par_ stalled the first two stripes keep both contexts, so the host must stop
  // exactly at the end of the second stripe. The host sends without gaps until then,
  // so that the beat after the stripe is on offer from the start.
  task automatic test_backpressure();
    int held;
    load_case("rate_k6", 2);
    core_reset(6);
    repeat (30) @(posedge clk);
    program_profiles(1'b0);
    clear_counters();
    stall = 1'b1;
    host_steady = 1'b1;
    par_block = 1'b1;

    // no descriptor yet, so no host beat either
    start_traffic(n_host, 0);
    repeat (300) @(posedge clk);
    if (host_idx != 0)
      fail($sformatf("%0d host beats taken before any descriptor", host_idx));
    desc_limit = n_desc;

    held = 128 * (stripe_k[0] + stripe_k[1]);
    wait (host_idx >= held);
    repeat (3000) @(posedge clk);
    if (host_idx != held || desc_idx != 4)
      fail($sformatf("par_ stalled: %0d host beats and %0d descriptors taken, expected %0d and 4",
                     host_idx, desc_idx, held));
    if (src_idx != held)
      fail($sformatf("par_ stalled: %0d src beats out, expected %0d", src_idx, held));
    status_expect(2, 2'b11, 4'b0001, 4'b0001, "both contexts held");
    host_steady = 1'b0;
    par_block = 1'b0;
    wait_outputs("rate_k6 after the stall");
    check_counters();
  endtask

  // Row 0 prediction over every profile and column, then stripes without parity
  task automatic test_profiles();
    for (int phase = 0; phase < 10; phase++)
      run_case($sformatf("predict_%0d", phase));
    run_case("mixed_m");
    stall = 1'b1;
    run_case("mixed_m");
  endtask

  // One ring access with a short core reset placed delay_ps after the edge that takes it,
  // or for a negative delay, ahead of that edge
  task automatic access_across_reset(bit write, logic [15:0] addr, logic [31:0] value, int delay_ps,
                                     output logic [1:0] status, output logic [31:0] read_data);
    @(posedge ring_clk);
    fork
      begin
        if (delay_ps < 0)
          repeat (2) @(posedge ring_clk);
        ring_access(write, addr, value, status, read_data);
      end
      begin
        // from the edge that takes the request, which is three ring cycles on for a reset
        // ahead of it, since the node is idle
        #0.05;
        if (delay_ps < 0)
          #((15000 + delay_ps) * 1ps);
        else begin
          do
            @(posedge ring_clk);
          while (!(ring_in_valid && ring_in_ready));
          #(delay_ps * 1ps);
        end
        rst_n = 1'b0;
        mon_enable = 1'b0;
        driver_run = 1'b0;
        repeat (3) @(posedge clk);
        #0.13 rst_n = 1'b1;
      end
    join
  endtask

  // A request for this node waits behind a passing request, which waits behind a response
  // that the stalled ring output holds, while a short core reset comes and goes. It never
  // reached the core before the reset, so it must be answered RESET and a write must not be
  // done afterwards.
  task automatic pending_across_reset(bit write, int reset_delay, int reset_edges, int ready_delay);
    logic [15:0] addr = write ? 16'h113 : 16'h11F;
    logic [31:0] kept = {8'd1, 8'd3, 16'h0101};             // word 3 as fill_profile writes it
    logic [31:0] value = {16'hC0DE, 8'(reset_delay), 8'(reset_edges)};
    logic [63:0] passing = request_flit(1'b1, 4'd1, 8'h00, 16'h0077, 32'h600D_F00D);
    logic [63:0] expected [3];
    logic [7:0]  tag;
    string       kind = "read";
    string       what;

    if (write)
      kind = "write";
    what = $sformatf("%s held over a core reset of %0d clk edges %0d ring cycles on, ready %0d cycles after",
                     kind, reset_edges, reset_delay, ready_delay);

    fill_profile(1, config_word(6, 3, 1'b0), "profile 1 before a pending request");
    commit_expect(1, 32'h8000_01FF, "profile 1 before a pending request");
    repeat (4) @(posedge ring_clk);
    if (ring_rx_q.size() != 0)
      fail($sformatf("%0d stray flits on the ring", ring_rx_q.size()));
    ring_rx_q.delete();
    ring_log.delete();

    // ID response held in the output register
    ring_block = 1'b1;
    repeat (2) @(posedge ring_clk);
    tag = ring_tag;
    ring_tag++;
    ring_send(request_flit(1'b0, 4'd0, tag, A_ID, 32'd0));
    expected[0] = {1'b1, 1'b0, 4'd0, ST_OK, tag, A_ID, ID_VALUE};
    for (int t = 0; t < 400 && !ring_out_valid; t++)
      @(posedge ring_clk);

    // passing request at the head, then the request for this node behind it
    tag = ring_tag;
    ring_tag++;
    passing[55:48] = tag;
    ring_send(passing);
    expected[1] = passing;
    expected[1][61:58] = 4'd0;
    tag = ring_tag;
    ring_tag++;
    ring_send(request_flit(write, 4'd0, tag, addr, write ? value : 32'd0));
    expected[2] = {1'b1, write, 4'd0, ST_RESET, tag, addr, write ? value : 32'd0};

    repeat (reset_delay) @(posedge ring_clk);
    #0.4 rst_n = 1'b0;
    repeat (reset_edges) @(posedge clk);
    #0.13 rst_n = 1'b1;
    repeat (ready_delay) @(posedge ring_clk);
    ring_block = 1'b0;

    for (int t = 0; t < 400 && ring_log.size() < 3; t++)
      @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    if (ring_log.size() != 3)
      fail($sformatf("%s: %0d flits out, expected 3", what, ring_log.size()));
    foreach (expected[i])
      if (i < ring_log.size() && ring_log[i] != expected[i])
        fail($sformatf("%s: flit %0d is %016h, expected %016h", what, i, ring_log[i], expected[i]));
    ring_rx_q.delete();

    // the core reset cleared the flags, and the write must not set its own
    if (write) begin
      commit_expect(1, 32'd0, {what, ", flags after"});
      ring_read_expect(addr, kept, {what, ", word after"});
    end
  endtask

  task automatic test_core_reset();
    logic [1:0]  status;
    logic [31:0] data;
    int delay_ps;

    // reset in mid-traffic, ring read meanwhile
    load_case("rate_k4", 2);
    core_reset(6);
    repeat (30) @(posedge clk);
    program_profiles(1'b0);
    start_traffic(n_host, n_desc);
    wait (host_idx >= n_host / 3);
    driver_run = 1'b0;
    mon_enable = 1'b0;
    commit_sent = 1'b0;
    #0.23 rst_n = 1'b0;
    repeat (40) @(posedge clk);
    ring_access(1'b0, A_COUNTER + 16'd4, 32'd0, status, data);
    if (status != ST_RESET || data != 32'd0)
      fail($sformatf("read in core reset gave status %0d data %08h, expected RESET 0", status, data));
    repeat (20) @(posedge clk);
    #0.37 rst_n = 1'b1;
    driver_run = 1'b1;
    host_limit = n_host;
    desc_limit = n_desc;
    restart = 1'b1;
    program_profiles(1'b0);
    wait_outputs("after core reset");
    check_counters();

    // reset swept across a counter read, the first six falling ahead of the edge that takes it
    load_case("latency");
    for (int step = 0; step < 16; step++) begin
      core_reset(5);
      repeat (30) @(posedge clk);
      program_profiles(1'b0);
      start_traffic(n_host, n_desc);
      wait_outputs("sweep stripe");
      ring_read_expect(A_COUNTER + 16'd4, 32'd1, "STRIPES_DONE before the sweep");
      delay_ps = step < 6 ? -1000 - step * 2000 : 500 + (step - 6) * 4400;
      access_across_reset(1'b0, A_COUNTER + 16'd4, 32'd0, delay_ps, status, data);
      if (!(status == ST_OK && data == 32'd1) && !(status == ST_RESET && data == 32'd0))
        fail($sformatf("read swept by a core reset (%0d ps) gave status %0d data %08h",
                       delay_ps, status, data));
      repeat (40) @(posedge clk);
    end

    // reset swept across a profile word write
    // A write answered RESET may still take effect after the reset, so its own flag may
    // be set. One answered OK was done before the reset, which clears its flag again.
    for (int step = 0; step < 14; step++) begin
      logic [1:0]  flags_status;
      logic [31:0] flags;
      logic [31:0] allowed;
      core_reset(5);
      repeat (200) @(posedge clk);
      delay_ps = 1000 + step * 2000;
      access_across_reset(1'b1, 16'h132, 32'h5A5A_0F0F, delay_ps, status, data);
      repeat (200) @(posedge clk);
      ring_access(1'b0, 16'h13F, 32'd0, flags_status, flags);
      allowed = status == ST_RESET ? 32'h0000_0004 : 32'd0;     // flag of word 2 alone
      if (status != ST_OK && status != ST_RESET)
        fail($sformatf("write swept by a core reset (%0d ps) gave status %0d", delay_ps, status));
      else if (flags_status != ST_OK || (flags & ~allowed) != 32'd0)
        fail($sformatf("write swept by a core reset (%0d ps) answered %0d, then PROFILE_COMMIT[3] gave status %0d data %08h",
                       delay_ps, status, flags_status, flags));
    end

    // partial profile across a core reset
    core_reset(5);
    repeat (200) @(posedge clk);
    for (int w = 0; w < 5; w++)
      ring_write_expect(16'h130 + 16'(w), w == 0 ? 32'h0000_0024 : 32'h0101_0101, ST_OK, "partial profile");
    core_reset(5);
    repeat (200) @(posedge clk);
    for (int w = 5; w < 9; w++)
      ring_write_expect(16'h130 + 16'(w), 32'h0101_0101, ST_OK, "rest of the profile");
    ring_write_expect(16'h13F, 32'd0, ST_ERROR, "commit of a profile written across a core reset");
    for (int w = 0; w < 5; w++)
      ring_write_expect(16'h130 + 16'(w), w == 0 ? 32'h0000_0024 : 32'h0101_0101, ST_OK, "profile rewrite");
    ring_write_expect(16'h13F, 32'd0, ST_OK, "commit of a complete profile");

    // every profile written in full, then eight of its words after a core reset
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++)
        fill_profile(p, config_word(1 + 2 * p, p, p[0]), "profile before a core reset");
      status_expect(0, 2'b00, 4'b1111, 4'b0000, "four valid profiles");
      core_reset(5);
      repeat (200) @(posedge clk);
      status_expect(0, 2'b00, 4'b0000, 4'b0000, "STATUS after a core reset");
      for (int p = 0; p < 4; p++)
        commit_expect(p, 32'd0, $sformatf("profile %0d flags after a core reset", p));
      for (int p = 0; p < 4; p++) begin
        int missing = (3 * round + p) % 9;
        logic [15:0] base = 16'h100 + 16'(16 * p);
        for (int w = 0; w < 9; w++)
          if (w != missing)
            ring_write_expect(base + 16'(w), w == 0 ? config_word(8, 4, 1'b0) : 32'h0101_0101, ST_OK,
                              "profile rewrite");
        ring_write_expect(base + 16'hF, 32'd1, ST_ERROR,
                          $sformatf("commit of profile %0d without word %0d", p, missing));
        commit_expect(p, 32'h1FF & ~(32'd1 << missing), "flags with one word missing");
        ring_write_expect(base + 16'(missing), missing == 0 ? config_word(8, 4, 1'b0) : 32'h0101_0101,
                          ST_OK, "missing word");
        ring_write_expect(base + 16'hF, 32'd1, ST_OK, "commit of the completed profile");
        commit_expect(p, 32'h8000_01FF, "flags of the completed profile");
      end
    end

    // In test mode the synchronizers are bypassed, so the port flops follow rst_n at the next edge.
    @(negedge clk);
    test_mode = 1'b1;
    @(posedge clk);
    #0.29 rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (desc_ready || host_tready)
      fail("ports still ready one edge into a test-mode reset");
    repeat (3) @(posedge clk);
    #0.31 rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (!desc_ready)
      fail("desc_ready still low one edge after a test-mode reset");
    repeat (5) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    repeat (200) @(posedge clk);
    for (int p = 0; p < 4; p++)
      commit_expect(p, 32'd0, $sformatf("profile %0d flags after a test-mode reset", p));

    // a read and a write for this node held in the node over a core reset
    for (int reset_delay = 1; reset_delay <= 6; reset_delay++)
      for (int length = 0; length < 3; length++)
        for (int write = 0; write < 2; write++) begin
          int ready_delay = 20 + (17 * reset_delay + 7 * length + 20 * write) % 41;
          pending_across_reset(write[0], reset_delay, 4 + 8 * length, ready_delay);
        end
  endtask

  // Background flits for the ring reset run, with what must come out for each.
  logic [63:0] flit_expect [$];
  logic [63:0] flit_mask   [$];
  bit          flit_after  [$];              // accepted after the ring reset was released
  bit          flits_stop = 1'b0;
  bit          flits_pause = 1'b0;
  bit          flits_idle = 1'b1;
  bit          flits_released = 1'b0;
  bit          flits_id_next = 1'b0;

  task automatic flit_source();
    logic [31:0] rs = 32'h1357_9bdf;
    logic [63:0] mask_all = '1;
    logic [63:0] mask_resp = ~(64'hF << 58);
    while (!flits_stop) begin
      logic [31:0] r = next_rand(rs);
      logic [7:0]  tag = ring_tag;
      logic [63:0] flit, out, mask;
      if (flits_pause) begin
        flits_idle = 1'b1;
        @(posedge ring_clk);
        continue;
      end
      flits_idle = 1'b0;
      ring_tag++;
      if (flits_id_next || r[1:0] == 2'd0) begin
        flit = request_flit(1'b0, 4'd0, tag, A_ID, 32'd0);
        out  = {1'b1, 1'b0, 4'd0, ST_OK, tag, A_ID, ID_VALUE};
        mask = mask_resp;
      end else if (r[1:0] == 2'd1 || r[1:0] == 2'd2) begin
        flit = request_flit(r[2], 4'd2, tag, 16'(r[31:20]), next_rand(rs));
        out  = flit;
        out[61:58] = 4'd1;
        mask = mask_all;
      end else begin
        flit = {1'b1, r[2], r[6:3], r[8:7], tag, 16'(r[31:20]), next_rand(rs)};
        out  = flit;
        mask = mask_all;
      end
      flits_id_next = 1'b0;
      ring_send(flit);
      flit_expect.push_back(out);
      flit_mask.push_back(mask);
      flit_after.push_back(flits_released);
      if (r[4:3] == 2'd0)
        repeat (r[6:5]) @(posedge ring_clk);
    end
    flits_idle = 1'b1;
  endtask

  task automatic test_ring_reset();
    int next = 0;
    int lost = 0;
    load_case("workload", 3);
    core_reset(6);
    repeat (30) @(posedge clk);
    program_profiles(1'b0);
    start_traffic(n_host, n_desc);
    wait (host_idx >= n_host / 5);
    fork
      flit_source();
    join_none
    repeat (30) @(posedge ring_clk);

    // Quiet the source, reset with flits still in the node, then offer an ID read
    // through the reset so that it goes in at the first chance after release.
    flits_pause = 1'b1;
    wait (flits_idle);
    #0.9 ring_rst_n = 1'b0;
    ring_check = 1'b0;
    repeat (3) @(posedge ring_clk);
    flits_id_next = 1'b1;
    flits_pause = 1'b0;
    repeat (7) @(posedge ring_clk);
    #1.1 ring_rst_n = 1'b1;
    flits_released = 1'b1;
    ring_check = 1'b1;
    repeat (60) @(posedge ring_clk);
    flits_stop = 1'b1;
    wait (flits_idle);
    repeat (100) @(posedge ring_clk);

    // in order, only flits taken before release may be missing
    foreach (ring_rx_q[i]) begin
      while (next < flit_expect.size() &&
             ((ring_rx_q[i] ^ flit_expect[next]) & flit_mask[next]) != 64'd0) begin
        if (flit_after[next])
          fail($sformatf("flit %016h sent after the ring reset was lost", flit_expect[next]));
        lost++;
        next++;
      end
      if (next == flit_expect.size()) begin
        fail($sformatf("unexpected flit %016h", ring_rx_q[i]));
        break;
      end
      next++;
    end
    while (next < flit_expect.size()) begin
      if (flit_after[next])
        fail($sformatf("flit %016h sent after the ring reset never came out", flit_expect[next]));
      lost++;
      next++;
    end
    $display("ring reset: %0d flits sent, %0d received, %0d lost in the reset",
             flit_expect.size(), ring_rx_q.size(), lost);
    ring_rx_q.delete();
    if (host_idx >= n_host)
      fail("ring reset finished after the host traffic, so it did not overlap the stripes");

    wait_outputs("workload across a ring reset");
    check_counters();
  endtask

  task automatic test_ring_access();
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] config1 = 32'd0;
    logic [7:0]  tag;
    logic [63:0] flit;
    logic [63:0] response;
    bit found;

    load_case("reload");
    for (int i = 0; i < n_ring; i++)
      if (ring_mem[i][47:32] == 16'h110)
        config1 = ring_mem[i][31:0];
    core_reset(6);
    repeat (30) @(posedge clk);
    program_profiles(1'b0);

    // hold the profile-2 descriptor until the new matrix is under way
    start_traffic(n_host, 2);
    wait (host_idx >= 64);
    status_expect(1, 2'b01, prof_committed, 4'b0010, "first stripe running");
    if (host_idx >= 128 * prof_k[1])
      fail("the first stripe ended before STATUS was read");
    ring_access(1'b1, 16'h110, config1 ^ 32'h0000_0011, status, data);
    if (status != ST_BUSY)
      fail($sformatf("write to a running profile gave status %0d, expected BUSY", status));
    ring_read_expect(16'h110, config1, "profile 1 config after a BUSY write");
    ring_read_expect(16'h11F, 32'h8000_01FF, "profile 1 commit state after a BUSY write");
    if (host_idx >= 2 * 128 * prof_k[1])
      fail("profile 1 stripes ended before the BUSY check was over");
    for (int i = 0; i < n_ring2; i++) begin
      // The profile-2 descriptor waits at the head until the commit, and holds nothing.
      if (i == n_ring2 - 1) begin
        wait (host_idx >= 2 * 128 * prof_k[1]);
        repeat (500) @(posedge clk);
        if (host_idx != 2 * 128 * prof_k[1] || desc_idx != 3)
          fail($sformatf("%0d host beats and %0d descriptors taken before the reload commit",
                         host_idx, desc_idx));
        status_expect(1, 2'b00, prof_committed & 4'b1011, 4'b0000, "descriptor waiting for the commit");
      end
      ring_access(1'b1, ring2_mem[i][47:32], ring2_mem[i][31:0], status, data);
      if (status != ST_OK)
        fail($sformatf("reload write %03h gave status %0d", ring2_mem[i][47:32], status));
      if (i == 0)
        desc_limit = n_desc;
    end
    wait_outputs("reload");
    check_counters();
    status_expect(0, 2'b00, prof_committed, 4'b0000, "idle after the reload");

    // register map
    ring_read_expect(A_ID, ID_VALUE, "ID");
    ring_access(1'b0, 16'h050, 32'd0, status, data);
    if (status != ST_ERROR || data != 32'd0)
      fail($sformatf("unmapped read gave status %0d data %08h", status, data));
    ring_access(1'b1, A_ID, 32'h1234_5678, status, data);
    if (status != ST_ERROR)
      fail($sformatf("write to ID gave status %0d", status));
    ring_read_expect(A_ID, ID_VALUE, "ID after a write");

    // for each address bit, an unmapped address one bit away from a register, where one exists
    for (int b = 0; b < 16; b++) begin
      logic [15:0] flip = 16'(1) << b;
      for (int a = 0; a < 16'h140; a++)
        if (register_mapped(16'(a)) && (16'(a) & flip) == 16'd0 && !register_mapped(16'(a) | flip)) begin
          ring_access(1'b0, 16'(a) | flip, 32'd0, status, data);
          if (status != ST_ERROR || data != 32'd0)
            fail($sformatf("read of unmapped %04h gave status %0d data %08h", 16'(a) | flip, status, data));
          ring_write_expect(16'(a) | flip, 32'h0000_0011, ST_ERROR, "write to an unmapped address");
          break;
        end
    end
    ring_access(1'b1, A_COUNTER + 16'd4, 32'hFFFF_FFFF, status, data);
    if (status != ST_OK)
      fail($sformatf("counter clear gave status %0d", status));
    ring_read_expect(A_COUNTER + 16'd4, 32'd0, "STRIPES_DONE after a clear");

    // written flags word by word on the unused profiles
    for (int p = 0; p < 4; p += 3) begin
      logic [15:0] base = 16'h100 + 16'(16 * p);
      commit_expect(p, 32'd0, "flags of an unused profile");
      for (int w = 0; w < 9; w++) begin
        logic [31:0] value = w == 0 ? config_word(3 + p, 2, p == 3) : {8'(w), 8'(p), 16'hA55A ^ 16'(w)};
        ring_write_expect(base + 16'(w), value, ST_OK, "profile word");
        commit_expect(p, (32'd1 << (w + 1)) - 32'd1, $sformatf("flags after word %0d of profile %0d", w, p));
        ring_read_expect(base + 16'(w), value, "profile word read back");
      end
    end

    // commit refused for k or m out of range
    ring_write_expect(16'h100, config_word(0, 1, 1'b0), ST_OK, "config with k 0");
    ring_write_expect(16'h10F, 32'd1, ST_ERROR, "commit with k 0");
    ring_write_expect(16'h100, config_word(9, 1, 1'b0), ST_OK, "config with k 9");
    ring_write_expect(16'h10F, 32'd1, ST_ERROR, "commit with k 9");
    ring_write_expect(16'h100, config_word(8, 5, 1'b0), ST_OK, "config with m 5");
    ring_write_expect(16'h10F, 32'd1, ST_ERROR, "commit with m 5");
    commit_expect(0, 32'h0000_01FF, "profile 0 after refused commits");
    ring_write_expect(16'h100, config_word(8, 4, 1'b1), ST_OK, "config with k 8 and m 4");
    ring_write_expect(16'h10F, 32'd1, ST_OK, "commit with k 8 and m 4");
    ring_write_expect(16'h13F, 32'd1, ST_OK, "commit of profile 3");
    commit_expect(0, 32'h8000_01FF, "profile 0 after its commit");
    status_expect(0, 2'b00, prof_committed | 4'b1001, 4'b0000, "after the commits");
    ring_write_expect(16'h108, 32'h0202_0202, ST_OK, "coefficient write after a commit");
    commit_expect(0, 32'h0000_01FF, "profile 0 after a write to a committed profile");
    status_expect(0, 2'b00, prof_committed | 4'b1000, 4'b0000, "after a write to a committed profile");

    // A response waits in the node while the output is stalled, behind the flit ahead of it.
    ring_block = 1'b1;
    tag = ring_tag;
    ring_tag++;
    flit = request_flit(1'b0, 4'd3, tag, 16'h0321, 32'd0);
    ring_log.delete();
    ring_send(flit);
    flit[61:58] = 4'd2;
    response = {1'b1, 1'b0, 4'd0, ST_OK, ring_tag, A_ID, ID_VALUE};
    fork
      ring_access(1'b0, A_ID, 32'd0, status, data);
      begin
        repeat (60) @(posedge ring_clk);
        if (ring_log.size() != 0)
          fail("flit left while ring_out_ready was low");
        #0.3 ring_block = 1'b0;
      end
    join
    ring_expect(flit, '1, 400, found);
    if (ring_log.size() != 2 || ring_log[0] != flit || ring_log[1] != response)
      fail($sformatf("stalled ring output gave %0d flits, expected %016h then %016h",
                     ring_log.size(), flit, response));

    // forwarding
    tag = ring_tag;
    ring_tag++;
    flit = request_flit(1'b1, 4'd2, tag, 16'h0123, 32'hA5A5_0F0F);
    ring_send(flit);
    flit[61:58] = 4'd1;
    ring_expect(flit, '1, 400, found);
    if (!found)
      fail("request with hops 2 did not leave with hops 1");
    tag = ring_tag;
    ring_tag++;
    flit = {1'b1, 1'b0, 4'd5, ST_BUSY, tag, 16'h0042, 32'hDEAD_BEEF};
    ring_send(flit);
    ring_expect(flit, '1, 400, found);
    if (!found)
      fail("passing response was not forwarded unchanged");
    repeat (20) @(posedge ring_clk);
    if (ring_rx_q.size() != 0)
      fail($sformatf("%0d stray flits on the ring", ring_rx_q.size()));
  endtask

  initial begin
    string test = "";
    int unsigned seed = 1;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) begin
      rs_host ^= seed * 32'h9E37_79B9;
      rs_desc ^= seed * 32'h85EB_CA6B;
      rs_src  ^= seed * 32'hC2B2_AE35;
      rs_par  ^= seed * 32'h27D4_EB2F;
      rs_ring ^= seed * 32'h1656_67B1;
    end
    if ($test$plusargs("stall"))
      stall = 1'b1;
    $display("test %s, clk period %0.3f ns, seed %0d%s", test, period_ns, seed, stall ? ", stalls" : "");

    power_up();
    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "rates":        test_rates();
      "rebuild":      begin run_case("rebuild_single"); run_case("rebuild_double"); end
      "errors":       run_case("errors");
      "backpressure": test_backpressure();
      "backpressure_errors": begin stall = 1'b1; run_case("errors"); end
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "ring_access":  test_ring_access();
      "profiles":     test_profiles();
      default:        fail($sformatf("unknown test '%s'", test));
    endcase
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
