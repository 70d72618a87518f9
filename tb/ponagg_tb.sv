// PONAGG top-level testbench

`timescale 1ns / 1ps

module ponagg_tb;
  import ponagg_tb_pkg::*;

  // Clocks
  localparam real APB_PERIOD_NS = 20.0;
  real period_ns;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  longint core_cycle;

  initial begin
    period_ns = 8.696;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // Design ports
  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  logic        ds_valid [4];
  logic        ds_sof [4];
  logic [31:0] ds_data [4];
  logic        bwmap_valid [4];
  logic [6:0]  bwmap_addr [4];
  logic [31:0] bwmap_data [4];
  logic        us_start [4];
  logic        us_ready [4];
  logic        us_valid [4];
  logic [31:0] us_data [4];
  logic        us_last [4];

  logic         egress_tvalid;
  logic         egress_tready;
  logic [127:0] egress_tdata;
  logic [15:0]  egress_tkeep;
  logic         egress_tlast;
  logic [7:0]   egress_tid;
  logic [0:0]   egress_tuser;

  logic         ingress_tvalid;
  logic         ingress_tready;
  logic [127:0] ingress_tdata;
  logic [15:0]  ingress_tkeep;
  logic         ingress_tlast;
  logic [6:0]   ingress_tdest;
  logic [3:0]   ingress_credit_valid;
  logic [19:0]  ingress_credit_queue;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // Values for the next rising edge; the bench sets these and never the inputs themselves
  logic         ds_valid_next [4];
  logic         ds_sof_next [4];
  logic [31:0]  ds_data_next [4];
  logic         bwmap_valid_next [4];
  logic [6:0]   bwmap_addr_next [4];
  logic [31:0]  bwmap_data_next [4];
  logic         us_start_next [4];
  logic         us_ready_next [4];
  logic         egress_tready_next;
  logic         ingress_tvalid_next;
  logic [127:0] ingress_tdata_next;
  logic [15:0]  ingress_tkeep_next;
  logic         ingress_tlast_next;
  logic [6:0]   ingress_tdest_next;
  logic         apb_psel_next;
  logic         apb_penable_next;
  logic         apb_pwrite_next;
  logic [15:0]  apb_paddr_next;
  logic [31:0]  apb_pwdata_next;
  logic [3:0]   apb_pstrb_next;

  // Drive the inputs on the falling edge of their clock, half a cycle before the design samples them.
  // Values set after a rising edge thus reach the design at the next one, whatever order the
  // simulator runs the bench and the design in.
  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      ds_valid[c] <= ds_valid_next[c];
      ds_sof[c] <= ds_sof_next[c];
      ds_data[c] <= ds_data_next[c];
      bwmap_valid[c] <= bwmap_valid_next[c];
      bwmap_addr[c] <= bwmap_addr_next[c];
      bwmap_data[c] <= bwmap_data_next[c];
      us_start[c] <= us_start_next[c];
      us_ready[c] <= us_ready_next[c];
    end
    egress_tready <= egress_tready_next;
    ingress_tvalid <= ingress_tvalid_next;
    ingress_tdata <= ingress_tdata_next;
    ingress_tkeep <= ingress_tkeep_next;
    ingress_tlast <= ingress_tlast_next;
    ingress_tdest <= ingress_tdest_next;
  end

  always @(negedge apb_clk) begin
    apb_psel <= apb_psel_next;
    apb_penable <= apb_penable_next;
    apb_pwrite <= apb_pwrite_next;
    apb_paddr <= apb_paddr_next;
    apb_pwdata <= apb_pwdata_next;
    apb_pstrb <= apb_pstrb_next;
  end

  // Elaborate the top at the bench's T-CONT count where the build sets one, else at its default
`ifdef PONAGG_TCONT_COUNT
  ponagg #(.TCONT_COUNT(TCONT_COUNT)) dut (
`else
  ponagg dut (
`endif
    .core_clk(core_clk), .core_rst_n(core_rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .ch0_ds_valid(ds_valid[0]), .ch0_ds_sof(ds_sof[0]), .ch0_ds_data(ds_data[0]),
    .ch0_bwmap_valid(bwmap_valid[0]), .ch0_bwmap_addr(bwmap_addr[0]), .ch0_bwmap_data(bwmap_data[0]),
    .ch0_us_start(us_start[0]), .ch0_us_ready(us_ready[0]),
    .ch0_us_valid(us_valid[0]), .ch0_us_data(us_data[0]), .ch0_us_last(us_last[0]),
    .ch1_ds_valid(ds_valid[1]), .ch1_ds_sof(ds_sof[1]), .ch1_ds_data(ds_data[1]),
    .ch1_bwmap_valid(bwmap_valid[1]), .ch1_bwmap_addr(bwmap_addr[1]), .ch1_bwmap_data(bwmap_data[1]),
    .ch1_us_start(us_start[1]), .ch1_us_ready(us_ready[1]),
    .ch1_us_valid(us_valid[1]), .ch1_us_data(us_data[1]), .ch1_us_last(us_last[1]),
    .ch2_ds_valid(ds_valid[2]), .ch2_ds_sof(ds_sof[2]), .ch2_ds_data(ds_data[2]),
    .ch2_bwmap_valid(bwmap_valid[2]), .ch2_bwmap_addr(bwmap_addr[2]), .ch2_bwmap_data(bwmap_data[2]),
    .ch2_us_start(us_start[2]), .ch2_us_ready(us_ready[2]),
    .ch2_us_valid(us_valid[2]), .ch2_us_data(us_data[2]), .ch2_us_last(us_last[2]),
    .ch3_ds_valid(ds_valid[3]), .ch3_ds_sof(ds_sof[3]), .ch3_ds_data(ds_data[3]),
    .ch3_bwmap_valid(bwmap_valid[3]), .ch3_bwmap_addr(bwmap_addr[3]), .ch3_bwmap_data(bwmap_data[3]),
    .ch3_us_start(us_start[3]), .ch3_us_ready(us_ready[3]),
    .ch3_us_valid(us_valid[3]), .ch3_us_data(us_data[3]), .ch3_us_last(us_last[3]),
    .egress_tvalid(egress_tvalid), .egress_tready(egress_tready), .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep), .egress_tlast(egress_tlast), .egress_tid(egress_tid),
    .egress_tuser(egress_tuser),
    .ingress_tvalid(ingress_tvalid), .ingress_tready(ingress_tready), .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep), .ingress_tlast(ingress_tlast), .ingress_tdest(ingress_tdest),
    .ingress_credit_valid(ingress_credit_valid), .ingress_credit_queue(ingress_credit_queue),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .apb_irq(apb_irq)
  );

  // Model, verdict and watchdog
  ponagg_model m;
  string test_name;
  int unsigned seed;
  longint watchdog_cycles;
  bit started;
  int max_errors;

  initial begin
    core_cycle = 0;
    started = 1'b0;
    watchdog_cycles = 70000;
    us_late_slack = 40;
    seed = 1;
    max_errors = 4;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    m = new(seed, period_ns, $test$plusargs("verbose"));
    started = 1'b1;
  end

  function automatic void fail(string message);
    m.fail(message);
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (started) begin
      m.now = core_cycle;
      if (m.errors >= max_errors) begin
        $display("test %s: stopped after %0d errors", test_name, m.errors);
        $display("BENCH FAIL");
        $finish;
      end
      if (core_cycle > watchdog_cycles) begin
        $display("test %s: watchdog at cycle %0d", test_name, core_cycle);
        m.gen_report();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Downstream drivers
  for (genvar c = 0; c < 4; c++) begin : g_ds
    always @(posedge core_clk) begin
      logic sof;
      logic [31:0] data;
      if (started) begin
        ds_valid_next[c] <= m.ds_step(c, sof, data);
        ds_sof_next[c] <= sof;
        ds_data_next[c] <= data;
      end
    end
  end

  always @(posedge core_clk) if (started) m.gen_step();

  // Egress back-pressure and checker
  int egress_ready_percent;
  bit egress_hold_valid;
  logic [153:0] egress_hold;

  always @(posedge core_clk) begin
    if (started) egress_tready_next <= m.rand_percent(6, egress_ready_percent);
  end

  always @(posedge core_clk) begin
    if (started && core_rst_n) begin
      if (egress_hold_valid && egress_tvalid !== 1'b1)
        fail("egress_tvalid fell before egress_tready");
      if (egress_hold_valid && egress_tvalid === 1'b1 &&
          egress_hold !== {egress_tdata, egress_tkeep, egress_tlast, egress_tid, egress_tuser})
        fail($sformatf("egress beat changed while egress_tready was low: %h, was %h",
                       {egress_tdata, egress_tkeep, egress_tlast, egress_tid, egress_tuser}, egress_hold));
      if (egress_tvalid === 1'b1 && egress_tready)
        m.egress_beat(egress_tdata, egress_tkeep, egress_tlast, egress_tid, egress_tuser[0]);
      else if (egress_tvalid !== 1'b0 && egress_tvalid !== 1'b1)
        fail("egress_tvalid is unknown after reset");
      egress_hold_valid = egress_tvalid === 1'b1 && !egress_tready;
      egress_hold = {egress_tdata, egress_tkeep, egress_tlast, egress_tid, egress_tuser};
    end else begin
      egress_hold_valid = 1'b0;
    end
  end

  // Ingress driver, one beat held until taken
  beat_t ingress_current;
  int ingress_ready_low;
  int ingress_ready_limit;

  always @(posedge core_clk) begin
    if (started && !core_rst_n) begin
      ingress_tvalid_next <= 1'b0;
      ingress_ready_low = 0;
    end else if (started) begin
      bit free;
      beat_t beat;
      free = !ingress_tvalid || ingress_tready === 1'b1;
      if (ingress_tvalid && ingress_tready === 1'b1) m.ingress_accept(ingress_current);
      if (ingress_tvalid && ingress_tready !== 1'b1 && core_rst_n) ingress_ready_low++;
      else ingress_ready_low = 0;
      if (ingress_ready_low > ingress_ready_limit)
        fail($sformatf("ingress_tready low for %0d cycles", ingress_ready_low));
      if (free && m.ingress_next(beat)) begin
        ingress_current = beat;
        ingress_tvalid_next <= 1'b1;
        ingress_tdata_next <= beat.data;
        ingress_tkeep_next <= beat.keep;
        ingress_tlast_next <= beat.last;
        ingress_tdest_next <= beat.dest;
      end else if (free) begin
        ingress_tvalid_next <= 1'b0;
        ingress_tdata_next <= {m.rand32(3), m.rand32(3), m.rand32(3), m.rand32(3)};
        ingress_tkeep_next <= 16'(m.rand32(3));
        ingress_tdest_next <= 7'(m.rand32(3));
      end
    end
  end

  // Credits back from the partitions
  always @(posedge core_clk) begin
    if (started && core_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (ingress_credit_valid[c] === 1'b1) m.credit_return(c, int'(ingress_credit_queue[5 * c +: 5]));
        else if (ingress_credit_valid[c] !== 1'b0) fail($sformatf("ingress_credit_valid[%0d] is unknown", c));
      end
    end
  end

  // Nothing moves while the core domain is in reset
  bit reset_port_error;

  initial reset_port_error = 1'b0;

  int core_reset_edges;

  initial core_reset_edges = 0;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_rst_n) reset_port_error = 1'b0;
    if (started && core_reset_edges > 1 && !reset_port_error) begin
      string problem;
      problem = "";
      if (egress_tvalid !== 1'b0) problem = {problem, " egress_tvalid"};
      if (ingress_tready !== 1'b0) problem = {problem, " ingress_tready"};
      if (ingress_credit_valid !== 4'b0) problem = {problem, " ingress_credit_valid"};
      for (int c = 0; c < 4; c++) begin
        if (us_valid[c] !== 1'b0) problem = {problem, $sformatf(" ch%0d_us_valid", c)};
        if (us_last[c] !== 1'b0) problem = {problem, $sformatf(" ch%0d_us_last", c)};
      end
      if (problem != "") begin
        fail({"not low in core reset:", problem});
        reset_port_error = 1'b1;
      end
    end
  end

  // APB master, serving one request at a time
  bit apb_pending;
  bit apb_client_busy;
  bit apb_req_write;
  logic [15:0] apb_req_address;
  logic [31:0] apb_req_data;
  logic [3:0] apb_req_strobe;
  int apb_req_check;
  bit apb_req_error;
  logic [31:0] apb_req_expected;
  logic [31:0] apb_req_mask;
  logic [31:0] apb_res_data;
  logic apb_res_error;
  bit apb_res_completed;
  int apb_res_waits;
  int apb_timeout;

  longint apb_cycle;
  longint apb_setup_cycle;
  realtime apb_end_time;
  realtime core_reset_time;

  initial apb_cycle = 0;

  int apb_reset_edges;

  initial apb_reset_edges = 0;

  always @(posedge apb_clk) begin
    apb_cycle <= apb_cycle + 1;
    apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;
    if (started && apb_reset_edges > 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_irq !== 1'b0 || apb_prdata !== 32'h0))
      fail("APB outputs are not quiet in APB reset");
  end

  task automatic apb_access();
    int waited;
    apb_res_completed = 1'b0;
    apb_res_data = '0;
    apb_res_error = 1'b0;
    apb_res_waits = 0;
    @(posedge apb_clk);
    apb_setup_cycle = apb_cycle;
    apb_psel_next = 1'b1;
    apb_penable_next = 1'b0;
    apb_pwrite_next = apb_req_write;
    apb_paddr_next = apb_req_address;
    apb_pwdata_next = apb_req_write ? apb_req_data : m.rand32(7);
    apb_pstrb_next = apb_req_write ? apb_req_strobe : 4'(m.rand32(7));
    @(posedge apb_clk);
    apb_penable_next = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) break;
      if (apb_pready === 1'b1) begin
        apb_res_data = apb_prdata;
        apb_res_error = apb_pslverr;
        apb_res_completed = 1'b1;
        break;
      end
      waited++;
      if (waited > apb_timeout) begin
        fail($sformatf("APB access to 0x%04h: no PREADY in %0d cycles", apb_req_address, waited));
        break;
      end
    end
    apb_res_waits = waited;
    apb_end_time = $realtime;
    apb_psel_next = 1'b0;
    apb_penable_next = 1'b0;
    apb_paddr_next = 16'(m.rand32(7));
    apb_pwrite_next = 1'(m.rand32(7));
  endtask

  initial begin
    apb_pending = 1'b0;
    apb_client_busy = 1'b0;
    apb_timeout = 400;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_psel_next = 1'b0;
    apb_penable_next = 1'b0;
    apb_pwrite_next = 1'b0;
    apb_paddr_next = '0;
    apb_pwdata_next = '0;
    apb_pstrb_next = '0;
    forever begin
      wait (apb_pending);
      apb_access();
      if (apb_res_completed && apb_req_check > 0) begin
        if (apb_res_error !== apb_req_error)
          fail($sformatf("APB %s 0x%04h: PSLVERR %b, expected %b", apb_req_write ? "write" : "read",
                         apb_req_address, apb_res_error, apb_req_error));
        else if (apb_req_check > 1 && (apb_res_data & apb_req_mask) !== (apb_req_expected & apb_req_mask))
          fail($sformatf("APB read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", apb_req_address,
                         apb_res_data, apb_req_expected, apb_req_mask));
        else if ((apb_res_error || apb_req_write) && apb_res_data !== 32'h0)
          fail($sformatf("APB 0x%04h: PRDATA 0x%08h on a write or an error", apb_req_address, apb_res_data));
      end
      apb_pending = 1'b0;
    end
  end

  // Run one APB access; check 1 compares PSLVERR, 2 also the read data
  task automatic apb(bit write, logic [15:0] address, logic [31:0] data, int check, bit expect_error,
                     logic [31:0] expected, logic [31:0] mask, logic [3:0] strobe = 4'hf);
    while (apb_client_busy) @(posedge apb_clk);
    apb_client_busy = 1'b1;
    apb_req_write = write;
    apb_req_address = address;
    apb_req_data = data;
    apb_req_strobe = strobe;
    apb_req_check = check;
    apb_req_error = expect_error;
    apb_req_expected = expected;
    apb_req_mask = mask;
    apb_pending = 1'b1;
    wait (!apb_pending);
    apb_client_busy = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, bit expect_error = 1'b0);
    apb(1'b1, address, data, 1, expect_error, '0, '0);
  endtask

  task automatic apb_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    apb(1'b0, address, '0, 2, 1'b0, expected, mask);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    apb(1'b0, address, '0, 1, 1'b0, '0, '0);
    data = apb_res_data;
  endtask

  function automatic logic [15:0] channel_register(int channel, int offset);
    return 16'(16'h1000 + 16'h1000 * channel + offset * 4);
  endfunction

  // Map a context's Port-ID on one channel
  task automatic map_port(int channel, int ctx, bit valid = 1'b1);
    logic [15:0] port_id;
    port_id = m.ctx_port_id[ctx];
    apb_write(channel_register(channel, int'(port_id[8:0])), {16'b0, valid, port_id[15:9], 8'(ctx)});
    m.map_set(channel, ctx, valid);
  endtask

  // Configure one T-CONT
  task automatic tcont_setup(int channel, int queue, logic [13:0] alloc_id, logic [15:0] port_id, bit valid = 1'b1);
    apb_write(channel_register(channel, 16'h200 + 4 * queue), {valid, 17'b0, alloc_id});
    apb_write(channel_register(channel, 16'h201 + 4 * queue), {16'b0, port_id});
    m.tcont_set(channel, queue, alloc_id, port_id, valid);
  endtask

  // Wait for the memory clear after a core reset
  task automatic wait_clear_done();
    int tries;
    tries = 0;
    forever begin
      apb(1'b0, channel_register(3, 16'h300), '0, 0, 1'b0, '0, '0);
      if (apb_res_completed && !apb_res_error) break;
      tries++;
      if (tries > 400) begin
        fail("memory clear never ended: DS_STATUS still answers with PSLVERR");
        break;
      end
    end
  endtask

  // Bring the block up after reset
  task automatic start_block();
    wait_clear_done();
    apb_read(channel_register(0, 16'h280), apb_res_data);
    m.us_tconts = int'(apb_res_data[5:0]);
    m.us_places = int'(apb_res_data[11:8]);
    if (m.us_tconts != TCONT_COUNT || m.us_places != TCONT_PLACES) begin
      fail($sformatf("US_INFO reads 0x%08h, expected 0x%08h for a top built with %0d T-CONTs", apb_res_data,
                     {20'h0, 4'(TCONT_PLACES), 2'b0, 6'(TCONT_COUNT)}, TCONT_COUNT));
      m.us_tconts = TCONT_COUNT;
      m.us_places = TCONT_PLACES;
    end

    // Double the watchdog where queues have fewer than 12 places, since their beats wait for more bursts
    if (m.us_places < 12) watchdog_cycles = 2 * watchdog_cycles;
    m.upstream_reset();
  endtask

  // Reset both domains
  task automatic reset_all(int core_cycles = 4);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    repeat (2) @(posedge apb_clk);
    #1.3 apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Upstream bursts: one checker for each channel, started on request
  bit us_request [4];
  int us_ready_percent [4];
  int us_words [4];
  int us_frames [4];
  int us_idle_frames [4];
  int us_late_slack;
  int us_exact_pli [4][$];
  real us_min_rate [4];

  task automatic us_run_burst(int c);
    int queues [$];
    int grants [$];
    int total;
    int count;
    int words_left;
    int q;
    int payload_left;
    int frame_words;
    int stalled;
    bit header_low;
    bit filling;
    logic [63:0] header;
    longint start_cycle;
    longint earliest;
    int slack;
    longint taken_cycle [$];
    m.burst_entries(c, queues, grants);
    total = 0;
    foreach (grants[k]) total += grants[k];
    @(posedge core_clk);
    us_start_next[c] = 1'b1;
    @(posedge core_clk);
    us_start_next[c] = 1'b0;
    start_cycle = m.now;
    count = 0;
    stalled = 0;
    frame_words = 0;
    payload_left = 0;
    header_low = 1'b0;
    for (int k = 0; k < queues.size(); k++) begin
      q = queues[k];
      words_left = grants[k];
      filling = 1'b0;
      while (words_left > 0) begin
        logic [31:0] word;

        // Take the next word, with random back-pressure
        forever begin
          us_ready_next[c] = m.rand_percent(2, us_ready_percent[c]);
          @(posedge core_clk);
          if (!core_rst_n) begin
            us_ready_next[c] = 1'b0;
            return;
          end
          if (us_valid[c] === 1'b1 && us_ready[c]) break;
          if (m.verbose && stalled < 12)
            $display("  us %0d: channel %0d waits, us_valid %b us_ready %b", core_cycle, c, us_valid[c], us_ready[c]);
          stalled++;
          if (stalled > 3000) begin
            fail($sformatf("channel %0d burst stalled after %0d of %0d words", c, count, total));
            us_ready_next[c] = 1'b0;
            return;
          end
        end
        stalled = 0;
        word = us_data[c];
        if (m.verbose) $display("  us %0d: channel %0d entry %0d queue %0d word %0d: %08h last %b", core_cycle, c, k, q,
                                grants[k] - words_left, word, us_last[c]);
        count++;
        us_words[c]++;
        taken_cycle.push_back(m.now);
        if (us_last[c] !== (count == total))
          fail($sformatf("channel %0d burst word %0d of %0d: us_last %b", c, count, total, us_last[c]));

        // Follow the frames of the entry
        if (frame_words == 0 && !header_low && words_left == 1) begin
          if (word !== 32'h0) fail($sformatf("channel %0d entry %0d: fill word 0x%08h, expected 0", c, k, word));
        end else if (frame_words == 0 && !header_low) begin
          header[63:32] = word;
          header_low = 1'b1;
        end else if (header_low) begin
          int pli;
          header[31:0] = word;
          header_low = 1'b0;
          // Bound the cycles in which the frame can have been planned.  The first frame of a burst
          // is planned at its start, and every later one once the frame or fill before it has at
          // most 8 words left to issue and at most 4 words wait for the framer, so not before the
          // framer took all but 12 of the words ahead of it (14 here, for margin).
          earliest = count - 2 > 14 ? taken_cycle[count - 2 - 15] : start_cycle;
          slack = m.now - earliest < us_late_slack ? int'(m.now - earliest) : us_late_slack;
          pli = m.us_header(c, q, header, words_left + 1, slack, us_late_slack, filling);
          if (header[47:32] == 16'hffff) begin
            us_idle_frames[c]++;
            filling = 1'b1;
          end else begin
            us_frames[c]++;
            // Compare with the size that the rules fix, where a test gives one
            if (us_exact_pli[c].size() > 0) begin
              if (int'(header[63:50]) != us_exact_pli[c][0])
                fail($sformatf("channel %0d queue %0d: frame of %0d bytes, the rules give exactly %0d", c, q,
                               int'(header[63:50]), us_exact_pli[c][0]));
              void'(us_exact_pli[c].pop_front());
            end
          end
          payload_left = pli;
          frame_words = (pli + 3) / 4;
        end else begin
          for (int b = 0; b < 4; b++) begin
            logic [7:0] expected;
            expected = payload_left > 0 ? m.take_byte(c, q) : 8'h00;
            if (payload_left > 0) payload_left--;
            if (word[31 - 8 * b -: 8] !== expected) begin
              fail($sformatf("channel %0d queue %0d: payload byte %0d of word 0x%08h, expected 0x%02h", c, q, b,
                             word, expected));
              break;
            end
          end
          frame_words--;
        end
        words_left--;
      end
      if (frame_words != 0 || header_low) begin
        fail($sformatf("channel %0d entry %0d: frame runs past the grant", c, k));
        frame_words = 0;
        header_low = 1'b0;
      end
    end

    // Words a cycle from the first word to the last, where a test sets a floor
    if (us_min_rate[c] > 0.0 && total > 1) begin
      longint cycles;
      real rate;
      cycles = taken_cycle[total - 1] - taken_cycle[0] + 1;
      rate = real'(total) / real'(cycles);
      $display("upstream: channel %0d sent %0d words in %0d cycles, %0.3f words a cycle", c, total, cycles, rate);
      if (rate < us_min_rate[c])
        fail($sformatf("channel %0d: burst of %0d words at %0.3f words a cycle, below %0.2f", c, total, rate,
                       us_min_rate[c]));
    end

    // Nothing may follow the burst
    us_ready_next[c] = 1'b1;
    repeat (6) begin
      @(posedge core_clk);
      if (us_valid[c] === 1'b1 && core_rst_n) begin
        fail($sformatf("channel %0d: word 0x%08h after the end of the burst", c, us_data[c]));
        break;
      end
    end
    us_ready_next[c] = 1'b0;
  endtask

  for (genvar c = 0; c < 4; c++) begin : g_us
    initial begin
      us_request[c] = 1'b0;
      us_ready_percent[c] = 100;
      us_words[c] = 0;
      us_frames[c] = 0;
      us_idle_frames[c] = 0;
      forever begin
        wait (us_request[c]);
        us_run_burst(c);
        us_request[c] = 1'b0;
      end
    end
  end

  // Start a burst without waiting for it
  task automatic us_burst_start(int c, int ready_percent = 100);
    us_ready_percent[c] = ready_percent;
    us_request[c] = 1'b1;
  endtask

  task automatic us_wait();
    wait (!us_request[0] && !us_request[1] && !us_request[2] && !us_request[3]);
  endtask

  // Write a BWmap entry through the framer port
  task automatic bwmap_write(int channel, int entry, logic [13:0] alloc_id, logic [15:0] grant);
    @(posedge core_clk);
    bwmap_valid_next[channel] = 1'b1;
    bwmap_addr_next[channel] = {6'(entry), 1'b0};
    bwmap_data_next[channel] = {alloc_id, 2'(m.rand32(2)), 16'(m.rand32(2))};
    @(posedge core_clk);
    bwmap_addr_next[channel] = {6'(entry), 1'b1};
    bwmap_data_next[channel] = {grant, 16'(m.rand32(2))};
    @(posedge core_clk);
    bwmap_valid_next[channel] = 1'b0;
    bwmap_addr_next[channel] = 7'(m.rand32(2));
    bwmap_data_next[channel] = m.rand32(2);
    m.bw_alloc[channel][entry] = alloc_id;
    m.bw_grant[channel][entry] = grant;
  endtask

  // Wait until the ingress has sent everything and the chunks are written
  task automatic wait_ingress_idle();
    longint start;
    start = core_cycle;
    while ((m.ingress_queue.size() > 0 || ingress_tvalid) && core_cycle - start < 5000) @(posedge core_clk);
    if (m.ingress_queue.size() > 0) fail($sformatf("%0d ingress beats never sent", m.ingress_queue.size()));
    idle(us_late_slack);
  endtask

  // Every queue holds the credits of its free places, and TCONT_FILL agrees
  task automatic check_queues(int channel, int first = 0, int last = -1);
    for (int q = first; q <= (last < 0 ? m.us_tconts - 1 : last); q++) begin
      if (m.tc_credits[channel][q] != m.us_places - m.tc_fill(channel, q))
        fail($sformatf("channel %0d queue %0d: %0d credits back with %0d chunks held", channel, q,
                       m.tc_credits[channel][q], m.tc_fill(channel, q)));
      if (m.tc_held[channel][q] != m.tc_fill(channel, q))
        fail($sformatf("channel %0d queue %0d: credits free all but %0d places, while %0d chunks are not yet sent",
                       channel, q, m.tc_held[channel][q], m.tc_fill(channel, q)));
      apb_check(channel_register(channel, 16'h202 + 4 * q), {15'b0, m.tc_discarding[channel][q], 11'b0,
                5'(m.tc_fill(channel, q))});
      apb_check(channel_register(channel, 16'h203 + 4 * q), 32'(m.tc_drops[channel][q]));
    end
  endtask

  // Wait until every channel queue is empty
  task automatic wait_ds_idle();
    while (m.ds_pending() > 0) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // Wait for the egress to deliver everything expected
  task automatic drain_egress(int quiet_cycles = 2000);
    longint start;
    start = core_cycle;
    while (m.egress_outstanding() > 0 && core_cycle - (m.egress_last_cycle > start ? m.egress_last_cycle : start) < quiet_cycles)
      @(posedge core_clk);
    if (m.egress_outstanding() > 0) m.egress_report_missing();
  endtask

  task automatic settle();
    wait_ds_idle();
    drain_egress();
  endtask

  // Let the channels start their next words in the same cycle
  task automatic align_channels(real rate = 1.0);
    wait_ds_idle();
    @(negedge core_clk);
    for (int c = 0; c < 4; c++) begin
      m.ds_rate[c] = rate;
      m.ds_credit[c] = 0.0;
    end
    m.ds_jitter = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Compare the downstream counters of every channel
  task automatic check_channel_counters();
    for (int c = 0; c < 4; c++) begin
      apb_check(channel_register(c, 16'h301), 32'(m.exp_corrected[c]));
      apb_check(channel_register(c, 16'h302), 32'(m.exp_uncorrectable[c]));
      apb_check(channel_register(c, 16'h303), 32'(m.exp_misses[c]));
      apb_check(channel_register(c, 16'h304), 32'(m.exp_stored[c]));
      apb_check(channel_register(c, 16'h305), 32'(m.exp_drop_length[c]));
      apb_check(channel_register(c, 16'h306), 32'(m.exp_drop_page[c]));
      apb_check(channel_register(c, 16'h307), 32'(m.exp_drop_cut[c]));
      apb_check(channel_register(c, 16'h308), 32'h0);
      apb_check(channel_register(c, 16'h309), 32'h0);
      apb_check(channel_register(c, 16'h300), 32'h00080000 | 32'(64 - m.parked_pages(c)));
    end
  endtask

  // Compare the top counters
  task automatic check_top_counters();
    apb_check(16'h0018, 32'(m.model_late));
    apb_check(16'h0020, 32'(m.egress_packets));
    apb_check(16'h0024, 32'(m.ingress_drops_expected));
    apb_check(16'h0014, 32'(m.model_lost_events));
  endtask

  // Map contexts on every channel and send each a first fragment, whose SDU ends lost
  task automatic sync_contexts(int first, int count, int seq = 0);
    for (int x = first; x < first + count; x++)
      for (int c = 0; c < 4; c++) map_port(c, x);
    align_channels();
    for (int x = first; x < first + count; x++) begin
      void'(m.frame(x % 4, x, seq, 16 + x % 8, 1'b1, x < first + 4));
      m.gen_seq[x] = (seq + 1) % 4096;
    end
    settle();
  endtask

  // Print the carried rate over the input window
  task automatic report_carried();
    real window_ns;
    real gbps;
    window_ns = real'(m.ds_last_cycle - m.ds_first_cycle + 1) * period_ns;
    gbps = real'(m.carried_bytes) * 8.0 / window_ns;
    $display("workload: %0d words in over %0d cycles (%0.4f a cycle), %0d packets out, %0d marked lost",
             m.ds_words_sent, m.ds_last_cycle - m.ds_first_cycle + 1,
             real'(m.ds_words_sent) / real'(m.ds_last_cycle - m.ds_first_cycle + 1) / 4.0,
             m.egress_packets, m.egress_lost_packets);
    $display("workload: %0d XGEM bytes carried whole, %0d beats split inside a fragment, longest latency %0d cycles",
             m.carried_bytes, m.egress_split_beats, m.egress_latency_max);
    $display("FIGURE carried_gbps %0.3f", gbps);
  endtask

  // Sustained workload on all four channels
  task automatic test_workload();
    int window;
    window = 26000;
    void'($value$plusargs("window=%d", window));
    start_block();

    // Map bonded contexts on every channel and local ones on their own
    for (int x = 0; x < 16; x++) begin
      m.gen_bonded[x] = 1'b1;
      m.gen_bonded_list.push_back(x);
      for (int c = 0; c < 4; c++) map_port(c, x);
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) begin
        int x;
        x = 32 + c * 8 + k;
        m.gen_home[x] = c;
        m.gen_local_list[c].push_back(x);
        map_port(c, x);
      end
    end

    // Synchronize every context before the measured window, since its first SDU ends lost
    align_channels();
    for (int x = 0; x < 64; x++) begin
      if (x < 16 || x >= 32) begin
        void'(m.frame(x < 16 ? x % 4 : m.gen_home[x], x, 4000 + x, 8, 1'b1, x < 4));
        m.gen_seq[x] = 4001 + x;
      end
    end
    settle();
    m.carried_bytes = 0;
    m.ds_words_sent = 0;
    m.ds_first_cycle = -1;
    m.egress_lost_packets = 0;
    $display("workload: contexts mapped and synchronized at cycle %0d", core_cycle);

    // Run all channels at line rate
    for (int c = 0; c < 4; c++) m.ds_rate[c] = m.line_rate();
    m.ds_jitter = 10;
    egress_ready_percent = 96;
    m.gen_stop_cycle = core_cycle + window;
    m.gen_active = 1'b1;
    while (m.gen_active) begin
      idle(4000);
      $display("workload: cycle %0d, %0d words in, %0d packets out", core_cycle, m.ds_words_sent, m.egress_packets);
    end
    wait_ds_idle();
    egress_ready_percent = 100;
    drain_egress();
    report_carried();
    check_channel_counters();
    check_top_counters();
  endtask

  // Reordering and the sequence rule
  task automatic test_bonding();
    int packets_before;
    int late_id;
    int e;
    start_block();
    m.egress_latency_limit = 400;
    sync_contexts(0, 16, 10);

    // Same context from different channels in consecutive cycles
    $display("bonding: same context back to back, A B A and A B C A");
    for (int round = 0; round < 32; round++) begin
      int a;
      int b;
      int c2;
      int swap;
      a = round % 8;
      b = 8 + round % 4;
      c2 = 12 + round % 4;
      swap = round / 8 % 2;
      settle();
      align_channels();
      case (round % 8)
        0: begin
          void'(m.piece(0, a, swap, 2, 64));
          void'(m.piece(1, b, 0, 1, 64));
          void'(m.piece(2, a, 1 - swap, 2, 64));
        end
        1: begin
          void'(m.piece(0, a, swap, 2, 64));
          void'(m.piece(1, b, 0, 1, 64));
          void'(m.piece(2, c2, 0, 1, 64));
          void'(m.piece(3, a, 1 - swap, 2, 64));
        end
        2: begin
          void'(m.piece(0, a, swap, 2, 64));
          void'(m.piece(1, a, 1 - swap, 2, 64));
        end
        3: begin
          void'(m.piece(0, a, 3 * swap, 4, 36));
          void'(m.piece(1, a, 1 + swap, 4, 36));
          void'(m.piece(2, a, 2 - swap, 4, 36));
          void'(m.piece(3, a, 3 - 3 * swap, 4, 36));
        end
        4: begin
          void'(m.piece(0, a, swap, 2, 64));
          void'(m.piece(1, b, 0, 1, 60));
          void'(m.piece(2, a, 1 - swap, 2, 68));
        end
        5: begin
          void'(m.piece(3, a, swap, 2, 64));
          void'(m.piece(2, b, 0, 1, 64));
          void'(m.piece(1, c2, 0, 1, 64));
          void'(m.piece(0, a, 1 - swap, 2, 64));
        end
        6: begin
          void'(m.piece(0, a, swap, 2, 64));
          void'(m.piece(1, b, 0, 1, 64));
          void'(m.piece(2, c2, 0, 1, 64));
          void'(m.piece(3, a, 1 - swap, 2, 68));
        end
        default: begin
          void'(m.piece(0, a, 2 * swap, 3, 64));
          void'(m.piece(1, a, 1, 3, 64));
          void'(m.piece(2, b, 0, 1, 64));
          void'(m.piece(3, a, 2 - 2 * swap, 3, 64));
        end
      endcase
    end
    settle();

    // Wrap from 4095 to 0, and a lagging 4095 that turns late after a slide
    $display("bonding: wrap at 4095");
    sync_contexts(20, 1, 4093);
    sync_contexts(21, 1, 4094);
    align_channels();
    void'(m.frame(0, 20, 4094, 100, 1'b0));
    void'(m.frame(1, 20, 4095, 100, 1'b1));
    void'(m.frame(2, 20, 0, 100, 1'b0));
    void'(m.frame(3, 20, 1, 100, 1'b1));
    settle();
    align_channels();
    for (int k = 0; k < 4; k++) void'(m.frame(k, 21, k, 40, k == 3));
    begin
      int numbers [3] = '{4, 4095, 5};
      foreach (numbers[k]) begin
        wait_ds_idle();
        idle(50);
        void'(m.frame(k, 21, numbers[k], 40, 1'b1));
      end
    end
    settle();

    // A lost fragment, then five in a row
    $display("bonding: lost fragment 10, then 11 to 15");
    sync_contexts(22, 1, 9);
    for (int k = 11; k <= 17; k++) begin
      void'(m.frame(k % 4, 22, k, 48, k >= 15));
      wait_ds_idle();
      idle(20);
    end
    settle();
    if (m.ctx_expected[22] != 18) fail($sformatf("model: context 22 expects %0d", m.ctx_expected[22]));

    // Five and more ahead, far ahead, late and duplicate
    $display("bonding: five ahead, far ahead, late and duplicate");
    sync_contexts(23, 1, 19);
    begin
      int numbers [12] = '{30, -1, 31, 33, 33, 32, 2081, 33, 2082, 2078, 2079, 2080};
      foreach (numbers[k]) begin
        if (numbers[k] < 0) begin
          for (int n = 26; n <= 29; n++) void'(m.frame(n % 4, 23, n, 32, 1'b0));
        end else begin
          void'(m.frame(k % 4, 23, numbers[k], 40 + 4 * k, 1'b1));
        end
        wait_ds_idle();
        idle(20);
      end
    end
    settle();

    // Late fragments back to back on one channel, so that their discards queue up
    void'(m.frame(0, 23, 100, 1200, 1'b1));
    void'(m.frame(0, 23, 101, 8, 1'b0));
    void'(m.frame(0, 23, 102, 8, 1'b1));
    void'(m.frame(0, 23, 103, 1, 1'b1));
    settle();

    // Late fragments of 16 bytes past a page boundary, whose discards free one page more than
    // their last full page
    for (int c = 0; c < 4; c++) void'(m.frame(c, 23, 90 + c, 144 + 64 * c, 1'b1));
    settle();

    // Synchronizing in mid-SDU
    $display("bonding: synchronize in mid-SDU");
    for (int c = 0; c < 4; c++) map_port(c, 24);
    for (int k = 0; k < 3; k++) begin
      void'(m.frame(k, 24, 700 + k, 80, k > 0, 1'b1));
      wait_ds_idle();
      idle(20);
    end
    settle();

    // Late middle fragment: the packet closes its beat and nothing else waits
    $display("bonding: late middle fragment");
    m.egress_latency_limit = 0;
    packets_before = m.egress_packets;
    align_channels(m.line_rate());
    void'(m.piece(0, 0, 0, 4, 20));
    void'(m.piece(0, 0, 1, 4, 30));
    late_id = m.piece(1, 0, 2, 4, 1500);
    void'(m.piece(0, 0, 3, 4, 10));
    for (int k = 0; k < 12; k++) begin
      void'(m.frame(2, 1 + k % 3, m.ctx_expected[1 + k % 3] + k / 3, 40 + k, 1'b1));
      void'(m.frame(3, 4 + k % 3, m.ctx_expected[4 + k % 3] + k / 3, 90 + k, 1'b1));
    end
    while (m.fragments[late_id].arrive_cycle < 0) @(posedge core_clk);
    if (m.egress_fragment[0] >= 0 || m.ctx_stream[0].size() == 0 || m.ctx_stream[0][0] != late_id)
      fail("context 0: the bytes before the late fragment did not leave before it arrived");
    if (m.egress_packets - packets_before < 12)
      fail($sformatf("only %0d packets left while a fragment of another context was late",
                     m.egress_packets - packets_before));
    settle();

    // Late number behind a slide: with the egress held and channel 1's releases in the reorder
    // engine, channel 3's slide is taken before channel 0's earlier number, which then turns late
    $display("bonding: late number behind a slide, egress held");
    sync_contexts(27, 2, 300);
    egress_ready_percent = 0;
    align_channels(1.0);
    for (int k = 0; k < 30; k++) void'(m.frame(1, 28, m.ctx_expected[28] + k, 1 + k % 4, 1'b1));
    wait_ds_idle();
    idle(50);
    e = m.ctx_expected[27];
    void'(m.frame(3, 27, e + 6, 40, 1'b1));
    wait_ds_idle();
    idle(8);
    void'(m.frame(0, 27, e + 1, 44, 1'b1));
    wait_ds_idle();
    idle(50);
    egress_ready_percent = 100;
    settle();
    for (int k = 2; k <= 5; k++) void'(m.frame(2, 27, e + k, 36 + k, 1'b1));
    settle();

    // Slide of nine past four parked numbers, with two descriptors queued behind it
    $display("bonding: slides of nine past parked numbers, channels 0 and 2 queued behind one");
    sync_contexts(29, 2, 500);
    e = m.ctx_expected[29];
    for (int k = 1; k <= 4; k++) void'(m.frame(k % 2 == 1 ? 1 : 3, 29, e + k, 40 + 4 * k, 1'b1));
    settle();

    // The slide parks its number and holds the window for six cycles. Frames of 7, 13 and 14
    // words bring context 30's descriptors 6 and 7 cycles after it, so both wait, and with
    // channel 3 served last the arbiter must take channel 0's first, else its number turns late.
    align_channels(1.0);
    void'(m.frame(3, 29, e + 9, 20, 1'b1));
    void'(m.frame(0, 30, m.ctx_expected[30] + 1, 44, 1'b1));
    void'(m.frame(2, 30, m.ctx_expected[30] + 6, 48, 1'b1));
    wait_ds_idle();
    idle(30);

    // Fill both gaps
    for (int k = 5; k <= 8; k++) void'(m.frame(1, 29, e + k, 24 + k, 1'b1));
    for (int k = 0; k < 4; k++) void'(m.frame(3, 30, m.ctx_expected[30] + k, 28 + k, 1'b1));
    settle();

    // Slide of nine past parked numbers 1, 2 and 4, then the numbers up to it
    begin
      int offsets [8] = '{1, 2, 4, 9, 5, 6, 7, 8};
      e = m.ctx_expected[29];
      foreach (offsets[k]) void'(m.frame(1, 29, e + offsets[k], 32 + 4 * k, 1'b1));
    end
    settle();

    // Ageing with a parked number and with an open packet
    $display("bonding: ageing");
    apb_write(16'h0008, 32'h10);
    for (int c = 0; c < 4; c++) begin
      map_port(c, 25);
      map_port(c, 26);
    end
    align_channels();
    void'(m.frame(0, 25, 50, 40, 1'b1));
    void'(m.frame(1, 26, 60, 40, 1'b1));
    settle();
    void'(m.frame(1, 25, 52, 40, 1'b1));
    void'(m.frame(2, 26, 61, 40, 1'b0));
    wait_ds_idle();
    idle(20);

    // Nothing ages for 15 ticks with a limit of 16, then a limit of 1 ages both contexts
    idle(2500);
    apb_check(16'h001c, 32'd0);
    apb_write(16'h0008, 32'h1);
    m.model_age(25);
    m.model_age(26);
    idle(2500);
    drain_egress();
    apb_check(16'h001c, 32'd2);
    apb_write(16'h0008, 32'h400);
    void'(m.frame(3, 25, 53, 40, 1'b1));
    settle();
    repeat (3) apb_check(16'h000c, 32'h7);
    check_top_counters();
    check_channel_counters();

    // A late duplicate
    $display("bonding: a late duplicate is discarded");
    discard_case();
    test_cases();
  endtask

  // Model counterexamples under tests/cases, each replayed from the table clear after a core reset
  typedef struct {
    int kind;
    int channel;
    int ctx;
    int value;
    bit last;
    bit drop;
  } case_step_t;

  localparam int STEP_DESCRIPTOR = 0;
  localparam int STEP_WAIT = 1;
  localparam int STEP_AGE = 2;
  localparam int SKEW_FIRST = -1000;

  string case_folder;
  string case_names [9] = '{"bonding_ageing_straggler.txt", "bonding_drop_descriptor.txt", "bonding_slide_catch_up.txt",
                            "bonding_slot_alias.txt", "bonding_sync_mid_sdu.txt", "bonding_wrap.txt",
                            "pipeline_forward_distance2.txt", "pipeline_forward_distance3.txt",
                            "pipeline_same_edge.txt"};
  case_step_t case_steps [$];
  int case_contexts [$];
  int case_expect_ctx [$];
  string case_expect_packet [$];
  int case_expect_count [3];
  string case_count_names [3] = '{"lost", "late", "aged"};
  bit case_channel_started [4];
  logic [15:0] case_count_addresses [3] = '{16'h0014, 16'h0018, 16'h001c};

  // Split a line at spaces
  function automatic void split_words(string line, ref string words [$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      bit space;
      space = i == line.len() || line.getc(i) == 8'h20 || line.getc(i) == 8'h09 || line.getc(i) == 8'h0a ||
              line.getc(i) == 8'h0d;
      if (space && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit is_number(string word);
    if (word.len() == 0) return 1'b0;
    for (int i = 0; i < word.len(); i++) if (word.getc(i) < 8'h30 || word.getc(i) > 8'h39) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void add_case_context(int ctx);
    foreach (case_contexts[k]) if (case_contexts[k] == ctx) return;
    case_contexts.push_back(ctx);
  endfunction

  function automatic string packet_list(string packets [$]);
    string text;
    text = "";
    foreach (packets[k]) text = {text, k > 0 ? ", " : "", "[", packets[k], "]"};
    return packets.size() == 0 ? "none" : text;
  endfunction

  // Read a case into steps and expected results; a line that is not understood fails the case
  task automatic read_case(string name, output bit ok);
    int fd;
    int line_number;
    string line;
    string words [$];
    ok = 1'b0;
    case_steps.delete();
    case_contexts.delete();
    case_expect_ctx.delete();
    case_expect_packet.delete();
    foreach (case_expect_count[k]) case_expect_count[k] = -1;
    fd = $fopen({case_folder, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: cannot open %s/%s", name, case_folder, name));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      case_step_t step;
      bit numbers;
      line_number++;
      split_words(line, words);
      if (words.size() == 0 || words[0].getc(0) == 8'h23) continue;
      numbers = 1'b1;
      for (int k = words[0] == "expect" ? 2 : 1; k < words.size(); k++)
        if (!is_number(words[k]) && !(words[0] == "expect" && k == words.size() - 2 && words[k] == "tuser"))
          numbers = 1'b0;
      step.kind = STEP_DESCRIPTOR;
      step.channel = 0;
      step.ctx = 0;
      step.value = 0;
      step.last = 1'b0;
      step.drop = 1'b0;
      if (numbers && is_number(words[0]) && words.size() == 5 && words[0].atoi() < 4 && words[1].atoi() < 256 &&
          words[2].atoi() < 4096 && words[3].atoi() < 2 && words[4].atoi() < 2) begin
        step.channel = words[0].atoi();
        step.ctx = words[1].atoi();
        step.value = words[2].atoi();
        step.last = words[3].atoi() == 1;
        step.drop = words[4].atoi() == 1;
        case_steps.push_back(step);
        add_case_context(step.ctx);
      end else if (numbers && words[0] == "wait" && words.size() == 2) begin
        step.kind = STEP_WAIT;
        step.value = words[1].atoi();
        case_steps.push_back(step);
      end else if (numbers && words[0] == "age" && words.size() == 2 && words[1].atoi() < 256) begin
        step.kind = STEP_AGE;
        step.ctx = words[1].atoi();
        case_steps.push_back(step);
        add_case_context(step.ctx);
      end else if (numbers && words.size() >= 6 && words[0] == "expect" && words[1] == "packet" &&
                   words[words.size() - 2] == "tuser" && words[2].atoi() < 256 && words[words.size() - 1].atoi() < 2) begin
        int numbers_in_packet [$];
        for (int k = 3; k < words.size() - 2; k++) numbers_in_packet.push_back(words[k].atoi());
        case_expect_ctx.push_back(words[2].atoi());
        case_expect_packet.push_back(m.packet_text(numbers_in_packet, words[words.size() - 1].atoi() == 1));
        add_case_context(words[2].atoi());
      end else if (numbers && words.size() == 3 && words[0] == "expect" &&
                   (words[1] == "lost" || words[1] == "late" || words[1] == "aged")) begin
        foreach (case_count_names[k]) if (words[1] == case_count_names[k]) case_expect_count[k] = words[2].atoi();
      end else begin
        fail($sformatf("case %s: line %0d is not understood: %s", name, line_number, line));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    if (case_expect_packet.size() == 0) begin
      fail($sformatf("case %s: no expected packet", name));
      return;
    end
    ok = 1'b1;
  endtask

  // Queue the descriptors first to stop - 1 so that they reach the top one cycle apart in their
  // order, the last one skew cycles off or, with SKEW_FIRST, in the first one's cycle.  Every
  // channel starts in the same cycle and sends its frames back to back, so the length of each
  // frame sets the cycle of its last word.
  task automatic send_consecutive(int first, int stop, int skew);
    int channel_end [4];
    channel_end = '{-1, -1, -1, -1};
    align_channels(1.0);
    for (int k = first; k < stop; k++) begin
      int end_cycle;
      int words;
      end_cycle = 8 + k - first;
      if (k == stop - 1) end_cycle = skew == SKEW_FIRST ? 8 : end_cycle + skew;
      words = end_cycle - channel_end[case_steps[k].channel];
      if (case_steps[k].drop || words < 3) begin
        fail($sformatf("descriptor %0d of the case cannot reach the top in its cycle", k + 1));
        words = 3;
      end
      void'(m.frame(case_steps[k].channel, case_steps[k].ctx, case_steps[k].value, 4 * (words - 2), case_steps[k].last,
                    !case_channel_started[case_steps[k].channel]));
      case_channel_started[case_steps[k].channel] = 1'b1;
      channel_end[case_steps[k].channel] += words;
    end
  endtask

  // Replay one case and compare the packets of its contexts and the top counters with its
  // expected results; consecutive descriptors reach the top in consecutive cycles where set
  task automatic replay_case(string name, bit consecutive, int skew);
    bit ok;
    int aged;
    int index;
    logic [31:0] value;
    string variant;
    read_case(name, ok);
    if (!ok) return;
    variant = "";
    if (consecutive && skew == SKEW_FIRST) variant = ", last descriptor in the first one's cycle";
    else if (consecutive && skew == 1) variant = ", last descriptor one cycle late";
    else if (consecutive && skew != 0) variant = $sformatf(", last descriptor %0d cycles late", skew);
    m.fail_context = {"case ", name, variant, ": "};
    $display("cases: %s%s", name, variant);
    if (consecutive && skew == SKEW_FIRST) begin
      for (int k = 1; k < case_steps.size(); k++) begin
        int first;
        first = k;
        while (first > 0 && case_steps[first - 1].kind == STEP_DESCRIPTOR) first--;
        if (case_steps[k].kind == STEP_DESCRIPTOR && (k == case_steps.size() - 1 || case_steps[k + 1].kind != STEP_DESCRIPTOR) &&
            first < k && case_steps[first].channel == case_steps[k].channel) begin
          $display("cases: left out, the first and last descriptors share channel %0d", case_steps[k].channel);
          m.fail_context = "";
          return;
        end
      end
    end

    // Reset the core, so that the case starts from the table clear
    settle();
    restart_core();
    foreach (case_contexts[k]) for (int c = 0; c < 4; c++) map_port(c, case_contexts[k]);

    // Start the first frame of each channel with ds_sof, which the partition waits for after reset
    case_channel_started = '{1'b0, 1'b0, 1'b0, 1'b0};
    align_channels(1.0);

    aged = 0;
    index = 0;
    while (index < case_steps.size()) begin
      if (case_steps[index].kind == STEP_WAIT) begin
        wait_ds_idle();
        idle(case_steps[index].value);
        index++;
      end else if (case_steps[index].kind == STEP_AGE) begin
        longint start;

        // Age the context with the shortest limit, then restore the reset value
        wait_ds_idle();
        idle(30);
        apb_write(16'h0008, 32'h1);
        m.model_age(case_steps[index].ctx);
        aged++;
        start = core_cycle;
        do begin
          idle(200);
          apb_read(16'h001c, value);
        end while (value < aged && core_cycle - start < 30000);
        if (value != aged) fail($sformatf("context %0d did not age: AGED_CONTEXTS reads %0d, expected %0d",
                                          case_steps[index].ctx, value, aged));
        apb_write(16'h0008, 32'h400);
        index++;
      end else if (consecutive) begin
        int stop;
        stop = index;
        while (stop < case_steps.size() && case_steps[stop].kind == STEP_DESCRIPTOR) stop++;
        send_consecutive(index, stop, skew);
        index = stop;
      end else begin
        // Send a frame over 4,096 bytes where the case wants a drop descriptor
        void'(m.frame(case_steps[index].channel, case_steps[index].ctx, case_steps[index].value,
                      case_steps[index].drop ? 4100 : 24 + 4 * index, case_steps[index].last,
                      !case_channel_started[case_steps[index].channel]));
        case_channel_started[case_steps[index].channel] = 1'b1;
        wait_ds_idle();
        idle(30);
        index++;
      end
    end
    settle();

    // Compare with the case
    foreach (case_contexts[k]) begin
      int x;
      bit same;
      string expected [$];
      x = case_contexts[k];
      foreach (case_expect_ctx[e]) if (case_expect_ctx[e] == x) expected.push_back(case_expect_packet[e]);
      same = m.egress_log[x].size() == expected.size();
      foreach (expected[e]) if (same && m.egress_log[x][e] != expected[e]) same = 1'b0;
      if (!same) fail($sformatf("context %0d sent the packets %s, the case expects %s", x, packet_list(m.egress_log[x]),
                                packet_list(expected)));
    end
    foreach (case_expect_count[k]) begin
      if (case_expect_count[k] >= 0) begin
        apb_read(case_count_addresses[k], value);
        if (value != 32'(case_expect_count[k]))
          fail($sformatf("%0d %s events counted, the case expects %0d", value, case_count_names[k], case_expect_count[k]));
      end
    end
    check_top_counters();
    check_channel_counters();
    m.fail_context = "";
  endtask

  // Every case in order.  The descriptors of a pipeline case reach the top in consecutive cycles,
  // and the case runs again with its last descriptor one cycle late, which puts a sweeper visit
  // before it, and in the first descriptor's cycle, where the arbiter takes it first.
  task automatic test_cases();
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    foreach (case_names[k]) begin
      if (case_names[k].substr(0, 8) == "pipeline_") begin
        replay_case(case_names[k], 1'b1, 0);
        replay_case(case_names[k], 1'b1, 1);
        replay_case(case_names[k], 1'b1, SKEW_FIRST);
      end else begin
        replay_case(case_names[k], 1'b0, 0);
      end
    end
  endtask

  // A duplicate that the bonding window finds late is discarded and changes nothing else: six frames
  // of one context wait with the egress held, a copy of one of them follows, and once the egress is
  // released the six, then four more, leave whole and in order, and the pages come back. The counts
  // are judged from those read before the case, so that the case can follow others without a reset.
  task automatic discard_case();
    int ctx;
    int seq;
    int copy;
    logic [31:0] value;
    logic [31:0] stored;
    logic [31:0] late;
    logic [31:0] packets;
    logic [31:0] stored0;
    logic [31:0] late0;
    logic [31:0] packets0;
    ctx = 8'h21;
    map_port(0, ctx);
    drain_egress();
    apb_read(channel_register(0, 16'h304), stored0);
    apb_read(16'h0018, late0);
    apb_read(16'h0020, packets0);

    // Store six frames with the egress held
    $display("discard: six frames of context 0x%02h on channel 0, egress held", ctx);
    egress_ready_percent = 0;
    align_channels(m.line_rate());
    seq = m.rand_range(4, 0, 4095);
    for (int k = 0; k < 6; k++) void'(m.frame(0, ctx, seq + k, m.rand_range(4, 150, 250), 1'b1, k == 0));
    wait_ds_idle();
    wait_register(channel_register(0, 16'h304), stored0 + 32'd6, 2000, value);
    discard_report("six frames sent");
    if (value != stored0 + 32'd6)
      fail($sformatf("FRAMES_STORED reads %0d with the egress held, expected %0d", value, stored0 + 32'd6));

    // Send a copy of one of them, which the bonding window finds late
    copy = m.rand_range(4, 0, 5);
    $display("discard: frame %0d again, sequence number %0d", copy, (seq + copy) % 4096);
    void'(m.frame(0, ctx, seq + copy, m.rand_range(4, 150, 250), 1'b1));
    wait_ds_idle();
    wait_register(16'h0018, late0 + 32'd1, 2000, value);
    discard_report("duplicate sent");

    // Release the egress, then send frames 6 to 9
    egress_ready_percent = 100;
    idle(2000);
    discard_report("egress released for 2,000 cycles");
    for (int k = 6; k < 10; k++) void'(m.frame(0, ctx, seq + k, m.rand_range(4, 150, 250), 1'b1));
    wait_ds_idle();
    drain_egress();
    wait_ds_status(0, 32'h00080040, '1, 2000, value);
    discard_report("frames 6 to 9 sent");

    // Judge the counts
    apb_read(channel_register(0, 16'h304), stored);
    apb_read(16'h0018, late);
    apb_read(16'h0020, packets);
    $display("discard: 11 frames sent, %0d stored, %0d late, %0d packets sent, expected 11, 1 and 10; channel 0 DS_STATUS 0x%08h, expected 0x00080040",
             stored - stored0, late - late0, packets - packets0, value);
    if (stored - stored0 != 32'd11 || late - late0 != 32'd1 || packets - packets0 != 32'd10 || value != 32'h00080040)
      fail($sformatf("a discarded duplicate: %0d of 11 frames stored, %0d late, %0d of 10 packets sent, channel 0 DS_STATUS 0x%08h, expected 0x00080040",
                     stored - stored0, late - late0, packets - packets0, value));
    check_channel_counters();
    check_top_counters();
  endtask

  task automatic test_discard();
    start_block();
    discard_case();
  endtask

  // Print the counts that the discard case follows
  task automatic discard_report(string label);
    logic [31:0] status;
    logic [31:0] stored;
    logic [31:0] late;
    logic [31:0] packets;
    apb_read(channel_register(0, 16'h300), status);
    apb_read(channel_register(0, 16'h304), stored);
    apb_read(16'h0018, late);
    apb_read(16'h0020, packets);
    $display("discard: %s: channel 0 DS_STATUS 0x%08h, stored %0d, late %0d, %0d packets sent, %0d seen at the egress",
             label, status, stored, late, packets, m.egress_packets);
  endtask


  // Header errors, lookup misses and every drop cause
  task automatic test_drops();
    int e;
    start_block();
    sync_contexts(0, 8);

    // Corrected headers: one and two flipped bits, parity and HEC bits included
    $display("drops: headers with 0, 1, 2 and 3 flipped bits");
    align_channels(m.line_rate());
    for (int k = 0; k < 24; k++) begin
      int c;
      c = k % 4;
      case (k / 4)
        0: void'(m.frame(c, c, m.ctx_expected[c] + k / 4, 60 + k, 1'b1, 1'b0, 0));
        1: void'(m.frame(c, c, m.ctx_expected[c] + k / 4, 60 + k, 1'b1, 1'b0, 1));
        2: void'(m.frame(c, c, m.ctx_expected[c] + k / 4, 60 + k, 1'b1, 1'b0, 2));
        3: void'(m.frame(c, c, m.ctx_expected[c] + k / 4, 60 + k, 1'b1, 1'b0, 0, 0, 64'h1));
        4: void'(m.frame(c, c, m.ctx_expected[c] + k / 4, 60 + k, 1'b1, 1'b0, 0, 0, 64'h1 << (1 + k)));
        default: void'(m.frame(c, c, m.ctx_expected[c] + k / 4, 60 + k, 1'b1, 1'b0, 0, 0,
                                (64'h1 << (63 - k)) | 64'h1));
      endcase
    end
    settle();

    // An uncorrectable header loses the rest of its payload without a descriptor
    for (int c = 0; c < 4; c++) begin
      e = m.ctx_expected[c];
      void'(m.frame(c, c, e, 40, 1'b1, 1'b1));
      void'(m.frame(c, c, e + 1, 44, 1'b1, 1'b0, 3));
      void'(m.frame(c, c, e + 2, 48, 1'b1, 1'b0, 0, 3));
      for (int k = 3; k <= 7; k++) void'(m.frame(c, c, e + k, 32 + k, 1'b1, k == 3));
    end
    settle();

    // Idle frames, header-only frames and lookup misses
    $display("drops: idle frames, PLI 0 and lookup misses");
    for (int c = 0; c < 4; c++) begin
      m.stray_frame(c, 16'hffff, 0);
      m.stray_frame(c, 16'hffff, 37);
      m.stray_frame(c, 16'hffff, 0, 1'b0, 2);
      m.stray_frame(c, m.ctx_port_id[c], 0);
      m.stray_frame(c, m.ctx_port_id[c] ^ 16'h0200, 20);
      m.stray_frame(c, m.ctx_port_id[40 + c], 20, 1'b0, 1);
      void'(m.frame(c, c, m.ctx_expected[c], 28, 1'b1));
    end
    settle();
    map_port(1, 1, 1'b0);
    void'(m.frame(1, 1, 100, 28, 1'b1));
    settle();
    map_port(1, 1);

    // Length: above 4,096 bytes dropped, 4,096 kept
    $display("drops: fragments over 4,096 bytes");
    e = m.ctx_expected[1];
    void'(m.frame(1, 1, e, 100, 1'b0));
    void'(m.frame(1, 1, e + 1, 4100, 1'b1));
    settle();
    void'(m.frame(1, 1, e + 2, 4096, 1'b1));
    settle();
    void'(m.frame(1, 1, e + 3, 4097, 1'b1));
    void'(m.frame(1, 1, e + 4, 4200, 1'b0));
    void'(m.frame(1, 1, e + 5, 64, 1'b1));
    settle();


    // No free page on any channel: the egress stops, the buffers fill and each second frame is dropped
    $display("drops: no free page");
    egress_ready_percent = 0;
    for (int c = 0; c < 4; c++) begin
      e = m.ctx_expected[c];
      void'(m.frame(c, c, e, 3000, 1'b0));
      void'(m.frame(c, c, e + 1, 2000, 1'b1, 1'b0, 0, 1));
      void'(m.frame(c, c, e + 2, 300, 1'b1));
    end
    wait_ds_idle();
    idle(100);
    egress_ready_percent = 100;
    settle();

    // Cut by a new payload start, and a lone header word before one
    $display("drops: cut by ds_sof");
    e = m.ctx_expected[3];
    void'(m.frame(3, 3, e, 200, 1'b1, 1'b0, 0, 2, '0, 20));
    void'(m.frame(3, 3, e + 1, 90, 1'b0, 1'b1));
    void'(m.frame(3, 3, e + 2, 300, 1'b1, 1'b0, 0, 2, '0, 3));
    void'(m.frame(3, 3, e + 3, 50, 1'b1, 1'b1, 0, 3, '0, 1));
    void'(m.frame(3, 3, e + 3, 70, 1'b1, 1'b1));
    settle();

    // Short fragments right behind long ones on busy channels
    $display("drops: short fragments behind long ones");
    align_channels(m.line_rate());
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 4; c++) begin
        int x;
        x = 4 + c;
        void'(m.frame(c, x, m.ctx_expected[x] + 4 * k, 1400 + 8 * c + k, 1'b1));
        void'(m.frame(c, x, m.ctx_expected[x] + 4 * k + 1, k == 0 ? 1 : 8 * k, 1'b1));
        void'(m.frame(c, x, m.ctx_expected[x] + 4 * k + 2, 64, 1'b1));
        void'(m.frame(c, x, m.ctx_expected[x] + 4 * k + 3, 9, 1'b1));
      end
    end
    settle();
    check_channel_counters();
    check_top_counters();
  endtask

  // Print a channel's DS_STATUS, STATUS and downstream counters
  task automatic overload_report(int channel, string label);
    logic [31:0] ds_status;
    logic [31:0] status;
    logic [31:0] counts [10];
    apb_read(channel_register(channel, 16'h300), ds_status);
    apb_read(16'h0004, status);
    for (int k = 4; k <= 9; k++) apb_read(channel_register(channel, 16'h300 + k), counts[k]);
    $display("%s: %s: channel %0d DS_STATUS 0x%08h, STATUS 0x%08h, %0d frames hit, stored %0d, dropped %0d/%0d/%0d/%0d (length/no page/cut/queue full), lost %0d",
             test_name, label, channel, ds_status, status, m.overload_hits[channel], counts[4], counts[5], counts[6],
             counts[7], counts[8], counts[9]);
  endtask

  // Read a register until it holds a value under a mask or a number of cycles has passed
  task automatic wait_register(logic [15:0] address, logic [31:0] expected, int limit, output logic [31:0] value,
                               input logic [31:0] mask = '1);
    longint start;
    start = core_cycle;
    do apb_read(address, value);
    while ((value & mask) != (expected & mask) && core_cycle - start < limit);
  endtask

  task automatic wait_ds_status(int channel, logic [31:0] expected, logic [31:0] mask, int limit,
                                output logic [31:0] value);
    wait_register(channel_register(channel, 16'h300), expected, limit, value, mask);
  endtask

  // Wait until no beat has left at the egress for a number of cycles, or a limit has passed
  task automatic wait_egress_quiet(int quiet, int limit);
    longint start;
    start = core_cycle;
    while (core_cycle - (m.egress_last_cycle > start ? m.egress_last_cycle : start) < quiet && core_cycle - start < limit)
      @(posedge core_clk);
  endtask

  // After an overload of one channel: the channel drains, returns to its reset state once the
  // windows move on, stores the next frames, and every frame that hit was stored, dropped or lost,
  // each stored one leaving at the egress
  task automatic overload_end(int channel, int contexts [$], int next_seq [$]);
    logic [31:0] value;
    logic [31:0] counts [10];
    int dropped;

    // See the write queue empty and every descriptor credit back
    wait_egress_quiet(500, 10000);
    overload_report(channel, "after the overload");
    wait_ds_status(channel, 32'h00080000, 32'h000f3f00, 2000, value);
    if ((value & 32'h000f3f00) != 32'h00080000)
      fail($sformatf("channel %0d does not drain after the overload: DS_STATUS 0x%08h", channel, value));

    // Send five frames of each context, which take its window past any number parked behind a lost
    // one.  They may find no free page, since a parked fragment keeps its pages until then.
    align_channels(m.line_rate());
    foreach (contexts[k])
      for (int n = 0; n < 5; n++)
        void'(m.overload_frame(channel, contexts[k], next_seq[k] + n, m.rand_range(4, 8, 40), 1'b1));
    wait_ds_idle();
    wait_egress_quiet(300, 5000);
    overload_report(channel, "after five frames of each context");
    wait_ds_status(channel, 32'h00080040, '1, 2000, value);
    if (value != 32'h00080040)
      fail($sformatf("channel %0d: DS_STATUS 0x%08h once the windows moved on, expected 0x00080040", channel, value));

    // Send six more frames of each context with the channel idle, which the rules store
    foreach (contexts[k])
      for (int n = 5; n < 11; n++)
        void'(m.overload_frame(channel, contexts[k], next_seq[k] + n, m.rand_range(4, 8, 40), 1'b1, 1'b0, 1'b1));
    wait_ds_idle();
    drain_egress();
    overload_report(channel, "after six more frames of each context");

    // Check the channel's state and STATUS.urgent
    wait_ds_status(channel, 32'h00080040, '1, 2000, value);
    if (value != 32'h00080040)
      fail($sformatf("channel %0d: DS_STATUS 0x%08h after the frames that follow the overload, expected 0x00080040",
                     channel, value));
    apb_read(16'h0004, value);
    if (value[7:4] != 4'b0) fail($sformatf("STATUS 0x%08h: write-urgent still set once the channels are idle", value));
    foreach (contexts[k]) m.overload_finish(contexts[k]);

    // Add up the counters
    for (int k = 1; k <= 9; k++) apb_read(channel_register(channel, 16'h300 + k), counts[k]);
    if (counts[1] != 0 || counts[2] != 0 || counts[3] != 0)
      fail($sformatf("channel %0d: %0d corrected and %0d uncorrectable headers, %0d lookup misses, expected none",
                     channel, counts[1], counts[2], counts[3]));
    if (counts[5] != 0 || counts[7] != 0)
      fail($sformatf("channel %0d: %0d length and %0d cut drops, expected none", channel, counts[5], counts[7]));
    if (counts[4] != 32'(m.overload_left[channel]))
      fail($sformatf("channel %0d: FRAMES_STORED %0d, while %0d fragments left at the egress", channel, counts[4],
                     m.overload_left[channel]));
    dropped = int'(counts[5] + counts[6] + counts[7] + counts[8]);
    if (int'(counts[4]) + dropped + int'(counts[9]) != m.overload_hits[channel])
      fail($sformatf("channel %0d: %0d stored, %0d dropped and %0d lost for %0d frames that hit", channel, counts[4],
                     dropped, counts[9], m.overload_hits[channel]));
    $display("%s: channel %0d, %0d fragments left whole at the egress, %0d never left, %0d packets", test_name,
             channel, m.overload_left[channel], m.overload_passed[channel], m.egress_packets);

    // Check the idle channels and the top's counters
    for (int c = 0; c < 4; c++) begin
      if (c == channel || m.overload_hits[c] > 0) continue;
      for (int k = 1; k <= 9; k++) apb_check(channel_register(c, 16'h300 + k), 32'h0);
      apb_check(channel_register(c, 16'h300), 32'h00080040);
    end
    apb_check(16'h0018, 32'h0);
    apb_check(16'h0020, 32'(m.egress_packets));
    apb_check(16'h0024, 32'h0);
  endtask

  // Core reset alone, and the block brought up again
  task automatic restart_core();
    core_rst_n = 1'b0;
    m.core_reset();
    idle(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    start_block();
  endtask

  // A channel in overload drops or loses frames, and once the overload ends every fragment that it
  // stored leaves, and it stores frames again: with the egress blocked, and with the egress ready
  // under long fragments at the line rate.  +overload=blocked or +overload=ready runs one case.
  task automatic test_overload();
    string only;
    only = "";
    void'($value$plusargs("overload=%s", only));
    watchdog_cycles = 90000;
    start_block();
    if (only != "ready") overload_blocked();
    if (only == "") restart_core();
    if (only != "blocked") overload_ready();
    m.fail_context = "";
  endtask

  // 80 frames of 1 to 8 bytes at the line rate, each with LF, while egress_tready is low
  task automatic overload_blocked();
    int ctx;
    int seq;
    m.fail_context = "egress blocked: ";
    ctx = 8'he8;
    m.ctx_overload[ctx] = 1'b1;
    map_port(0, ctx);

    // Hold the egress and send the frames
    $display("overload: egress blocked, 80 frames of 1 to 8 bytes on channel 0 at the line rate");
    egress_ready_percent = 0;
    align_channels(m.line_rate());
    seq = m.rand_range(4, 0, 4095);
    for (int k = 0; k < 80; k++) void'(m.overload_frame(0, ctx, seq + k, m.rand_range(4, 1, 8), 1'b1, k == 0));
    wait_ds_idle();
    idle(200);
    overload_report(0, "egress blocked");

    // Release the egress for good
    egress_ready_percent = 100;
    overload_end(0, '{ctx}, '{seq + 80});
  endtask

  // 20 rounds of a fragment of 3,000 to 4,096 bytes of one context and 60 frames of 1 to 24 bytes of
  // another, LF at random, at the line rate with egress_tready high
  task automatic overload_ready();
    int long_ctx;
    int short_ctx;
    int long_seq;
    int short_seq;
    m.fail_context = "egress ready: ";
    long_ctx = 8'he9;
    short_ctx = 8'hea;
    m.ctx_overload[long_ctx] = 1'b1;
    m.ctx_overload[short_ctx] = 1'b1;
    map_port(0, long_ctx);
    map_port(0, short_ctx);

    // Queue the rounds
    $display("overload: egress ready, 20 rounds of a long fragment and 60 short frames on channel 0 at the line rate");
    egress_ready_percent = 100;
    align_channels(m.line_rate());
    long_seq = m.rand_range(4, 0, 4095);
    short_seq = m.rand_range(4, 0, 4095);
    for (int round = 0; round < 20; round++) begin
      void'(m.overload_frame(0, long_ctx, long_seq++, m.rand_range(4, 3000, 4096), 1'b1, round == 0));
      for (int k = 0; k < 60; k++)
        void'(m.overload_frame(0, short_ctx, short_seq++, m.rand_range(4, 1, 24), m.rand_percent(4, 50)));
    end

    // Follow the stream
    for (int k = 1; m.ds_pending() > 0; k++) begin
      idle(500);
      if (k % 10 == 0)
        $display("overload: cycle %0d, %0d words in, %0d packets out", core_cycle, m.ds_words_sent, m.egress_packets);
    end
    overload_report(0, "egress ready, stream sent");
    overload_end(0, '{long_ctx, short_ctx}, '{long_seq, short_seq});
  endtask

  // A load in which no context needs more than 4.87 Gb/s is carried whole at the line rate with
  // egress_tready high: channel 0 alone, channel 0 with channel 1 busy beside it, channel 0 with
  // its short frames spread over four contexts, and channels 0 and 1, then channels 0 to 2, each
  // with a load of its own, and channel 0 with more contexts waiting behind a long fragment than
  // the reorder engine has backlog slots; then one context bonded over channels 0 and 1, short
  // frames spread over 16 contexts on channel 0 and over six on each of channels 0 and 1, and
  // contexts that move from channel 0 to channel 1 once their parked releases have left.  Four
  // such channels at once are a known limit, not carried whole, so case four runs only when named.
  // +carried=NAME runs one case.
  task automatic test_carried();
    string names [10] = '{"one", "two", "contexts", "pair", "channels", "slots", "bonded", "spread", "spread_pair",
                          "moved"};
    string only;
    bit known;
    bit ran;
    only = "";
    void'($value$plusargs("carried=%s", only));
    known = only == "" || only == "four";
    foreach (names[k]) if (only == names[k]) known = 1'b1;
    if (!known) begin
      fail($sformatf("+carried=%s names no case, expected one, two, contexts, pair, channels, slots, bonded, spread, spread_pair, moved or four",
                     only));
      return;
    end
    start_block();
    ran = 1'b0;

    // Run the cases, each after a core reset
    foreach (names[k]) begin
      if (only != "" && only != names[k]) continue;
      if (ran) restart_core();
      carried_case(names[k]);
      ran = 1'b1;
    end
    if (only == "four") carried_case(only);
    m.fail_context = "";
  endtask

  // Counters of each channel once its stream is sent
  logic [31:0] carried_counts [4][10];

  // Rounds of a fragment of 2,000 to 2,400 bytes of one context, LF on every third, each followed by
  // 60 frames of 1 to 24 bytes, LF at random, of one or more other contexts drawn at random with
  // consecutive numbers in each:
  //   one          channel 0, 20 rounds, short frames of one context
  //   two          as one, and channel 1 carries 1,220 frames of 1 to 60 bytes of a third context
  //   contexts     as one, with the short frames spread over four contexts
  //   pair         channels 0 and 1, 12 rounds each, every context on its own channel
  //   channels     as pair, on channels 0, 1 and 2
  //   slots        channel 0, 20 rounds of a fragment of 1,400 to 1,600 bytes and 40 frames spread
  //                over 16 contexts, so that more than eight contexts wait behind the long fragment
  //   bonded       channels 0 and 1, 12 rounds each, whose long fragments of one length are one SDU
  //                of context 0xC0, number n without LF on channel 0 and n + 1 with LF on channel 1
  //                at the same time; the short frames, 0xC8 on channel 0 and 0xC9 on channel 1, have
  //                the same lengths on both
  //   spread       channel 0, 12 rounds, short frames spread over 16 contexts
  //   spread_pair  channels 0 and 1, 12 rounds each, short frames spread over six contexts on each
  //   moved        channel 0, 5 rounds, the first with short frames of four moved contexts and the
  //                others with four contexts of its own; channel 1 sends frames of 1 to 8 bytes of
  //                one moved context in each later round, from just after the end of its long
  //                fragment, and of a context of its own between them.  A moved context's bucket
  //                is free once its parked releases have left, so its frames on channel 1 must not
  //                wait in channel 0's backlog lane.
  //   four         as channels, on all four channels
  // Every frame hits in the map, and every channel runs at the line rate without bursts.  From
  // bonded on, every context of a case is mapped on every channel that the case uses.
  task automatic carried_case(string name);
    int channels [$];
    int long_ctx [4];
    int short_ctx [4][$];
    int moved_ctx [$];
    int rounds [4];
    int shorts [4];
    int short_bytes [4];
    int long_min [4] = '{2000, 2000, 2000, 2000};
    int long_max [4] = '{2400, 2400, 2400, 2400};
    int contexts [4][$];
    int mapped [$];
    bit map_all;
    bit bonded;
    int next_seq [256];
    int stream_hits [4];
    string title;
    longint start;
    m.fail_context = {"carried ", name, ": "};
    start = core_cycle;
    watchdog_cycles = core_cycle + 70000;
    map_all = 1'b0;
    bonded = 1'b0;

    // Choose the loads
    case (name)
      "one", "two": begin
        channels = '{0};
        long_ctx[0] = 8'h94;
        short_ctx[0] = '{8'h95};
        rounds[0] = 20;
        shorts[0] = 60;
        short_bytes[0] = 24;
        title = "20 rounds of a long fragment and 60 short frames on channel 0";
        if (name == "two") begin
          channels.push_back(1);
          long_ctx[1] = -1;
          short_ctx[1] = '{8'h96};
          rounds[1] = 1;
          shorts[1] = 1220;
          short_bytes[1] = 60;
          title = {title, " and 1,220 frames of 1 to 60 bytes on channel 1,"};
        end
      end
      "contexts": begin
        channels = '{0};
        long_ctx[0] = 8'h94;
        short_ctx[0] = '{8'ha0, 8'ha1, 8'ha2, 8'ha3};
        rounds[0] = 20;
        shorts[0] = 60;
        short_bytes[0] = 24;
        title = "20 rounds of a long fragment and 60 short frames of four contexts on channel 0";
      end
      "slots": begin
        channels = '{0};
        long_ctx[0] = 8'h94;
        for (int k = 0; k < 16; k++) short_ctx[0].push_back(8'hc0 + k);
        rounds[0] = 20;
        shorts[0] = 40;
        short_bytes[0] = 24;
        long_min[0] = 1400;
        long_max[0] = 1600;
        title = "20 rounds of a fragment of 1,400 to 1,600 bytes and 40 short frames of 16 contexts on channel 0";
      end
      "pair", "channels", "four": begin
        for (int c = 0; c < (name == "pair" ? 2 : name == "channels" ? 3 : 4); c++) begin
          channels.push_back(c);
          long_ctx[c] = 8'hb0 + c;
          short_ctx[c] = '{8'hb8 + c};
          rounds[c] = 12;
          shorts[c] = 60;
          short_bytes[c] = 24;
        end
        map_all = name == "four";
        title = {"12 rounds of a long fragment and 60 short frames on each of channels ",
                 name == "pair" ? "0 and 1" : name == "channels" ? "0, 1 and 2" : "0 to 3"};
      end
      "bonded": begin
        for (int c = 0; c < 2; c++) begin
          channels.push_back(c);
          long_ctx[c] = 8'hc0;
          short_ctx[c] = '{8'hc8 + c};
          rounds[c] = 12;
          shorts[c] = 60;
          short_bytes[c] = 24;
        end
        map_all = 1'b1;
        bonded = 1'b1;
        title = "12 rounds of a long fragment of context 0xC0 bonded over channels 0 and 1 and 60 short frames on each";
      end
      "spread", "spread_pair": begin
        for (int c = 0; c < (name == "spread" ? 1 : 2); c++) begin
          channels.push_back(c);
          long_ctx[c] = 8'hb0 + c;
          for (int k = 0; k < (name == "spread" ? 16 : 6); k++) short_ctx[c].push_back((c == 0 ? 8'hc0 : 8'hd0) + k);
          rounds[c] = 12;
          shorts[c] = 60;
          short_bytes[c] = 24;
        end
        map_all = 1'b1;
        title = name == "spread" ? "12 rounds of a long fragment and 60 short frames of 16 contexts on channel 0" :
                "12 rounds of a long fragment and 60 short frames of six contexts on each of channels 0 and 1";
      end
      "moved": begin
        channels = '{0, 1};
        long_ctx[0] = 8'hb0;
        for (int k = 0; k < 4; k++) short_ctx[0].push_back(8'hc0 + k);
        for (int k = 0; k < 4; k++) moved_ctx.push_back(8'he4 + k);
        rounds[0] = moved_ctx.size() + 1;
        shorts[0] = 60;
        short_bytes[0] = 24;
        long_ctx[1] = -1;
        short_ctx[1] = '{8'hb9};
        short_bytes[1] = 8;
        map_all = 1'b1;
        title = {"5 rounds of a long fragment and 60 short frames on channel 0, the first of four contexts that ",
                 "then come one a round on channel 1 in frames of 1 to 8 bytes"};
      end
    endcase

    // Map the contexts, each channel's long one first.  A bonded context belongs to its first
    // channel, which sends the frames that end the case, and a moved one to the last.
    foreach (channels[k]) begin
      int c;
      c = channels[k];
      if (long_ctx[c] >= 0 && !(bonded && k > 0)) contexts[c].push_back(long_ctx[c]);
      foreach (short_ctx[c][j]) contexts[c].push_back(short_ctx[c][j]);
      if (k == channels.size() - 1) foreach (moved_ctx[j]) contexts[c].push_back(moved_ctx[j]);
      foreach (contexts[c][j]) begin
        m.ctx_overload[contexts[c][j]] = 1'b1;
        if (map_all) mapped.push_back(contexts[c][j]);
        else map_port(c, contexts[c][j]);
      end
    end
    foreach (channels[k]) foreach (mapped[j]) map_port(channels[k], mapped[j]);

    // Queue the rounds of every channel
    $display("carried: case %s, %s at the line rate", name, title);
    egress_ready_percent = 100;
    align_channels(m.line_rate());
    if (bonded) begin
      int x;
      x = long_ctx[0];
      foreach (mapped[j]) next_seq[mapped[j]] = m.rand_range(4, 0, 4095);

      // Synchronize the bonded context with a short frame on channel 0 alone.  Each pair reaches the
      // partition in one cycle, and had the arbiter taken n + 1 first, the context would synchronize
      // on it and discard n as late.
      void'(m.overload_frame(channels[0], x, next_seq[x]++, m.rand_range(4, 1, short_bytes[0]), 1'b1, 1'b1));
      align_channels(m.line_rate());
      $display("carried: context 0x%02h synchronized on channel %0d at cycle %0d", x, channels[0], core_cycle);

      // Send each round's pair and short frames with one length list on every channel
      for (int round = 0; round < rounds[0]; round++) begin
        int length;
        int lengths [$];
        length = m.rand_range(4, long_min[0], long_max[0]);
        foreach (channels[k])
          void'(m.overload_frame(channels[k], x, next_seq[x]++, length, k == channels.size() - 1, round == 0));
        repeat (shorts[0]) lengths.push_back(m.rand_range(4, 1, short_bytes[0]));
        foreach (channels[k]) begin
          int y;
          y = short_ctx[channels[k]][0];
          foreach (lengths[j]) void'(m.overload_frame(channels[k], y, next_seq[y]++, lengths[j], m.rand_percent(4, 50)));
        end
      end
      foreach (channels[k]) stream_hits[channels[k]] = m.overload_hits[channels[k]];
    end else if (moved_ctx.size() > 0) begin
      int long_end [$];
      int round_end [$];
      int words;
      int y;
      foreach (mapped[j]) next_seq[mapped[j]] = m.rand_range(4, 0, 4095);

      // Send channel 0's rounds, the first with the moved contexts' short frames, and mark the word at
      // which each long fragment and each round ends
      words = 0;
      for (int round = 0; round < rounds[0]; round++) begin
        int length;
        length = m.rand_range(4, long_min[0], long_max[0]);
        void'(m.overload_frame(0, long_ctx[0], next_seq[long_ctx[0]]++, length, round % 3 == 1, round == 0));
        words += 2 + (length + 3) / 4;
        long_end.push_back(words);
        for (int k = 0; k < shorts[0]; k++) begin
          int x;
          x = round == 0 ? moved_ctx[m.rand_range(4, 0, moved_ctx.size() - 1)] :
                           short_ctx[0][m.rand_range(4, 0, short_ctx[0].size() - 1)];
          length = m.rand_range(4, 1, short_bytes[0]);
          void'(m.overload_frame(0, x, next_seq[x]++, length, m.rand_percent(4, 50)));
          words += 2 + (length + 3) / 4;
        end
        round_end.push_back(words);
      end

      // Send on channel 1, in each later round, one moved context's frames from 20 words after the
      // end of the long fragment, once channel 0's first short frames wait behind it, to the end of
      // the round, and its own context's frames between them.  The moved context brings more frames
      // than channel 0's lane has places or channel 1 has pages, so it must not join that lane once
      // its bucket is empty.
      y = short_ctx[1][0];
      words = 0;
      foreach (moved_ctx[k]) begin
        int x;
        x = moved_ctx[k];
        while (words < long_end[k + 1] + 20) begin
          int length;
          length = m.rand_range(4, 1, short_bytes[1]);
          void'(m.overload_frame(1, y, next_seq[y]++, length, m.rand_percent(4, 50), words == 0));
          words += 2 + (length + 3) / 4;
        end
        while (words < round_end[k + 1]) begin
          int length;
          length = m.rand_range(4, 1, short_bytes[1]);
          void'(m.overload_frame(1, x, next_seq[x]++, length, m.rand_percent(4, 50)));
          words += 2 + (length + 3) / 4;
        end
        $display("carried: context 0x%02h on channel 1 from word %0d to %0d, in channel 0's round %0d", x,
                 long_end[k + 1] + 20, words, k + 1);
      end
      foreach (channels[k]) stream_hits[channels[k]] = m.overload_hits[channels[k]];
    end else begin
      foreach (channels[k]) begin
        int c;
        bit first;
        c = channels[k];
        first = 1'b1;
        foreach (contexts[c][j]) next_seq[contexts[c][j]] = m.rand_range(4, 0, 4095);
        for (int round = 0; round < rounds[c]; round++) begin
          // Set LF on every third long fragment from the second on, so that the last one closes its SDU
          if (long_ctx[c] >= 0) begin
            void'(m.overload_frame(c, long_ctx[c], next_seq[long_ctx[c]]++, m.rand_range(4, long_min[c], long_max[c]),
                                   round % 3 == 1, first));
            first = 1'b0;
          end
          for (int k = 0; k < shorts[c]; k++) begin
            int x;
            x = short_ctx[c][0];
            if (short_ctx[c].size() > 1) x = short_ctx[c][m.rand_range(4, 0, short_ctx[c].size() - 1)];
            void'(m.overload_frame(c, x, next_seq[x]++, m.rand_range(4, 1, short_bytes[c]), m.rand_percent(4, 50),
                                   first));
            first = 1'b0;
          end
        end
        stream_hits[c] = m.overload_hits[c];
      end
    end

    // Follow the stream
    for (int k = 1; m.ds_pending() > 0; k++) begin
      idle(500);
      if (k % 10 == 0)
        $display("carried: cycle %0d, %0d words in, %0d packets out", core_cycle, m.ds_words_sent, m.egress_packets);
    end

    // Read the counters once the egress is quiet
    wait_egress_quiet(500, 10000);
    foreach (channels[k]) begin
      overload_report(channels[k], {"case ", name, ", stream sent"});
      for (int j = 1; j <= 9; j++) apb_read(channel_register(channels[k], 16'h300 + j), carried_counts[channels[k]][j]);
    end

    // Drain each channel and match every fragment at the egress
    foreach (channels[k]) begin
      int c;
      int numbers [$];
      c = channels[k];
      foreach (contexts[c][j]) numbers.push_back(next_seq[contexts[c][j]]);
      overload_end(c, contexts[c], numbers);
    end

    // Judge each channel, leaving a bonded context's marked packets out, since a drop on any of its
    // channels marks them
    foreach (channels[k]) begin
      int c;
      int owned [$];
      c = channels[k];
      foreach (contexts[c][j]) if (!(bonded && contexts[c][j] == long_ctx[c])) owned.push_back(contexts[c][j]);
      carried_verdict(c, stream_hits[c], owned);
    end

    // Judge the bonded context
    if (bonded) begin
      $display("carried: context 0x%02h over channels %0d and %0d, %0d packets with tuser[0], expected 1", long_ctx[0],
               channels[0], channels[1], m.overload_marked[long_ctx[0]]);
      if (m.overload_marked[long_ctx[0]] != 1)
        fail($sformatf("context 0x%02h over channels %0d and %0d: %0d packets with tuser[0], expected 1", long_ctx[0],
                       channels[0], channels[1], m.overload_marked[long_ctx[0]]));
    end
    $display("carried: case %s ended after %0d cycles", name, core_cycle - start);
  endtask

  // Fail a channel that did not store its whole stream or whose fragments did not all leave at the
  // egress.  Only the first SDU of each context may end with tuser[0], the one that synchronizes it.
  task automatic carried_verdict(int channel, int sent, int contexts [$]);
    int marked;
    bit whole;
    marked = 0;
    foreach (contexts[k]) marked += m.overload_marked[contexts[k]];
    whole = carried_counts[channel][4] == 32'(sent) && m.overload_left[channel] == m.overload_hits[channel] &&
            marked == contexts.size();
    for (int k = 5; k <= 9; k++) if (carried_counts[channel][k] != 0) whole = 1'b0;
    $display("carried: channel %0d, %0d frames sent, %0d stored, dropped %0d/%0d/%0d/%0d (length/no page/cut/queue full), %0d lost, %0d of %0d fragments left whole at the egress, %0d packets with tuser[0], expected %0d",
             channel, sent, carried_counts[channel][4], carried_counts[channel][5], carried_counts[channel][6],
             carried_counts[channel][7], carried_counts[channel][8], carried_counts[channel][9], m.overload_left[channel],
             m.overload_hits[channel], marked, contexts.size());
    if (!whole)
      fail($sformatf("channel %0d stored %0d of %0d frames, dropped %0d/%0d/%0d/%0d (length/no page/cut/queue full), lost %0d descriptors, %0d of %0d fragments left whole at the egress, %0d packets with tuser[0], expected %0d",
                     channel, carried_counts[channel][4], sent, carried_counts[channel][5], carried_counts[channel][6],
                     carried_counts[channel][7], carried_counts[channel][8], carried_counts[channel][9],
                     m.overload_left[channel], m.overload_hits[channel], marked, contexts.size()));
  endtask

  function automatic logic [13:0] alloc_of(int channel, int queue);
    return 14'(16'h0100 * channel + 16'h0011 * queue + 14'h0234);
  endfunction

  // T-CONT queues, BWmap walk and upstream bursts
  task automatic test_upstream();
    int lengths [8] = '{1, 15, 16, 17, 40, 48, 33, 32};
    int us_test_ready;
    us_test_ready = 60;
    void'($value$plusargs("ready=%d", us_test_ready));
    start_block();

    // Configure four T-CONTs a channel, one sharing an Alloc-ID and one disabled
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < 4; q++) tcont_setup(c, q, alloc_of(c, q), 16'(16'h1000 * c + 16'h0101 * q + 16'h0042));
      tcont_setup(c, 5, alloc_of(c, 1), 16'hbeef);
      tcont_setup(c, 6, alloc_of(c, 6), 16'h7777, 1'b0);
      tcont_setup(c, m.us_tconts - 1, alloc_of(c, 7), 16'h0ffe);
    end

    // A burst over an empty map sends nothing
    $display("upstream: empty map");
    for (int c = 0; c < 4; c++) us_burst_start(c);
    us_wait();

    // Fill the queues while no burst runs, then serve a full map
    $display("upstream: static queues, one full map");
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) void'(m.send_sdu_if_room(c, k % 4, lengths[(k + c) % 8]));
      m.send_sdu(c, m.us_tconts - 1, 20);
    end
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) begin
      bwmap_write(c, 0, alloc_of(c, 0), 40);
      bwmap_write(c, 1, 14'h1234, 10);
      bwmap_write(c, 2, alloc_of(c, 1), 0);
      bwmap_write(c, 3, alloc_of(c, 1), 7);
      bwmap_write(c, 4, alloc_of(c, 2), 1);
      bwmap_write(c, 5, alloc_of(c, 2), 2);
      bwmap_write(c, 6, alloc_of(c, 3), 30);
      bwmap_write(c, 7, alloc_of(c, 1), 12);
      bwmap_write(c, 8, alloc_of(c, 6), 9);
      bwmap_write(c, 9, alloc_of(c, 2), 19);
      bwmap_write(c, 10, alloc_of(c, 7), 3 + c);
      bwmap_write(c, 11, 14'h3fff, 0);
      bwmap_write(c, 12, alloc_of(c, 0), 50);
    end
    for (int c = 0; c < 4; c++) us_burst_start(c, c == 0 ? 100 : us_test_ready);
    us_wait();
    for (int c = 0; c < 4; c++) us_burst_start(c, 80);
    idle(30);
    us_start_next[0] = 1'b1;
    idle(1);
    us_start_next[0] = 1'b0;
    us_wait();
    for (int c = 0; c < 4; c++) check_queues(c);

    // A shorter map ends at its marker, and entries after it are not served
    $display("upstream: shorter map");
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 6; k++) void'(m.send_sdu_if_room(c, k % 3, 10 + 13 * k));
      bwmap_write(c, 2, 14'h3fff, 0);
    end
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) us_burst_start(c, 70);
    us_wait();
    for (int c = 0; c < 4; c++) begin
      bwmap_write(c, 0, alloc_of(c, 2), 64);
      bwmap_write(c, 1, alloc_of(c, 1), 64);
      bwmap_write(c, 2, alloc_of(c, 0), 64);
      bwmap_write(c, 3, 14'h3fff, 0);
    end
    for (int c = 0; c < 4; c++) us_burst_start(c);
    us_wait();
    for (int c = 0; c < 4; c++) check_queues(c);

    // SDUs much longer than a queue pass whole in pieces, sent only against credits.  The SDUs and the
    // bursts allowed for them scale with the places, 1,500 bytes and 40 bursts at 12 places, since
    // the ingress sends in order and a beat without a credit holds up the beats behind it.
    $display("upstream: %0d-byte SDUs through queues of %0d chunks", 125 * m.us_places, m.us_places);
    for (int c = 0; c < 4; c++) begin
      bwmap_write(c, 0, alloc_of(c, 3), 48 + 16 * c);
      bwmap_write(c, 1, alloc_of(c, 0), 5);
      bwmap_write(c, 2, 14'h3fff, 0);
    end
    for (int c = 0; c < 4; c++) m.send_sdu(c, 3, 125 * m.us_places);
    for (int c = 0; c < 4; c++) m.send_sdu(c, 0, 70);
    for (int round = 0; round < 480 / m.us_places && (m.ingress_queue.size() > 0 || m.tc_fill(0, 3) + m.tc_fill(1, 3) +
         m.tc_fill(2, 3) + m.tc_fill(3, 3) > 0); round++) begin
      for (int c = 0; c < 4; c++) us_burst_start(c, 90);
      us_wait();
      idle(m.rand_range(2, 0, 20));
    end
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) us_burst_start(c);
    us_wait();
    for (int c = 0; c < 4; c++) check_queues(c);

    // Frames whose sizes the rules fix: an SDU that fills its entry exactly ends with LF, the
    // newest chunk of an unfinished SDU in a full queue waits, and one-chunk SDUs follow each other.
    // Queues 4 to 6 have held nothing so far, so they are set up again for this.  Queue 6 takes as
    // many one-chunk SDUs as it has places, up to five.
    $display("upstream: frames of exact sizes");
    begin
      int short_lengths [5] = '{5, 9, 12, 16, 3};
      int short_count;
      int exact [$];
      beat_t held [$];
      short_count = m.us_places < 5 ? m.us_places : 5;
      exact = '{40, 16 * (m.us_places - 1)};

      // Expect the waiting chunk in the same entry only above 3 places.  At 3, the first frame's two
      // chunks are still held when the next frame is planned, so the entry turns to fill.
      if (m.us_places > 3) exact.push_back(16);
      for (int k = 0; k < short_count; k++) exact.push_back(short_lengths[k]);
      for (int c = 0; c < 4; c++) begin
        tcont_setup(c, 4, alloc_of(c, 8), 16'(16'h8a51 + 16'h0100 * c));
        tcont_setup(c, 5, alloc_of(c, 9), 16'(16'hf0c3 - 16'h0101 * c));
        tcont_setup(c, 6, alloc_of(c, 10), 16'(16'h6d2c + 16'h0010 * c));
        m.send_sdu(c, 4, 40);
        m.send_sdu(c, 5, 16 * (m.us_places + 1));
        held.push_back(m.ingress_queue[m.ingress_queue.size() - 1]);
        m.ingress_queue.delete(m.ingress_queue.size() - 1);
        for (int k = 0; k < short_count; k++) m.send_sdu(c, 6, short_lengths[k]);
        bwmap_write(c, 0, alloc_of(c, 8), 12);
        bwmap_write(c, 1, alloc_of(c, 9), 16'(4 * m.us_places + 6));
        bwmap_write(c, 2, alloc_of(c, 10), 36);
        bwmap_write(c, 3, 14'h3fff, 0);
        foreach (exact[k]) us_exact_pli[c].push_back(exact[k]);
      end
      wait_ingress_idle();
      for (int c = 0; c < 4; c++) us_burst_start(c);
      us_wait();
      for (int c = 0; c < 4; c++) begin
        if (us_exact_pli[c].size() > 0)
          fail($sformatf("channel %0d: %0d frames of exact size never sent", c, us_exact_pli[c].size()));
        us_exact_pli[c].delete();
      end

      // Let the held beats end their SDUs, and send them
      foreach (held[k]) m.ingress_queue.push_back(held[k]);
      wait_ingress_idle();
      for (int c = 0; c < 4; c++) us_burst_start(c);
      us_wait();
    end

    // Short SDUs at the full word rate
    // A frame of 16 bytes, or of 24 in two chunks, has at most 8 words left to issue from its first
    // header word, so the next frame is planned from there. The floor applies at 12 places only.
    $display("upstream: short SDUs at the full word rate");
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < m.us_places; k++) m.send_sdu(c, 4, 16);
      for (int k = 0; k < m.us_places / 2; k++) m.send_sdu(c, 5, 24);
      bwmap_write(c, 0, alloc_of(c, 8), 16'(6 * m.us_places));
      bwmap_write(c, 1, alloc_of(c, 9), 16'(8 * (m.us_places / 2)));
      bwmap_write(c, 2, 14'h3fff, 0);
      us_min_rate[c] = m.us_places >= 12 ? 0.6 : 0.0;
    end
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) us_burst_start(c);
    us_wait();
    for (int c = 0; c < 4; c++) us_min_rate[c] = 0.0;
    for (int c = 0; c < 4; c++) begin
      check_queues(c, 4, 6);
      $display("upstream: channel %0d sent %0d words, %0d frames and %0d idle frames", c, us_words[c], us_frames[c],
               us_idle_frames[c]);
    end
  endtask

  // Ingress drops, a full T-CONT queue beside busy ones, and credits
  task automatic test_ingress();
    beat_t held;
    int last_index;
    start_block();
    apb_write(16'h0010, 32'hf);
    for (int c = 0; c < 4; c++)
      for (int q = 0; q < 3; q++) tcont_setup(c, q, alloc_of(c, q), 16'(16'h2000 + 16'h0100 * c + q));

    // Beats that the ingress drops, and beats with holes or short that it passes as they are.  Queue 31
    // exists at 32 T-CONTs, so that its beat is then stored.
    $display("ingress: dropped, holed and short beats");
    if (m.us_tconts < 32) m.send_bad_beat({2'd1, 5'(m.us_tconts)}, 16'hffff, 1'b1);
    m.send_bad_beat({2'd2, 5'd31}, 16'h00ff, 1'b1);
    m.send_bad_beat({2'd1, 5'd1}, 16'h0000, 1'b1);
    m.send_bad_beat({2'd1, 5'd1}, 16'h00f0, 1'b1);
    m.send_bad_beat({2'd1, 5'd1}, 16'h7fff, 1'b0);
    m.send_sdu(2, 1, 48);
    m.spoil_beat(m.ingress_queue.size() - 2, 16'h0fff);
    m.send_sdu(3, 2, 40);
    m.spoil_beat(m.ingress_queue.size() - 3, 16'h8001);
    wait_ingress_idle();
    apb_check(16'h0024, 32'(m.us_tconts < 32 ? 3 : 1));
    apb_check(16'h000c, 32'h8, 32'h8);
    if (apb_irq !== 1'b1) fail("apb_irq is low with IRQ_STATUS.ingress_drop enabled and set");
    apb_write(16'h000c, 32'h8);
    repeat (4) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail("apb_irq still high 4 cycles after IRQ_STATUS was cleared");
    apb_check(16'h000c, 32'h0, 32'h8);

    // Send the chunks held so far where the queues have fewer than 12 places, so that the beats of the
    // next step to queues 1 and 2 find room
    if (m.us_places < 12) begin
      for (int c = 0; c < 4; c++) begin
        for (int q = 0; q < 3; q++) bwmap_write(c, q, alloc_of(c, q), 40);
        bwmap_write(c, 3, 14'h3fff, 0);
        us_burst_start(c);
      end
      us_wait();
      idle(us_late_slack);
      for (int c = 0; c < 4; c++) check_queues(c);
    end

    // Overfill one queue while the other channels take beats at full speed: the queue takes its
    // places and drops five beats
    $display("ingress: a full T-CONT queue with traffic to other channels");
    ingress_ready_limit = 5;
    m.send_sdu(0, 0, 16 * (m.us_places + 6), 1'b0);
    last_index = m.ingress_queue.size() - 1;
    held = m.ingress_queue[last_index];
    m.ingress_queue.delete(last_index);
    for (int k = 0; k < 9; k++) m.send_sdu(1 + k % 3, k / 3, 16 + 4 * k);
    m.send_sdu(0, 2, 36);
    wait_ingress_idle();
    apb_check(channel_register(0, 16'h202), 32'h00010000 | 32'(m.us_places));
    apb_check(channel_register(0, 16'h20a), 32'h00000003);
    apb_check(channel_register(0, 16'h203), 32'd5);
    m.ingress_queue.push_back(held);
    m.send_sdu(0, 0, 20, 1'b0);
    m.send_sdu(0, 1, 30);
    wait_ingress_idle();
    apb_check(channel_register(0, 16'h202), 32'(m.us_places));
    apb_check(channel_register(0, 16'h203), 32'd8);

    // Write the registers of queues that do not exist, whose low bits select queue 0, and see queue 0 unchanged
    for (int q = m.us_tconts; q < 32; q += m.us_tconts) begin
      apb_write(channel_register(0, 16'h203 + 4 * q), 32'h0, 1'b1);
      apb_write(channel_register(0, 16'h200 + 4 * q), 32'h80000000, 1'b1);
    end
    apb_check(channel_register(0, 16'h203), 32'd8);
    apb_check(channel_register(0, 16'h200), {1'b1, 17'b0, alloc_of(0, 0)});
    apb_write(channel_register(0, 16'h203), 32'h0);
    m.tc_drops[0][0] = 0;
    for (int c = 0; c < 4; c++) check_queues(c);

    // Send everything, the shortened SDU ending with LF set
    $display("ingress: drain the queues");
    for (int c = 0; c < 4; c++) begin
      bwmap_write(c, 0, alloc_of(c, 0), 40);
      bwmap_write(c, 1, alloc_of(c, 1), 30);
      bwmap_write(c, 2, alloc_of(c, 2), 30);
      bwmap_write(c, 3, 14'h3fff, 0);
      us_burst_start(c);
    end
    us_wait();
    for (int c = 0; c < 4; c++) check_queues(c);

    // Ingress beats alongside downstream traffic and bursts
    $display("ingress: beats with bursts running");
    for (int k = 0; k < 24; k++) m.send_sdu(k % 4, k % 3, 1 + 11 * k);
    for (int round = 1; round <= 480 / m.us_places && (m.ingress_queue.size() > 0 || ingress_tvalid); round++) begin
      for (int c = 0; c < 4; c++) us_burst_start(c, 100);
      us_wait();
      $display("ingress: burst round %0d, %0d beats still to send", round, m.ingress_queue.size());
    end
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) us_burst_start(c);
    us_wait();
    for (int c = 0; c < 4; c++) check_queues(c);
    apb_check(16'h0024, 32'(m.ingress_drops_expected));
    test_ingress_queue_range();
  endtask

  // Beats for every queue number from TCONT_COUNT to 31 on every channel, each followed by a good
  // beat for the queue that its low bits select
  task automatic test_ingress_queue_range();
    int drops_before;
    int credits_before [4];
    int bad_beats;
    $display("ingress: beats for queues %0d to 31 on every channel", m.us_tconts);
    for (int c = 0; c < 4; c++)
      for (int q = 3; q < m.us_tconts; q++) tcont_setup(c, q, alloc_of(c, q), 16'(16'h2000 + 16'h0100 * c + q));
    apb_check(16'h0024, 32'(m.ingress_drops_expected));
    drops_before = m.ingress_drops_expected;
    foreach (credits_before[c]) credits_before[c] = m.credits_seen[c];
    bad_beats = 0;
    for (int q = m.us_tconts; q < 32; q++) begin
      for (int c = 0; c < 4; c++) begin
        int k;
        k = q + c;
        m.send_bad_beat({2'(c), 5'(q)}, k % 3 == 0 ? 16'hffff : (k % 3 == 1 ? 16'h0fff : 16'h0001), 1'(k % 2));
        bad_beats++;
        m.send_sdu(c, q % m.us_tconts, 1 + (7 * q + 3 * c) % 16);
      end
    end
    wait_ingress_idle();

    // Check that every beat above the last queue is counted at the ingress, and that no partition
    // takes it or returns a credit for it
    if (m.ingress_drops_expected - drops_before != bad_beats)
      fail($sformatf("bench: %0d ingress drops expected for %0d beats", m.ingress_drops_expected - drops_before, bad_beats));
    apb_check(16'h0024, 32'(drops_before + bad_beats));
    for (int c = 0; c < 4; c++) begin
      if (m.credits_seen[c] != credits_before[c])
        fail($sformatf("channel %0d returned %0d credits while its queues only took beats", c,
                       m.credits_seen[c] - credits_before[c]));
      check_queues(c);
    end

    // Give every queue an SDU of its own, so that each T-CONT's entry carries data
    for (int c = 0; c < 4; c++)
      for (int q = 0; q < m.us_tconts; q++) m.send_sdu(c, q, 1 + (5 * q + 3 * c) % 24);
    wait_ingress_idle();

    // Send every queue's chunks, whose bytes must be exactly the good beats'
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < m.us_tconts; q++) bwmap_write(c, q, alloc_of(c, q), 24);
      bwmap_write(c, m.us_tconts, 14'h3fff, 0);
    end
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 4; c++) us_burst_start(c, 90);
      us_wait();
    end
    idle(us_late_slack);
    check_queues_empty("four bursts");
  endtask

  // Check that every queue of every channel is empty after bursts
  task automatic check_queues_empty(string after);
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < m.us_tconts; q++)
        if (m.tc_fill(c, q) > 0) fail($sformatf("channel %0d queue %0d: %0d chunks left after %s", c, q, m.tc_fill(c, q), after));
      check_queues(c);
    end
  endtask

  // The top's T-CONT count in every partition: US_INFO, the registers of every T-CONT, and a beat to
  // every queue, taken against its credit and carried to a burst
  task automatic test_tconts();
    logic [31:0] info;
    start_block();
    info = {20'h0, 4'(TCONT_PLACES), 2'b0, 6'(TCONT_COUNT)};
    $display("tconts: %0d T-CONTs of %0d places, US_INFO 0x%08h", TCONT_COUNT, TCONT_PLACES, info);

    // Read US_INFO, set up every T-CONT and read its registers back
    for (int c = 0; c < 4; c++) begin
      apb_check(channel_register(c, 16'h280), info);
      for (int q = 0; q < m.us_tconts; q++) begin
        tcont_setup(c, q, alloc_of(c, q), 16'(16'h5000 + 16'h0100 * c + q));
        apb_check(channel_register(c, 16'h200 + 4 * q), {1'b1, 17'b0, alloc_of(c, q)});
        apb_check(channel_register(c, 16'h201 + 4 * q), 32'(16'h5000 + 16'h0100 * c + q));
      end
    end

    // Send one beat to every queue, then see every chunk held and its credit spent
    $display("tconts: a beat to each of the %0d queues of every channel", m.us_tconts);
    for (int c = 0; c < 4; c++)
      for (int q = 0; q < m.us_tconts; q++) m.send_sdu(c, q, 1 + (3 * q + c) % 16);
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) check_queues(c);

    // Give each T-CONT an entry, send a burst on every channel, and see every queue empty
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < m.us_tconts; q++) bwmap_write(c, q, alloc_of(c, q), 8);
      bwmap_write(c, m.us_tconts, 14'h3fff, 0);
      us_burst_start(c);
    end
    us_wait();
    idle(us_late_slack);
    check_queues_empty("the burst");
    $display("tconts: %0d words and %0d frames sent on channel 0", us_words[0], us_frames[0]);
  endtask

  // Write-urgent, half beats, a late egress and four 3,000-byte streams ending together
  task automatic test_latency();
    logic [3:0] urgent_seen;
    logic [31:0] status;
    start_block();
    sync_contexts(8, 8);

    // Long reads while the same buffer is written at full speed
    $display("latency: write-urgent under long reads");
    align_channels(1.0);
    m.ds_rate[2] = 0.0;
    m.ds_rate[3] = 0.0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        void'(m.frame(c, 8 + c, m.ctx_expected[8 + c] + k, 1800 + 8 * k + c, 1'b1));
        void'(m.frame(c, 10 + c, m.ctx_expected[10 + c] + k, 1000 + 4 * k, 1'b1));
      end
    end
    urgent_seen = 0;
    while (m.ds_pending() > 0) begin
      apb_read(16'h0004, status);
      urgent_seen |= status[7:4];
    end
    $display("latency: STATUS showed write-urgent on channels %b", urgent_seen);
    if (urgent_seen[1:0] == 2'b00) fail("write-urgent was never seen in STATUS during long reads under full write load");
    settle();

    // The egress stops for a while, then resumes without loss
    $display("latency: egress held low");
    align_channels(m.line_rate());
    egress_ready_percent = 0;
    for (int k = 0; k < 6; k++)
      for (int c = 0; c < 4; c++) void'(m.frame(c, 12 + c, m.ctx_expected[12 + c] + k, 100 + 13 * k, 1'b1));
    wait_ds_idle();
    idle(200);
    egress_ready_percent = 50;
    wait_ds_idle();
    settle();
    egress_ready_percent = 100;

    // Bonded SDUs across all channels under random back-pressure
    $display("latency: bonded SDUs with back-pressure");
    egress_ready_percent = 70;
    align_channels(m.line_rate());
    for (int k = 0; k < 8; k++)
      for (int c = 0; c < 4; c++) void'(m.piece(c, 8 + k % 4, c + 4 * (k / 4), 8, 200 + 3 * k + 5 * c));
    settle();
    egress_ready_percent = 100;

    // One-word frames on every channel at the full word rate bring more descriptors than the
    // window takes, so that the descriptor FIFOs fill
    $display("latency: one-word frames at the full word rate");
    egress_ready_percent = 50;
    align_channels(1.0);
    for (int k = 0; k < 24; k++)
      for (int c = 0; c < 4; c++) void'(m.frame(c, 12 + c, m.ctx_expected[12 + c] + k, 1 + (k + c) % 4, 1'b1));
    settle();
    egress_ready_percent = 100;

    // Four contexts on four channels, back-to-back 3,000-byte frames ending together
    $display("latency: four 3,000-byte streams ending together");
    align_channels(m.line_rate());
    for (int k = 0; k < 3; k++)
      for (int c = 0; c < 4; c++) void'(m.frame(c, 12 + c, m.ctx_expected[12 + c] + k, 3000, 1'b1));
    settle();
    check_channel_counters();
  endtask

  // ALLOC and PORT values that the apb test gives each T-CONT
  function automatic logic [31:0] tcont_alloc_value(int c, int q);
    return {1'(q % 2), 17'b0, 14'(16'h0400 * c + 16'h0135 * q + 16'h0021)};
  endfunction

  function automatic logic [31:0] tcont_port_value(int c, int q);
    return {16'b0, 16'(16'h3000 * c + 16'h0a17 * q + 16'h0109)};
  endfunction

  // Register reset values, access rules and errors
  task automatic test_apb();
    int waits_max;
    start_block();

    // Reset values
    $display("apb: reset values");
    apb_check(16'h0000, 32'h504f4e01);
    apb_check(16'h0002, 32'h504f4e01);
    apb_check(16'h0004, 32'h0);
    apb_check(16'h0008, 32'h400);
    for (int a = 16'h000c; a <= 16'h0024; a += 4) apb_check(16'(a), 32'h0);

    // Read IRQ_STATUS again a few times, at other phases of the core clock
    repeat (4) apb_check(16'h000c, 32'h0);
    for (int c = 0; c < 4; c++) begin
      apb_check(channel_register(c, 16'h300), 32'h00080040);
      for (int o = 16'h301; o <= 16'h309; o++) apb_check(channel_register(c, o), 32'h0);
      apb_check(channel_register(c, 16'h280), {20'h0, 4'(m.us_places), 2'b0, 6'(m.us_tconts)});
      foreach (m.ctx_port_id[x]) if (x % 37 == c) apb_check(channel_register(c, int'(m.ctx_port_id[x][8:0])), 32'h0);
      apb_check(channel_register(c, 0), 32'h0);
      apb_check(channel_register(c, 16'h1ff), 32'h0);
    end
    for (int o = 16'h200; o < 16'h200 + 4 * m.us_tconts; o++) apb_check(channel_register(o % 4, o), 32'h0);
    if (m.us_tconts != TCONT_COUNT || m.us_places != TCONT_PLACES)
      fail($sformatf("US_INFO gives %0d T-CONTs and %0d places, the design is built with %0d, which has %0d places",
                     m.us_tconts, m.us_places, TCONT_COUNT, TCONT_PLACES));

    // Read and write every writable field
    $display("apb: register access");
    apb_write(16'h0008, 32'hffff1234);
    apb_check(16'h0008, 32'h00001234);
    apb_write(16'h0010, 32'hffffffff);
    apb_check(16'h0010, 32'h0000000f);
    apb_write(16'h0010, 32'h0);
    apb_write(16'h0000, 32'h0);
    apb_check(16'h0000, 32'h504f4e01);
    apb_write(16'h0004, 32'hffffffff);
    apb_check(16'h0004, 32'h0);
    for (int c = 0; c < 4; c++) begin
      int q;
      q = c == 3 ? m.us_tconts - 1 : c * (m.us_tconts / 4 + 1);
      apb_write(channel_register(c, 16'h155 + c), 32'hffffffff);
      apb_check(channel_register(c, 16'h155 + c), 32'h0000ffff);
      apb_write(channel_register(c, 16'h155 + c), 32'h00005a3c);
      apb_check(channel_register(c, 16'h155 + c), 32'h00005a3c);
      apb_write(channel_register(c, 16'h155 + c), 32'h0);
      apb_write(channel_register(c, 16'h200 + 4 * q), 32'hffffffff);
      apb_check(channel_register(c, 16'h200 + 4 * q), 32'h80003fff);
      apb_write(channel_register(c, 16'h201 + 4 * q), 32'hffffffff);
      apb_check(channel_register(c, 16'h201 + 4 * q), 32'h0000ffff);
      apb_write(channel_register(c, 16'h200 + 4 * q), 32'h0);
      apb_write(channel_register(c, 16'h201 + 4 * q), 32'h0);
      apb_write(channel_register(c, 16'h202 + 4 * q), 32'hffffffff);
      apb_write(channel_register(c, 16'h203 + 4 * q), 32'hffffffff);
      apb_write(channel_register(c, 16'h280), 32'hffffffff);
      apb_write(channel_register(c, 16'h300), 32'hffffffff);
      apb_check(channel_register(c, 16'h202 + 4 * q), 32'h0);
      apb_check(channel_register(c, 16'h203 + 4 * q), 32'h0);
      apb_check(channel_register(c, 16'h300), 32'h00080040);
      for (int o = 16'h301; o <= 16'h309; o++) apb_write(channel_register(c, o), 32'hffffffff);
    end

    // Give every T-CONT its own ALLOC and PORT value, write a Port-ID map entry whose offset ends
    // like each of them, then read them all back, so that a register that also loads on another
    // register's write, or while a write is held, shows the other value
    $display("apb: every T-CONT keeps its own configuration");
    for (int pass = 0; pass < 3; pass++) begin
      for (int c = 0; c < 4; c++) begin
        for (int q = 0; q < m.us_tconts; q++) begin
          logic [31:0] alloc;
          logic [31:0] port;
          alloc = tcont_alloc_value(c, q);
          port = tcont_port_value(c, q);
          if (pass == 0) begin
            apb_write(channel_register(c, 16'h200 + 4 * q), alloc);
            apb_write(channel_register(c, 16'h201 + 4 * q), port);
          end else if (pass == 1) begin
            apb_write(channel_register(c, q % 2 == 1 ? 16'h100 + 4 * q : 16'h001 + 4 * q), 32'h0);
            for (int above = q + m.us_tconts; above < 32; above += m.us_tconts) begin
              apb_write(channel_register(c, 16'h200 + 4 * above), ~alloc, 1'b1);
              apb_write(channel_register(c, 16'h201 + 4 * above), ~port, 1'b1);
            end
          end else begin
            apb_check(channel_register(c, 16'h200 + 4 * q), alloc);
            apb_check(channel_register(c, 16'h201 + 4 * q), port);
          end
        end
      end
    end

    // Access the registers of T-CONTs from TCONT_COUNT to 31, which answer every read and write with
    // an error: each of them on one channel, and the first, 15, 16 and 31 on every channel.  Then
    // read back the T-CONTs that exist.
    $display("apb: registers of T-CONTs %0d to 31", m.us_tconts);
    for (int c = 0; c < 4; c++) begin
      for (int q = m.us_tconts; q < 32; q++) begin
        if (q % 4 == c || q == m.us_tconts || q == 15 || q == 16 || q == 31) begin
          for (int field = 0; field < 4; field++) begin
            apb(1'b0, channel_register(c, 16'h200 + 4 * q + field), '0, 1, 1'b1, '0, '0);
            apb(1'b1, channel_register(c, 16'h200 + 4 * q + field), 32'hffffffff, 1, 1'b1, '0, '0);
          end
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < m.us_tconts; q++) begin
        apb_check(channel_register(c, 16'h200 + 4 * q), tcont_alloc_value(c, q));
        apb_check(channel_register(c, 16'h201 + 4 * q), tcont_port_value(c, q));
      end
    end

    // Errors at the slave, without wait states
    $display("apb: errors");
    waits_max = 0;
    foreach (m.rng[k]) begin
      logic [15:0] address;
      address = 16'h5000 + 16'(m.rand_range(2, 0, 16'hafff));
      apb(1'b0, address, '0, 1, 1'b1, '0, '0);
      if (apb_res_waits > 4) fail($sformatf("read error at 0x%04h after %0d wait states", address, apb_res_waits));
      apb(1'b1, address, 32'h1, 1, 1'b1, '0, '0);
      if (apb_res_waits > 4) fail($sformatf("error at 0x%04h after %0d wait states", address, apb_res_waits));
    end
    apb(1'b1, 16'hfffc, 32'h1, 1, 1'b1, '0, '0);
    apb(1'b1, 16'h0008, 32'h77, 1, 1'b1, '0, '0, 4'h7);
    if (apb_res_waits > 4) fail($sformatf("PSTRB error after %0d wait states", apb_res_waits));
    apb(1'b1, 16'h0008, 32'h77, 1, 1'b1, '0, '0, 4'h0);
    apb(1'b1, channel_register(1, 16'h155), 32'h77, 1, 1'b1, '0, '0, 4'he);
    apb_check(16'h0008, 32'h00001234);
    apb_check(channel_register(1, 16'h155), 32'h0);

    // Offsets that hold no register, answered by the master or the partition
    foreach (m.rng[k]) begin
      logic [15:0] address;
      address = 16'(k == 0 ? 16'h0028 : (k == 1 ? 16'h0ffc : 16'h0028 + 4 * m.rand_range(2, 0, 16'h3f5)));
      apb(1'b0, address, '0, 1, 1'b1, '0, '0);
      apb(1'b1, address, 32'h5, 1, 1'b1, '0, '0);
    end
    for (int c = 0; c < 4; c++) begin
      int offsets [8] = '{16'h30a, 16'h3ff, m.us_tconts < 32 ? 16'h200 + 4 * m.us_tconts : 16'h282,
                          m.us_tconts < 32 ? 16'h27f : 16'h290, 16'h281, 16'h2ff, 16'h3a0, 16'h2a8};
      foreach (offsets[k]) begin
        apb(1'b0, channel_register(c, offsets[k]), '0, 1, 1'b1, '0, '0);
        if (apb_res_waits > waits_max) waits_max = apb_res_waits;
        apb(1'b1, channel_register(c, offsets[k]), 32'h5, 1, 1'b1, '0, '0);
      end
    end
    $display("apb: a channel error took %0d wait states", waits_max);

    // Wait states of normal accesses
    apb_read(16'h0000, apb_res_data);
    if (apb_res_waits > 7) fail($sformatf("top register read took %0d wait states", apb_res_waits));
    apb_read(channel_register(2, 16'h300), apb_res_data);
    if (apb_res_waits > 16) fail($sformatf("channel register read took %0d wait states", apb_res_waits));
    $display("apb: %0d wait states for a channel register", apb_res_waits);

    // Accesses against traffic, and counters under load
    $display("apb: accesses against traffic");
    sync_contexts(0, 8);
    align_channels(m.line_rate());
    for (int k = 0; k < 10; k++)
      for (int c = 0; c < 4; c++) void'(m.frame(c, c + 4 * (k % 2), m.ctx_expected[c + 4 * (k % 2)] + k / 2, 64 + 40 * k, 1'b1));
    for (int k = 0; k < 24; k++) begin
      int c;
      c = k % 4;
      apb_write(channel_register(c, 16'h1f0 + k / 4), {16'h0, 1'b1, 7'(k), 8'(k)});
      apb_check(channel_register(c, 16'h1f0 + k / 4), {16'h0, 1'b1, 7'(k), 8'(k)});
      apb_check(16'h0000, 32'h504f4e01);
    end
    settle();
    check_channel_counters();
    check_top_counters();
    apb_write(16'h0020, 32'h0);
    apb_check(16'h0020, 32'h0);
  endtask

  // Start traffic on every path: bonded downstream frames, ingress beats and bursts
  task automatic start_traffic(int cycles);
    for (int x = 0; x < 8; x++) begin
      m.gen_bonded[x] = 1'b1;
      m.gen_bonded_list.push_back(x);
      for (int c = 0; c < 4; c++) map_port(c, x);
    end
    for (int c = 0; c < 4; c++) begin
      m.gen_local_list[c].push_back(16 + c);
      m.gen_home[16 + c] = c;
      map_port(c, 16 + c);
      tcont_setup(c, 0, alloc_of(c, 0), 16'h0300 + 16'(c));
      bwmap_write(c, 0, alloc_of(c, 0), 200);
      bwmap_write(c, 1, 14'h3fff, 0);
    end
    for (int c = 0; c < 4; c++) m.send_sdu(c, 0, 20 + 17 * c);
    for (int c = 0; c < 4; c++) m.ds_rate[c] = m.line_rate();
    m.ds_jitter = 10;
    egress_ready_percent = 90;
    m.gen_stop_cycle = core_cycle + cycles;
    m.gen_active = 1'b1;
  endtask

  // Assert the core reset asynchronously and forget what it loses
  task automatic pulse_core_reset(real length_ns);
    #(real'(m.rand_range(2, 1, 97)) * period_ns / 100.0);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    m.core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // Assert the APB reset asynchronously
  task automatic pulse_apb_reset(real length_ns);
    #(real'(m.rand_range(2, 1, 97)) * 0.2);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  // Core reset alone in mid-traffic, the first cycles after it, and in each cycle of an APB access
  task automatic test_core_reset();
    longint release_cycle;
    int bwmap_delay;
    bwmap_delay = 1;
    void'($value$plusargs("bwmap_delay=%d", bwmap_delay));
    start_block();
    apb_write(16'h0008, 32'h1234);
    apb_write(16'h0010, 32'h7);
    sync_contexts(0, 8);
    start_traffic(2000);
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) us_burst_start(c, 70);
    idle(1500);

    // Reset in mid-traffic: no port moves, and the first accesses after it are refused or ignored
    $display("core reset: alone in mid-traffic, with bursts running");
    m.send_sdu(1, 0, 40);
    for (int c = 0; c < 4; c++) us_burst_start(c, 70);
    idle(20 + 10 * m.rand_range(2, 0, 4));
    pulse_core_reset(35.0);
    release_cycle = core_cycle;
    fork
      begin
        int edges;
        edges = 0;
        while (ingress_tready !== 1'b1 && edges < 10) begin
          @(posedge core_clk);
          edges++;
        end
        $display("core reset: ingress_tready seen high at the %0d-th rising edge after the release", edges);
      end
      apb(1'b0, channel_register(2, 16'h300), '0, 1, 1'b1, '0, '0);
      begin
        repeat (bwmap_delay) @(posedge core_clk);
        bwmap_write(2, 0, alloc_of(2, 0), 24);
      end
    join
    if (apb_res_waits != 0) fail($sformatf("access after the core reset took %0d wait states", apb_res_waits));
    for (int c = 0; c < 4; c++) begin
      m.stray_frame(c, 16'h1234, 40, 1'b1);
      m.exp_misses[c] = 0;
    end
    while (core_cycle < release_cycle + 300) @(posedge core_clk);
    apb_check(16'h0000, 32'h504f4e01);
    apb(1'b0, channel_register(1, 16'h300), '0, 1, 1'b1, '0, '0);
    while (core_cycle < release_cycle + 600) @(posedge core_clk);
    apb_check(channel_register(0, 16'h300), 32'h00080040);
    apb_check(16'h0008, 32'h400);
    apb_check(16'h0010, 32'h0);
    check_channel_counters();
    check_top_counters();

    // Traffic again on every path, with the BWmap entry written in the first cycle
    $display("core reset: traffic after the reset");
    tcont_setup(2, 0, alloc_of(2, 0), 16'h0302);
    wait_ingress_idle();
    us_burst_start(2, 100);
    us_wait();
    sync_contexts(0, 8);
    start_traffic(1500);
    while (m.gen_active) idle(100);
    wait_ds_idle();
    wait_ingress_idle();
    for (int c = 0; c < 4; c++) us_burst_start(c);
    us_wait();
    settle();
    check_channel_counters();

    // Reset in each cycle of a channel register access
    $display("core reset: in each cycle of an APB access");
    for (int k = 0; k < 15; k++) begin
      bit write;
      write = k % 3 == 2;
      fork
        apb(write, k % 4 == 3 ? 16'h0008 : channel_register(k % 4, 16'h300), 32'h55, 0, 1'b0, '0, '0);
        begin
          wait (apb_psel);
          repeat (k) @(posedge apb_clk);
          pulse_core_reset(35.0);
        end
      join
      if (apb_res_completed)
        $display("core reset: at APB cycle %0d of the access, it ended %0.1f ns after the assertion, PSLVERR %b", k,
                 apb_end_time - core_reset_time, apb_res_error);
      if (!apb_res_completed) fail($sformatf("access with a core reset at APB cycle %0d did not complete", k));
      else if (apb_end_time - core_reset_time > 4 * APB_PERIOD_NS)
        fail($sformatf("access ended %0.1f ns after the core reset was asserted, more than 4 APB cycles",
                       apb_end_time - core_reset_time));
      else if (!apb_res_error && !write && apb_res_data !== (k % 4 == 3 ? 32'h400 : 32'h00080040))
        fail($sformatf("access before a core reset read 0x%08h", apb_res_data));
      wait_clear_done();
    end
  endtask

  // APB reset alone, both resets together, and the APB reset in each cycle of an access
  task automatic test_apb_reset();
    logic [31:0] value;
    start_block();
    apb_write(16'h0008, 32'h1234);
    sync_contexts(0, 8);
    start_traffic(2500);
    idle(1200);

    // APB reset alone in mid-traffic, during an access; the core keeps going
    $display("apb reset: alone in mid-traffic");
    fork
      apb(1'b0, channel_register(1, 16'h303), '0, 0, 1'b0, '0, '0);
      begin
        wait (apb_penable);
        pulse_apb_reset(40.0);
      end
    join
    if (apb_res_completed) fail("an access in flight at the APB reset completed");
    apb_check(16'h0008, 32'h1234);
    if (apb_res_waits > 3 + 16) fail($sformatf("first access after the APB reset took %0d wait states", apb_res_waits));

    // APB reset in each cycle of a channel register write
    $display("apb reset: in each cycle of an APB access");
    for (int k = 0; k < 16; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = k == 0 ? 32'h0 : {16'h0, 1'b1, 7'(k - 1), 8'(k + 100)};
      new_value = {16'h0, 1'b1, 7'(k), 8'(k + 101)};
      fork
        apb_write(channel_register(k % 4, 16'h1e0), new_value);
        begin
          wait (apb_psel);
          repeat (k) @(posedge apb_clk);
          pulse_apb_reset(40.0);
        end
      join
      apb_read(channel_register(k % 4, 16'h1e0), value);
      if (value !== new_value && value !== (k < 4 ? 32'h0 : {16'h0, 1'b1, 7'(k - 4), 8'(k + 97)}))
        fail($sformatf("PORTID_MAP after an APB reset at cycle %0d reads 0x%08h", k, value));
      apb_write(channel_register(k % 4, 16'h1e0), new_value);
    end
    while (m.gen_active) idle(100);
    settle();

    // Both resets together at their minimum lengths, from three points of traffic
    for (int round = 0; round < 2; round++) begin
      $display("apb reset: both resets together, round %0d", round);
      sync_contexts(0, 8);
      start_traffic(1000);
      idle(m.rand_range(2, 200, 900));
      fork
        pulse_core_reset(35.0);
        pulse_apb_reset(40.0);
      join
      apb(1'b0, 16'h0000, '0, 1, 1'b1, '0, '0);
      wait_clear_done();
      apb_check(16'h0008, 32'h400);
      check_channel_counters();
      check_top_counters();
    end
    sync_contexts(0, 8);
    start_traffic(1200);
    while (m.gen_active) idle(100);
    settle();
    check_channel_counters();
    check_top_counters();
  endtask

  // Small fragments over many contexts: one descriptor a cycle at times, under back-pressure
  task automatic test_small();
    start_block();
    for (int k = 0; k < 24; k++) begin
      int x;
      x = (k * 9 + 1) % 256;
      m.gen_bonded[x] = 1'b1;
      m.gen_bonded_list.push_back(x);
      for (int c = 0; c < 4; c++) map_port(c, x);
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) begin
        int x;
        x = (k * 30 + c * 7 + 2) % 256;
        m.gen_home[x] = c;
        m.gen_local_list[c].push_back(x);
        map_port(c, x);
      end
    end
    $display("small: %0d contexts mapped at cycle %0d", 24 + 32, core_cycle);
    m.gen_small = 1'b1;
    m.gen_bonded_percent = 50;
    for (int c = 0; c < 4; c++) m.ds_rate[c] = m.line_rate();
    m.ds_jitter = 30;
    egress_ready_percent = 80;
    m.gen_stop_cycle = core_cycle + 9000;
    m.gen_active = 1'b1;
    while (m.gen_active) begin
      idle(2500);
      $display("small: cycle %0d, %0d words in, %0d packets out", core_cycle, m.ds_words_sent, m.egress_packets);
    end
    wait_ds_idle();
    egress_ready_percent = 100;
    drain_egress();
    $display("small: %0d packets, %0d marked lost, %0d beats split inside a fragment", m.egress_packets,
             m.egress_lost_packets, m.egress_split_beats);
    check_channel_counters();
    check_top_counters();
  endtask

  // Run the test that the plusargs name
  initial begin
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #0.5;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    egress_tready = 1'b0;
    egress_tready_next = 1'b0;
    egress_ready_percent = 100;
    egress_hold_valid = 1'b0;
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tdest = '0;
    ingress_tvalid_next = 1'b0;
    ingress_tdata_next = '0;
    ingress_tkeep_next = '0;
    ingress_tlast_next = 1'b0;
    ingress_tdest_next = '0;
    ingress_ready_low = 0;
    ingress_ready_limit = 5;
    for (int c = 0; c < 4; c++) begin
      ds_valid[c] = 1'b0;
      ds_sof[c] = 1'b0;
      ds_data[c] = '0;
      bwmap_valid[c] = 1'b0;
      bwmap_addr[c] = '0;
      bwmap_data[c] = '0;
      us_start[c] = 1'b0;
      us_ready[c] = 1'b0;
      ds_valid_next[c] = 1'b0;
      ds_sof_next[c] = 1'b0;
      ds_data_next[c] = '0;
      bwmap_valid_next[c] = 1'b0;
      bwmap_addr_next[c] = '0;
      bwmap_data_next[c] = '0;
      us_start_next[c] = 1'b0;
      us_ready_next[c] = 1'b0;
    end
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    wait (started);
    $display("test %s: seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    // Release the resets and assert them again, so that the synchronized core reset falls
    // even where a two-state simulation starts it low. Registers whose clock gate stays shut
    // through the reset take their reset value only on that edge.
    reset_all();
    repeat (4) @(posedge core_clk);
    reset_all();
    case (test_name)
      "workload": test_workload();
      "bonding": test_bonding();
      "discard": test_discard();
      "drops": test_drops();
      "overload": test_overload();
      "carried": test_carried();
      "tconts": test_tconts();
      "upstream": test_upstream();
      "ingress": test_ingress();
      "latency": test_latency();
      "apb": test_apb();
      "small": test_small();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "cases": begin
        start_block();
        test_cases();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", core_cycle);
    if (m.errors == 0) begin
      $display("test %s passed at cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, m.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
