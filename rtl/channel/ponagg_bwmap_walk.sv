// BWmap store and walk

module ponagg_bwmap_walk #(
  parameter int TCONT_COUNT = 8,
  localparam int QW = $clog2(TCONT_COUNT)
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // Framer writes, registered at the port
  input  logic                          bwmap_valid,
  input  logic [6:0]                    bwmap_addr,
  input  logic [31:0]                   bwmap_data,

  // Burst control
  input  logic                          start,
  input  logic                          burst_finish,
  output logic                          burst_active,
  output logic                          walk_done,

  // T-CONT Alloc-IDs
  input  logic [TCONT_COUNT-1:0]        alloc_valid,
  input  logic [TCONT_COUNT-1:0][13:0]  alloc_id,

  // Grants found by the walk
  output logic                          grant_valid,
  output logic [QW-1:0]                 grant_queue,
  output logic [15:0]                   grant_size,
  input  logic                          grant_pop,

  output logic                          clear_busy
);

  localparam int DEPTH = 4;

  logic        clear_pending;
  logic        starting;
  logic        walking;
  logic [6:0]  walk_index;
  logic        walk_issue;
  logic [2:0]  in_flight;
  logic [2:0]  fifo_level;

  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_read_data;

  logic        read_valid;
  logic        read_final;
  logic        entry_valid;
  logic        entry_final;
  logic [13:0] entry_alloc;
  logic [15:0] entry_size;
  logic        match_valid;
  logic        match_final;
  logic        match_end;
  logic [TCONT_COUNT-1:0] match;
  logic [15:0] match_size;
  logic [QW-1:0] match_queue;

  // Write the end marker into entry 0 once after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_pending <= 1'b1;
    end else begin
      clear_pending <= 1'b0;
    end
  end

  assign clear_busy = clear_pending;

  // Drop entries left in flight by the previous burst when a new one starts
  assign starting = start && !burst_active;

  // Share the port: clear, then framer writes, then walk reads
  assign in_flight = 3'(read_valid) + 3'(entry_valid) + 3'(match_valid);
  assign walk_issue = walking && !walk_done && walk_index[6] == 1'b0
                      && !clear_pending && !bwmap_valid
                      && (fifo_level + in_flight < 3'(DEPTH));
  assign sram_enable = clear_pending || bwmap_valid || walk_issue;
  assign sram_write = clear_pending || bwmap_valid;
  assign sram_address = clear_pending ? 6'd0 : (bwmap_valid ? bwmap_addr[6:1] : walk_index[5:0]);
  assign sram_write_data = clear_pending ? {14'h3FFF, 50'b0} : {bwmap_data, bwmap_data};
  assign sram_write_mask = (clear_pending || !bwmap_addr[0]) ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  ponagg_sram_sp #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_bwmap (
    .clk(core_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .write_mask(sram_write_mask),
    .read_data(sram_read_data)
  );

  // Step through the entries
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      burst_active <= 1'b0;
      walking <= 1'b0;
      walk_index <= '0;
    end else begin
      if (starting) begin
        burst_active <= 1'b1;
        walking <= 1'b1;
        walk_index <= '0;
      end else if (burst_finish) begin
        burst_active <= 1'b0;
        walking <= 1'b0;
      end else if (walk_issue) begin
        walk_index <= walk_index + 7'd1;
      end
    end
  end

  // Capture the entry, then match it, then queue the grant
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      entry_valid <= 1'b0;
      match_valid <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      read_valid <= walk_issue;
      entry_valid <= read_valid && !starting;
      match_valid <= entry_valid && !starting;
      if (starting) begin
        walk_done <= 1'b0;
      end else if (match_valid && !walk_done && (match_end || match_final)) begin
        walk_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_final <= walk_index[5:0] == 6'd63;
    entry_final <= read_final;
    entry_alloc <= sram_read_data[63:50];
    entry_size <= sram_read_data[31:16];
    match_final <= entry_final;
    match_end <= entry_alloc == 14'h3FFF;
    match_size <= entry_size;
    for (int q = 0; q < TCONT_COUNT; q++) begin
      match[q] <= alloc_valid[q] && alloc_id[q] == entry_alloc;
    end
  end

  // Take the lowest matching T-CONT
  always_comb begin
    match_queue = '0;
    for (int q = TCONT_COUNT - 1; q >= 0; q--) begin
      if (match[q]) begin
        match_queue = QW'(q);
      end
    end
  end

  // Grant queue
  logic [DEPTH-1:0][QW-1:0] fifo_queue;
  logic [DEPTH-1:0][15:0]   fifo_size;
  logic [1:0]               fifo_write;
  logic [1:0]               fifo_read;
  logic                     fifo_push;

  assign fifo_push = match_valid && !walk_done && !match_end && (|match) && match_size != 16'd0;
  assign grant_valid = fifo_level != 3'd0;
  assign grant_queue = fifo_queue[fifo_read];
  assign grant_size = fifo_size[fifo_read];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_level <= '0;
    end else if (starting) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_level <= '0;
    end else begin
      fifo_write <= fifo_write + 2'(fifo_push);
      fifo_read <= fifo_read + 2'(grant_pop);
      fifo_level <= fifo_level + 3'(fifo_push) - 3'(grant_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_push) begin
      fifo_queue[fifo_write] <= match_queue;
      fifo_size[fifo_write] <= match_size;
    end
  end

endmodule
