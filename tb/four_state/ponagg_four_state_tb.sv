// PONAGG four-state check
`timescale 1ns / 1ps

module ponagg_four_state_tb;

  localparam real CORE_HALF_NS = 4.348;
  localparam real APB_HALF_NS = 10.0;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          apb_clk = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;
  logic [3:0]    ds_valid = '0;
  logic [3:0]    ds_sof = '0;
  logic [31:0]   ds_data = '0;
  logic [3:0]    bwmap_valid = '0;
  logic [6:0]    bwmap_addr = '0;
  logic [31:0]   bwmap_data = '0;
  logic [3:0]    us_start = '0;
  logic [3:0]    us_ready = '1;
  logic [3:0]    us_valid;
  logic [3:0]    us_last;
  logic [31:0]   us_data [4];
  logic          egress_tvalid;
  logic          egress_tready = 1'b1;
  logic [127:0]  egress_tdata;
  logic [15:0]   egress_tkeep;
  logic          egress_tlast;
  logic [7:0]    egress_tid;
  logic [0:0]    egress_tuser;
  logic          ingress_tvalid = 1'b0;
  logic          ingress_tready;
  logic [127:0]  ingress_tdata = '0;
  logic [15:0]   ingress_tkeep = '0;
  logic          ingress_tlast = 1'b0;
  logic [6:0]    ingress_tdest = '0;
  logic [3:0]    ingress_credit_valid;
  logic [19:0]   ingress_credit_queue;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [15:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;

  // Clocks
  always #(CORE_HALF_NS) core_clk = !core_clk;

  initial begin
    #3.0;
    forever #(APB_HALF_NS) apb_clk = !apb_clk;
  end

  ponagg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ch0_ds_valid(ds_valid[0]),
    .ch0_ds_sof(ds_sof[0]),
    .ch0_ds_data(ds_data),
    .ch0_bwmap_valid(bwmap_valid[0]),
    .ch0_bwmap_addr(bwmap_addr),
    .ch0_bwmap_data(bwmap_data),
    .ch0_us_start(us_start[0]),
    .ch0_us_ready(us_ready[0]),
    .ch0_us_valid(us_valid[0]),
    .ch0_us_data(us_data[0]),
    .ch0_us_last(us_last[0]),
    .ch1_ds_valid(ds_valid[1]),
    .ch1_ds_sof(ds_sof[1]),
    .ch1_ds_data(ds_data),
    .ch1_bwmap_valid(bwmap_valid[1]),
    .ch1_bwmap_addr(bwmap_addr),
    .ch1_bwmap_data(bwmap_data),
    .ch1_us_start(us_start[1]),
    .ch1_us_ready(us_ready[1]),
    .ch1_us_valid(us_valid[1]),
    .ch1_us_data(us_data[1]),
    .ch1_us_last(us_last[1]),
    .ch2_ds_valid(ds_valid[2]),
    .ch2_ds_sof(ds_sof[2]),
    .ch2_ds_data(ds_data),
    .ch2_bwmap_valid(bwmap_valid[2]),
    .ch2_bwmap_addr(bwmap_addr),
    .ch2_bwmap_data(bwmap_data),
    .ch2_us_start(us_start[2]),
    .ch2_us_ready(us_ready[2]),
    .ch2_us_valid(us_valid[2]),
    .ch2_us_data(us_data[2]),
    .ch2_us_last(us_last[2]),
    .ch3_ds_valid(ds_valid[3]),
    .ch3_ds_sof(ds_sof[3]),
    .ch3_ds_data(ds_data),
    .ch3_bwmap_valid(bwmap_valid[3]),
    .ch3_bwmap_addr(bwmap_addr),
    .ch3_bwmap_data(bwmap_data),
    .ch3_us_start(us_start[3]),
    .ch3_us_ready(us_ready[3]),
    .ch3_us_valid(us_valid[3]),
    .ch3_us_data(us_data[3]),
    .ch3_us_last(us_last[3]),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tid(egress_tid),
    .egress_tuser(egress_tuser),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep),
    .ingress_tlast(ingress_tlast),
    .ingress_tdest(ingress_tdest),
    .ingress_credit_valid(ingress_credit_valid),
    .ingress_credit_queue(ingress_credit_queue),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // Unknown samples
  int  failures = 0;
  int  edges = 0;
  bit  checking = 1'b0;
  bit  ready_seen = 1'b0;

  string reported [$];
  real   first_ns;

  // Report the first unknown sample of every port
  task automatic expect_known(input string name, input logic [127:0] value);
    bit seen;

    if (^value === 1'bx) begin
      failures++;
      seen = 1'b0;
      foreach (reported[index]) begin
        if (reported[index] == name) begin
          seen = 1'b1;
        end
      end
      if (failures == 1) begin
        first_ns = $realtime;
      end
      if (!seen && reported.size() < REPORT_LIMIT) begin
        reported.push_back(name);
        $display("four-state top: %s is unknown (%0h) from %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Check every cycle in its second half, once the zero-delay netlist has settled
  always @(negedge core_clk) begin
    if (checking) begin
      edges++;

      for (int channel = 0; channel < 4; channel++) begin
        expect_known($sformatf("ch%0d_us_valid", channel), us_valid[channel]);
        expect_known($sformatf("ch%0d_us_last", channel), us_last[channel]);
        if (us_valid[channel] === 1'b1) begin
          expect_known($sformatf("ch%0d_us_data", channel), us_data[channel]);
        end
      end

      expect_known("egress_tvalid", egress_tvalid);
      expect_known("egress_tkeep", egress_tkeep);
      expect_known("egress_tlast", egress_tlast);
      expect_known("egress_tuser", egress_tuser);
      if (egress_tvalid === 1'b1) begin
        expect_known("egress_tid", egress_tid);
        expect_known("egress_tdata", egress_tdata);
      end

      expect_known("ingress_tready", ingress_tready);
      if (ingress_tready === 1'b1) begin
        ready_seen = 1'b1;
      end
      expect_known("ingress_credit_valid", ingress_credit_valid);
      for (int channel = 0; channel < 4; channel++) begin
        if (ingress_credit_valid[channel] === 1'b1) begin
          expect_known($sformatf("ingress_credit_queue[%0d:%0d]", 5 * channel + 4, 5 * channel),
                       ingress_credit_queue[5 * channel +: 5]);
        end
      end

      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("apb_irq", apb_irq);
      if (apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // Reset, settle, run
  initial begin
    real start_ns;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("four-state top: resets released at %0.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    start_ns = $realtime;
    repeat (RUN_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // Take a low ingress_tready throughout as a netlist that never left reset
    if (edges == 0) begin
      $display("four-state top: FAIL, no core_clk cycle was checked");
    end else if (!ready_seen) begin
      $display("four-state top: FAIL, ingress_tready never rose after the release");
    end else if (failures > 0) begin
      $display("four-state top: FAIL, %0d unknown samples in %0d cycles, the first of %s at %0.3f ns",
               failures, edges, reported[0], first_ns);
    end else begin
      $display("four-state top: PASS, every control output known in %0d cycles from %0.3f to %0.3f ns",
               edges, start_ns, $realtime);
    end
    $finish;
  end

endmodule
