// Scan shift device, channel partition

module scan_shift_dut (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // Partition chains on ports 0 to 3
  ponagg_channel u_channel (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .ds_valid          (1'b0),
    .ds_sof            (1'b0),
    .ds_data           (32'd0),
    .bwmap_valid       (1'b0),
    .bwmap_addr        (7'd0),
    .bwmap_data        (32'd0),
    .us_start          (1'b0),
    .us_ready          (1'b0),
    .us_valid          (),
    .us_data           (),
    .us_last           (),
    .desc_valid        (),
    .desc_data         (),
    .desc_credit       (1'b0),
    .rd_cmd_valid      (1'b0),
    .rd_cmd_discard    (1'b0),
    .rd_cmd_page       (6'd0),
    .rd_cmd_length     (13'd0),
    .rd_cmd_credit     (),
    .rd_req            (1'b0),
    .rd_data_valid     (),
    .rd_data           (),
    .rd_urgent         (),
    .stage_valid       (1'b0),
    .stage_queue       (5'd0),
    .stage_data        (32'd0),
    .stage_sop         (1'b0),
    .stage_eop         (1'b0),
    .stage_count       (5'd0),
    .stage_last        (1'b0),
    .stage_credit_valid(),
    .stage_credit_queue(),
    .cfg_req_valid     (1'b0),
    .cfg_req_data      (8'd0),
    .cfg_rsp_valid     (),
    .cfg_rsp_data      ()
  );

  assign scan_out[20:4] = '0;

endmodule
