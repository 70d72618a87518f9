// PONAGG channel partition

module ponagg_channel #(
  parameter int TCONT_COUNT = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Downstream stream from the framer
  input  logic        ds_valid,
  input  logic        ds_sof,
  input  logic [31:0] ds_data,

  // BWmap writes from the framer
  input  logic        bwmap_valid,
  input  logic [6:0]  bwmap_addr,
  input  logic [31:0] bwmap_data,

  // Upstream burst to the framer
  input  logic        us_start,
  input  logic        us_ready,
  output logic        us_valid,
  output logic [31:0] us_data,
  output logic        us_last,

  // Descriptors to the top
  output logic        desc_valid,
  output logic [40:0] desc_data,
  input  logic        desc_credit,

  // Fragment reads and discards from the top
  input  logic        rd_cmd_valid,
  input  logic        rd_cmd_discard,
  input  logic [5:0]  rd_cmd_page,
  input  logic [12:0] rd_cmd_length,
  output logic        rd_cmd_credit,
  input  logic        rd_req,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  output logic        rd_urgent,

  // Staging writes from the top
  input  logic        stage_valid,
  input  logic [4:0]  stage_queue,
  input  logic [31:0] stage_data,
  input  logic        stage_sop,
  input  logic        stage_eop,
  input  logic [4:0]  stage_count,
  input  logic        stage_last,
  output logic        stage_credit_valid,
  output logic [4:0]  stage_credit_queue,

  // Configuration bus, byte serial
  input  logic        cfg_req_valid,
  input  logic [7:0]  cfg_req_data,
  output logic        cfg_rsp_valid,
  output logic [7:0]  cfg_rsp_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Delineation and header correction
  logic        map_clear_busy;
  logic        header_valid;
  logic [13:0] header_length;
  logic [15:0] header_port_id;
  logic [11:0] header_sequence;
  logic        header_last_fragment;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        cut_valid;
  logic        count_corrected;
  logic        count_uncorrectable;

  ponagg_xgem_delineator u_delineator (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .enable(!map_clear_busy),
    .ds_valid(ds_valid),
    .ds_sof(ds_sof),
    .ds_data(ds_data),
    .header_valid(header_valid),
    .header_length(header_length),
    .header_port_id(header_port_id),
    .header_sequence(header_sequence),
    .header_last_fragment(header_last_fragment),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .cut_valid(cut_valid),
    .hec_corrected(count_corrected),
    .hec_uncorrectable(count_uncorrectable)
  );

  // Port-ID lookup
  logic        frame_valid;
  logic        frame_hit;
  logic [7:0]  frame_context;
  logic [13:0] frame_length;
  logic [11:0] frame_sequence;
  logic        frame_last_fragment;
  logic        payload_valid;
  logic [31:0] payload_data;
  logic        payload_last;
  logic        payload_cut;
  logic        map_request;
  logic        map_write;
  logic [8:0]  map_address;
  logic [15:0] map_write_data;
  logic        map_done;
  logic [15:0] map_read_data;

  ponagg_portid_lookup u_lookup (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .header_valid(header_valid),
    .header_length(header_length),
    .header_port_id(header_port_id),
    .header_sequence(header_sequence),
    .header_last_fragment(header_last_fragment),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .cut_valid(cut_valid),
    .frame_valid(frame_valid),
    .frame_hit(frame_hit),
    .frame_context(frame_context),
    .frame_length(frame_length),
    .frame_sequence(frame_sequence),
    .frame_last_fragment(frame_last_fragment),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .payload_last(payload_last),
    .payload_cut(payload_cut),
    .map_request(map_request),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_done(map_done),
    .map_read_data(map_read_data),
    .clear_busy(map_clear_busy)
  );

  // Fragment writer and page list
  logic        spare_valid;
  logic [5:0]  spare_page;
  logic        spare_take;
  logic        link_write;
  logic [5:0]  link_from;
  logic [5:0]  link_to;
  logic        release_valid;
  logic [63:0] release_mask;
  logic [6:0]  release_count;
  logic [5:0]  queue_level;
  logic        push_valid;
  logic [73:0] push_entry;
  logic        count_miss;
  logic        count_stored;
  logic        count_drop_length;
  logic        count_drop_page;
  logic        count_drop_cut;
  logic        count_drop_queue;
  logic        count_lost;

  ponagg_fragment_writer u_writer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .frame_valid(frame_valid),
    .frame_hit(frame_hit),
    .frame_context(frame_context),
    .frame_length(frame_length),
    .frame_sequence(frame_sequence),
    .frame_last_fragment(frame_last_fragment),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .payload_last(payload_last),
    .payload_cut(payload_cut),
    .spare_valid(spare_valid),
    .spare_page(spare_page),
    .spare_take(spare_take),
    .link_write(link_write),
    .link_from(link_from),
    .link_to(link_to),
    .release_valid(release_valid),
    .release_mask(release_mask),
    .release_count(release_count),
    .queue_level(queue_level),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .count_miss(count_miss),
    .count_stored(count_stored),
    .count_drop_length(count_drop_length),
    .count_drop_page(count_drop_page),
    .count_drop_cut(count_drop_cut),
    .count_drop_queue(count_drop_queue),
    .count_lost(count_lost)
  );

  logic       read_free;
  logic [5:0] read_free_page;
  logic       discard_free;
  logic [5:0] discard_free_page;
  logic [5:0] read_link_page;
  logic [5:0] read_link_next;
  logic [5:0] discard_link_page;
  logic [5:0] discard_link_next;
  logic [6:0] free_pages;

  ponagg_page_list u_page_list (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .spare_valid(spare_valid),
    .spare_page(spare_page),
    .spare_take(spare_take),
    .link_write(link_write),
    .link_from(link_from),
    .link_to(link_to),
    .release_valid(release_valid),
    .release_mask(release_mask),
    .release_count(release_count),
    .read_free(read_free),
    .read_free_page(read_free_page),
    .discard_free(discard_free),
    .discard_free_page(discard_free_page),
    .read_link_page(read_link_page),
    .read_link_next(read_link_next),
    .discard_link_page(discard_link_page),
    .discard_link_next(discard_link_next),
    .free_pages(free_pages)
  );

  // Write queue, shared by word pairs and descriptors
  logic        head_valid;
  logic [73:0] head_entry;
  logic        pop_pair;
  logic        pop_descriptor;

  ponagg_write_queue #(
    .DEPTH(32),
    .WIDTH(74)
  ) u_write_queue (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .pop(pop_pair || pop_descriptor),
    .level(queue_level)
  );

  // Fragment buffer and read port
  logic [3:0] credits;
  logic       descriptor_waits;

  assign descriptor_waits = head_valid && head_entry[73] && credits == 4'd0;

  ponagg_buffer_port u_buffer_port (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_cmd_valid(rd_cmd_valid),
    .rd_cmd_discard(rd_cmd_discard),
    .rd_cmd_page(rd_cmd_page),
    .rd_cmd_length(rd_cmd_length),
    .rd_cmd_credit(rd_cmd_credit),
    .rd_req(rd_req),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_urgent(rd_urgent),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .pop_pair(pop_pair),
    .queue_level(queue_level),
    .descriptor_waits(descriptor_waits),
    .read_free(read_free),
    .read_free_page(read_free_page),
    .discard_free(discard_free),
    .discard_free_page(discard_free_page),
    .read_link_page(read_link_page),
    .read_link_next(read_link_next),
    .discard_link_page(discard_link_page),
    .discard_link_next(discard_link_next)
  );

  // Descriptors to the top
  ponagg_descriptor_out u_descriptor_out (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_descriptor(head_entry[73]),
    .head_entry(head_entry[40:0]),
    .pop_descriptor(pop_descriptor),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .credits(credits)
  );

  // Upstream path
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        upstream_clear_busy;

  ponagg_upstream #(
    .TCONT_COUNT(TCONT_COUNT)
  ) u_upstream (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .bwmap_valid(bwmap_valid),
    .bwmap_addr(bwmap_addr),
    .bwmap_data(bwmap_data),
    .us_start(us_start),
    .us_ready(us_ready),
    .us_valid(us_valid),
    .us_data(us_data),
    .us_last(us_last),
    .stage_valid(stage_valid),
    .stage_queue(stage_queue),
    .stage_data(stage_data),
    .stage_sop(stage_sop),
    .stage_eop(stage_eop),
    .stage_count(stage_count),
    .stage_last(stage_last),
    .stage_credit_valid(stage_credit_valid),
    .stage_credit_queue(stage_credit_queue),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .clear_busy(upstream_clear_busy)
  );

  // Configuration slave
  ponagg_channel_config u_config (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data),
    .busy(map_clear_busy || upstream_clear_busy),
    .map_request(map_request),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_done(map_done),
    .map_read_data(map_read_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .free_pages(free_pages),
    .queue_level(queue_level),
    .credits(credits),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_miss(count_miss),
    .count_stored(count_stored),
    .count_drop_length(count_drop_length),
    .count_drop_page(count_drop_page),
    .count_drop_cut(count_drop_cut),
    .count_drop_queue(count_drop_queue),
    .count_lost(count_lost)
  );

endmodule
