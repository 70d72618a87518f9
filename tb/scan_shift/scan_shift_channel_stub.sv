// Channel stand-in for split top runs

module scan_shift_channel_stub (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        ds_valid,
  input  logic        ds_sof,
  input  logic [31:0] ds_data,
  input  logic        bwmap_valid,
  input  logic [6:0]  bwmap_addr,
  input  logic [31:0] bwmap_data,
  input  logic        us_start,
  input  logic        us_ready,
  output logic        us_valid,
  output logic [31:0] us_data,
  output logic        us_last,
  output logic        desc_valid,
  output logic [40:0] desc_data,
  input  logic        desc_credit,
  input  logic        rd_cmd_valid,
  input  logic        rd_cmd_discard,
  input  logic [5:0]  rd_cmd_page,
  input  logic [12:0] rd_cmd_length,
  output logic        rd_cmd_credit,
  input  logic        rd_req,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  output logic        rd_urgent,
  input  logic        stage_valid,
  input  logic [4:0]  stage_queue,
  input  logic [31:0] stage_data,
  input  logic        stage_sop,
  input  logic        stage_eop,
  input  logic [4:0]  stage_count,
  input  logic        stage_last,
  output logic        stage_credit_valid,
  output logic [4:0]  stage_credit_queue,
  input  logic        cfg_req_valid,
  input  logic [7:0]  cfg_req_data,
  output logic        cfg_rsp_valid,
  output logic [7:0]  cfg_rsp_data
);

  // Hold every output low, scan_out too
  assign scan_out = '0;
  assign us_valid = '0;
  assign us_data = '0;
  assign us_last = '0;
  assign desc_valid = '0;
  assign desc_data = '0;
  assign rd_cmd_credit = '0;
  assign rd_data_valid = '0;
  assign rd_data = '0;
  assign rd_urgent = '0;
  assign stage_credit_valid = '0;
  assign stage_credit_queue = '0;
  assign cfg_rsp_valid = '0;
  assign cfg_rsp_data = '0;

endmodule
