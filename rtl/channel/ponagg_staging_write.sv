// T-CONT staging queue write

module ponagg_staging_write #(
  parameter int TCONT_COUNT = 8,
  localparam int QW = $clog2(TCONT_COUNT),
  localparam int REGION = 512 / TCONT_COUNT,
  localparam int OW = $clog2(REGION),
  localparam int PLACES = REGION / 5,
  localparam int SW = $clog2(PLACES),
  localparam int CW = $clog2(PLACES + 1)
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // Staging words, registered at the port
  input  logic                                stage_valid,
  input  logic [4:0]                          stage_queue,
  input  logic [31:0]                         stage_data,
  input  logic                                stage_sop,
  input  logic                                stage_eop,
  input  logic [4:0]                          stage_count,
  input  logic                                stage_last,

  // Chunks read out by the assembler
  input  logic                                free_valid,
  input  logic [QW-1:0]                       free_queue,

  // Staging memory write port
  output logic                                sram_write,
  output logic [8:0]                          sram_address,
  output logic [31:0]                         sram_data,

  // Queue state
  output logic [TCONT_COUNT-1:0][CW-1:0]      complete_count,
  output logic [TCONT_COUNT-1:0][CW-1:0]      held_count,
  output logic [TCONT_COUNT-1:0][PLACES-1:0]  end_mark,
  output logic [TCONT_COUNT-1:0]              discarding,
  output logic [TCONT_COUNT-1:0][15:0]        drop_count,
  input  logic [TCONT_COUNT-1:0]              drop_clear,

  // Credit returns
  output logic                                credit_valid,
  output logic [4:0]                          credit_queue,
  output logic                                credit_room
);

  logic [TCONT_COUNT-1:0][SW-1:0] write_slot;
  logic [TCONT_COUNT-1:0]         open_sdu;

  logic                queue_ok;
  logic [QW-1:0]       queue;
  logic                beat_start;
  logic                accept;
  logic                drop;
  logic [SW-1:0]       slot;
  logic [SW-1:0]       previous_slot;
  logic [OW-1:0]       slot_offset;

  logic                beat_active;
  logic                header_pending;
  logic [8:0]          header_address;
  logic [31:0]         header_word;
  logic [QW-1:0]       header_queue;
  logic                commit;

  // Decide on each beat at its first word
  assign queue_ok = 32'(stage_queue) < TCONT_COUNT;
  assign queue = QW'(stage_queue);
  assign beat_start = stage_valid && stage_sop && queue_ok;
  assign accept = beat_start && !discarding[queue] && (held_count[queue] < CW'(PLACES));
  assign drop = beat_start && !accept;
  assign slot = write_slot[queue];
  assign previous_slot = (slot == '0) ? SW'(PLACES - 1) : slot - SW'(1);
  assign slot_offset = OW'(slot * 5);

  // Count drops a cycle later through one shared saturating increment
  logic          drop_counted;
  logic [QW-1:0] drop_queue;
  logic [15:0]   drop_next;

  assign drop_next = (drop_count[drop_queue] == 16'hFFFF) ? 16'hFFFF : drop_count[drop_queue] + 16'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_counted <= 1'b0;
      drop_queue <= '0;
    end else begin
      drop_counted <= drop;
      drop_queue <= queue;
    end
  end

  // Write data words as they arrive and the header after the last one
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_write <= 1'b0;
      beat_active <= 1'b0;
      header_pending <= 1'b0;
      commit <= 1'b0;
    end else begin
      sram_write <= 1'b0;
      commit <= 1'b0;
      header_pending <= 1'b0;
      if (header_pending) begin
        sram_write <= 1'b1;
        commit <= 1'b1;
      end else if (accept) begin
        sram_write <= 1'b1;
        beat_active <= !stage_eop;
        header_pending <= stage_eop;
      end else if (beat_active && stage_valid) begin
        sram_write <= 1'b1;
        beat_active <= !stage_eop;
        header_pending <= stage_eop;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_pending) begin
      sram_address <= header_address;
      sram_data <= header_word;
    end else if (accept) begin
      sram_address <= {queue, slot_offset + OW'(1)};
      sram_data <= stage_data;
      header_address <= {queue, slot_offset};
      header_word <= {stage_last, 26'b0, stage_count};
      header_queue <= queue;
    end else if (beat_active && stage_valid) begin
      sram_address <= sram_address + 9'd1;
      sram_data <= stage_data;
    end
  end

  // Track places, complete chunks and discards per queue
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_count <= '0;
      complete_count <= '0;
      write_slot <= '0;
      open_sdu <= '0;
      discarding <= '0;
      end_mark <= '0;
      drop_count <= '0;
    end else begin
      for (int q = 0; q < TCONT_COUNT; q++) begin
        held_count[q] <= held_count[q]
                         + CW'(accept && queue == QW'(q))
                         - CW'(free_valid && free_queue == QW'(q));
        complete_count[q] <= complete_count[q]
                             + CW'(commit && header_queue == QW'(q))
                             - CW'(free_valid && free_queue == QW'(q));
        if (drop_clear[q]) begin
          drop_count[q] <= '0;
        end else if (drop_counted && drop_queue == QW'(q)) begin
          drop_count[q] <= drop_next;
        end
      end

      if (accept) begin
        write_slot[queue] <= (slot == SW'(PLACES - 1)) ? '0 : slot + SW'(1);
        open_sdu[queue] <= !stage_last;
        end_mark[queue][slot] <= 1'b0;
      end

      // Mark the newest chunk of a cut SDU as its end
      if (drop) begin
        discarding[queue] <= !stage_last;
        open_sdu[queue] <= 1'b0;
        if (open_sdu[queue]) begin
          end_mark[queue][previous_slot] <= 1'b1;
        end
      end
    end
  end

  // Queue credit returns, two arrivals and one departure a cycle
  logic [7:0][4:0] credit_store;
  logic [2:0]      credit_write;
  logic [2:0]      credit_read;
  logic [3:0]      credit_level;
  logic [1:0]      credit_pushes;
  logic            credit_pop;

  assign credit_pushes = 2'(drop) + 2'(free_valid);
  assign credit_pop = credit_level != 4'd0;
  assign credit_room = credit_level <= 4'd4;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_write <= '0;
      credit_read <= '0;
      credit_level <= '0;
      credit_valid <= 1'b0;
    end else begin
      credit_write <= credit_write + 3'(credit_pushes);
      credit_read <= credit_read + 3'(credit_pop);
      credit_level <= credit_level + 4'(credit_pushes) - 4'(credit_pop);
      credit_valid <= credit_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (drop) begin
      credit_store[credit_write] <= stage_queue;
    end
    if (free_valid) begin
      credit_store[credit_write + 3'(drop)] <= 5'(free_queue);
    end
    if (credit_pop) begin
      credit_queue <= credit_store[credit_read];
    end
  end

  // Check the credit queue bound
  credit_bound: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    credit_level + 4'(credit_pushes) <= 4'd8)
    else $error("ponagg_staging_write: credit queue overflow");

endmodule
