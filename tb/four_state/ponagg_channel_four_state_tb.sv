// Channel partition four-state check
`timescale 1ns / 1ps

module ponagg_channel_four_state_tb;

  localparam real CORE_HALF_NS = 4.348;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        ds_valid = 1'b0;
  logic        ds_sof = 1'b0;
  logic [31:0] ds_data = '0;
  logic        bwmap_valid = 1'b0;
  logic [6:0]  bwmap_addr = '0;
  logic [31:0] bwmap_data = '0;
  logic        us_start = 1'b0;
  logic        us_ready = 1'b1;
  logic        us_valid;
  logic [31:0] us_data;
  logic        us_last;
  logic        desc_valid;
  logic [40:0] desc_data;
  logic        desc_credit = 1'b0;
  logic        rd_cmd_valid = 1'b0;
  logic        rd_cmd_discard = 1'b0;
  logic [5:0]  rd_cmd_page = '0;
  logic [12:0] rd_cmd_length = '0;
  logic        rd_cmd_credit;
  logic        rd_req = 1'b0;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        rd_urgent;
  logic        stage_valid = 1'b0;
  logic [4:0]  stage_queue = '0;
  logic [31:0] stage_data = '0;
  logic        stage_sop = 1'b0;
  logic        stage_eop = 1'b0;
  logic [4:0]  stage_count = '0;
  logic        stage_last = 1'b0;
  logic        stage_credit_valid;
  logic [4:0]  stage_credit_queue;
  logic        cfg_req_valid = 1'b0;
  logic [7:0]  cfg_req_data = '0;
  logic        cfg_rsp_valid;
  logic [7:0]  cfg_rsp_data;

  // Clock
  always #(CORE_HALF_NS) core_clk = !core_clk;

  ponagg_channel dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ds_valid(ds_valid),
    .ds_sof(ds_sof),
    .ds_data(ds_data),
    .bwmap_valid(bwmap_valid),
    .bwmap_addr(bwmap_addr),
    .bwmap_data(bwmap_data),
    .us_start(us_start),
    .us_ready(us_ready),
    .us_valid(us_valid),
    .us_data(us_data),
    .us_last(us_last),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .rd_cmd_valid(rd_cmd_valid),
    .rd_cmd_discard(rd_cmd_discard),
    .rd_cmd_page(rd_cmd_page),
    .rd_cmd_length(rd_cmd_length),
    .rd_cmd_credit(rd_cmd_credit),
    .rd_req(rd_req),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_urgent(rd_urgent),
    .stage_valid(stage_valid),
    .stage_queue(stage_queue),
    .stage_data(stage_data),
    .stage_sop(stage_sop),
    .stage_eop(stage_eop),
    .stage_count(stage_count),
    .stage_last(stage_last),
    .stage_credit_valid(stage_credit_valid),
    .stage_credit_queue(stage_credit_queue),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data)
  );

  // Unknown samples
  int  failures = 0;
  int  edges = 0;
  bit  checking = 1'b0;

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
        $display("four-state partition: %s is unknown (%0h) from %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Check every cycle in its second half, once the zero-delay netlist has settled
  always @(negedge core_clk) begin
    if (checking) begin
      edges++;

      expect_known("us_valid", us_valid);
      expect_known("us_last", us_last);
      if (us_valid === 1'b1) begin
        expect_known("us_data", us_data);
      end

      expect_known("desc_valid", desc_valid);
      if (desc_valid === 1'b1) begin
        expect_known("desc_data", desc_data);
      end

      expect_known("rd_cmd_credit", rd_cmd_credit);
      expect_known("rd_data_valid", rd_data_valid);
      expect_known("rd_urgent", rd_urgent);
      if (rd_data_valid === 1'b1) begin
        expect_known("rd_data", rd_data);
      end

      expect_known("stage_credit_valid", stage_credit_valid);
      if (stage_credit_valid === 1'b1) begin
        expect_known("stage_credit_queue", stage_credit_queue);
      end

      expect_known("cfg_rsp_valid", cfg_rsp_valid);
      if (cfg_rsp_valid === 1'b1) begin
        expect_known("cfg_rsp_data", cfg_rsp_data);
      end
    end
  end

  // Reset, settle, run
  initial begin
    real start_ns;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    $display("four-state partition: reset released at %0.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    start_ns = $realtime;
    repeat (RUN_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (edges == 0) begin
      $display("four-state partition: FAIL, no core_clk cycle was checked");
    end else if (failures > 0) begin
      $display("four-state partition: FAIL, %0d unknown samples in %0d cycles, the first of %s at %0.3f ns",
               failures, edges, reported[0], first_ns);
    end else begin
      $display("four-state partition: PASS, every control output known in %0d cycles from %0.3f to %0.3f ns",
               edges, start_ns, $realtime);
    end
    $finish;
  end

endmodule
