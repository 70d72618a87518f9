// Two configuration slaves on one Port-ID lookup, every output compared

module config_miter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_req_valid,
  input  logic [7:0]  cfg_req_data,
  input  logic        upstream_busy,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic [6:0]  free_pages,
  input  logic [5:0]  queue_level,
  input  logic [3:0]  credits,
  input  logic [8:0]  counts,
  input  logic        header_valid,
  input  logic [13:0] header_length,
  input  logic [15:0] header_port_id,
  input  logic [11:0] header_sequence,
  input  logic        header_last_fragment,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        cut_valid
);

  logic        map_request;
  logic        map_write;
  logic [8:0]  map_address;
  logic [15:0] map_write_data;
  logic        map_done;
  logic [15:0] map_read_data;
  logic        clear_busy;

  logic        variant_map_request;
  logic        variant_map_write;
  logic [8:0]  variant_map_address;
  logic [15:0] variant_map_write_data;

  logic        rsp_valid;
  logic [7:0]  rsp_data;
  logic        variant_rsp_valid;
  logic [7:0]  variant_rsp_data;

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic        variant_reg_valid;
  logic        variant_reg_write;
  logic [7:0]  variant_reg_offset;
  logic [31:0] variant_reg_wdata;

  // The lookup takes its map access from the original slave alone, which the
  // comparison below makes the same as the variant's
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
    .frame_valid(),
    .frame_hit(),
    .frame_context(),
    .frame_length(),
    .frame_sequence(),
    .frame_last_fragment(),
    .payload_valid(),
    .payload_data(),
    .payload_last(),
    .payload_cut(),
    .map_request(map_request),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_done(map_done),
    .map_read_data(map_read_data),
    .clear_busy(clear_busy)
  );

  ponagg_channel_config u_original (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(rsp_valid),
    .cfg_rsp_data(rsp_data),
    .busy(clear_busy || upstream_busy),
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
    .count_corrected(counts[0]),
    .count_uncorrectable(counts[1]),
    .count_miss(counts[2]),
    .count_stored(counts[3]),
    .count_drop_length(counts[4]),
    .count_drop_page(counts[5]),
    .count_drop_cut(counts[6]),
    .count_drop_queue(counts[7]),
    .count_lost(counts[8])
  );

  ponagg_channel_config_variant u_variant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(variant_rsp_valid),
    .cfg_rsp_data(variant_rsp_data),
    .busy(clear_busy || upstream_busy),
    .map_request(variant_map_request),
    .map_write(variant_map_write),
    .map_address(variant_map_address),
    .map_write_data(variant_map_write_data),
    .map_done(map_done),
    .map_read_data(map_read_data),
    .reg_valid(variant_reg_valid),
    .reg_write(variant_reg_write),
    .reg_offset(variant_reg_offset),
    .reg_wdata(variant_reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .free_pages(free_pages),
    .queue_level(queue_level),
    .credits(credits),
    .count_corrected(counts[0]),
    .count_uncorrectable(counts[1]),
    .count_miss(counts[2]),
    .count_stored(counts[3]),
    .count_drop_length(counts[4]),
    .count_drop_page(counts[5]),
    .count_drop_cut(counts[6]),
    .count_drop_queue(counts[7]),
    .count_lost(counts[8])
  );

  // Compare the outputs
  always @* begin
    assert (rsp_valid == variant_rsp_valid && rsp_data == variant_rsp_data);
    assert (map_request == variant_map_request && map_write == variant_map_write);
    assert (map_address == variant_map_address && map_write_data == variant_map_write_data);
    assert (reg_valid == variant_reg_valid && reg_write == variant_reg_write);
    assert (reg_offset == variant_reg_offset && reg_wdata == variant_reg_wdata);
  end

endmodule
