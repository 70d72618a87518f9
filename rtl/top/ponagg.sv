// PONAGG top level

module ponagg #(
  parameter int TCONT_COUNT = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  // Channel 0
  input  logic         ch0_ds_valid,
  input  logic         ch0_ds_sof,
  input  logic [31:0]  ch0_ds_data,
  input  logic         ch0_bwmap_valid,
  input  logic [6:0]   ch0_bwmap_addr,
  input  logic [31:0]  ch0_bwmap_data,
  input  logic         ch0_us_start,
  input  logic         ch0_us_ready,
  output logic         ch0_us_valid,
  output logic [31:0]  ch0_us_data,
  output logic         ch0_us_last,

  // Channel 1
  input  logic         ch1_ds_valid,
  input  logic         ch1_ds_sof,
  input  logic [31:0]  ch1_ds_data,
  input  logic         ch1_bwmap_valid,
  input  logic [6:0]   ch1_bwmap_addr,
  input  logic [31:0]  ch1_bwmap_data,
  input  logic         ch1_us_start,
  input  logic         ch1_us_ready,
  output logic         ch1_us_valid,
  output logic [31:0]  ch1_us_data,
  output logic         ch1_us_last,

  // Channel 2
  input  logic         ch2_ds_valid,
  input  logic         ch2_ds_sof,
  input  logic [31:0]  ch2_ds_data,
  input  logic         ch2_bwmap_valid,
  input  logic [6:0]   ch2_bwmap_addr,
  input  logic [31:0]  ch2_bwmap_data,
  input  logic         ch2_us_start,
  input  logic         ch2_us_ready,
  output logic         ch2_us_valid,
  output logic [31:0]  ch2_us_data,
  output logic         ch2_us_last,

  // Channel 3
  input  logic         ch3_ds_valid,
  input  logic         ch3_ds_sof,
  input  logic [31:0]  ch3_ds_data,
  input  logic         ch3_bwmap_valid,
  input  logic [6:0]   ch3_bwmap_addr,
  input  logic [31:0]  ch3_bwmap_data,
  input  logic         ch3_us_start,
  input  logic         ch3_us_ready,
  output logic         ch3_us_valid,
  output logic [31:0]  ch3_us_data,
  output logic         ch3_us_last,

  // Egress, AXI4-Stream master
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic [127:0] egress_tdata,
  output logic [15:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic [7:0]   egress_tid,
  output logic [0:0]   egress_tuser,

  // Ingress, AXI4-Stream slave, with queue credits
  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic [127:0] ingress_tdata,
  input  logic [15:0]  ingress_tkeep,
  input  logic         ingress_tlast,
  input  logic [6:0]   ingress_tdest,
  output logic [3:0]   ingress_credit_valid,
  output logic [19:0]  ingress_credit_queue,

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // Reset synchronizers
  logic core_reset_n;
  logic apb_reset_n;

  ponagg_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  ponagg_reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_reset_n)
  );

  // Channel ports as arrays
  logic [3:0]       ds_valid;
  logic [3:0]       ds_sof;
  logic [3:0][31:0] ds_data;
  logic [3:0]       bwmap_valid;
  logic [3:0][6:0]  bwmap_addr;
  logic [3:0][31:0] bwmap_data;
  logic [3:0]       us_start;
  logic [3:0]       us_ready;
  logic [3:0]       us_valid;
  logic [3:0][31:0] us_data;
  logic [3:0]       us_last;

  assign ds_valid = {ch3_ds_valid, ch2_ds_valid, ch1_ds_valid, ch0_ds_valid};
  assign ds_sof = {ch3_ds_sof, ch2_ds_sof, ch1_ds_sof, ch0_ds_sof};
  assign ds_data = {ch3_ds_data, ch2_ds_data, ch1_ds_data, ch0_ds_data};
  assign bwmap_valid = {ch3_bwmap_valid, ch2_bwmap_valid, ch1_bwmap_valid, ch0_bwmap_valid};
  assign bwmap_addr = {ch3_bwmap_addr, ch2_bwmap_addr, ch1_bwmap_addr, ch0_bwmap_addr};
  assign bwmap_data = {ch3_bwmap_data, ch2_bwmap_data, ch1_bwmap_data, ch0_bwmap_data};
  assign us_start = {ch3_us_start, ch2_us_start, ch1_us_start, ch0_us_start};
  assign us_ready = {ch3_us_ready, ch2_us_ready, ch1_us_ready, ch0_us_ready};
  assign {ch3_us_valid, ch2_us_valid, ch1_us_valid, ch0_us_valid} = us_valid;
  assign {ch3_us_data, ch2_us_data, ch1_us_data, ch0_us_data} = us_data;
  assign {ch3_us_last, ch2_us_last, ch1_us_last, ch0_us_last} = us_last;

  // Partition ports on the partition side
  logic [3:0]       desc_valid;
  logic [3:0][40:0] desc_data;
  logic [3:0]       desc_credit;
  logic [3:0]       rd_cmd_valid;
  logic [3:0]       rd_cmd_discard;
  logic [3:0][5:0]  rd_cmd_page;
  logic [3:0][12:0] rd_cmd_length;
  logic [3:0]       rd_cmd_credit;
  logic [3:0]       rd_req;
  logic [3:0]       rd_data_valid;
  logic [3:0][63:0] rd_data;
  logic [3:0]       rd_urgent;
  logic [3:0]       stage_valid;
  logic [3:0][4:0]  stage_queue;
  logic [3:0][31:0] stage_data;
  logic [3:0]       stage_sop;
  logic [3:0]       stage_eop;
  logic [3:0][4:0]  stage_count;
  logic [3:0]       stage_last;
  logic [3:0]       stage_credit_valid;
  logic [3:0][4:0]  stage_credit_queue;
  logic [3:0]       cfg_req_valid;
  logic [3:0][7:0]  cfg_req_data;
  logic [3:0]       cfg_rsp_valid;
  logic [3:0][7:0]  cfg_rsp_data;

  // Partition ports on the top side of the registers
  logic [3:0]       desc_valid_q;
  logic [3:0][40:0] desc_data_q;
  logic [3:0]       desc_credit_d;
  logic [3:0]       cmd_valid_d;
  logic [3:0]       cmd_discard_d;
  logic [3:0][5:0]  cmd_page_d;
  logic [3:0][12:0] cmd_length_d;
  logic [3:0]       cmd_credit_q;
  logic [3:0]       read_request_d;
  logic [3:0]       read_data_valid_q;
  logic [3:0][63:0] read_data_q;
  logic [3:0]       urgent_q;
  logic [3:0]       cfg_req_valid_d;
  logic [7:0]       cfg_req_data_d;
  logic [3:0]       cfg_rsp_valid_q;
  logic [3:0][7:0]  cfg_rsp_data_q;
  logic [3:0]       credit_valid;
  logic [3:0][4:0]  credit_queue;

  // Channel partitions. Each takes the top's TCONT_COUNT, except where it stands
  // as its hardened netlist (PONAGG_HARD_PARTITIONS), which has no parameter and
  // is built at the flow's value.
  ponagg_channel #(
`ifndef PONAGG_HARD_PARTITIONS
    .TCONT_COUNT(TCONT_COUNT)
`endif
  ) u_channel0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .ds_valid          (ds_valid[0]),
    .ds_sof            (ds_sof[0]),
    .ds_data           (ds_data[0]),
    .bwmap_valid       (bwmap_valid[0]),
    .bwmap_addr        (bwmap_addr[0]),
    .bwmap_data        (bwmap_data[0]),
    .us_start          (us_start[0]),
    .us_ready          (us_ready[0]),
    .us_valid          (us_valid[0]),
    .us_data           (us_data[0]),
    .us_last           (us_last[0]),
    .desc_valid        (desc_valid[0]),
    .desc_data         (desc_data[0]),
    .desc_credit       (desc_credit[0]),
    .rd_cmd_valid      (rd_cmd_valid[0]),
    .rd_cmd_discard    (rd_cmd_discard[0]),
    .rd_cmd_page       (rd_cmd_page[0]),
    .rd_cmd_length     (rd_cmd_length[0]),
    .rd_cmd_credit     (rd_cmd_credit[0]),
    .rd_req            (rd_req[0]),
    .rd_data_valid     (rd_data_valid[0]),
    .rd_data           (rd_data[0]),
    .rd_urgent         (rd_urgent[0]),
    .stage_valid       (stage_valid[0]),
    .stage_queue       (stage_queue[0]),
    .stage_data        (stage_data[0]),
    .stage_sop         (stage_sop[0]),
    .stage_eop         (stage_eop[0]),
    .stage_count       (stage_count[0]),
    .stage_last        (stage_last[0]),
    .stage_credit_valid(stage_credit_valid[0]),
    .stage_credit_queue(stage_credit_queue[0]),
    .cfg_req_valid     (cfg_req_valid[0]),
    .cfg_req_data      (cfg_req_data[0]),
    .cfg_rsp_valid     (cfg_rsp_valid[0]),
    .cfg_rsp_data      (cfg_rsp_data[0])
  );

  ponagg_channel #(
`ifndef PONAGG_HARD_PARTITIONS
    .TCONT_COUNT(TCONT_COUNT)
`endif
  ) u_channel1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .ds_valid          (ds_valid[1]),
    .ds_sof            (ds_sof[1]),
    .ds_data           (ds_data[1]),
    .bwmap_valid       (bwmap_valid[1]),
    .bwmap_addr        (bwmap_addr[1]),
    .bwmap_data        (bwmap_data[1]),
    .us_start          (us_start[1]),
    .us_ready          (us_ready[1]),
    .us_valid          (us_valid[1]),
    .us_data           (us_data[1]),
    .us_last           (us_last[1]),
    .desc_valid        (desc_valid[1]),
    .desc_data         (desc_data[1]),
    .desc_credit       (desc_credit[1]),
    .rd_cmd_valid      (rd_cmd_valid[1]),
    .rd_cmd_discard    (rd_cmd_discard[1]),
    .rd_cmd_page       (rd_cmd_page[1]),
    .rd_cmd_length     (rd_cmd_length[1]),
    .rd_cmd_credit     (rd_cmd_credit[1]),
    .rd_req            (rd_req[1]),
    .rd_data_valid     (rd_data_valid[1]),
    .rd_data           (rd_data[1]),
    .rd_urgent         (rd_urgent[1]),
    .stage_valid       (stage_valid[1]),
    .stage_queue       (stage_queue[1]),
    .stage_data        (stage_data[1]),
    .stage_sop         (stage_sop[1]),
    .stage_eop         (stage_eop[1]),
    .stage_count       (stage_count[1]),
    .stage_last        (stage_last[1]),
    .stage_credit_valid(stage_credit_valid[1]),
    .stage_credit_queue(stage_credit_queue[1]),
    .cfg_req_valid     (cfg_req_valid[1]),
    .cfg_req_data      (cfg_req_data[1]),
    .cfg_rsp_valid     (cfg_rsp_valid[1]),
    .cfg_rsp_data      (cfg_rsp_data[1])
  );

  ponagg_channel #(
`ifndef PONAGG_HARD_PARTITIONS
    .TCONT_COUNT(TCONT_COUNT)
`endif
  ) u_channel2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .ds_valid          (ds_valid[2]),
    .ds_sof            (ds_sof[2]),
    .ds_data           (ds_data[2]),
    .bwmap_valid       (bwmap_valid[2]),
    .bwmap_addr        (bwmap_addr[2]),
    .bwmap_data        (bwmap_data[2]),
    .us_start          (us_start[2]),
    .us_ready          (us_ready[2]),
    .us_valid          (us_valid[2]),
    .us_data           (us_data[2]),
    .us_last           (us_last[2]),
    .desc_valid        (desc_valid[2]),
    .desc_data         (desc_data[2]),
    .desc_credit       (desc_credit[2]),
    .rd_cmd_valid      (rd_cmd_valid[2]),
    .rd_cmd_discard    (rd_cmd_discard[2]),
    .rd_cmd_page       (rd_cmd_page[2]),
    .rd_cmd_length     (rd_cmd_length[2]),
    .rd_cmd_credit     (rd_cmd_credit[2]),
    .rd_req            (rd_req[2]),
    .rd_data_valid     (rd_data_valid[2]),
    .rd_data           (rd_data[2]),
    .rd_urgent         (rd_urgent[2]),
    .stage_valid       (stage_valid[2]),
    .stage_queue       (stage_queue[2]),
    .stage_data        (stage_data[2]),
    .stage_sop         (stage_sop[2]),
    .stage_eop         (stage_eop[2]),
    .stage_count       (stage_count[2]),
    .stage_last        (stage_last[2]),
    .stage_credit_valid(stage_credit_valid[2]),
    .stage_credit_queue(stage_credit_queue[2]),
    .cfg_req_valid     (cfg_req_valid[2]),
    .cfg_req_data      (cfg_req_data[2]),
    .cfg_rsp_valid     (cfg_rsp_valid[2]),
    .cfg_rsp_data      (cfg_rsp_data[2])
  );

  ponagg_channel #(
`ifndef PONAGG_HARD_PARTITIONS
    .TCONT_COUNT(TCONT_COUNT)
`endif
  ) u_channel3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .ds_valid          (ds_valid[3]),
    .ds_sof            (ds_sof[3]),
    .ds_data           (ds_data[3]),
    .bwmap_valid       (bwmap_valid[3]),
    .bwmap_addr        (bwmap_addr[3]),
    .bwmap_data        (bwmap_data[3]),
    .us_start          (us_start[3]),
    .us_ready          (us_ready[3]),
    .us_valid          (us_valid[3]),
    .us_data           (us_data[3]),
    .us_last           (us_last[3]),
    .desc_valid        (desc_valid[3]),
    .desc_data         (desc_data[3]),
    .desc_credit       (desc_credit[3]),
    .rd_cmd_valid      (rd_cmd_valid[3]),
    .rd_cmd_discard    (rd_cmd_discard[3]),
    .rd_cmd_page       (rd_cmd_page[3]),
    .rd_cmd_length     (rd_cmd_length[3]),
    .rd_cmd_credit     (rd_cmd_credit[3]),
    .rd_req            (rd_req[3]),
    .rd_data_valid     (rd_data_valid[3]),
    .rd_data           (rd_data[3]),
    .rd_urgent         (rd_urgent[3]),
    .stage_valid       (stage_valid[3]),
    .stage_queue       (stage_queue[3]),
    .stage_data        (stage_data[3]),
    .stage_sop         (stage_sop[3]),
    .stage_eop         (stage_eop[3]),
    .stage_count       (stage_count[3]),
    .stage_last        (stage_last[3]),
    .stage_credit_valid(stage_credit_valid[3]),
    .stage_credit_queue(stage_credit_queue[3]),
    .cfg_req_valid     (cfg_req_valid[3]),
    .cfg_req_data      (cfg_req_data[3]),
    .cfg_rsp_valid     (cfg_rsp_valid[3]),
    .cfg_rsp_data      (cfg_rsp_data[3])
  );

  // Port registers beside each partition
  for (genvar n = 0; n < 4; n++) begin : g_channel
    ponagg_port_registers u_ports (
      .core_clk          (core_clk),
      .core_rst_n        (core_reset_n),
      .scan_en           (scan_en),
      .desc_valid        (desc_valid[n]),
      .desc_data         (desc_data[n]),
      .desc_credit       (desc_credit[n]),
      .rd_cmd_valid      (rd_cmd_valid[n]),
      .rd_cmd_discard    (rd_cmd_discard[n]),
      .rd_cmd_page       (rd_cmd_page[n]),
      .rd_cmd_length     (rd_cmd_length[n]),
      .rd_cmd_credit     (rd_cmd_credit[n]),
      .rd_req            (rd_req[n]),
      .rd_data_valid     (rd_data_valid[n]),
      .rd_data           (rd_data[n]),
      .rd_urgent         (rd_urgent[n]),
      .stage_credit_valid(stage_credit_valid[n]),
      .stage_credit_queue(stage_credit_queue[n]),
      .cfg_req_valid     (cfg_req_valid[n]),
      .cfg_req_data      (cfg_req_data[n]),
      .cfg_rsp_valid     (cfg_rsp_valid[n]),
      .cfg_rsp_data      (cfg_rsp_data[n]),
      .desc_valid_q      (desc_valid_q[n]),
      .desc_data_q       (desc_data_q[n]),
      .desc_credit_d     (desc_credit_d[n]),
      .cmd_valid_d       (cmd_valid_d[n]),
      .cmd_discard_d     (cmd_discard_d[n]),
      .cmd_page_d        (cmd_page_d[n]),
      .cmd_length_d      (cmd_length_d[n]),
      .cmd_credit_q      (cmd_credit_q[n]),
      .read_request_d    (read_request_d[n]),
      .read_data_valid_q (read_data_valid_q[n]),
      .read_data_q       (read_data_q[n]),
      .urgent_q          (urgent_q[n]),
      .cfg_req_valid_d   (cfg_req_valid_d[n]),
      .cfg_req_data_d    (cfg_req_data_d),
      .cfg_rsp_valid_q   (cfg_rsp_valid_q[n]),
      .cfg_rsp_data_q    (cfg_rsp_data_q[n]),
      .credit_valid      (credit_valid[n]),
      .credit_queue      (credit_queue[n])
    );
  end

  // The top's own chains are stitched at scan insertion
  assign scan_out[20:16] = '0;

  assign ingress_credit_valid = credit_valid;
  assign ingress_credit_queue = credit_queue;

  // Descriptor intake, context pipeline and window
  logic        rel_valid;
  logic        rel_ready;
  logic [32:0] rel_data;
  logic [15:0] age_limit;
  logic        clear_busy;
  logic        event_lost;
  logic        event_late;
  logic        event_aged;

  ponagg_bonding u_bonding (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid_q),
    .desc_data  (desc_data_q),
    .desc_credit(desc_credit_d),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_data   (rel_data),
    .age_limit  (age_limit),
    .clear_busy (clear_busy),
    .event_lost (event_lost),
    .event_late (event_late),
    .event_aged (event_aged)
  );

  // Reorder engine
  logic [3:0]      pack_valid;
  logic [3:0]      pack_word;
  logic [3:0][1:0] pack_channel;
  logic [3:0][3:0] pack_offset;
  logic [3:0][3:0] pack_count;
  logic [3:0][2:0] pack_entry_a;
  logic [3:0][2:0] pack_entry_b;
  logic [3:0]      pack_done_a;
  logic [3:0]      pack_done_b;
  logic [3:0]      book_valid;
  logic [3:0][2:0] book_entry;
  logic [3:0][7:0] book_context;
  logic [3:0]      end_valid;
  logic [3:0][2:0] end_entry;
  logic [3:0]      end_lost;
  logic            egress_load;
  logic            egress_stall;

  ponagg_reorder u_reorder (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_data    (rel_data),
    .cmd_valid   (cmd_valid_d),
    .cmd_discard (cmd_discard_d),
    .cmd_page    (cmd_page_d),
    .cmd_length  (cmd_length_d),
    .cmd_credit  (cmd_credit_q),
    .read_request(read_request_d),
    .urgent      (urgent_q),
    .pack_valid  (pack_valid),
    .pack_word   (pack_word),
    .pack_channel(pack_channel),
    .pack_offset (pack_offset),
    .pack_count  (pack_count),
    .pack_entry_a(pack_entry_a),
    .pack_entry_b(pack_entry_b),
    .pack_done_a (pack_done_a),
    .pack_done_b (pack_done_b),
    .book_valid  (book_valid),
    .book_entry  (book_entry),
    .book_context(book_context),
    .end_valid   (end_valid),
    .end_entry   (end_entry),
    .end_lost    (end_lost),
    .egress_load (egress_load),
    .egress_stall(egress_stall)
  );

  // Packers and egress
  ponagg_merger u_merger (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .pack_valid     (pack_valid),
    .pack_word      (pack_word),
    .pack_channel   (pack_channel),
    .pack_offset    (pack_offset),
    .pack_count     (pack_count),
    .pack_entry_a   (pack_entry_a),
    .pack_entry_b   (pack_entry_b),
    .pack_done_a    (pack_done_a),
    .pack_done_b    (pack_done_b),
    .book_valid     (book_valid),
    .book_entry     (book_entry),
    .book_context   (book_context),
    .end_valid      (end_valid),
    .end_entry      (end_entry),
    .end_lost       (end_lost),
    .read_data      (read_data_q),
    .read_data_valid(read_data_valid_q),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tid     (egress_tid),
    .egress_tuser   (egress_tuser),
    .egress_load    (egress_load),
    .egress_stall   (egress_stall)
  );

  // Ingress
  logic ingress_drop;

  ponagg_ingress #(
    .TCONT_COUNT(TCONT_COUNT)
  ) u_ingress (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tdata (ingress_tdata),
    .ingress_tkeep (ingress_tkeep),
    .ingress_tlast (ingress_tlast),
    .ingress_tdest (ingress_tdest),
    .stage_valid   (stage_valid),
    .stage_queue   (stage_queue),
    .stage_data    (stage_data),
    .stage_sop     (stage_sop),
    .stage_eop     (stage_eop),
    .stage_count   (stage_count),
    .stage_last    (stage_last),
    .drop_event    (ingress_drop)
  );

  // Configuration
  logic        config_request;
  logic [15:0] config_address;
  logic        config_write;
  logic [31:0] config_write_data;
  logic        config_acknowledge;
  logic        config_busy;
  logic [31:0] config_response_data;
  logic        config_response_error;
  logic        core_ready;
  logic        core_irq;
  logic        request_sync;
  logic        register_access;
  logic        register_write;
  logic [9:0]  register_offset;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_error;

  ponagg_apb_slave u_apb_slave (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_reset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .request       (config_request),
    .address       (config_address),
    .write         (config_write),
    .write_data    (config_write_data),
    .acknowledge   (config_acknowledge),
    .core_busy     (config_busy),
    .response_data (config_response_data),
    .response_error(config_response_error),
    .core_ready    (core_ready),
    .core_irq      (core_irq)
  );

  ponagg_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .async_in(config_request),
    .sync_out(request_sync)
  );

  ponagg_config_master u_config (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .request            (request_sync),
    .address            (config_address),
    .write              (config_write),
    .write_data         (config_write_data),
    .acknowledge        (config_acknowledge),
    .busy               (config_busy),
    .response_data      (config_response_data),
    .response_error     (config_response_error),
    .ready              (core_ready),
    .clear_busy         (clear_busy),
    .register_access    (register_access),
    .register_write     (register_write),
    .register_offset    (register_offset),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .register_error     (register_error),
    .cfg_req_valid      (cfg_req_valid_d),
    .cfg_req_data       (cfg_req_data_d),
    .cfg_rsp_valid      (cfg_rsp_valid_q),
    .cfg_rsp_data       (cfg_rsp_data_q)
  );

  ponagg_top_registers u_registers (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .access            (register_access),
    .write             (register_write),
    .offset            (register_offset),
    .write_data        (register_write_data),
    .read_data         (register_read_data),
    .error             (register_error),
    .clear_busy        (clear_busy),
    .urgent            (urgent_q),
    .event_lost        (event_lost),
    .event_late        (event_late),
    .event_aged        (event_aged),
    .event_egress_sdu  (egress_tvalid && egress_tready && egress_tlast),
    .event_ingress_drop(ingress_drop),
    .age_limit         (age_limit),
    .irq               (core_irq)
  );

endmodule
