// Upstream path: staging, BWmap and burst assembly

module ponagg_upstream #(
  parameter int TCONT_COUNT = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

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

  // Register access for word offsets 0x200 to 0x2FF
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Memory clear after reset
  output logic        clear_busy
);

  localparam int QW = $clog2(TCONT_COUNT);
  localparam int REGION = 512 / TCONT_COUNT;
  localparam int PLACES = REGION / 5;
  localparam int CW = $clog2(PLACES + 1);

  // Register the inputs at the port
  logic        bwmap_valid_q;
  logic [6:0]  bwmap_addr_q;
  logic [31:0] bwmap_data_q;
  logic        us_start_q;
  logic        stage_valid_q;
  logic [4:0]  stage_queue_q;
  logic [31:0] stage_data_q;
  logic        stage_sop_q;
  logic        stage_eop_q;
  logic [4:0]  stage_count_q;
  logic        stage_last_q;
  logic        reg_valid_q;
  logic        reg_write_q;
  logic [7:0]  reg_offset_q;
  logic [31:0] reg_wdata_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bwmap_valid_q <= 1'b0;
      us_start_q <= 1'b0;
      stage_valid_q <= 1'b0;
      reg_valid_q <= 1'b0;
    end else begin
      bwmap_valid_q <= bwmap_valid;
      us_start_q <= us_start;
      stage_valid_q <= stage_valid;
      reg_valid_q <= reg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bwmap_addr_q <= bwmap_addr;
    bwmap_data_q <= bwmap_data;
    stage_queue_q <= stage_queue;
    stage_data_q <= stage_data;
    stage_sop_q <= stage_sop;
    stage_eop_q <= stage_eop;
    stage_count_q <= stage_count;
    stage_last_q <= stage_last;
    reg_write_q <= reg_write;
    reg_offset_q <= reg_offset;
    reg_wdata_q <= reg_wdata;
  end

  // Configuration and status
  logic [TCONT_COUNT-1:0]              alloc_valid;
  logic [TCONT_COUNT-1:0][13:0]        alloc_id;
  logic [TCONT_COUNT-1:0][15:0]        port_id;
  logic [TCONT_COUNT-1:0][CW-1:0]      held_count;
  logic [TCONT_COUNT-1:0][CW-1:0]      complete_count;
  logic [TCONT_COUNT-1:0][PLACES-1:0]  end_mark;
  logic [TCONT_COUNT-1:0]              discarding;
  logic [TCONT_COUNT-1:0][15:0]        drop_count;
  logic [TCONT_COUNT-1:0]              drop_clear;

  ponagg_upstream_registers #(
    .TCONT_COUNT(TCONT_COUNT)
  ) u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .reg_valid(reg_valid_q),
    .reg_write(reg_write_q),
    .reg_offset(reg_offset_q),
    .reg_wdata(reg_wdata_q),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .alloc_valid(alloc_valid),
    .alloc_id(alloc_id),
    .port_id(port_id),
    .held_count(held_count),
    .discarding(discarding),
    .drop_count(drop_count),
    .drop_clear(drop_clear)
  );

  // Staging write on port B of the staging memory
  logic          stage_write;
  logic [8:0]    stage_write_address;
  logic [31:0]   stage_write_data;
  logic          free_valid;
  logic [QW-1:0] free_queue;
  logic          credit_room;

  ponagg_staging_write #(
    .TCONT_COUNT(TCONT_COUNT)
  ) u_staging_write (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .stage_valid(stage_valid_q),
    .stage_queue(stage_queue_q),
    .stage_data(stage_data_q),
    .stage_sop(stage_sop_q),
    .stage_eop(stage_eop_q),
    .stage_count(stage_count_q),
    .stage_last(stage_last_q),
    .free_valid(free_valid),
    .free_queue(free_queue),
    .sram_write(stage_write),
    .sram_address(stage_write_address),
    .sram_data(stage_write_data),
    .complete_count(complete_count),
    .held_count(held_count),
    .end_mark(end_mark),
    .discarding(discarding),
    .drop_count(drop_count),
    .drop_clear(drop_clear),
    .credit_valid(stage_credit_valid),
    .credit_queue(stage_credit_queue),
    .credit_room(credit_room)
  );

  // Staging memory, read by the assembler on port A
  logic        stage_read;
  logic [8:0]  stage_read_address;
  logic [31:0] stage_read_data;

  ponagg_sram_tp #(
    .DEPTH(512),
    .WIDTH(32)
  ) u_staging (
    .clk(core_clk),
    .read_enable(stage_read),
    .read_address(stage_read_address),
    .read_data(stage_read_data),
    .write_enable(stage_write),
    .write_address(stage_write_address),
    .write_data(stage_write_data)
  );

  // Check that port A never reads a word that port B writes on the same edge
  same_word: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(stage_read && stage_write && stage_read_address == stage_write_address))
    else $error("ponagg_upstream: staging read meets a write to the same word");

  // BWmap store and walk
  logic          burst_finish;
  logic          burst_active;
  logic          walk_done;
  logic          grant_valid;
  logic [QW-1:0] grant_queue;
  logic [15:0]   grant_size;
  logic          grant_pop;

  ponagg_bwmap_walk #(
    .TCONT_COUNT(TCONT_COUNT)
  ) u_bwmap_walk (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bwmap_valid(bwmap_valid_q),
    .bwmap_addr(bwmap_addr_q),
    .bwmap_data(bwmap_data_q),
    .start(us_start_q),
    .burst_finish(burst_finish),
    .burst_active(burst_active),
    .walk_done(walk_done),
    .alloc_valid(alloc_valid),
    .alloc_id(alloc_id),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .grant_size(grant_size),
    .grant_pop(grant_pop),
    .clear_busy(clear_busy)
  );

  // Burst assembly
  ponagg_upstream_assembler #(
    .TCONT_COUNT(TCONT_COUNT)
  ) u_assembler (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .grant_size(grant_size),
    .grant_pop(grant_pop),
    .walk_done(walk_done),
    .burst_active(burst_active),
    .burst_finish(burst_finish),
    .complete_count(complete_count),
    .end_mark(end_mark),
    .port_id(port_id),
    .credit_room(credit_room),
    .free_valid(free_valid),
    .free_queue(free_queue),
    .sram_read(stage_read),
    .sram_address(stage_read_address),
    .sram_read_data(stage_read_data),
    .us_ready(us_ready),
    .us_valid(us_valid),
    .us_data(us_data),
    .us_last(us_last)
  );

endmodule
