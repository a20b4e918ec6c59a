`timescale 1ns/1ps
// Self-checking top-level testbench of Fagnano-LFS
module fagnano_tb;
  import fagnano_ref_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FAIL_SET = 12'h004;
  localparam logic [11:0] REG_FAIL_CLEAR = 12'h008;
  localparam logic [11:0] REG_LINK_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_QUEUE_STATUS = 12'h018;
  localparam logic [11:0] REG_DRAIN_CYCLES = 12'h01c;
  localparam logic [11:0] REG_STEERED = 12'h020;
  localparam logic [11:0] REG_ACCEPTED = 12'h024;
  localparam logic [11:0] REG_HELD = 12'h028;
  localparam logic [11:0] REG_REISSUED = 12'h02c;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h030;
  localparam logic [11:0] REG_TABLE_ENTRY = 12'h034;
  localparam logic [11:0] REG_MBIST_CONTROL = 12'h040;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h044;

  // clocks
  real period_ns;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  bit core_rst_req;
  bit axi_rst_req;
  bit axi_slip;
  int axi_slips;

  // home port
  logic         home_req_valid;
  logic         home_req_ready;
  logic [303:0] home_req_flit;
  logic         home_rsp_valid;
  logic [4:0]   home_rsp_tag;
  logic         home_rsp_hold;
  logic         home_cpl_valid;
  logic         home_cpl_ready;
  logic [47:0]  home_cpl_hdr;

  // link ports
  logic         tx_valid  [4];
  logic [303:0] tx_flit   [4];
  logic         tx_credit [4];
  logic         rx_valid  [4];
  logic [47:0]  rx_hdr    [4];
  logic         rx_credit [4];
  logic         link_up   [4];
  logic         link_deg  [4];
  logic         link_act  [4];

  // register port
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  fagnano dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .home_req_valid  (home_req_valid),
    .home_req_ready  (home_req_ready),
    .home_req_flit   (home_req_flit),
    .home_rsp_valid  (home_rsp_valid),
    .home_rsp_tag    (home_rsp_tag),
    .home_rsp_hold   (home_rsp_hold),
    .home_cpl_valid  (home_cpl_valid),
    .home_cpl_ready  (home_cpl_ready),
    .home_cpl_hdr    (home_cpl_hdr),
    .link0_tx_valid  (tx_valid[0]),
    .link0_tx_flit   (tx_flit[0]),
    .link0_tx_credit (tx_credit[0]),
    .link0_rx_valid  (rx_valid[0]),
    .link0_rx_hdr    (rx_hdr[0]),
    .link0_rx_credit (rx_credit[0]),
    .link0_up        (link_up[0]),
    .link0_degraded  (link_deg[0]),
    .link0_active    (link_act[0]),
    .link1_tx_valid  (tx_valid[1]),
    .link1_tx_flit   (tx_flit[1]),
    .link1_tx_credit (tx_credit[1]),
    .link1_rx_valid  (rx_valid[1]),
    .link1_rx_hdr    (rx_hdr[1]),
    .link1_rx_credit (rx_credit[1]),
    .link1_up        (link_up[1]),
    .link1_degraded  (link_deg[1]),
    .link1_active    (link_act[1]),
    .link2_tx_valid  (tx_valid[2]),
    .link2_tx_flit   (tx_flit[2]),
    .link2_tx_credit (tx_credit[2]),
    .link2_rx_valid  (rx_valid[2]),
    .link2_rx_hdr    (rx_hdr[2]),
    .link2_rx_credit (rx_credit[2]),
    .link2_up        (link_up[2]),
    .link2_degraded  (link_deg[2]),
    .link2_active    (link_act[2]),
    .link3_tx_valid  (tx_valid[3]),
    .link3_tx_flit   (tx_flit[3]),
    .link3_tx_credit (tx_credit[3]),
    .link3_rx_valid  (rx_valid[3]),
    .link3_rx_hdr    (rx_hdr[3]),
    .link3_rx_credit (rx_credit[3]),
    .link3_up        (link_up[3]),
    .link3_degraded  (link_deg[3]),
    .link3_active    (link_act[3]),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  fagnano_home_agent u_home (
    .req_valid (home_req_valid),
    .req_flit  (home_req_flit),
    .req_ready (home_req_ready),
    .rsp_valid (home_rsp_valid),
    .rsp_tag   (home_rsp_tag),
    .rsp_hold  (home_rsp_hold),
    .cpl_valid (home_cpl_valid),
    .cpl_ready (home_cpl_ready),
    .cpl_hdr   (home_cpl_hdr)
  );

  fagnano_link_agent #(.ID(0)) u_link0 (
    .tx_valid (tx_valid[0]), .tx_flit (tx_flit[0]), .tx_credit (tx_credit[0]), .rx_valid (rx_valid[0]),
    .rx_hdr (rx_hdr[0]), .rx_credit (rx_credit[0]), .up (link_up[0]), .degraded (link_deg[0]), .active (link_act[0])
  );
  fagnano_link_agent #(.ID(1)) u_link1 (
    .tx_valid (tx_valid[1]), .tx_flit (tx_flit[1]), .tx_credit (tx_credit[1]), .rx_valid (rx_valid[1]),
    .rx_hdr (rx_hdr[1]), .rx_credit (rx_credit[1]), .up (link_up[1]), .degraded (link_deg[1]), .active (link_act[1])
  );
  fagnano_link_agent #(.ID(2)) u_link2 (
    .tx_valid (tx_valid[2]), .tx_flit (tx_flit[2]), .tx_credit (tx_credit[2]), .rx_valid (rx_valid[2]),
    .rx_hdr (rx_hdr[2]), .rx_credit (rx_credit[2]), .up (link_up[2]), .degraded (link_deg[2]), .active (link_act[2])
  );
  fagnano_link_agent #(.ID(3)) u_link3 (
    .tx_valid (tx_valid[3]), .tx_flit (tx_flit[3]), .tx_credit (tx_credit[3]), .rx_valid (rx_valid[3]),
    .rx_hdr (rx_hdr[3]), .rx_credit (rx_credit[3]), .up (link_up[3]), .degraded (link_deg[3]), .active (link_act[3])
  );

  fagnano_axi_master u_axi (
    .clk       (core_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .irq       (irq)
  );

  // run state
  string test_name;
  longint unsigned seed;
  longint cycle;
  longint max_cycles;
  int core_low;
  int core_high;
  longint core_release_cycle;
  bit first_reset_done;
  longint window_start;
  longint window_end;
  longint window_flits;
  longint window_accepts;
  longint ready_rise_cycle;
  longint first_transfer_cycle;
  bit check_first_transfer;
  bit irq_check;
  int mbist_traffic;

  // a one-cycle-late copy of the answer port, which the latency check must reject
  longint shadow_due[$];
  bit shadow_valid_late;
  int shadow_mismatches;
  int shadow_answers;

  // clocks: axi_clk rises on every second rising edge of core_clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      // A slip holds axi_clk for one more core cycle, so that its rising edges move to the other core edges. The
      // tests slip it only while the register port is in reset.
      if (axi_slip) axi_slip = 0;
      else axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    // The reset pins fall just after time 0, so that the synchronisers clear before the first clock edge from
    // whatever state they start in, and the design's assertions judge nothing before the reset has acted.
    core_rst_n = 1;
    axi_rst_n = 1;
    #1ps;
    core_rst_n = 0;
    axi_rst_n = 0;
    core_rst_req = 0;
    axi_rst_req = 0;
    axi_slip = 0;
    axi_slips = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    core_low = 0;
    core_high = 0;
    core_release_cycle = 0;
    first_reset_done = 0;
    window_start = -1;
    window_end = -1;
    window_flits = 0;
    window_accepts = 0;
    ready_rise_cycle = -1;
    first_transfer_cycle = -1;
    check_first_transfer = 0;
    irq_check = 0;
    mbist_traffic = 0;
    shadow_valid_late = 0;
    shadow_mismatches = 0;
    shadow_answers = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 60000;
    m = new(seed);
  end

  // inputs change 0.2 of a period after the rising edge, and outputs are sampled at the falling edge to save a time step
  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;
      #(period_ns * 0.2);
      u_home.drive();
      u_link0.drive();
      u_link1.drive();
      u_link2.drive();
      u_link3.drive();
      if (axi_clk) u_axi.drive();
      core_rst_n = !core_rst_req;
      axi_rst_n = !axi_rst_req;
      #(period_ns * 0.3);
      sample_cycle();
    end
  end

  function automatic void sample_cycle();
    bit live;
    m.now = cycle;

    // resets
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
      if (core_low >= 2) first_reset_done = 1;
      if (!m.in_reset) begin
        m.core_reset_assert();
        u_home.core_reset();
      end
    end else begin
      core_high++;
      core_low = 0;
      if (core_high == 1) core_release_cycle = cycle;
      if (m.in_reset && first_reset_done) m.core_reset_release();
    end
    live = m.judge && !m.in_reset;

    if (m.judge) begin
      // the core reset asserts at once and releases two cycles after the pin rises
      if ((core_low >= 1 || core_high <= 2) && home_req_ready)
        m.fail($sformatf("home_req_ready high while the core is in reset (core_rst_n %s for %0d cycles)",
                         core_rst_n ? "high" : "low", core_rst_n ? core_high : core_low));
      // The slices take their reset through a synchroniser without asynchronous set, up to three cycles late, and
      // leave it one cycle after the top.
      if ((core_low >= 4 || core_high >= 1 && core_high <= 3) && (link_act[0] || link_act[1] || link_act[2] || link_act[3]))
        m.fail($sformatf("link active outputs %b%b%b%b (3 to 0) high while the slices are in reset (core_rst_n %s for %0d cycles)",
                         link_act[3], link_act[2], link_act[1], link_act[0], core_rst_n ? "high" : "low",
                         core_rst_n ? core_high : core_low));
      if (core_high >= 3 && home_req_ready !== 1'b1) m.fail("home_req_ready low two cycles after the core reset");
      if (core_high >= 1 && home_req_ready && ready_rise_cycle < 0) ready_rise_cycle = cycle;
    end

    for (int n = 0; n < 4; n++) m.link_pins(n, link_up[n], link_deg[n], link_act[n]);
    m.links_sampled();

    if (!axi_clk) u_axi.sample(cycle, m.judge);

    u_link0.sample(cycle, live);
    u_link1.sample(cycle, live);
    u_link2.sample(cycle, live);
    u_link3.sample(cycle, live);

    if (live) begin
      if (home_req_valid && home_req_ready) begin
        if (check_first_transfer && first_transfer_cycle < 0) first_transfer_cycle = cycle;
        if (!m.wb_second_due && home_req_flit[298:296] > OP_WRITEBACK) m.irq_expect[9] = 1;
        if (!m.wb_second_due) shadow_due.push_back(cycle + LATENCY);
        m.home_transfer(home_req_flit);
        if (window_start >= 0 && window_end < 0) window_flits++;
      end else m.home_no_transfer();
    end
    u_home.sample(cycle, m.judge);

    if (live) begin
      if (home_rsp_valid && !home_rsp_hold && window_start >= 0 && window_end < 0) window_accepts++;
      m.home_answer(home_rsp_valid, home_rsp_tag, home_rsp_hold);
      shadow_check();
      if (home_cpl_valid && home_cpl_ready) m.home_cpl(home_cpl_hdr);
      m.tick();
    end else begin
      shadow_due.delete();
    end

    u_home.plan(cycle, m.judge);
    u_link0.plan(cycle, live);
    u_link1.plan(cycle, live);
    u_link2.plan(cycle, live);
    u_link3.plan(cycle, live);
    if (!axi_clk) u_axi.plan();

    if (cycle == max_cycles) begin
      m.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_now();
    end
  endfunction

  // the same answer stream, one cycle late: every answer must be flagged
  function automatic void shadow_check();
    bit due;
    due = shadow_due.size() != 0 && shadow_due[0] == cycle;
    if (due) begin
      void'(shadow_due.pop_front());
      shadow_answers++;
    end
    if (shadow_valid_late != due) shadow_mismatches++;
    shadow_valid_late = home_rsp_valid;
  endfunction

  function automatic void finish_now();
    if (m.errors != 0) begin
      $display("NOTE %s", u_link0.state());
      $display("NOTE %s", u_link1.state());
      $display("NOTE %s", u_link2.state());
      $display("NOTE %s", u_link3.state());
      $display("NOTE home agent: %0d requests to resend, %0d lines outstanding in the model", u_home.resend.size(),
               m.lines_outstanding());
    end
    m.report();
    $display("FIGURE cycles %0d", cycle);
    if (m.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", m.first_error);
    $finish;
  endfunction

  // waits, register checks and agent controls
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    u_axi.read(addr, data);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    u_axi.write(addr, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    u_axi.read(addr, data);
    if ((data & mask) !== (expected & mask)) m.fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                                     what, addr, data, expected, mask));
  endtask

  task automatic start_up();
    core_rst_req = 1;
    axi_rst_req = 1;
    cycles(10);
    core_rst_req = 0;
    axi_rst_req = 0;
    cycles(12);
    reg_expect(REG_ID, 32'hffff_ffff, 32'h4C465331, "ID");
    reg_write(REG_IRQ_STATUS, 32'h3ff);
    reg_write(REG_IRQ_ENABLE, 32'h3ff);
    probe_ways();
  endtask

  // tracker ways from the design, by reads to one set of link0 with its completions withheld until set-full holds
  task automatic probe_ways();
    longint accepted_before;
    int accepted;
    accepted_before = m.accepted_count;
    set_withhold(0, 1);
    for (int k = 0; k <= WAYS_MAX; k++) u_home.push(line_for(0, 7), OP_READ, 3);
    cycles(3 * (WAYS_MAX + 1) + LATENCY + 6);
    accepted = int'(m.accepted_count - accepted_before);
    if (accepted < WAYS_MIN || accepted > WAYS_MAX)
      m.fail($sformatf("way probe: %0d of %0d reads to one set accepted with completions withheld, expected %0d to %0d",
                       accepted, WAYS_MAX + 1, WAYS_MIN, WAYS_MAX));
    else begin
      m.ways = accepted;
      m.ways_known = 1;
    end
    $display("NOTE tracker ways from the set-full probe: %0d", accepted);
    drain_traffic(3000, "way probe");
  endtask

  function automatic void set_links(int cpl_min, int cpl_max, int snoop_pct);
    u_link0.cpl_min = cpl_min; u_link0.cpl_max = cpl_max; u_link0.snoop_pct = snoop_pct;
    u_link1.cpl_min = cpl_min; u_link1.cpl_max = cpl_max; u_link1.snoop_pct = snoop_pct;
    u_link2.cpl_min = cpl_min; u_link2.cpl_max = cpl_max; u_link2.snoop_pct = snoop_pct;
    u_link3.cpl_min = cpl_min; u_link3.cpl_max = cpl_max; u_link3.snoop_pct = snoop_pct;
  endfunction

  function automatic void set_up(int n, bit value);
    case (n)
      0: u_link0.up_req = value;
      1: u_link1.up_req = value;
      2: u_link2.up_req = value;
      default: u_link3.up_req = value;
    endcase
  endfunction

  function automatic void set_degraded(int n, bit value);
    case (n)
      0: u_link0.deg_req = value;
      1: u_link1.deg_req = value;
      2: u_link2.deg_req = value;
      default: u_link3.deg_req = value;
    endcase
  endfunction

  function automatic void set_credit_stop(int n, bit value);
    case (n)
      0: u_link0.credit_stop = value;
      1: u_link1.credit_stop = value;
      2: u_link2.credit_stop = value;
      default: u_link3.credit_stop = value;
    endcase
  endfunction

  function automatic void set_tx_budget(int n, int flits);
    case (n)
      0: u_link0.tx_budget = flits;
      1: u_link1.tx_budget = flits;
      2: u_link2.tx_budget = flits;
      default: u_link3.tx_budget = flits;
    endcase
  endfunction

  function automatic void release_completion(int n, logic [39:0] line);
    case (n)
      0: u_link0.release_line(line, cycle);
      1: u_link1.release_line(line, cycle);
      2: u_link2.release_line(line, cycle);
      default: u_link3.release_line(line, cycle);
    endcase
  endfunction

  function automatic void set_withhold(int n, bit value);
    case (n)
      0: begin u_link0.withhold = value; if (!value) u_link0.release_held(cycle); end
      1: begin u_link1.withhold = value; if (!value) u_link1.release_held(cycle); end
      2: begin u_link2.withhold = value; if (!value) u_link2.release_held(cycle); end
      default: begin u_link3.withhold = value; if (!value) u_link3.release_held(cycle); end
    endcase
  endfunction

  function automatic void snoop_at(int n, logic [39:0] line);
    case (n)
      0: begin u_link0.snoop_now = 1; u_link0.snoop_now_line = line; end
      1: begin u_link1.snoop_now = 1; u_link1.snoop_now_line = line; end
      2: begin u_link2.snoop_now = 1; u_link2.snoop_now_line = line; end
      default: begin u_link3.snoop_now = 1; u_link3.snoop_now_line = line; end
    endcase
  endfunction

  function automatic int pending_completions();
    return u_link0.pending_completions() + u_link1.pending_completions() + u_link2.pending_completions() +
           u_link3.pending_completions();
  endfunction

  task automatic wait_active(int n, bit value, int limit, string what);
    int count;
    count = 0;
    while (link_act[n] !== value && count < limit) begin
      cycles(1);
      count++;
    end
    if (link_act[n] !== value) m.fail($sformatf("%s: link%0d_active still %0d after %0d cycles", what, n, !value, limit));
  endtask

  // stable table and links
  task automatic wait_settled(int limit, string what);
    int count;
    // pin changes of this cycle reach the model at the next edge
    cycles(2);
    count = 0;
    while (!m.quiet_links() && count < limit) begin
      cycles(1);
      count++;
    end
    if (!m.quiet_links()) m.fail($sformatf("%s: failover or move not finished after %0d cycles", what, limit));
  endtask

  task automatic wait_lines(int n, int count, int limit, string what);
    int waited;
    waited = 0;
    while (m.lines_on_link(n) < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (m.lines_on_link(n) < count)
      m.fail($sformatf("%s: only %0d of %0d lines outstanding on link%0d", what, m.lines_on_link(n), count, n));
  endtask

  // stop new traffic and wait for every line to complete
  task automatic drain_traffic(int limit, string what);
    int waited;
    u_home.rate_pct = 0;
    for (int n = 0; n < 4; n++) set_withhold(n, 0);
    u_link0.pause = 0; u_link1.pause = 0; u_link2.pause = 0; u_link3.pause = 0;
    set_links(u_link0.cpl_min, u_link0.cpl_max, 0);
    waited = 0;
    while ((!u_home.idle() || m.lines_outstanding() != 0 || m.inflight.size() != 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!u_home.idle() || m.lines_outstanding() != 0) begin
      m.fail($sformatf("%s: %0d lines never completed, %0d requests still to resend", what, m.lines_outstanding(),
                       u_home.resend.size()));
      m.show_outstanding(6);
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    reg_read(REG_STEERED, data);
    if (data !== 32'(m.first_flits)) m.fail($sformatf("%s: STEERED reads %0d, expected %0d", what, data, m.first_flits));
    reg_read(REG_ACCEPTED, data);
    if (data !== 32'(m.accepted_count)) m.fail($sformatf("%s: ACCEPTED reads %0d, expected %0d", what, data, m.accepted_count));
    reg_read(REG_HELD, data);
    if (data !== 32'(m.held_count)) m.fail($sformatf("%s: HELD reads %0d, expected %0d", what, data, m.held_count));
    // a line a survivor took just before its own failure can be drained unsent, so it is counted but never seen
    reg_read(REG_REISSUED, data);
    if (m.reissue_overlap ? data < 32'(m.reissued_count) : data !== 32'(m.reissued_count))
      m.fail($sformatf("%s: REISSUED reads %0d, %0d reissues seen on the links", what, data, m.reissued_count));
    reg_expect(REG_QUEUE_STATUS, 32'h000f_03ff, 32'h0, what);
  endtask

  task automatic check_link_status(string what);
    logic [31:0] data;
    reg_read(REG_LINK_STATUS, data);
    for (int n = 0; n < 4; n++) begin
      logic [5:0] expected;
      expected = {link_act[n], m.st[n] == FAILED, m.st[n] == FAILING, m.forced[n], link_deg[n], link_up[n]};
      if (data[8*n +: 6] !== expected)
        m.fail($sformatf("%s: LINK_STATUS link%0d reads %b, expected %b", what, n, data[8*n +: 6], expected));
    end
  endtask

  task automatic check_table(int step, string what);
    logic [31:0] data;
    for (int b = 0; b < 256; b += step) begin
      reg_write(REG_TABLE_INDEX, b);
      reg_read(REG_TABLE_ENTRY, data);
      if (data[6:0] !== {5'b0, 2'(m.tgt[b])})
        m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h, expected link %0d with no holds", what, b, data[6:0], m.tgt[b]));
    end
  endtask

  // a failing link's buckets name the failed link or an alternate until its drain ends, then the alternate, and keep
  // its failure hold while its lines are queued
  task automatic check_failover_table(int n, int old_entry[256], bit drained, int count, string what);
    logic [31:0] entry[$];
    logic [31:0] queue;
    int buckets[$];
    for (int k = 0; k < count; k++) begin
      logic [31:0] data;
      buckets.push_back(n + 4 * k);
      reg_write(REG_TABLE_INDEX, n + 4 * k);
      reg_read(REG_TABLE_ENTRY, data);
      entry.push_back(data);
    end
    reg_read(REG_QUEUE_STATUS, queue);
    foreach (buckets[k]) begin
      int b;
      logic [1:0] link;
      b = buckets[k];
      link = entry[k][1:0];
      if (entry[k][6] || (entry[k][5:2] & ~(4'b0001 << n)) != 0)
        m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h, holds other than the failure hold of link%0d", what, b,
                         entry[k][6:0], n));
      if (!entry[k][2 + n] && (!drained || queue[9:0] != 0 || queue[19:16] != 0))
        m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h without the failure hold of link%0d, QUEUE_STATUS 0x%08h",
                         what, b, entry[k][6:0], n, queue));
      if (int'(link) != m.tgt[b] && !m.named_ok[b][link] && (drained || int'(link) != old_entry[b]))
        m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d names link%0d, expected link%0d%s", what, b, link, m.tgt[b],
                         drained ? "" : $sformatf(" or link%0d", old_entry[b])));
    end
    begin
      string text;
      text = "";
      foreach (buckets[k]) text = {text, $sformatf(" %0d:0x%02h", buckets[k], entry[k][6:0])};
      $display("NOTE cycle %0d: %s: TABLE_ENTRY%s, QUEUE_STATUS 0x%08h", cycle, what, text, queue);
    end
  endtask

  // during a move the moving buckets keep their entry and have the move hold, until every line outstanding at its
  // start has retired
  task automatic check_move_table(int home, string what);
    int checked;
    checked = 0;
    for (int b = home; b < 256; b += 4) begin
      int old;
      old = -1;
      for (int n = 0; n < 4; n++) if (m.early_ok[b] == (4'b0001 << n)) old = n;
      if (m.chg[b] && !m.stays[b] && old >= 0 && m.tgt[b] != old && m.hold_from[b] <= cycle && !m.in_failover(b) &&
          !m.release_possible(b, cycle)) begin
        logic [31:0] data;
        reg_write(REG_TABLE_INDEX, b);
        reg_read(REG_TABLE_ENTRY, data);
        if (data[6:0] !== {1'b1, 4'b0, 2'(old)})
          m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h during its move from link%0d to link%0d, expected 0x%02h",
                           what, b, data[6:0], old, m.tgt[b], {1'b1, 4'b0, 2'(old)}));
        checked++;
      end
    end
    $display("NOTE cycle %0d: %s: %0d moving buckets read", cycle, what, checked);
    if (checked == 0) m.fail($sformatf("%s: no bucket of home link%0d is moving", what, home));
  endtask

  // Buckets 0 to 47 hold one bucket of every table row class, so they show when each class is released. The
  // entries must reach the model's table with no hold within the limit.
  task automatic wait_released(int limit, string what);
    int buckets[$];
    longint start;
    longint last;
    start = cycle;
    last = cycle;
    for (int b = 0; b < 48; b++) if (m.chg[b]) buckets.push_back(b);
    if (buckets.size() == 0) m.fail($sformatf("%s: no bucket is held", what));
    while (buckets.size() != 0 && cycle - start < limit) begin
      for (int k = 0; k < buckets.size(); k++) begin
        logic [31:0] data;
        reg_write(REG_TABLE_INDEX, buckets[k]);
        reg_read(REG_TABLE_ENTRY, data);
        if (data[6:2] == 0 && int'(data[1:0]) == m.tgt[buckets[k]]) begin
          buckets.delete(k);
          k--;
          last = cycle;
        end
      end
    end
    if (buckets.size() != 0) begin
      logic [31:0] data;
      reg_write(REG_TABLE_INDEX, buckets[0]);
      reg_read(REG_TABLE_ENTRY, data);
      m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h %0d cycles later, expected link %0d with no holds (%s)",
                       what, buckets[0], data[6:0], cycle - start, m.tgt[buckets[0]], m.bucket_info(buckets[0])));
    end else $display("NOTE cycle %0d: %s: every held bucket read released within %0d cycles", cycle, what, last - start);
  endtask

  // A bucket whose move into a failed link was dropped names the link it had, with no failure hold, until a later
  // move takes it to its new entry. That move waits for every line outstanding at the drop, so the new entry must
  // not show before those lines have completed. With settle set, every bucket must reach its new entry within the
  // limit, counted from the given cycle, and otherwise the buckets are only watched until then.
  task automatic watch_dropped(int buckets[$], int named[256], longint since, int limit, bit settle, string what);
    int waiting[$];
    int held_reads;
    int reads;
    longint last;
    waiting = buckets;
    held_reads = 0;
    reads = 0;
    last = cycle;
    if (buckets.size() == 0) m.fail($sformatf("%s: no move was dropped", what));
    while (waiting.size() != 0 && cycle - since < limit) begin
      for (int k = 0; k < waiting.size(); k++) begin
        logic [31:0] data;
        int b;
        int expected;
        b = waiting[k];
        expected = m.table_entry(b);
        reg_write(REG_TABLE_INDEX, b);
        reg_read(REG_TABLE_ENTRY, data);
        reads++;
        if (data[6:0] === {5'b0, 2'(expected)} && expected != named[b]) begin
          bit early;
          early = !m.release_possible(b, cycle);
          if (early)
            m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h, its new entry, before the lines outstanding at the drop have completed (%s)",
                             what, b, data[6:0], m.bucket_info(b)));
          if (settle || early) begin
            waiting.delete(k);
            k--;
            last = cycle;
          end
        end else if (data[5:0] === {4'b0, 2'(named[b])}) begin
          if (data[6]) held_reads++;
        end else begin
          m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h after its move was dropped, expected link%0d (with or without the move hold) or link%0d with no holds",
                           what, b, data[6:0], named[b], expected));
          waiting.delete(k);
          k--;
        end
      end
    end
    if (!settle) begin
      $display("NOTE cycle %0d: %s: %0d buckets whose move was dropped read %0d times, %0d with the move hold", cycle, what,
               buckets.size(), reads, held_reads);
    end else if (waiting.size() != 0) begin
      logic [31:0] data;
      reg_write(REG_TABLE_INDEX, waiting[0]);
      reg_read(REG_TABLE_ENTRY, data);
      m.fail($sformatf("%s: %0d buckets whose move was dropped are not on their new entry %0d cycles later, bucket %0d reads 0x%02h, expected link%0d with no holds",
                       what, waiting.size(), cycle - since, waiting[0], data[6:0], m.table_entry(waiting[0])));
    end else
      $display("NOTE cycle %0d: %s: %0d buckets whose move was dropped reached their new entry within %0d cycles, %0d of %0d reads with the move hold, %0d requests to them accepted",
               cycle, what, buckets.size(), last - since, held_reads, reads, m.dropped_accepts);
  endtask

  // A started move into a failed link keeps the old entry and the move hold until the lines outstanding at its
  // start are done, and then names the new alternate with no holds. Every bucket must get there within the limit.
  task automatic watch_started(int buckets[$], int named[256], longint since, int limit, string what);
    int waiting[$];
    int reads;
    longint last;
    waiting = buckets;
    reads = 0;
    last = cycle;
    if (buckets.size() == 0) m.fail($sformatf("%s: no started move into the failed link", what));
    while (waiting.size() != 0 && cycle - since < limit) begin
      for (int k = 0; k < waiting.size(); k++) begin
        logic [31:0] data;
        int b;
        b = waiting[k];
        reg_write(REG_TABLE_INDEX, b);
        reg_read(REG_TABLE_ENTRY, data);
        reads++;
        if (data[6:0] === {5'b0, 2'(m.tgt[b])}) begin
          if (!m.release_possible(b, cycle))
            m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h, its new entry, before the lines outstanding at the start of its move have completed (%s)",
                             what, b, data[6:0], m.bucket_info(b)));
          waiting.delete(k);
          k--;
          last = cycle;
        end else if (data[6:0] !== {1'b1, 4'b0, 2'(named[b])}) begin
          m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h during its started move into the failed link, expected 0x%02h, or link%0d with no holds when the move ends",
                           what, b, data[6:0], {1'b1, 4'b0, 2'(named[b])}, m.tgt[b]));
          waiting.delete(k);
          k--;
        end
      end
    end
    if (waiting.size() != 0) begin
      logic [31:0] data;
      reg_write(REG_TABLE_INDEX, waiting[0]);
      reg_read(REG_TABLE_ENTRY, data);
      m.fail($sformatf("%s: %0d buckets of the started move are not on their new entry %0d cycles later, bucket %0d reads 0x%02h, expected link%0d with no holds (%s)",
                       what, waiting.size(), cycle - since, waiting[0], data[6:0], m.tgt[waiting[0]], m.bucket_info(waiting[0])));
    end else
      $display("NOTE cycle %0d: %s: %0d buckets of the started move reached the new alternate within %0d cycles, %0d reads",
               cycle, what, buckets.size(), last - since, reads);
  endtask

  // before its later move a bucket whose move was dropped names the link it had, with no failure hold
  task automatic check_dropped_table(int buckets[$], int named[256], string what);
    int held;
    held = 0;
    foreach (buckets[k]) begin
      logic [31:0] data;
      int b;
      b = buckets[k];
      reg_write(REG_TABLE_INDEX, b);
      reg_read(REG_TABLE_ENTRY, data);
      if (data[5:0] !== {4'b0, 2'(named[b])})
        m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h after its move into the failed link was dropped, expected link%0d with no failure hold",
                         what, b, data[6:0], named[b]));
      if (data[6]) held++;
    end
    $display("NOTE cycle %0d: %s: %0d buckets whose move was dropped read, %0d with the move hold", cycle, what, buckets.size(), held);
  endtask

  // The first entries are as the table rule gives them for the present link states, with no holds. Buckets 0 to 47
  // cover every case of the rule.
  task automatic check_rule_table(int count, string what);
    int wrong;
    wrong = 0;
    for (int b = 0; b < count; b++) begin
      logic [31:0] data;
      int expected;
      expected = m.table_entry(b);
      if (m.tgt[b] != expected) m.fail($sformatf("%s: model table names link%0d for bucket %0d, the rule gives link%0d", what, m.tgt[b], b, expected));
      reg_write(REG_TABLE_INDEX, b);
      reg_read(REG_TABLE_ENTRY, data);
      if (data[6:0] !== {5'b0, 2'(expected)}) begin
        wrong++;
        if (wrong <= 4)
          m.fail($sformatf("%s: TABLE_ENTRY of bucket %0d reads 0x%02h, the rule gives link%0d with no holds", what, b, data[6:0], expected));
      end
    end
    if (wrong > 4) m.fail($sformatf("%s: %0d table entries differ from the rule", what, wrong));
  endtask

  task automatic check_irq(string what);
    logic [31:0] data;
    logic [9:0] expected;
    for (int k = 0; k < 10; k++) expected[k] = m.irq_expect[k];
    reg_read(REG_IRQ_STATUS, data);
    if (data[9:0] !== expected) m.fail($sformatf("%s: IRQ_STATUS reads 0x%03h, expected 0x%03h", what, data[9:0], expected));
    if (irq !== (data[9:0] != 0)) m.fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%03h enabled", what, irq, data[9:0]));
    reg_write(REG_IRQ_STATUS, 32'h3ff);
    for (int k = 0; k < 10; k++) m.irq_expect[k] = 0;
    cycles(8);
    if (irq !== 1'b0) m.fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", what));
  endtask

  task automatic finish_test(int limit);
    drain_traffic(limit, "end of test");
    wait_settled(4000, "end of test");
    cycles(16);
    if (!m.in_reset) begin
      check_counters("end of test");
      check_link_status("end of test");
      check_table(17, "end of test");
      if (irq_check) check_irq("end of test");
    end
    // the drain goal is judged on the longest drain of any kind, a waited or third drain included
    if (m.drain_log.size() != 0) $display("FIGURE drain_cycles %0d", m.drain_max);
    if (m.kind_drains[DRAIN_WAITED] != 0) $display("FIGURE waited_drain_cycles %0d", m.kind_drain_max[DRAIN_WAITED]);
    if (m.kind_drains[DRAIN_QUEUED] != 0) $display("FIGURE third_failure_drain_cycles %0d", m.kind_drain_max[DRAIN_QUEUED]);
    if (m.snoop_replies != 0) begin
      $display("NOTE snoop replies %0d: hit %0d, miss %0d, retry %0d, longest wait %0d cycles", m.snoop_replies,
               m.snoop_hits, m.snoop_misses, m.snoop_retries, m.snoop_wait_max);
    end
    finish_now();
  endtask

  // line in a bucket whose home link is n, in a given set
  function automatic logic [39:0] line_for(int n, int set);
    logic [39:0] line;
    line = m.rand_line();
    line[5:0] = 6'(set);
    return line_in_bucket(line, 8'(m.range(0, 63) * 4 + n));
  endfunction

  // test sequences

  task automatic wait_home_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!u_home.idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!u_home.idle()) m.fail($sformatf("%s: home agent still has %0d requests to send after %0d cycles", what,
                                         u_home.resend.size() + u_home.directed.size(), limit));
  endtask

  task automatic wait_accepted(logic [39:0] line, int limit, string what);
    int waited;
    waited = 0;
    while (!m.line_accepted(line) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!m.line_accepted(line)) m.fail($sformatf("%s: line %h not accepted after %0d cycles", what, line, limit));
  endtask

  function automatic real cycle_ns(longint c);
    return (real'(c) - 0.5) * period_ns;
  endfunction

  function automatic int live_link();
    for (int k = 0; k < 4; k++) begin
      int n;
      n = m.range(0, 3);
      if (m.st[n] == LIVE) return n;
    end
    for (int n = 0; n < 4; n++) if (m.st[n] == LIVE) return n;
    return 0;
  endfunction

  task automatic test_workload();
    longint fail_start;
    longint fail_end;
    irq_check = 1;
    set_links(20, 80, 2);
    u_link3.cpl_min = 500;
    u_link3.cpl_max = 1000;
    u_home.rate_pct = 100;
    u_home.wb_pct = 100;
    u_home.own_pct = 0;
    cycles(200);
    window_start = cycle;
    cycles(2300);
    $display("NOTE lines outstanding on link3 before its failure: %0d", m.lines_on_link(3));
    fail_start = cycle;
    set_up(3, 0);
    wait_active(3, 0, 3000, "workload");
    wait_settled(8000, "workload failover");
    fail_end = m.last_reissue_time[3] > m.drain_end_time[3] ? m.last_reissue_time[3] : m.drain_end_time[3];
    cycles(1500);
    window_end = cycle;
    $display("FIGURE steered_per_kcycle %0.1f", real'(window_flits) * 1000.0 / real'(window_end - window_start));
    $display("FIGURE accepted_per_kcycle %0.1f", real'(window_accepts) * 1000.0 / real'(window_end - window_start));
    $display("FIGURE failover_start_ns %0.1f", cycle_ns(fail_start));
    $display("FIGURE failover_end_ns %0.1f", cycle_ns(fail_end));
    finish_test(20000);
  endtask

  task automatic test_full_drain();
    logic [31:0] data;
    int old_entry[256];
    set_links(8, 40, 0);
    set_withhold(1, 1);
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < m.ways; way++) u_home.push(line_for(1, set), OP_READ, 1);
    wait_lines(1, 64 * m.ways, 8000, "full tracker");
    $display("NOTE %0d lines outstanding on link1, %0d ways", m.lines_on_link(1), m.ways);

    // the survivors return no credits, so reissued lines stay queued while the table is read
    for (int n = 0; n < 4; n++) if (n != 1) set_credit_stop(n, 1);
    for (int b = 0; b < 256; b++) old_entry[b] = m.tgt[b];
    set_up(1, 0);
    cycles(SETTLE + 4);
    // a second request to a line held in the top is held by the top's held-line filter too
    for (int k = 0; k < 3; k++) begin
      logic [39:0] line;
      line = line_for(1, m.range(0, 63));
      u_home.push(line, OP_READ, 1);
      u_home.push(line, OP_READ_OWN, 3);
    end
    check_failover_table(1, old_entry, 0, 4, "full tracker drain");
    wait_active(1, 0, 3000, "full tracker failure");
    if (m.last_drain[1] > DRAIN_LIMIT) m.fail($sformatf("full tracker drained in %0d cycles", m.last_drain[1]));
    reg_read(REG_DRAIN_CYCLES, data);
    if (int'(data[15:0]) > m.last_drain[1] + 1 || int'(data[15:0]) < m.last_drain[1] - 3)
      m.fail($sformatf("DRAIN_CYCLES reads %0d, the pins show %0d", data[15:0], m.last_drain[1]));
    cycles(40);
    check_failover_table(1, old_entry, 1, 64, "full tracker reissue with the survivors out of credits");
    for (int n = 0; n < 4; n++) set_credit_stop(n, 0);
    set_withhold(1, 0);
    wait_settled(10000, "full tracker reissue");
    set_up(1, 1);
    wait_active(1, 1, 3000, "full tracker recovery");
    wait_settled(4000, "full tracker recovery");
    u_home.rate_pct = 20;
    m.strict = 1;
    cycles(500);

    // Snoops around fast recoveries again, with link2 named by no table row. Link0 withholds the completions of
    // three lines, so after a first failure link2's buckets wait to move back, and each later failure of link2 gets
    // no failure hold and recovers right after its drain.
    u_home.rate_pct = 0;
    m.strict = 0;
    drain_traffic(3000, "before the recoveries with no table row");
    set_withhold(0, 1);
    for (int k = 0; k < 3; k++) u_home.push(line_for(0, 50 + k), OP_READ, 2);
    wait_lines(0, 3, 500, "lines on link0 before the recoveries with no table row");
    fast_recovery_sweep(0, 18, 0, 0, "recovery of link2 with no table row");
    set_withhold(0, 0);
    wait_settled(4000, "after the recoveries with no table row");

    // fast recoveries with replies parked
    fast_recovery_sweep(4, 18, 1, 1, "fast recovery of link2 with replies parked");

    // Replies parked for link2 and then link2_up low. The router must not wait for link2's credits while link2
    // drains, so every snoop on link0 meanwhile is answered within 30 cycles.
    begin
      int replies_before;
      string what;
      what = "snoops on link0 while link2 drains with its replies parked";
      park_replies();
      cycles(40);
      set_up(2, 0);
      replies_before = m.link_snoop_replies[0];
      m.link_snoop_wait_max[0] = 0;
      for (int k = 0; k < 8; k++) begin
        snoop_at(0, line_for(k % 2 ? 3 : 1, m.range(0, 63)));
        cycles(20);
      end
      cycles(30);
      if (m.link_snoop_replies[0] - replies_before != 8 || m.snoops[0].size() != 0)
        m.fail($sformatf("%s: %0d of 8 snoops answered, %0d still waiting", what, m.link_snoop_replies[0] - replies_before,
                         m.snoops[0].size()));
      if (m.link_snoop_wait_max[0] > 30)
        m.fail($sformatf("%s: a snoop waited %0d cycles for its reply", what, m.link_snoop_wait_max[0]));
      $display("NOTE cycle %0d: %s: longest wait %0d cycles", cycle, what, m.link_snoop_wait_max[0]);
      wait_active(2, 0, 3000, what);
      set_credit_stop(2, 0);
      wait_settled(4000, what);
      set_up(2, 1);
      wait_active(2, 1, 3000, {"recovery after ", what});
      snoop_after_recovery(what);
      wait_settled(4000, {"recovery after ", what});
    end
    finish_test(10000);
  endtask

  task automatic test_third_failure();
    longint start;
    set_links(8, 40, 0);
    for (int n = 0; n < 4; n++) set_withhold(n, 1);
    // one writeback a set, so every writeback buffer entry is drained and fetched for its reissue
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < m.ways; way++)
        for (int n = 0; n < 4; n++) u_home.push(line_for(n, set), way < 2 && (set + way + n) % 2 == 1 ? OP_WRITEBACK : OP_READ, 1);
    for (int n = 0; n < 4; n++) wait_lines(n, 64 * m.ways, 12000, "third failure fill");

    // two failures with every tracker full: their lines stay queued
    set_up(0, 0);
    wait_active(0, 0, 3000, "first failure");
    cycles(100);
    set_up(1, 0);
    wait_active(1, 0, 3000, "second failure");
    cycles(100);

    // the third drain waits until link3 completes lines and takes reissues
    start = cycle;
    set_up(2, 0);
    cycles(200);
    set_withhold(3, 0);
    while (link_act[2] === 1'b1 && cycle - start < 12000) begin
      logic [31:0] queue;
      logic [31:0] status;
      logic [31:0] entry;
      cycles(2000);
      reg_read(REG_QUEUE_STATUS, queue);
      reg_read(REG_LINK_STATUS, status);
      reg_write(REG_TABLE_INDEX, 32'd4);
      reg_read(REG_TABLE_ENTRY, entry);
      $display("NOTE cycle %0d: third drain running, %0d reissued, %0d lines on link3, QUEUE_STATUS 0x%08h, LINK_STATUS 0x%08h, TABLE_ENTRY of bucket 4 0x%02h",
               cycle, m.reissued_count, m.lines_on_link(3), queue, status, entry);
    end
    if (link_act[2] === 1'b1) begin
      m.fail($sformatf("third failure: link2_up low since cycle %0d, link2_active still high after 12000 cycles, %0d lines reissued",
                       start + 1, m.reissued_count));
      finish_now();
      return;
    end
    $display("NOTE third failure drained in %0d cycles", m.last_drain[2]);
    wait_settled(20000, "third failure reissue");
    drain_traffic(4000, "third failure reissue");

    // The last live link fails too, so its buckets stay and every request is held. A failed link with nothing
    // queued then recovers and takes the queued lines.
    set_withhold(3, 1);
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < m.ways; way++)
        u_home.push(line_for(m.range(0, 3), set), way < 2 && (set + way) % 2 == 1 ? OP_WRITEBACK : OP_READ, 1);
    wait_lines(3, 64 * m.ways, 6000, "full tracker on the last live link");
    set_up(3, 0);
    wait_active(3, 0, 3000, "failure of the last live link");
    u_home.rate_pct = 20;
    cycles(300);
    u_home.rate_pct = 0;
    set_withhold(3, 0);
    set_up(0, 1);
    wait_active(0, 1, 3000, "recovery of link0 with link3's lines queued");
    wait_settled(6000, "reissue of link3's lines to link0");
    check_table(1, "link0 the only live link");
    set_up(3, 1);
    wait_active(3, 1, 3000, "recovery of link3");
    wait_settled(6000, "recovery of link3");
    for (int n = 0; n < 3; n++) set_up(n, 1);
    for (int n = 0; n < 3; n++) wait_active(n, 1, 3000, "recovery after the third failure");
    wait_settled(4000, "recovery after the third failure");
    finish_test(20000);
  endtask

  // One failure of link2 with nothing outstanding. Its up is high again eight cycles later, or with late_up once
  // link2_active has fallen, so it recovers as soon as its drain ends. A snoop for the given line is planned to
  // arrive the given number of cycles before the fall (none if negative).
  task automatic fast_recovery_round(int drain, int ahead, logic [39:0] line, bit late_up, string what);
    set_up(2, 0);
    if (!late_up) begin
      cycles(8);
      set_up(2, 1);
    end
    if (ahead >= 0) begin
      cycles(drain - ahead - 1 - (late_up ? 0 : 8));
      snoop_at(2, line);
    end
    wait_active(2, 0, 3000, what);
    if (late_up) set_up(2, 1);
    wait_active(2, 1, 3000, what);
  endtask

  // the first snoop after a recovery must be answered
  task automatic snoop_after_recovery(string what);
    int waited;
    snoop_at(2, line_for(m.range(0, 3), m.range(0, 63)));
    waited = 0;
    while ((u_link2.snoop_now || m.snoops[2].size() != 0) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (u_link2.snoop_now || m.snoops[2].size() != 0)
      m.fail($sformatf("%s: the first snoop after the recovery got no reply in 1000 cycles", what));
  endtask

  // Link2 returns no transmit credits, so once its granted credits are used its replies wait in the slice, the
  // station and the router, and later snoops in the receive buffer.
  task automatic park_replies();
    set_credit_stop(2, 1);
    for (int k = 0; k < 24; k++) begin
      snoop_at(2, line_for(k % 2 ? 0 : 2, m.range(0, 63)));
      cycles(14);
    end
  endtask

  // Fast failures and recoveries of link2, each with one snoop ahead_first to ahead_last cycles before
  // link2_active falls, for a line owned by link2 (answered retry in the top) or by link0 (a query to slice 0). A
  // reply may leave before the fall or be discarded with it, and the model fails a reply to a snoop taken before
  // the fall or in the fall cycle. Without settle the rounds follow each other after 100 cycles, for a table that
  // is still moving. With parked, every round starts with replies parked. The snoops must reach the design at
  // every offset from 4 cycles on for both owners, because a drain that moved would leave the window unswept.
  task automatic fast_recovery_sweep(int ahead_first, int ahead_last, bit settle, bit parked, string variant);
    int drain;
    int replied;
    int discarded;
    int not_taken;
    int low_min;
    int low_max;
    int parked_lost;
    int rounds;
    bit [31:0] reached[2];
    drain = 0;
    replied = 0;
    discarded = 0;
    not_taken = 0;
    low_min = 1000;
    low_max = 0;
    parked_lost = 0;
    reached[0] = 0;
    reached[1] = 0;
    rounds = 2 * (ahead_last - ahead_first + 1);
    // the first round has no snoop and measures the drain
    for (int pass = -1; pass < rounds + (settle ? 1 : 0); pass++) begin
      int ahead;
      int owner;
      int dropped_before;
      int low;
      bit late_up;
      logic [39:0] line;
      longint fall;
      longint sent;
      string what;
      late_up = pass == rounds;
      ahead = pass < 0 ? -1 : late_up ? 1 : ahead_first + pass / 2;
      owner = pass % 2 ? 0 : 2;
      line = line_for(owner, m.range(0, 63));
      what = $sformatf("%s, snoop %0d cycles before the fall, line owned by link%0d", variant, ahead, owner);
      if (parked) park_replies();
      dropped_before = m.dropped_snoops[2].size();
      u_link2.snoop_now_sent = -1;
      fast_recovery_round(drain, ahead, line, late_up, what);
      if (parked) begin
        set_credit_stop(2, 0);
        parked_lost += m.dropped_snoops[2].size() - dropped_before;
      end
      if (pass < 0) drain = m.last_drain[2];
      fall = m.drain_end_time[2];
      low = int'(m.link_change[2] - fall);
      if (low < low_min) low_min = low;
      if (low > low_max) low_max = low;
      sent = u_link2.snoop_now_sent;
      if (ahead >= 0) begin
        bit lost;
        lost = 0;
        for (int k = dropped_before; k < m.dropped_snoops[2].size(); k++)
          if (m.dropped_snoops[2][k].line == line && m.dropped_snoops[2][k].sent == sent) lost = 1;
        if (sent < 0 || sent >= fall) not_taken++;
        else begin
          if (lost) discarded++;
          else replied++;
          if (!late_up && fall - sent < 32) reached[owner == 0][fall - sent] = 1;
        end
      end
      snoop_after_recovery(what);
      if (settle) wait_settled(4000, what);
      else cycles(100);
    end
    for (int k = ahead_first > 4 ? ahead_first : 4; k <= ahead_last; k++)
      for (int o = 0; o < 2; o++) if (!reached[o][k])
        m.fail($sformatf("%s: no snoop for a line owned by link%0d reached the design %0d cycles before the fall", variant,
                         o ? 0 : 2, k));
    $display("NOTE %s: link2 drained in %0d cycles and was inactive for %0d to %0d; of the snoops %0d to %0d cycles before the fall %0d were answered before it, %0d discarded, %0d not taken; offsets reached 0x%08h (owner link2) and 0x%08h (owner link0), %0d parked snoops discarded at the falls",
             variant, drain, low_min, low_max, ahead_first, ahead_last, replied, discarded, not_taken, reached[0], reached[1],
             parked_lost);
  endtask

  // Every link keeps six snoops waiting, so all four slices offer at once for the given number of cycles. The
  // router's round robin grants each slice once in any four grants and the replies leave in grant order, so
  // while two links both have snoops waiting, neither may have more than one reply more than the other.
  task automatic snoops_from_every_link(int length);
    int start[4];
    int lead;
    int waited;
    int wait_before;
    int longest;
    string what;
    what = "snoops from every link at once";
    waited = 0;
    while (m.snoops[0].size() + m.snoops[1].size() + m.snoops[2].size() + m.snoops[3].size() != 0 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    for (int n = 0; n < 4; n++) start[n] = m.link_snoop_replies[n];
    wait_before = m.snoop_wait_max;
    m.snoop_wait_max = 0;
    lead = 0;
    set_links(8, 40, 100);
    for (int k = 0; k < length + 400; k++) begin
      if (k == length) set_links(8, 40, 0);
      cycles(1);
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          if (m.snoops[a].size() != 0 && m.snoops[b].size() != 0) begin
            int ahead;
            ahead = (m.link_snoop_replies[a] - start[a]) - (m.link_snoop_replies[b] - start[b]);
            if (ahead > 1 && lead <= 1)
              m.fail($sformatf("%s: link%0d has %0d replies more than link%0d while both have snoops waiting", what, a,
                               ahead, b));
            if (ahead > lead) lead = ahead;
          end
    end
    for (int n = 0; n < 4; n++)
      if (m.snoops[n].size() != 0 || m.link_snoop_replies[n] == start[n])
        m.fail($sformatf("%s: link%0d got %0d replies and has %0d snoops still waiting", what, n,
                         m.link_snoop_replies[n] - start[n], m.snoops[n].size()));
    longest = m.snoop_wait_max;
    if (wait_before > m.snoop_wait_max) m.snoop_wait_max = wait_before;
    $display("NOTE cycle %0d: %s: replies %0d, %0d, %0d and %0d on links 0 to 3, largest lead %0d, longest wait %0d cycles",
             cycle, what, m.link_snoop_replies[0] - start[0], m.link_snoop_replies[1] - start[1],
             m.link_snoop_replies[2] - start[2], m.link_snoop_replies[3] - start[3], lead, longest);
  endtask

  task automatic test_directed();
    logic [39:0] line;
    logic [31:0] data;
    irq_check = 1;

    // light load: every request the model can't hold must be accepted
    set_links(8, 40, 0);
    m.strict = 1;
    u_home.rate_pct = 15;
    u_home.wb_pct = 40;
    u_home.own_pct = 30;
    cycles(1500);

    // snoops to owned, unowned and in-transit lines
    set_links(8, 40, 4);
    cycles(1200);
    set_links(8, 40, 0);
    u_home.rate_pct = 0;
    wait_home_idle(2000, "light load");

    // R1: a burst of reads to one slice, one a cycle and longer than its write buffer, with the completions withheld.
    // A row lost from a full write buffer would leave its line unseen by the tracker. A second read of every line of
    // the burst must then be held as outstanding, and a snoop of it must hit.
    begin
      logic [39:0] burst[$];
      longint held_start;
      // the resends come one a cycle as well, so busy holds them for longer than the light-load rule allows
      m.strict = 0;
      set_withhold(0, 1);
      held_start = m.held_count;
      for (int k = 0; k < 24; k++) begin
        burst.push_back(line_for(0, 2 * k));
        u_home.push(burst[k], k % 3 == 2 ? OP_READ_OWN : OP_READ, 1);
      end
      wait_home_idle(3000, "burst to one slice");
      $display("NOTE burst of 24 reads to slice 0: %0d answers held", m.held_count - held_start);
      if (m.held_count == held_start) m.fail("bench: no read of the burst to slice 0 was held, so its write buffer never filled");
      foreach (burst[k]) u_home.push(burst[k], OP_READ, 1);
      cycles(40);
      for (int k = 0; k < 24; k += 3) begin
        snoop_at(live_link(), burst[k]);
        cycles(12);
      end
      cycles(60);
      set_withhold(0, 0);
      wait_home_idle(3000, "second reads of the burst");
      m.strict = 1;
    end

    // Each link in turn returns a burst of 100 completions while the home agent takes every completion. Eight
    // receive credits carry one header a cycle, so the burst returns in 100 cycles after a start of up to 16.
    drain_traffic(2000, "before the completion bursts");
    for (int n = 0; n < 4; n++) set_withhold(n, 1);
    for (int k = 0; k < 100; k++)
      for (int n = 0; n < 4; n++) u_home.push(line_for(n, k % 64), OP_READ, 2);
    wait_home_idle(3000, "completion bursts");
    for (int n = 0; n < 4; n++) wait_lines(n, 100, 1000, "completion bursts");
    set_links(0, 0, 0);
    for (int n = 0; n < 4; n++) begin
      int target;
      longint start;
      target = m.lines_outstanding() - 100;
      start = cycle;
      set_withhold(n, 0);
      while (m.lines_outstanding() > target && cycle - start < 1000) cycles(1);
      if (cycle - start > 116) m.fail($sformatf("100 completions from link%0d took %0d cycles to reach the home agent", n, cycle - start));
      $display("NOTE cycle %0d: 100 completions from link%0d returned in %0d cycles", cycle, n, cycle - start);
    end
    set_links(8, 40, 0);

    // R3: writeback then read of one line, across a freed way
    for (int k = 0; k < 2; k++) begin
      line = line_for(2, 5);
      u_home.push(line, OP_WRITEBACK, 1);
      u_home.push(line, OP_READ, 3);
      wait_home_idle(2000, "writeback then read");
      cycles(100);
    end

    // R3: writeback then read of one line, across a released bucket
    set_withhold(2, 1);
    line = line_for(2, 9);
    u_home.push(line, OP_WRITEBACK, 1);
    wait_lines(2, 1, 500, "writeback before failure");
    // snoops keep arriving on every link during link2's forced failure, so some of link2's wait while it drains
    // and their replies are lost
    set_links(8, 40, 100);
    cycles(10);
    reg_write(REG_FAIL_SET, 32'h4);
    u_home.push(line, OP_READ, 1);
    while (link_act[2] === 1'b1) begin
      snoop_at(2, line_for(2, m.range(0, 63)));
      cycles(1);
    end
    set_links(8, 40, 0);
    wait_settled(4000, "forced failure of link2");
    wait_home_idle(3000, "read after the released bucket");
    reg_write(REG_FAIL_CLEAR, 32'h4);
    set_withhold(2, 0);
    wait_active(2, 1, 3000, "recovery of link2");
    wait_settled(4000, "recovery of link2");

    // R3 at its exact timing: a writeback is held for a full set of link1 and a read of its line follows two
    // cycles later, while one way of the set is freed by a completion released at a swept cycle around the two
    // decisions. The read must be held whenever the way frees, because the writeback was held before it.
    m.strict = 0;
    set_links(0, 0, 0);
    for (int offset = -2; offset <= 8; offset++) begin
      logic [39:0] ways_line[$];
      int set;
      set = 20 + offset;
      set_withhold(1, 1);
      for (int way = 0; way < m.ways; way++) begin
        ways_line.push_back(line_for(1, set));
        u_home.push(ways_line[way], OP_READ, 1);
      end
      wait_lines(1, m.ways, 500, "full set before the writeback");
      wait_home_idle(500, "full set before the writeback");
      line = line_for(1, set);
      if (offset < 0) begin
        release_completion(1, ways_line[0]);
        cycles(-offset);
      end
      u_home.push(line, OP_WRITEBACK, 1);
      u_home.push(line, OP_READ, 2);
      if (offset >= 0) begin
        cycles(offset);
        release_completion(1, ways_line[0]);
      end
      cycles(40);
      set_withhold(1, 0);
      wait_home_idle(2000, "writeback and read across a freed way");
    end
    set_links(8, 40, 0);
    m.strict = 1;

    // R4: a snoop to a line allocated in the previous cycles must hit
    set_withhold(1, 1);
    for (int k = 0; k < 6; k++) begin
      line = line_for(1, 10 + k);
      u_home.push(line, OP_READ, 1);
      wait_accepted(line, 500, "snoop to a new line");
      cycles(k % 3);
      snoop_at(live_link(), line);
      cycles(40);
    end
    set_withhold(1, 0);
    wait_home_idle(1000, "snoop to a new line");
    cycles(200);

    // livelock case: writeback held for a full set, read of the same line four cycles later
    set_withhold(0, 1);
    for (int way = 0; way < m.ways; way++) u_home.push(line_for(0, 33), OP_READ, 1);
    cycles(200);
    line = line_for(0, 33);
    u_home.push(line, OP_WRITEBACK, 1);
    u_home.push(line, OP_READ, 4);
    cycles(100);
    set_withhold(0, 0);
    wait_home_idle(3000, "writeback and read of one line");

    // Snoop queries wait for a tracker port taken by requests that a full set holds. Link2 fails meanwhile, so
    // the replies to its snoops still in the router or in its receive buffer are lost.
    set_withhold(0, 1);
    for (int way = 0; way < m.ways; way++) u_home.push(line_for(0, 20), OP_READ, 1);
    wait_lines(0, m.ways, 500, "full set before the snoop");
    u_home.resend_on = 0;
    u_home.link_mask = 4'b0001;
    u_home.set_fixed = 20;
    u_home.wb_pct = 0;
    u_home.own_pct = 0;
    u_home.rate_pct = 100;
    cycles(20);
    snoop_at(1, line_for(0, 21));
    cycles(60);
    reg_write(REG_FAIL_SET, 32'h4);
    for (int k = 0; link_act[2] === 1'b1 && k < 3000; k++) begin
      snoop_at(2, k % 2 ? line_for(0, 21 + k % 8) : line_for(2, m.range(0, 63)));
      cycles(1);
    end
    u_home.rate_pct = 0;
    wait_home_idle(500, "requests to a full set");
    reg_write(REG_FAIL_CLEAR, 32'h4);
    wait_active(2, 1, 3000, "recovery of link2 after the snoops");
    u_home.resend_on = 1;
    u_home.link_mask = 4'hf;
    u_home.set_fixed = -1;
    u_home.wb_pct = 40;
    u_home.own_pct = 30;
    set_withhold(0, 0);
    drain_traffic(2000, "requests to a full set");
    wait_settled(4000, "recovery of link2 after the snoops");

    // snoops around fast recoveries
    drain_traffic(2000, "before the fast recoveries");
    fast_recovery_sweep(0, 18, 1, 0, "fast recovery of link2");

    // bad opcodes are held and have no other effect, so a request to the same line right after one is accepted
    for (int op = 3; op < 8; op++) u_home.push(line_for(m.range(0, 3), m.range(0, 63)), 3'(op), 2);
    wait_home_idle(500, "bad opcodes");
    cycles(20);
    line = line_for(3, 40);
    u_home.push(line, OP_SNOOP_MISS, 1);
    u_home.push(line, OP_READ, 2);
    wait_home_idle(500, "request after a bad opcode");
    if (!m.line_accepted(line)) m.fail($sformatf("read of line %h two cycles after a bad opcode to it was not accepted", line));

    // a completion for a line not outstanding is dropped
    u_link0.spurious_line = m.rand_line();
    u_link0.spurious = 1;
    cycles(60);

    // register port details
    reg_expect(12'h03c, 32'hffff_ffff, 32'h0, "unused address");
    reg_write(12'h03c, 32'hffff_ffff);
    reg_expect(12'h03c, 32'hffff_ffff, 32'h0, "unused address after a write");
    u_axi.write_strb(REG_IRQ_ENABLE, 32'h0000_0155, 4'b0001);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_03ff, 32'h0000_0155, "IRQ_ENABLE after a partial-strobe write");
    reg_write(REG_IRQ_ENABLE, 32'h3ff);
    reg_write(REG_TABLE_INDEX, 32'hffff_ffa5);
    reg_expect(REG_TABLE_INDEX, 32'hffff_ffff, 32'h0000_00a5, "TABLE_INDEX");
    check_table(1, "directed");

    // round robin of the snoop router
    snoops_from_every_link(300);

    // R11: the latency check rejects a one-cycle-late copy of the answers
    if (shadow_answers == 0 || shadow_mismatches < shadow_answers)
      m.fail($sformatf("latency check flagged %0d of %0d late answers", shadow_mismatches, shadow_answers));
    else $display("NOTE latency check flagged all %0d answers of the one-cycle-late copy", shadow_answers);
    finish_test(5000);
  endtask

  task automatic test_degrade();
    longint accepted_start;
    int replies_start;
    longint wait_start;
    irq_check = 1;
    set_links(10, 60, 0);
    u_home.rate_pct = 20;
    m.strict = 1;
    cycles(300);

    // degrade and recovery
    set_degraded(1, 1);
    wait_settled(4000, "degrade of link1");
    cycles(600);
    set_degraded(1, 0);
    wait_settled(4000, "end of degrade of link1");
    cycles(400);

    // R2: one request a cycle, link3 failed and link1 degraded, with snoops
    set_up(3, 0);
    wait_active(3, 0, 3000, "failure of link3");
    set_degraded(1, 1);
    wait_settled(6000, "link3 failed and link1 degraded");
    set_links(10, 60, 6);
    m.strict = 0;
    u_home.rate_pct = 100;
    accepted_start = m.accepted_count;
    replies_start = m.snoop_replies;
    wait_start = m.snoop_wait_sum;
    m.snoop_wait_max = 0;
    cycles(2000);
    $display("FIGURE degraded_accepted_per_kcycle %0.1f", real'(m.accepted_count - accepted_start) / 2.0);
    if (m.snoop_replies > replies_start)
      $display("FIGURE degraded_snoop_wait_mean %0.1f", real'(m.snoop_wait_sum - wait_start) / real'(m.snoop_replies - replies_start));
    $display("FIGURE degraded_snoop_wait_max %0d", m.snoop_wait_max);

    // link2 returns no credits for a while, so its snoop replies and requests wait
    set_credit_stop(2, 1);
    cycles(150);
    set_credit_stop(2, 0);
    cycles(100);
    set_links(10, 60, 0);
    u_home.rate_pct = 20;
    m.strict = 1;

    // recovery and end of degrade
    set_up(3, 1);
    wait_active(3, 1, 3000, "recovery of link3");
    wait_settled(6000, "recovery of link3");
    set_degraded(1, 0);
    wait_settled(4000, "end of degrade of link1");

    // a move that waits for link1's lines keeps the old entries and the move hold in the table until it ends
    m.strict = 0;
    set_withhold(1, 1);
    cycles(100);
    set_degraded(1, 1);
    cycles(SETTLE + 4);
    check_move_table(1, "degrade of link1 with its completions withheld");
    set_withhold(1, 0);
    wait_settled(4000, "degrade of link1 with its completions withheld");
    set_degraded(1, 0);
    wait_settled(4000, "end of degrade of link1");

    // Link0 recovers degraded while lines of its buckets are outstanding on link1. Link1 then fails, and those
    // lines are reissued to link0, which the table names again.
    u_home.rate_pct = 0;
    wait_home_idle(2000, "before the degraded recovery");
    set_withhold(1, 1);
    reg_write(REG_FAIL_SET, 32'h1);
    wait_active(0, 0, 3000, "forced failure of link0");
    wait_settled(4000, "forced failure of link0");
    begin
      int pushed;
      pushed = 0;
      for (int b = 0; b < 256 && pushed < 12; b += 8) if (m.tgt[b] == 1) begin
        logic [39:0] line;
        line = m.rand_line();
        line[5:0] = 6'(20 + pushed);
        u_home.push(line_in_bucket(line, 8'(b)), pushed % 3 ? OP_READ : OP_WRITEBACK, 1);
        pushed++;
      end
    end
    wait_home_idle(1000, "lines of link0's buckets on link1");
    set_degraded(0, 1);
    reg_write(REG_FAIL_CLEAR, 32'h1);
    wait_active(0, 1, 3000, "degraded recovery of link0");
    cycles(SETTLE + 4);
    check_move_table(0, "degraded recovery of link0 with lines on link1");
    set_up(1, 0);
    wait_active(1, 0, 3000, "failure of link1 during the move to link0");
    set_withhold(1, 0);
    wait_settled(6000, "failure of link1 during the move to link0");
    set_up(1, 1);
    wait_active(1, 1, 3000, "recovery of link1");
    set_degraded(0, 0);
    wait_settled(6000, "recovery of link1 and end of degrade of link0");
    u_home.rate_pct = 20;
    m.strict = 1;

    // R8: failure of a link whose buckets are moving out
    set_links(10, 60, 5);
    set_withhold(0, 1);
    cycles(200);
    set_degraded(0, 1);
    cycles(20);
    set_up(0, 0);
    wait_active(0, 0, 3000, "failure during a degrade");
    set_withhold(0, 0);
    wait_settled(6000, "failure during a degrade");
    set_degraded(0, 0);
    set_up(0, 1);
    wait_active(0, 1, 3000, "recovery of link0");
    wait_settled(6000, "recovery of link0");

    // R8: failure of the link that buckets are moving into
    set_withhold(3, 1);
    cycles(200);
    set_degraded(2, 1);
    cycles(20);
    set_up(3, 0);
    wait_active(3, 0, 3000, "failure of a move target");
    set_withhold(3, 0);
    wait_settled(6000, "failure of a move target");
    check_rule_table(48, "failure of a move target");
    set_degraded(2, 0);
    set_up(3, 1);
    wait_active(3, 1, 3000, "recovery of link3");
    wait_settled(6000, "recovery of link3");
    set_links(10, 60, 0);

    // Link1 degrades one cycle before link3 fails, and then in the same cycle. Link1 withholds its completions, so
    // the move waits for it, and every held bucket is probed by a read. The move must wait only for the live
    // slices, so it ends once link1's completions return, while link3 fails over.
    for (int gap = 1; gap >= 0; gap--) begin
      int old_entry[256];
      int dropped[$];
      longint released;
      string what;
      what = gap ? "degrade of link1 one cycle before the failure of link3" : "degrade of link1 and failure of link3 in one cycle";
      set_withhold(1, 1);
      set_withhold(3, 1);
      cycles(200);
      for (int b = 0; b < 256; b++) old_entry[b] = m.tgt[b];
      m.dropped_accepts = 0;
      set_degraded(1, 1);
      cycles(gap);
      set_up(3, 0);
      cycles(SETTLE + 4);

      // With one cycle between them, the buckets of link1 whose move points at link3 (candidate 1 of links 2, 3
      // and 0) have their move dropped. They stay on link1 with no move hold until a later move to link2 or link0.
      dropped.delete();
      if (gap) for (int b = 5; b < 256; b += 8) if ((b >> 3) % 3 == 1) dropped.push_back(b);
      for (int b = 0; b < 256; b++) if (m.dropped[b] != (gap && b % 8 == 5 && (b >> 3) % 3 == 1))
        m.fail($sformatf("%s: the model has bucket %0d %s", what, b, m.dropped[b] ? "dropped" : "not dropped"));

      for (int b = 0; b < 48; b++) if (m.chg[b]) begin
        logic [39:0] line;
        line = m.rand_line();
        u_home.push(line_in_bucket(line, 8'(b)), OP_READ, 2);
      end
      wait_active(3, 0, 3000, what);
      check_failover_table(3, old_entry, 1, 4, what);
      check_move_table(1, what);
      if (gap) check_dropped_table(dropped, old_entry, what);
      set_withhold(3, 0);
      set_withhold(1, 0);
      released = cycle;
      // completions return within 70 cycles here, which leaves room for the reissue and the table reads
      wait_released(600, what);
      // the table reads of the dropped buckets take about 16 cycles each
      if (gap) watch_dropped(dropped, old_entry, released, 800, 1, what);
      wait_settled(4000, what);
      check_rule_table(gap ? 256 : 48, what);
      wait_home_idle(2000, what);
      set_degraded(1, 0);
      set_up(3, 1);
      wait_active(3, 1, 3000, "recovery of link3");
      wait_settled(6000, "recovery of link3 and end of degrade of link1");
    end

    // Link1 degrades 48 cycles before link3 fails, so the move of link1's buckets into link3 has started and ends at
    // the new alternate. Link0 withholds the completions of the lines it takes after that move has started. They
    // are not outstanding at its start, so the move must end while link0 still withholds them.
    begin
      int old_entry[256];
      int started[$];
      string what;
      what = "degrade of link1 48 cycles before the failure of link3";
      set_withhold(1, 1);
      set_withhold(3, 1);
      cycles(200);
      for (int b = 0; b < 256; b++) old_entry[b] = m.tgt[b];
      set_degraded(1, 1);
      cycles(24);
      set_withhold(0, 1);
      for (int k = 0; k < 4; k++) u_home.push(line_for(0, 40 + k), OP_READ, 1);
      cycles(24);
      set_up(3, 0);
      cycles(SETTLE + 4);
      for (int b = 5; b < 256; b += 8) if ((b >> 3) % 3 == 1) started.push_back(b);
      for (int b = 0; b < 256; b++) if (m.dropped[b])
        m.fail($sformatf("%s: the model has bucket %0d dropped", what, b));
      foreach (started[k]) begin
        int b;
        b = started[k];
        if (!m.chg[b] || m.stays[b] || m.tgt[b] != m.table_entry(b) || m.tgt[b] == 3 || old_entry[b] != 1)
          m.fail($sformatf("%s: the model does not end the started move of bucket %0d at the new alternate (%s)", what, b,
                           m.bucket_info(b)));
      end
      if (m.lines_on_link(0) == 0) m.fail($sformatf("%s: bench: no line outstanding on link0 at the failure", what));
      wait_active(3, 0, 3000, what);
      check_move_table(1, what);
      set_withhold(3, 0);
      set_withhold(1, 0);
      watch_started(started, old_entry, cycle, 800, what);
      set_withhold(0, 0);
      wait_settled(4000, what);
      check_rule_table(48, what);
      wait_home_idle(2000, what);
      set_degraded(1, 0);
      set_up(3, 1);
      wait_active(3, 1, 3000, "recovery of link3");
      wait_settled(6000, "recovery of link3 and end of degrade of link1");
    end
    cycles(300);

    // Link1 degrades and link3 fails 0 to 14 cycles later, at 20% load with every completion withheld from 60
    // cycles before the degrade, so the move waits for lines on every link. Its epoch token to link3 can then be
    // decided before link3 is marked failing and reach the station after it. The move must still end, with the
    // table as the rule gives it.
    set_links(10, 50, 0);
    m.strict = 0;
    u_home.rate_pct = 20;
    for (int gap = 0; gap <= 14; gap++) begin
      string what;
      what = $sformatf("degrade of link1 %0d cycles before the failure of link3", gap);
      for (int n = 0; n < 4; n++) set_withhold(n, 1);
      cycles(60);
      set_degraded(1, 1);
      cycles(gap);
      set_up(3, 0);
      wait_active(3, 0, 3000, what);
      for (int n = 0; n < 4; n++) set_withhold(n, 0);
      wait_settled(6000, what);
      check_rule_table(48, what);
      set_up(3, 1);
      wait_active(3, 1, 3000, {"recovery of link3 after the ", what});
      wait_settled(6000, {"recovery of link3 after the ", what});
      set_degraded(1, 0);
      wait_settled(6000, {"end of degrade of link1 after the ", what});
    end
    u_home.rate_pct = 0;
    drain_after_long_uptime();
    finish_test(10000);
  endtask

  // A drain after more than 2^16 cycles without a failure of its link since the core reset. The link that has gone
  // longest without one is chosen, the unit idles until that link has been up for 66,000 cycles, and its drain
  // time in DRAIN_CYCLES must then match the pins exactly.
  task automatic drain_after_long_uptime();
    longint since;
    longint idle;
    logic [31:0] data;
    int n;
    string what;
    n = -1;
    since = 0;
    for (int k = 0; k < 4; k++) begin
      longint last_event;
      last_event = m.fail_time[k] > core_release_cycle ? m.fail_time[k] : core_release_cycle;
      if (m.st[k] == LIVE && (n < 0 || last_event < since)) begin
        n = k;
        since = last_event;
      end
    end
    if (n < 0) begin
      m.fail("bench: no live link for the drain after a long uptime");
      return;
    end
    what = $sformatf("drain of link%0d after %0d cycles without a failure", n, cycle - since);
    drain_traffic(4000, what);
    wait_settled(4000, what);

    // the watchdog moves by the idle time
    idle = since + 66000 - cycle;
    if (idle > 0) begin
      max_cycles += idle;
      cycles(int'(idle));
    end
    what = $sformatf("drain of link%0d after %0d cycles without a failure", n, cycle - since);

    set_withhold(n, 1);
    for (int k = 0; k < 8; k++) u_home.push(line_for(n, 8 * k), k % 2 ? OP_WRITEBACK : OP_READ, 1);
    wait_lines(n, 8, 1000, what);
    set_up(n, 0);
    wait_active(n, 0, 3000, what);
    reg_read(REG_DRAIN_CYCLES, data);
    if (int'(data[15:0]) != m.last_drain[n])
      m.fail($sformatf("%s: DRAIN_CYCLES reads %0d, the pins show %0d", what, data[15:0], m.last_drain[n]));
    $display("NOTE cycle %0d: %s: DRAIN_CYCLES reads %0d, the pins show %0d", cycle, what, data[15:0], m.last_drain[n]);
    set_withhold(n, 0);
    wait_settled(6000, what);
    set_up(n, 1);
    wait_active(n, 1, 3000, {"recovery after the ", what});
    wait_settled(6000, {"recovery after the ", what});
  endtask

  // Two links fail some cycles apart with their completions withheld, and recover once their lines are reissued.
  task automatic two_failures(int first, int second, int gap, string what);
    set_up(first, 0);
    cycles(gap);
    set_up(second, 0);
    wait_active(first, 0, 3000, what);
    wait_active(second, 0, 3000, what);
    cycles(50);
    for (int n = 0; n < 4; n++) set_withhold(n, 0);
    wait_settled(6000, what);
    set_up(first, 1);
    set_up(second, 1);
    wait_active(first, 1, 3000, {"recovery after ", what});
    wait_active(second, 1, 3000, {"recovery after ", what});
    wait_settled(6000, {"recovery after ", what});
  endtask

  // Links 0 and 1 fail in one cycle with full trackers, 30 + offset cycles after link2_active has fallen, while
  // link2's 64 writebacks are reissued. Without spread they are in buckets 4i + 2 with (i >> 1) mod 3 = 1, whose
  // alternate is link0, so they find full sets there and a writeback is decided for link0 every other cycle. With
  // spread they are in random home-2 buckets. The first drain is a single drain and must end within the walk of
  // a full tracker, 15 fixed cycles and one of token wait, and the second within the drain limit.
  task automatic failures_during_reissue(bit spread, int offset);
    int first_limit;
    longint fall;
    string target;
    string what;
    target = spread ? "spread over the survivors" : "to link0";
    what = $sformatf("links 0 and 1 fail %0d cycles after link2's drain ends, link2's writebacks %s", 30 + offset, target);
    first_limit = 32 * m.ways + 16;
    for (int n = 0; n < 4; n++) set_withhold(n, 1);
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < m.ways; way++) begin
        u_home.push(line_for(0, set), OP_READ, 1);
        u_home.push(line_for(1, set), OP_READ, 1);
      end
    for (int set = 0; set < 64; set++) begin
      logic [39:0] line;
      line = line_for(2, set);
      if (!spread) line = line_in_bucket(line, 8'(4 * (6 * m.range(0, 10) + 2 + m.range(0, 1)) + 2));
      u_home.push(line, OP_WRITEBACK, 1);
    end
    wait_home_idle(4000, what);
    wait_lines(0, 64 * m.ways, 1000, what);
    wait_lines(1, 64 * m.ways, 1000, what);
    wait_lines(2, 64, 1000, what);

    set_up(2, 0);
    wait_active(2, 0, 3000, what);
    fall = m.drain_end_time[2];
    while (m.now + 1 < fall + 30 + offset) cycles(1);
    set_up(0, 0);
    set_up(1, 0);
    wait_active(0, 0, 3000, what);
    if (m.up_low_time[0] != fall + 30 + offset || m.up_low_time[1] != fall + 30 + offset)
      m.fail($sformatf("bench: %s: link0_up and link1_up fell %0d and %0d cycles after link2_active", what,
                       m.up_low_time[0] - fall, m.up_low_time[1] - fall));
    wait_active(1, 0, 3000, what);
    $display("FIGURE drain_cycles %0d", m.last_drain[0]);
    $display("FIGURE drain_cycles %0d", m.last_drain[1]);
    if (m.last_drain[0] > first_limit)
      m.fail($sformatf("%s: link0 drained in %0d cycles, more than %0d", what, m.last_drain[0], first_limit));
    if (m.last_drain[1] > DRAIN_LIMIT)
      m.fail($sformatf("%s: link1 drained in %0d cycles, more than %0d", what, m.last_drain[1], DRAIN_LIMIT));
    $display("NOTE cycle %0d: %s: link0 drained in %0d cycles, link1 in %0d", cycle, what, m.last_drain[0], m.last_drain[1]);

    // every line completes once the completions are released and the links are back
    cycles(50);
    for (int n = 0; n < 4; n++) set_withhold(n, 0);
    wait_settled(12000, what);
    wait_home_idle(6000, what);
    for (int n = 0; n < 3; n++) set_up(n, 1);
    for (int n = 0; n < 3; n++) wait_active(n, 1, 6000, {"recovery after ", what});
    wait_settled(8000, {"recovery after ", what});
    drain_traffic(6000, what);
  endtask

  task automatic test_reissue();
    longint reissued_start;
    int waited;
    irq_check = 1;
    set_links(10, 50, 0);

    // Writeback entry reuse while queued writebacks still hold their data. Slice 0 has taken no writeback yet. Link0
    // takes the flits of 53 writebacks and withholds their completions, and 11 more wait in the transmit queue, so
    // all 64 entries are in use. One completion, of a line in set 60 way 1, then frees an entry for one more
    // writeback, and every writeback must leave with its own data once link0 takes flits again.
    begin
      logic [39:0] lines[$];
      logic [39:0] line;
      set_withhold(0, 1);
      set_tx_budget(0, 2 * 53);
      for (int k = 0; k < 64; k++) begin
        int set;
        set = k < 50 ? k - 1 : k - 2;
        if (set >= 60) set++;
        if (k == 0 || k == 50) set = 60;
        line = line_for(0, set);
        lines.push_back(line);
        u_home.push(line, OP_WRITEBACK, 3);
      end
      wait_home_idle(3000, "64 writebacks to link0");
      wait_lines(0, 53, 500, "writebacks sent on link0");
      cycles(20);
      $display("NOTE %0d writebacks sent on link0, %0d held", m.lines_on_link(0), m.held_count);
      release_completion(0, lines[50]);
      line = line_for(0, 63);
      u_home.push(line, OP_WRITEBACK, 1);
      wait_accepted(line, 1000, "writeback after one completion");
      set_tx_budget(0, -1);
      drain_traffic(3000, "writeback entry reuse");
    end

    // R5: the survivor's writeback buffer is full during the reissue
    set_withhold(0, 1);
    set_withhold(1, 1);
    for (int k = 0; k < 40; k++) u_home.push(line_for(0, k), OP_WRITEBACK, 1);
    for (int k = 0; k < 72; k++) u_home.push(line_for(1, k % 64), OP_WRITEBACK, 1);
    wait_lines(0, 40, 3000, "writebacks on link0");
    waited = 0;
    while (m.lines_on_link(1) < 64 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    $display("NOTE %0d writebacks outstanding on link1", m.lines_on_link(1));
    set_up(0, 0);
    wait_active(0, 0, 3000, "failure with a full survivor");
    cycles(300);
    set_withhold(1, 0);
    wait_settled(8000, "reissue to a full survivor");
    set_withhold(0, 0);
    wait_home_idle(4000, "reissue to a full survivor");
    set_up(0, 1);
    wait_active(0, 1, 3000, "recovery of link0");
    wait_settled(4000, "recovery of link0");

    // R6: a second failure during a reissue
    set_withhold(2, 1);
    set_withhold(3, 1);
    for (int k = 0; k < 120; k++) u_home.push(line_for(2, k % 64), k % 3 ? OP_READ : OP_WRITEBACK, 1);
    wait_lines(2, 100, 4000, "lines on link2");
    set_up(2, 0);
    wait_active(2, 0, 3000, "failure of link2");
    // links 0 and 1 return no credits, so the lines reissued to them are held and go back to the queue during
    // the second drain
    set_credit_stop(0, 1);
    set_credit_stop(1, 1);
    reissued_start = m.reissued_count;
    waited = 0;
    while (m.reissued_count < reissued_start + 20 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    $display("NOTE link3 fails after %0d reissues of link2's lines", m.reissued_count - reissued_start);
    set_up(3, 0);
    wait_active(3, 0, 3000, "second failure during a reissue");
    set_credit_stop(0, 0);
    set_credit_stop(1, 0);
    set_withhold(2, 0);
    set_withhold(3, 0);
    wait_settled(10000, "second failure during a reissue");
    wait_home_idle(4000, "second failure during a reissue");

    // R9: recovery, then writebacks to the recovered links
    set_up(2, 1);
    set_up(3, 1);
    wait_active(2, 1, 3000, "recovery of link2");
    wait_active(3, 1, 3000, "recovery of link3");
    wait_settled(6000, "recovery of link2 and link3");
    m.strict = 1;
    u_home.link_mask = 4'b1100;
    u_home.wb_pct = 100;
    u_home.rate_pct = 15;
    cycles(800);
    u_home.rate_pct = 0;
    m.strict = 0;
    drain_traffic(3000, "writebacks to the recovered links");

    // Two failures close together, so the second drain waits for the first. Links 1 and 3 have the same sets full,
    // so link0's reissued lines are held and go back to the queue while link2 drains one entry a row.
    for (int n = 0; n < 4; n++) set_withhold(n, 1);
    for (int k = 0; k < 40; k++) begin
      u_home.push(line_for(0, k), OP_READ, 1);
      u_home.push(line_for(2, k), k % 2 ? OP_READ : OP_WRITEBACK, 1);
      for (int way = 0; way < m.ways; way++) begin
        u_home.push(line_for(1, k), OP_READ, 1);
        u_home.push(line_for(3, k), OP_READ, 1);
      end
    end
    for (int n = 0; n < 4; n++) wait_lines(n, n % 2 ? 40 * m.ways : 40, 3000, "lines before two close failures");
    two_failures(0, 2, 3, "two close failures");

    // Two failures in one cycle give the longest drain, since the second waits for the whole of the first.
    for (int n = 0; n < 4; n++) set_withhold(n, 1);
    for (int k = 0; k < 30; k++) begin
      u_home.push(line_for(1, k), k % 2 ? OP_READ : OP_WRITEBACK, 1);
      u_home.push(line_for(3, k), OP_READ, 1);
    end
    wait_lines(1, 30, 3000, "lines before two failures in one cycle");
    wait_lines(3, 30, 3000, "lines before two failures in one cycle");
    two_failures(1, 3, 0, "two failures in one cycle");
    u_home.link_mask = 4'hf;
    u_home.wb_pct = 50;
    u_home.rate_pct = 15;
    cycles(300);

    // the longest drains: two full trackers in one cycle during a reissue
    drain_traffic(3000, "before the failures during a reissue");
    wait_settled(4000, "before the failures during a reissue");
    for (int offset = 0; offset < 10; offset++) failures_during_reissue(0, offset);
    finish_test(10000);
  endtask

  // Every table row through the reissue path to every survivor other than its home link. With the other two links
  // degraded, the failed link's one alternate is the only link that is live and not degraded (interface
  // specification, section Bucket table), so each of its twelve rows names that link when its lines are reissued.
  // Each link fails once with each of the other three as the survivor: 48 rows, three survivors each.
  task automatic test_reissue_rows();
    irq_check = 1;
    set_links(10, 40, 0);
    for (int failed = 0; failed < 4; failed++) begin
      for (int k = 1; k < 4; k++) begin
        int survivor;
        logic [39:0] line;
        survivor = (failed + k) % 4;
        for (int n = 0; n < 4; n++) if (n != failed && n != survivor) set_degraded(n, 1);
        wait_settled(6000, $sformatf("degrade around link%0d and link%0d", failed, survivor));
        // Two lines in each of the failed link's rows, one a writeback, held outstanding on it, each in a set of its
        // own. Its rows are bucket bits 2:0 (bit 2 the degrade half, bits 1:0 the home link) and (bucket >> 3) mod 6.
        set_withhold(failed, 1);
        for (int half = 0; half < 2; half++) begin
          for (int spread = 0; spread < 6; spread++) begin
            for (int copy = 0; copy < 2; copy++) begin
              line = m.rand_line();
              line[5:0] = 6'((half * 6 + spread) * 2 + copy);
              line = line_in_bucket(line, 8'(((spread + 6 * m.range(0, 4)) << 3) | (half << 2) | failed));
              u_home.push(line, copy ? OP_WRITEBACK : OP_READ, 1);
            end
          end
        end
        wait_home_idle(3000, "lines in every row");
        wait_lines(failed, 24, 3000, "lines in every row");
        set_up(failed, 0);
        wait_active(failed, 0, 3000, $sformatf("failure of link%0d towards link%0d", failed, survivor));
        cycles(50);
        set_withhold(failed, 0);
        wait_settled(8000, $sformatf("reissue of link%0d's rows to link%0d", failed, survivor));
        drain_traffic(4000, $sformatf("reissue of link%0d's rows to link%0d", failed, survivor));
        set_up(failed, 1);
        wait_active(failed, 1, 3000, $sformatf("recovery of link%0d", failed));
        for (int n = 0; n < 4; n++) set_degraded(n, 0);
        wait_settled(6000, $sformatf("recovery of link%0d and end of degrade", failed));
      end
    end

    // the longest drains again, with link2's writebacks in random home-2 buckets
    set_links(10, 50, 0);
    for (int offset = 0; offset < 10; offset += 3) failures_during_reissue(1, offset);
    finish_test(10000);
  endtask

  // A reset of the register port while a write or read response waits with its ready low and irq is high. At the
  // sample before the next axi_clk edge every valid, ready and irq must be low already. With slip set, axi_clk slips
  // by one core cycle while the port is in reset.
  task automatic axi_reset_with_response(bit write, bit high_half, bit slip);
    logic [31:0] data;
    int waited;
    string what;
    string access;
    string half;
    access = write ? "write" : "read";
    half = high_half ? "high" : "low";
    what = $sformatf("register port reset with a %s response waiting, axi_rst_n falling in the %s half of axi_clk, axi_clk phase %0d",
                     access, half, axi_slips % 2);

    // an enabled bad opcode interrupt
    reg_write(REG_IRQ_ENABLE, 32'h200);
    u_home.push(line_for(m.range(0, 3), m.range(0, 63)), OP_SNOOP + 3'(m.range(0, 4)), 1);
    waited = 0;
    while (irq !== 1'b1 && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (irq !== 1'b1) m.fail($sformatf("%s: irq low 100 cycles after a bad opcode with IRQ_ENABLE 0x200", what));

    // the response waits
    u_axi.stall_response = 1;
    fork
      if (write) reg_write(REG_IRQ_ENABLE, 32'h200);
      else reg_read(REG_ID, data);
    join_none
    waited = 0;
    while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && waited < 40) begin
      cycles(1);
      waited++;
    end
    repeat (m.range(2, 4)) @(posedge axi_clk);
    if (!high_half) @(negedge axi_clk);
    #(period_ns * 0.1);
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 || irq !== 1'b1)
      m.fail($sformatf("bench: %s: %s %b and irq %b before the reset", what, write ? "s_axi_bvalid" : "s_axi_rvalid",
                       write ? s_axi_bvalid : s_axi_rvalid, irq));

    // the pin falls 0.2 of a core cycle after this edge, and the port is judged just before the next axi_clk edge
    axi_rst_req = 1;
    if (high_half) begin
      @(negedge axi_clk);
      #(period_ns * 0.8);
    end else #(period_ns * 0.7);
    if (axi_rst_n !== 1'b0) m.fail($sformatf("bench: %s: axi_rst_n still high", what));
    if ({s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready, irq} !== 6'b0)
      m.fail($sformatf("%s: before the next axi_clk edge s_axi_bvalid %b, s_axi_rvalid %b, s_axi_awready %b, s_axi_wready %b, s_axi_arready %b, irq %b, all must be low",
                       what, s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready, irq));

    cycles(2);
    if (slip) begin
      axi_slip = 1;
      axi_slips++;
    end
    cycles(4);
    u_axi.stall_response = 0;
    waited = 0;
    while (u_axi.busy && waited < 10) begin
      cycles(1);
      waited++;
    end
    if (u_axi.busy) m.fail($sformatf("bench: %s: the access was not dropped by the reset", what));
    axi_rst_req = 0;
    cycles(1);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    set_links(10, 50, 3);
    u_home.rate_pct = 60;
    cycles(600);

    // R10: core reset alone in mid-traffic, with a request waiting for the first cycle after it
    core_rst_req = 1;
    cycles(4);
    u_home.rate_pct = 100;
    check_first_transfer = 1;
    first_transfer_cycle = -1;
    ready_rise_cycle = -1;
    core_rst_req = 0;
    cycles(12);
    if (first_transfer_cycle < 0 || first_transfer_cycle != ready_rise_cycle)
      m.fail($sformatf("first transfer after the core reset in cycle %0d, home_req_ready rose in cycle %0d",
                       first_transfer_cycle, ready_rise_cycle));
    check_first_transfer = 0;
    u_home.rate_pct = 60;
    cycles(800);

    // forced failure, then a reset of the register port alone in mid-traffic
    reg_write(REG_FAIL_SET, 32'h2);
    wait_active(1, 0, 3000, "forced failure of link1");
    wait_settled(6000, "forced failure of link1");
    axi_rst_req = 1;
    cycles(6);
    axi_rst_req = 0;
    // an access in the first cycle after the reset
    reg_expect(REG_ID, 32'hffff_ffff, 32'h4C465331, "ID right after the register port reset");
    if (u_axi.ready_rise > 3) m.fail($sformatf("AXI4-Lite ready rose %0d cycles after the reset", u_axi.ready_rise));
    reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after the register port reset");
    if (irq !== 1'b0) m.fail("irq high after the register port reset");
    check_link_status("after the register port reset");
    cycles(300);
    if (link_act[1] !== 1'b0) m.fail("link1 recovered before FAIL_CLEAR");
    reg_write(REG_FAIL_CLEAR, 32'h2);
    wait_active(1, 1, 3000, "recovery of link1 after FAIL_CLEAR");
    wait_settled(6000, "recovery of link1");
    cycles(300);

    // Register port resets with a response waiting. The last reset of each pass slips axi_clk, so the second pass
    // has its edges on the other core edges, and the rest of the run is back on the first.
    for (int phase = 0; phase < 2; phase++)
      for (int half = 0; half < 2; half++) begin
        axi_reset_with_response(1, half, 0);
        axi_reset_with_response(0, half, half);
      end
    reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after the register port resets");
    cycles(100);

    // counters and status read zero while the core is in reset
    core_rst_req = 1;
    cycles(4);
    reg_expect(REG_STEERED, 32'hffff_ffff, 32'h0, "STEERED during a core reset");
    reg_expect(REG_ACCEPTED, 32'hffff_ffff, 32'h0, "ACCEPTED during a core reset");
    reg_expect(REG_HELD, 32'hffff_ffff, 32'h0, "HELD during a core reset");
    reg_expect(REG_QUEUE_STATUS, 32'hffff_ffff, 32'h0, "QUEUE_STATUS during a core reset");
    reg_write(REG_TABLE_INDEX, 32'd6);
    reg_expect(REG_TABLE_ENTRY, 32'hffff_ffff, 32'h0, "TABLE_ENTRY during a core reset");
    core_rst_req = 0;
    cycles(20);
    reg_expect(REG_TABLE_ENTRY, 32'hffff_ffff, 32'h2, "TABLE_ENTRY of bucket 6 after a core reset");
    cycles(200);

    // core reset with link2 down: it starts failed
    set_up(2, 0);
    wait_active(2, 0, 3000, "failure of link2");
    core_rst_req = 1;
    cycles(5);
    core_rst_req = 0;
    cycles(400);
    if (link_act[2] !== 1'b0) m.fail("link2 active after a core reset with its link down");
    set_up(2, 1);
    wait_active(2, 1, 3000, "recovery of link2 after the core reset");
    wait_settled(6000, "recovery of link2 after the core reset");
    cycles(300);
    reg_write(REG_IRQ_ENABLE, 32'h3ff);
    finish_test(10000);
  endtask

  task automatic run_mbist(string what, output logic [31:0] status);
    int waited;
    longint running_until;
    reg_write(REG_MBIST_CONTROL, 32'h1);
    m.mbist_begin();
    running_until = cycle;
    waited = 0;
    do begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[0]) begin
        running_until = cycle - 4;
        u_home.rate_pct = mbist_traffic;
      end
      waited++;
    end while ((status[0] || !(status[1] || status[2])) && waited < 4000);
    u_home.rate_pct = 0;
    if (status[0]) m.fail($sformatf("%s: memory test still running", what));
    m.mbist_finish(status[2] ? m.now : running_until);
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    set_links(8, 30, 0);

    // passing test on an idle unit, with requests offered while it runs
    mbist_traffic = 30;
    run_mbist("memory test", status);
    mbist_traffic = 0;
    if (status[2:0] !== 3'b010 || status[29:16] !== 14'h0)
      m.fail($sformatf("memory test on an idle unit ends with MBIST_STATUS 0x%08h", status));
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h100, "memory test done interrupt");
    u_home.rate_pct = 20;
    cycles(600);

    // refused while a line is outstanding
    u_home.rate_pct = 0;
    wait_home_idle(2000, "before the refused memory test");
    set_withhold(0, 1);
    u_home.push(line_for(0, 3), OP_READ, 1);
    wait_lines(0, 1, 500, "line before the refused memory test");
    run_mbist("refused memory test", status);
    if (status[2] !== 1'b1) m.fail($sformatf("memory test not refused with a line outstanding, MBIST_STATUS 0x%08h", status));
    set_withhold(0, 0);
    drain_traffic(3000, "after the refused memory test");

    // failing test: the reissue queue banks read a stuck bit
    sram_fault_pkg::stuck_enable = 1;
    run_mbist("memory test with a stuck bit", status);
    sram_fault_pkg::stuck_enable = 0;
    if (status[1] !== 1'b1 || status[29:16] !== 14'h3000)
      m.fail($sformatf("memory test with a stuck bit in both reissue queue banks ends with MBIST_STATUS 0x%08h", status));

    // normal operation after the tests
    u_home.rate_pct = 20;
    u_home.wb_pct = 60;
    cycles(800);
    finish_test(5000);
  endtask

  task automatic test_mixed();
    int snoop_pct;
    int phases;
    if (!$value$plusargs("snoop_pct=%d", snoop_pct)) snoop_pct = 3;
    if (!$value$plusargs("phases=%d", phases)) phases = 10;
    set_links(5, 120, snoop_pct);
    u_home.rate_pct = 50;
    if (!$value$plusargs("bad_pct=%d", u_home.bad_pct)) u_home.bad_pct = 2;
    if (!$value$plusargs("cpl_ready_pct=%d", u_home.cpl_ready_pct)) u_home.cpl_ready_pct = 70;
    if (!$value$plusargs("pool_size=%d", u_home.pool_size)) u_home.pool_size = 96;
    for (int phase = 0; phase < phases; phase++) begin
      int n;
      int live;
      int event_kind;
      n = m.range(0, 3);
      live = 0;
      for (int k = 0; k < 4; k++) if (m.st[k] == LIVE) live++;
      event_kind = m.range(0, 4);
      $display("NOTE cycle %0d: phase %0d, event %0d on link%0d", cycle, phase, event_kind, n);
      case (event_kind)
        0: if (live > 1 && m.st[n] == LIVE) set_up(n, 0);
        1: if (live > 1 && m.st[n] == LIVE) reg_write(REG_FAIL_SET, 32'(1) << n);
        2: begin
          set_up(n, 1);
          reg_write(REG_FAIL_CLEAR, 32'(1) << n);
        end
        3: set_degraded(n, !u_link0.deg_req && n == 0 || !u_link1.deg_req && n == 1 || !u_link2.deg_req && n == 2 ||
                           !u_link3.deg_req && n == 3);
        default: begin
          set_withhold(n, 1);
          cycles(150);
          set_withhold(n, 0);
        end
      endcase
      cycles(700);
    end
    for (int n = 0; n < 4; n++) begin
      set_up(n, 1);
      set_degraded(n, 0);
    end
    reg_write(REG_FAIL_CLEAR, 32'hf);
    for (int n = 0; n < 4; n++) wait_active(n, 1, 4000, "recovery at the end");
    wait_settled(8000, "recovery at the end");
    finish_test(20000);
  endtask

  initial begin
    @(posedge core_clk);
    start_up();
    case (test_name)
      "workload": test_workload();
      "full_drain": test_full_drain();
      "third_failure": test_third_failure();
      "directed": test_directed();
      "degrade": test_degrade();
      "reissue": test_reissue();
      "reissue_rows": test_reissue_rows();
      "resets": test_resets();
      "mbist": test_mbist();
      "mixed": test_mixed();
      default: begin
        m.fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  end

endmodule
