// Upstream burst assembler

module ponagg_upstream_assembler #(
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

  // Grants from the BWmap walk
  input  logic                                grant_valid,
  input  logic [QW-1:0]                       grant_queue,
  input  logic [15:0]                         grant_size,
  output logic                                grant_pop,
  input  logic                                walk_done,
  input  logic                                burst_active,
  output logic                                burst_finish,

  // Queue state
  input  logic [TCONT_COUNT-1:0][CW-1:0]      complete_count,
  input  logic [TCONT_COUNT-1:0][PLACES-1:0]  end_mark,
  input  logic [TCONT_COUNT-1:0][15:0]        port_id,
  input  logic                                credit_room,
  output logic                                free_valid,
  output logic [QW-1:0]                       free_queue,

  // Staging memory read port
  output logic                                sram_read,
  output logic [8:0]                          sram_address,
  input  logic [31:0]                         sram_read_data,

  // Upstream words
  input  logic                                us_ready,
  output logic                                us_valid,
  output logic [31:0]                         us_data,
  output logic                                us_last
);

  localparam logic [1:0] KIND_SCAN = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_LITERAL = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  localparam logic [63:0] IDLE_HEADER = 64'h0000FFFF0000299E;
  localparam int OUT_DEPTH = 8;
  localparam logic [OW-1:0] LAST_OFFSET = OW'(5 * (PLACES - 1));

  // Plan a frame only once the frame before it is nearly out, so that the
  // sendable bytes are counted close to the frame's first word
  localparam int AHEAD_WORDS = 8;
  localparam int AHEAD_QUEUED = 4;

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_SETUP,
    PLAN_SCAN,
    PLAN_FINISH,
    PLAN_HEC,
    PLAN_READY
  } plan_state_t;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HEADER0,
    SEND_HEADER1,
    SEND_READ,
    SEND_FLUSH,
    SEND_RUN
  } send_state_t;

  function automatic logic [SW-1:0] next_slot(input logic [SW-1:0] slot);
    return (slot == SW'(PLACES - 1)) ? '0 : slot + SW'(1);
  endfunction

  function automatic logic [OW-1:0] next_offset(input logic [OW-1:0] offset);
    return (offset == LAST_OFFSET) ? '0 : offset + OW'(5);
  endfunction

  // Per-queue read position, as planned
  logic [TCONT_COUNT-1:0][SW-1:0] head_slot;
  logic [TCONT_COUNT-1:0][3:0]    head_byte;

  // Planner
  plan_state_t   plan_state;
  logic [QW-1:0] plan_queue;
  logic [15:0]   words_left;

  logic [3:0]        snap_byte;
  logic [PLACES-1:0] snap_marks;
  logic [15:0]       snap_port;
  logic [CW-1:0]     avail_now;
  logic [SW-1:0]     live_slot;
  logic [CW-1:0]     live_complete;
  logic              header_busy;
  logic              sender_ending;
  logic              plan_start;
  logic              hec_loaded;
  logic [CW-1:0]     avail;
  logic              snap_full;

  logic [7:0]        space;
  logic [7:0]        accumulated;
  logic signed [9:0] remaining;
  logic [4:0]        previous_count;
  logic [SW-1:0]     previous_slot;
  logic              epoch;

  logic [CW-1:0]     issue_index;
  logic [SW-1:0]     issue_slot;
  logic [OW-1:0]     issue_offset;
  logic [OW-1:0]     first_offset;
  logic              scan_issue;

  logic [7:0]        found_pli;
  logic              found_lf;
  logic [CW-1:0]     found_chunks;
  logic [4:0]        found_count;
  logic [SW-1:0]     found_slot;
  logic              found_limited;
  logic [4:0]        found_remaining;

  // Plan handed to the sender
  logic                   plan_data;
  logic [PLACES-1:0][4:0] plan_counts;
  logic [CW-1:0]          plan_frees;
  logic [4:0]             plan_end;
  logic                   plan_full_last;
  logic [15:0]            plan_words_after;
  logic [SW-1:0]          plan_head_slot;
  logic [3:0]             plan_head_byte;
  logic                   plan_ends_grant;
  logic                   plan_resolved;
  logic                   plan_ready;
  logic                   take;

  // Sender
  send_state_t            send_state;
  logic [QW-1:0]          send_queue;
  logic                   send_last;
  logic [PLACES-1:0][4:0] send_counts;
  logic [CW-1:0]          chunks_left;
  logic [4:0]             chunk_end;
  logic [4:0]             send_end;
  logic                   send_full_last;
  logic [1:0]             send_tail;
  logic [1:0]             send_low;
  logic [CW-1:0]          send_frees_left;
  logic [15:0]            send_words;
  logic [7:0]             send_bytes_left;
  logic                   send_phase;
  logic                   send_first;
  logic [1:0]             word;
  logic [OW-1:0]          chunk_offset;

  logic                   room;
  logic                   send_issue;
  logic                   final_issue;

  // Item entering the read pipeline
  logic        item_valid;
  logic [1:0]  item_kind;
  logic [8:0]  item_address;
  logic [31:0] item_literal;
  logic [1:0]  item_low;
  logic [2:0]  item_bytes;
  logic        item_last;

  // Read pipeline
  logic          p1_valid;
  logic [1:0]    p1_kind;
  logic [31:0]   p1_literal;
  logic [1:0]    p1_low;
  logic [2:0]    p1_bytes;
  logic          p1_last;
  logic [CW-1:0] p1_index;
  logic [SW-1:0] p1_slot;
  logic          p1_epoch;

  logic          p2_valid;
  logic [1:0]    p2_kind;
  logic [31:0]   p2_literal;
  logic [1:0]    p2_low;
  logic [2:0]    p2_bytes;
  logic          p2_last;
  logic [CW-1:0] p2_index;
  logic [SW-1:0] p2_slot;
  logic          p2_epoch;

  logic          p3_valid;
  logic [1:0]    p3_kind;
  logic [31:0]   p3_literal;
  logic [1:0]    p3_low;
  logic [2:0]    p3_bytes;
  logic          p3_last;
  logic [CW-1:0] p3_index;
  logic [SW-1:0] p3_slot;
  logic          p3_epoch;
  logic [31:0]   p3_data;

  logic          s4_valid;
  logic [4:0]    s4_count;
  logic [4:0]    s4_bytes;
  logic          s4_last;
  logic          s4_newest;
  logic [CW-1:0] s4_index;
  logic [SW-1:0] s4_slot;

  // Output queue
  logic              push;
  logic [31:0]       push_data;
  logic              push_last;
  logic [3:0]        out_level;
  logic [3:0]        out_pending;

  logic              hec_valid;
  logic [50:0]       hec_fields;
  logic [63:0]       hec_header;

  // Look at the queue as it stands now
  assign live_slot = head_slot[plan_queue];
  assign live_complete = complete_count[plan_queue];
  assign avail_now = live_complete - ((send_queue == plan_queue) ? send_frees_left : '0);
  assign header_busy = send_state == SEND_HEADER0 || send_state == SEND_HEADER1;
  assign grant_pop = plan_state == PLAN_IDLE && grant_valid;

  // Wait until the current frame has few words left to issue and to send
  always_comb begin
    case (send_state)
      SEND_RUN: sender_ending = send_words <= 16'(AHEAD_WORDS);
      SEND_HEADER0, SEND_HEADER1: sender_ending = send_bytes_left <= 8'(4 * AHEAD_WORDS - 8) && chunks_left <= CW'(1);
      SEND_READ: sender_ending = send_bytes_left <= 8'(4 * AHEAD_WORDS) && chunks_left <= CW'(1);
      default: sender_ending = 1'b1;
    endcase
  end

  assign plan_start = sender_ending && out_pending <= 4'(AHEAD_QUEUED);

  // Find whether the plan ends the burst
  assign plan_ends_grant = !plan_data || plan_words_after == 16'd0;
  assign plan_resolved = !plan_ends_grant || grant_valid || walk_done;
  assign plan_ready = plan_state == PLAN_READY && plan_resolved;

  // Header scans take the port first, so that the next plan is ready in time
  assign scan_issue = plan_state == PLAN_SCAN && issue_index < avail;

  // Scan step on one chunk header
  logic [7:0]        step_accumulated;
  logic signed [9:0] step_remaining;
  logic              step_excluded;
  logic              step_limited;
  logic              step_end;
  logic              scan_step;

  assign scan_step = plan_state == PLAN_SCAN && s4_valid;
  assign step_accumulated = accumulated + 8'(s4_bytes);
  assign step_remaining = remaining - 10'(s4_bytes);
  assign step_excluded = s4_newest && snap_full && !s4_last;
  assign step_limited = step_remaining <= 10'sd0;
  assign step_end = s4_last || s4_newest;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      plan_state <= PLAN_IDLE;
      plan_queue <= '0;
      words_left <= '0;
      head_slot <= '0;
      head_byte <= '0;
      epoch <= 1'b0;
      issue_index <= '0;
      hec_loaded <= 1'b0;
      hec_valid <= 1'b0;
      plan_data <= 1'b0;
    end else begin
      hec_valid <= 1'b0;
      case (plan_state)
        PLAN_IDLE: begin
          if (grant_valid) begin
            plan_queue <= grant_queue;
            words_left <= grant_size;
            plan_state <= PLAN_SETUP;
          end
        end

        PLAN_SETUP: begin
          if (!plan_start) begin
            plan_state <= PLAN_SETUP;
          end else if (words_left >= 16'd3 && avail_now != '0) begin
            epoch <= !epoch;
            issue_index <= '0;
            plan_state <= PLAN_SCAN;
          end else begin
            plan_data <= 1'b0;
            plan_state <= PLAN_READY;
          end
        end

        PLAN_SCAN: begin
          if (scan_issue) begin
            issue_index <= issue_index + CW'(1);
          end
          // Start the header code at once unless the sender still reads the last one
          hec_loaded <= 1'b0;
          if (scan_step && (step_excluded || step_limited || step_end)) begin
            hec_valid <= !header_busy;
            hec_loaded <= !header_busy;
            plan_state <= PLAN_FINISH;
          end
        end

        // Fill the rest of the entry when the only chunk left is held back
        PLAN_FINISH: begin
          if (found_pli == 8'd0) begin
            plan_data <= 1'b0;
            plan_state <= PLAN_READY;
          end else if (hec_loaded) begin
            plan_data <= 1'b1;
            plan_state <= PLAN_READY;
          end else if (!header_busy) begin
            hec_valid <= 1'b1;
            plan_data <= 1'b1;
            plan_state <= PLAN_HEC;
          end
        end

        PLAN_HEC: begin
          plan_state <= PLAN_READY;
        end

        PLAN_READY: begin
          if (take) begin
            if (plan_data) begin
              head_slot[plan_queue] <= plan_head_slot;
              head_byte[plan_queue] <= plan_head_byte;
              words_left <= plan_words_after;
              plan_state <= (plan_words_after == 16'd0) ? PLAN_IDLE : PLAN_SETUP;
            end else begin
              plan_state <= PLAN_IDLE;
            end
          end
        end

        default: plan_state <= PLAN_IDLE;
      endcase
    end
  end

  // Take a snapshot of the queue and scan its chunk headers
  always_ff @(posedge core_clk) begin
    if (plan_state == PLAN_SETUP) begin
      snap_byte <= head_byte[plan_queue];
      snap_full <= live_complete == CW'(PLACES);
      snap_marks <= end_mark[plan_queue];
      snap_port <= port_id[plan_queue];
      avail <= avail_now;
      space <= (words_left >= 16'd65) ? 8'd252 : {words_left[5:0] - 6'd2, 2'b00};
      remaining <= (words_left >= 16'd65) ? 10'sd252 : 10'({words_left[5:0] - 6'd2, 2'b00});
      accumulated <= '0;
      issue_slot <= live_slot;
      issue_offset <= OW'(live_slot * 5);
      first_offset <= OW'(live_slot * 5);
    end else if (scan_issue) begin
      issue_slot <= next_slot(issue_slot);
      issue_offset <= next_offset(issue_offset);
    end

    if (scan_step) begin
      plan_counts[s4_index] <= s4_count;
      accumulated <= step_accumulated;
      remaining <= step_remaining;
      previous_count <= s4_count;
      previous_slot <= s4_slot;
      if (step_excluded) begin
        found_pli <= accumulated;
        found_lf <= 1'b0;
        found_chunks <= s4_index;
        found_count <= previous_count;
        found_slot <= previous_slot;
        found_limited <= 1'b0;
      end else if (step_limited) begin
        found_pli <= space;
        found_lf <= s4_last && step_remaining == 10'sd0;
        found_chunks <= s4_index + CW'(1);
        found_count <= s4_count;
        found_slot <= s4_slot;
        found_limited <= step_remaining != 10'sd0;
        found_remaining <= step_remaining[4:0];
      end else begin
        found_pli <= step_accumulated;
        found_lf <= s4_last;
        found_chunks <= s4_index + CW'(1);
        found_count <= s4_count;
        found_slot <= s4_slot;
        found_limited <= 1'b0;
      end
    end

    // Work out where the frame ends and what it leaves behind
    if (plan_state == PLAN_FINISH) begin
      plan_end <= found_limited ? found_count + found_remaining : found_count;
      plan_full_last <= !found_limited;
      plan_frees <= found_limited ? found_chunks - CW'(1) : found_chunks;
      plan_head_slot <= found_limited ? found_slot : next_slot(found_slot);
      plan_head_byte <= found_limited ? 4'(found_count + found_remaining) : 4'd0;
      plan_words_after <= words_left - 16'd2 - ((16'(found_pli) + 16'd3) >> 2);
    end
  end

  assign hec_fields = {6'b0, found_pli, 2'b00, snap_port, 18'b0, found_lf};

  ponagg_hec_encoder u_hec (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(hec_valid),
    .in_fields(hec_fields),
    .out_header(hec_header)
  );

  // Sender
  logic [3:0] end_minus_one;
  logic       chunk_done;
  logic       frame_done;
  logic       free_now;
  logic [2:0] high;
  logic [1:0] low;

  assign end_minus_one = 4'(chunk_end - 5'd1);
  assign chunk_done = word == end_minus_one[3:2];
  assign frame_done = chunk_done && chunks_left == '0;
  assign free_now = chunk_done && (!frame_done || send_full_last);
  assign low = send_first ? send_low : 2'd0;
  assign high = chunk_done ? 3'(end_minus_one[1:0]) + 3'd1 : 3'd4;

  assign room = !scan_issue && out_pending < 4'(OUT_DEPTH);

  always_comb begin
    send_issue = 1'b0;
    final_issue = 1'b0;
    item_kind = KIND_LITERAL;
    item_address = {send_queue, chunk_offset + OW'(1) + OW'(word)};
    item_literal = '0;
    item_low = low;
    item_bytes = high - 3'(low);
    item_last = 1'b0;
    free_valid = 1'b0;
    case (send_state)
      SEND_HEADER0: begin
        send_issue = room;
        item_literal = hec_header[63:32];
      end
      SEND_HEADER1: begin
        send_issue = room;
        item_literal = hec_header[31:0];
      end
      SEND_READ: begin
        send_issue = room && (!free_now || credit_room);
        item_kind = KIND_READ;
        item_last = send_last && frame_done && send_tail == 2'd0;
        free_valid = send_issue && free_now;
        final_issue = send_issue && frame_done && send_tail == 2'd0;
      end
      SEND_FLUSH: begin
        send_issue = room;
        item_kind = KIND_FLUSH;
        item_last = send_last;
        final_issue = send_issue;
      end
      SEND_RUN: begin
        if (!send_phase && send_words == 16'd1) begin
          send_issue = room;
          item_last = send_last;
          final_issue = send_issue;
        end else if (!send_phase) begin
          send_issue = room;
          item_literal = IDLE_HEADER[63:32];
        end else begin
          send_issue = room;
          item_literal = IDLE_HEADER[31:0];
          item_last = send_last && send_words == 16'd1;
          final_issue = send_issue && send_words == 16'd1;
        end
      end
      default: ;
    endcase

    item_valid = send_issue || scan_issue;
    if (scan_issue) begin
      item_kind = KIND_SCAN;
      item_address = {plan_queue, issue_offset};
    end
  end

  assign free_queue = send_queue;
  assign take = plan_ready && (send_state == SEND_IDLE || final_issue);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_state <= SEND_IDLE;
      send_queue <= '0;
      send_frees_left <= '0;
    end else begin
      if (free_valid) begin
        send_frees_left <= send_frees_left - CW'(1);
      end

      case (send_state)
        SEND_HEADER0: begin
          if (send_issue) begin
            send_state <= SEND_HEADER1;
          end
        end
        SEND_HEADER1: begin
          if (send_issue) begin
            send_state <= SEND_READ;
          end
        end
        SEND_READ: begin
          if (send_issue && frame_done) begin
            send_state <= (send_tail == 2'd0) ? SEND_IDLE : SEND_FLUSH;
          end
        end
        SEND_FLUSH: begin
          if (send_issue) begin
            send_state <= SEND_IDLE;
          end
        end
        SEND_RUN: begin
          if (final_issue) begin
            send_state <= SEND_IDLE;
          end
        end
        default: ;
      endcase

      // Start the next plan, possibly right behind the last item of this one
      if (take) begin
        send_queue <= plan_queue;
        send_frees_left <= plan_data ? plan_frees : '0;
        send_state <= plan_data ? SEND_HEADER0 : SEND_RUN;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      send_last <= plan_ends_grant && !grant_valid && walk_done;
      send_counts <= plan_counts;
      chunks_left <= found_chunks - CW'(1);
      chunk_end <= (found_chunks == CW'(1)) ? plan_end : plan_counts[0];
      send_end <= plan_end;
      send_full_last <= plan_full_last;
      send_tail <= found_pli[1:0];
      send_low <= snap_byte[1:0];
      send_words <= words_left;
      send_bytes_left <= found_pli;
      send_phase <= 1'b0;
      send_first <= 1'b1;
      word <= snap_byte[3:2];
      chunk_offset <= first_offset;
    end else begin
      if (send_state == SEND_READ && send_issue) begin
        send_first <= 1'b0;
        send_bytes_left <= send_bytes_left - 8'(item_bytes);
        // Step to the next chunk, whose count moves to the front
        if (chunk_done) begin
          chunks_left <= chunks_left - CW'(1);
          chunk_end <= (chunks_left == CW'(1)) ? send_end : send_counts[1];
          send_counts <= send_counts >> 5;
          word <= '0;
          chunk_offset <= next_offset(chunk_offset);
        end else begin
          word <= word + 2'd1;
        end
      end
      if (send_state == SEND_RUN && send_issue) begin
        send_phase <= !send_phase;
        send_words <= send_words - 16'd1;
      end
    end
  end

  // Read pipeline, shared by header scans and payload reads
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      s4_valid <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      p1_valid <= item_valid;
      sram_read <= item_valid && (item_kind == KIND_SCAN || item_kind == KIND_READ);
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      s4_valid <= p3_valid && p3_kind == KIND_SCAN && p3_epoch == epoch && plan_state == PLAN_SCAN;
    end
  end

  always_ff @(posedge core_clk) begin
    if (item_valid) begin
      sram_address <= item_address;
      p1_kind <= item_kind;
      p1_literal <= item_literal;
      p1_low <= item_low;
      p1_bytes <= item_bytes;
      p1_last <= item_last;
      p1_index <= issue_index;
      p1_slot <= issue_slot;
      p1_epoch <= epoch;
    end
    p2_kind <= p1_kind;
    p2_literal <= p1_literal;
    p2_low <= p1_low;
    p2_bytes <= p1_bytes;
    p2_last <= p1_last;
    p2_index <= p1_index;
    p2_slot <= p1_slot;
    p2_epoch <= p1_epoch;

    // Capture the read data straight from the macro
    p3_kind <= p2_kind;
    p3_literal <= p2_literal;
    p3_low <= p2_low;
    p3_bytes <= p2_bytes;
    p3_last <= p2_last;
    p3_index <= p2_index;
    p3_slot <= p2_slot;
    p3_epoch <= p2_epoch;
    p3_data <= sram_read_data;

    s4_count <= p3_data[4:0];
    s4_bytes <= p3_data[4:0] - ((p3_index == '0) ? {1'b0, snap_byte} : 5'd0);
    s4_last <= p3_data[31] || snap_marks[p3_slot];
    s4_newest <= p3_index == avail - CW'(1);
    s4_index <= p3_index;
    s4_slot <= p3_slot;
  end

  // Byte packer
  logic [31:0] packer;
  logic [2:0]  packer_bytes;
  logic [31:0] aligned;
  logic [31:0] keep;
  logic [55:0] merged;
  logic [3:0]  total;

  assign keep = ~(32'hFFFFFFFF >> {p3_bytes, 3'b000});
  assign aligned = (p3_data << {p3_low, 3'b000}) & keep;
  assign merged = {packer, 24'b0} | ({aligned, 24'b0} >> {packer_bytes, 3'b000});
  assign total = 4'(packer_bytes) + 4'(p3_bytes);

  always_comb begin
    push = 1'b0;
    push_data = p3_literal;
    push_last = p3_last;
    if (p3_valid) begin
      case (p3_kind)
        KIND_LITERAL: push = 1'b1;
        KIND_READ: begin
          push = total >= 4'd4;
          push_data = merged[55:24];
        end
        KIND_FLUSH: begin
          push = 1'b1;
          push_data = packer;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packer <= '0;
      packer_bytes <= '0;
    end else if (p3_valid && p3_kind == KIND_READ) begin
      if (total >= 4'd4) begin
        packer <= {merged[23:0], 8'b0};
        packer_bytes <= 3'(total - 4'd4);
      end else begin
        packer <= merged[55:24];
        packer_bytes <= 3'(total);
      end
    end else if (p3_valid && p3_kind == KIND_FLUSH) begin
      packer <= '0;
      packer_bytes <= '0;
    end
  end

  // Output queue with the port register at its head
  localparam int STORE_DEPTH = OUT_DEPTH - 1;

  logic [STORE_DEPTH-1:0][32:0] store;
  logic [2:0]                   store_write;
  logic [2:0]                   store_read;
  logic [2:0]                   store_level;
  logic                         head_load;
  logic                         store_pop;
  logic                         bypass;
  logic                         store_push;

  assign head_load = !us_valid || us_ready;
  assign store_pop = head_load && store_level != 3'd0;
  assign bypass = head_load && store_level == 3'd0 && push;
  assign store_push = push && !bypass;
  assign out_level = 4'(us_valid) + 4'(store_level);

  // Count words in the queue and items on their way to it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_pending <= '0;
    end else begin
      out_pending <= out_pending + 4'(send_issue)
                     - 4'(p3_valid && p3_kind == KIND_READ && !push)
                     - 4'(us_valid && us_ready);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      us_valid <= 1'b0;
      us_last <= 1'b0;
      store_write <= '0;
      store_read <= '0;
      store_level <= '0;
    end else begin
      if (head_load) begin
        us_valid <= store_pop || bypass;
      end
      if (store_pop) begin
        us_last <= store[store_read][32];
      end else if (bypass) begin
        us_last <= push_last;
      end
      store_write <= (store_push && store_write == 3'(STORE_DEPTH - 1)) ? '0 : store_write + 3'(store_push);
      store_read <= (store_pop && store_read == 3'(STORE_DEPTH - 1)) ? '0 : store_read + 3'(store_pop);
      store_level <= store_level + 3'(store_push) - 3'(store_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (store_pop) begin
      us_data <= store[store_read][31:0];
    end else if (bypass) begin
      us_data <= push_data;
    end
    if (store_push) begin
      store[store_write] <= {push_last, push_data};
    end
  end

  assign burst_finish = plan_state == PLAN_IDLE && !grant_valid && walk_done && burst_active
                        && send_state == SEND_IDLE && !p1_valid && !p3_valid && out_level == 4'd0;

  // Check the output queue bound
  output_bound: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(store_push && store_level == 3'(STORE_DEPTH) && !store_pop))
    else $error("ponagg_upstream_assembler: output queue overflow");

endmodule
