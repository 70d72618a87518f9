// Reorder engine

module ponagg_reorder (
  input  logic             core_clk,
  input  logic             core_rst_n,

  // Released fragments from the bonding window
  input  logic             rel_valid,
  output logic             rel_ready,
  input  logic [32:0]      rel_data,

  // Fragment commands and reads, ahead of the partitions' output registers
  output logic [3:0]       cmd_valid,
  output logic [3:0]       cmd_discard,
  output logic [3:0][5:0]  cmd_page,
  output logic [3:0][12:0] cmd_length,
  input  logic [3:0]       cmd_credit,
  output logic [3:0]       read_request,
  input  logic [3:0]       urgent,

  // Packer commands, one for each run
  output logic [3:0]       pack_valid,
  output logic [3:0]       pack_word,
  output logic [3:0][1:0]  pack_channel,
  output logic [3:0][3:0]  pack_offset,
  output logic [3:0][3:0]  pack_count,
  output logic [3:0][2:0]  pack_entry_a,
  output logic [3:0][2:0]  pack_entry_b,
  output logic [3:0]       pack_done_a,
  output logic [3:0]       pack_done_b,

  // Beat bookings and packet ends
  output logic [3:0]       book_valid,
  output logic [3:0][2:0]  book_entry,
  output logic [3:0][7:0]  book_context,
  output logic [3:0]       end_valid,
  output logic [3:0][2:0]  end_entry,
  output logic [3:0]       end_lost,

  // Egress progress
  input  logic             egress_load,
  input  logic             egress_stall
);

  localparam int RUNS = 4;
  localparam int DEPTH = 3;
  localparam int BUCKETS = 64;
  localparam int LANE_DEPTH = 64;

  // A fragment of more than 64 words holds its buffer's read order for about
  // 100 cycles or more
  localparam logic [9:0] LONG_INDEX = 10'd64;

  localparam logic [1:0] KIND_DELIVER = 2'd0;
  localparam logic [1:0] KIND_DISCARD = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // A beat booked in cycle d is loaded into the egress register by the end of
  // cycle d + 9 at the latest, and its data can be there at d + 6 at the earliest.
  localparam logic [3:0] SLOT_LAST = 4'd9;
  localparam logic [3:0] SLOT_FLOOR = 4'd6;
  localparam logic [3:0] CLOSE_AT = 4'd6;
  localparam logic [3:0] ENTRIES = 4'd8;

  typedef struct packed {
    logic [1:0]  kind;
    logic        lost;
    logic        last;
    logic [12:0] length;
    logic [5:0]  page;
    logic [1:0]  channel;
    logic [7:0]  context_id;
    logic [9:0]  last_index;
  } item_t;

  // Decode the release
  item_t incoming;

  always_comb begin
    incoming.kind = rel_data[32:31];
    incoming.lost = rel_data[30];
    incoming.last = rel_data[29];
    incoming.length = rel_data[28:16];
    incoming.page = rel_data[15:10];
    incoming.channel = rel_data[9:8];
    incoming.context_id = rel_data[7:0];
    incoming.last_index = 10'((rel_data[28:16] - 13'd1) >> 3);
  end

  // Tell a read of more than LONG_INDEX words
  function automatic logic long_read(item_t item);
    return item.kind == KIND_DELIVER && item.last_index >= LONG_INDEX;
  endfunction

  // Tell whether a release may enter a run: its context's run if it has one and
  // that run has room, a free run otherwise, and for a read never while another
  // run's long fragment holds its buffer's read order
  function automatic logic run_open(logic [RUNS-1:0] hit_runs, logic [RUNS-1:0] room_runs,
                                    logic [RUNS-1:0] free_runs, logic deliver, logic lock,
                                    logic [RUNS-1:0] long_runs);
    logic [RUNS-1:0] locked;

    locked = (deliver && lock) ? ~long_runs : '0;
    if (|hit_runs) begin
      return |(hit_runs & room_runs & ~locked);
    end
    return |free_runs && !(deliver && lock);
  endfunction

  // State
  item_t                window [2];
  logic [1:0]           window_valid;
  logic                 window_passed;
  logic [3:0]           window_wait;
  logic [1:0]           window_held;
  logic [1:0][1:0]      window_lane;

  logic [RUNS-1:0]      bound;
  logic [RUNS-1:0][7:0] run_context;
  item_t                fifo [RUNS][DEPTH];
  logic [RUNS-1:0][1:0] fifo_count;
  logic [RUNS-1:0][1:0] read_pointer;
  logic [RUNS-1:0][1:0] write_pointer;
  logic [RUNS-1:0]      cmd_sent;
  logic [RUNS-1:0][9:0] words_done;
  logic [RUNS-1:0]      open;
  logic [RUNS-1:0][3:0] fill;
  logic [RUNS-1:0][2:0] open_entry;
  logic [RUNS-1:0][3:0] countdown;

  // Backlog of releases that wait for a run: four lanes in a two-port SRAM, in
  // release order, with the two oldest entries of each lane in registers. A
  // release parks in its channel's lane, unless releases of contexts that share
  // its bucket are parked already. It then joins their lane, so that every
  // context's releases leave in release order from one lane.
  typedef struct packed {
    logic        is_end;
    logic        lost;
    logic        last;
    logic [12:0] length;
    logic [5:0]  page;
    logic [1:0]  channel;
    logic [7:0]  context_id;
  } parked_t;

  typedef struct packed {
    parked_t    entry;
    logic [9:0] last_index;
  } lane_item_t;

  logic [BUCKETS-1:0]      bucket_busy;
  logic [BUCKETS-1:0][1:0] bucket_lane;
  logic [BUCKETS-1:0][5:0] bucket_newest;
  logic [3:0][5:0]         lane_put;
  logic [3:0][5:0]         lane_taken;
  logic                    left_valid;
  logic [5:0]              left_bucket;
  logic [5:0]              left_place;

  logic [3:0][6:0]       lane_used;
  logic [3:0][6:0]       lane_stored;
  logic [3:0][5:0]       lane_write;
  logic [3:0][5:0]       lane_read;
  logic [3:0][1:0]       lane_flight;
  logic [3:0][1:0]       lane_queued;
  lane_item_t            lane_queue [4][2];

  logic                  landing_valid;
  parked_t               landing_entry;
  logic [1:0]            landing_lane;

  // Long fragments and reads without a command in each run, by partition, the
  // long fragment first in each run, and for each item the reads of its
  // partition that entered other runs before it and have no command yet
  logic [RUNS-1:0][3:0][1:0] long_count;
  logic [RUNS-1:0][3:0][1:0] unsent;
  logic [3:0][RUNS-1:0]      long_held;
  logic [3:0]                long_lock;
  logic [RUNS-1:0]           first_long;
  logic [RUNS-1:0][1:0]      first_channel;
  logic [RUNS-1:0]           front_long;
  logic [RUNS-1:0][1:0]      front_channel;
  logic [3:0][RUNS-1:0]      front_held;
  logic [3:0]                front_lock;
  logic [RUNS-1:0][DEPTH-1:0][1:0]           item_channel;
  logic [RUNS-1:0][DEPTH-1:0][RUNS-1:0][1:0] earlier;

  logic [3:0][1:0]      credits;
  logic [3:0][1:0][1:0] order;
  logic [3:0][1:0]      order_count;

  // Egress calendar: the slot of the last booked beat counted from this cycle,
  // the beats booked and not yet loaded, and the entry of the next booking
  logic [3:0]           ahead;
  logic [3:0]           booked;
  logic [2:0]           next_entry;
  logic [1:0]           rotate;
  logic [1:0]           read_start;

  // Request flags and booking room, worked out a cycle ahead so that the
  // grant starts from registers
  logic [RUNS-1:0]      read_ready;
  logic [RUNS-1:0]      null_ready;
  logic [RUNS-1:0]      book_needed;
  logic [2:0]           book_room;

  // Heads of the runs
  item_t           head [RUNS];
  logic [RUNS-1:0] head_valid;
  logic [3:0]      channel_reading;
  logic [3:0]      channel_busy;
  logic            pending_valid;
  logic [1:0]      pending_run;
  logic [1:0]      pending_slot;
  item_t           pending_item;

  // Copies of the head fields that the grant needs first
  logic [RUNS-1:0][1:0] head_kind;
  logic [RUNS-1:0]      head_last;
  logic [RUNS-1:0][2:0] head_tail;
  logic [RUNS-1:0][1:0] head_channel;
  logic [RUNS-1:0]      head_long;
  logic [RUNS-1:0][3:0] channel_hot;

  // A dispatched item is counted at once and written one cycle later, so the
  // head is valid only once the run holds more items than the one in flight.
  always_comb begin
    channel_reading = '0;
    for (int r = 0; r < RUNS; r++) begin
      head[r] = fifo[r][read_pointer[r]];
      head[r].kind = head_kind[r];
      head[r].last = head_last[r];
      head[r].length[2:0] = head_tail[r];
      head[r].channel = head_channel[r];
      head_valid[r] = fifo_count[r] > {1'b0, pending_valid && pending_run == 2'(r)};
      if (head_valid[r] && head[r].kind == KIND_DELIVER) begin
        channel_reading[head[r].channel] = 1'b1;
      end
    end
  end

  // Keep the busy channels a cycle late, which is good enough for the preference
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      channel_busy <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        channel_busy[p] <= channel_reading[p] || order_count[p] != 2'd0;
      end
    end
  end

  // Pick a window entry to dispatch
  logic [1:0][RUNS-1:0]  hit;
  logic [1:0]            held;
  logic [1:0][1:0]       park_lane;
  logic [RUNS-1:0]       room;
  logic [RUNS-1:0]       free_run;
  logic [1:0]            free_index;
  logic [1:0]            is_discard;
  logic [1:0]            needs_run;
  logic [1:0]            goes;
  logic [1:0]            parks;
  logic [1:0]            park_ok;
  logic [1:0]            can;
  logic [3:0]            cmd_wanted;
  logic [3:0]            lane_live;
  logic [3:0][RUNS-1:0]  lane_hit;
  logic [3:0]            lane_go;
  logic                  backlog_go;
  logic [1:0]            go_lane;
  lane_item_t            go_item;
  logic [RUNS-1:0]       go_hit;
  logic                  dispatch_park;
  logic [1:0]            chosen_lane;
  item_t                 parked_item;
  item_t                 entering;
  logic                  entering_long;
  logic                  bypass_ok;
  logic                  prefer_second;
  logic                  pick0;
  logic                  pick1;
  logic                  dispatch;
  logic                  dispatch_discard;
  item_t                 chosen;
  logic [RUNS-1:0]       chosen_hit;
  logic [RUNS-1:0]       push;
  logic [RUNS-1:0]       new_bind;

  always_comb begin
    free_index = 2'd0;
    for (int r = RUNS - 1; r >= 0; r--) begin
      room[r] = fifo_count[r] != 2'(DEPTH);
      free_run[r] = !bound[r];
      if (!bound[r]) begin
        free_index = 2'(r);
      end
    end

    // Offer the oldest release of each lane to its context's run, or to a free run
    for (int p = 0; p < 4; p++) begin
      lane_item_t oldest;
      logic       deliver;
      logic       is_long;

      oldest = lane_queue[p][0];
      deliver = !oldest.entry.is_end;
      is_long = deliver && oldest.last_index >= LONG_INDEX;
      lane_live[p] = lane_queued[p] != 2'd0;
      for (int r = 0; r < RUNS; r++) begin
        lane_hit[p][r] = bound[r] && run_context[r] == oldest.entry.context_id;
      end
      lane_go[p] = lane_live[p] &&
                   run_open(lane_hit[p], room, free_run, deliver,
                            is_long ? long_lock[oldest.entry.channel] : front_lock[oldest.entry.channel],
                            is_long ? long_held[oldest.entry.channel] : front_held[oldest.entry.channel]);
    end

    // Take one lane a cycle, in rotating order
    backlog_go = |lane_go;
    go_lane = rotate;
    for (int k = 3; k >= 0; k--) begin
      if (lane_go[2'(rotate + 2'(k))]) begin
        go_lane = 2'(rotate + 2'(k));
      end
    end
    go_item = lane_queue[go_lane][0];
    go_hit = lane_hit[go_lane];

    for (int s = 0; s < 2; s++) begin
      logic       deliver;
      logic       is_long;
      logic [1:0] channel;

      for (int r = 0; r < RUNS; r++) begin
        hit[s][r] = bound[r] && run_context[r] == window[s].context_id;
      end
      channel = window[s].channel;
      held[s] = window_held[s];
      park_lane[s] = held[s] ? window_lane[s] : channel;
      is_discard[s] = window[s].kind == KIND_DISCARD;
      deliver = window[s].kind == KIND_DELIVER;
      is_long = long_read(window[s]);
      needs_run[s] = !is_discard[s] && !(|hit[s]);

      // A release goes to its context's run, or to a free run, unless releases of
      // its bucket wait in the backlog, the run is full, or another context's long
      // fragment holds its buffer. It then joins the backlog, so that the window
      // never waits on a run. A discard goes to its partition.
      goes[s] = !held[s] && run_open(hit[s], room, free_run, deliver,
                                     is_long ? long_lock[channel] : front_lock[channel],
                                     is_long ? long_held[channel] : front_held[channel]);
      parks[s] = !is_discard[s] && !goes[s];
      park_ok[s] = lane_used[park_lane[s]] != 7'(LANE_DEPTH);
      if (is_discard[s]) begin
        can[s] = window_valid[s] && credits[channel] != 2'd0 && !cmd_wanted[channel];
      end else if (parks[s]) begin
        can[s] = window_valid[s] && park_ok[s];
      end else begin
        can[s] = window_valid[s] && !backlog_go;
      end
    end

    // The second entry may pass the first unless both carry one context, and
    // not at all once the first has waited 15 cycles, so that the runs drain
    // and a context that needs a new run cannot starve.
    bypass_ok = (is_discard[0] || is_discard[1] || window[0].context_id != window[1].context_id) &&
                window_wait != 4'hF;
    prefer_second = !window_passed && needs_run[0] && needs_run[1] &&
                    channel_busy[window[0].channel] && !channel_busy[window[1].channel];
    pick1 = bypass_ok && can[1] && (!can[0] || prefer_second);
    pick0 = can[0] && !pick1;
    dispatch = pick0 || pick1;
    chosen = pick1 ? window[1] : window[0];
    chosen_hit = pick1 ? hit[1] : hit[0];
    chosen_lane = pick1 ? park_lane[1] : park_lane[0];
    dispatch_discard = dispatch && chosen.kind == KIND_DISCARD;
    dispatch_park = dispatch && (pick1 ? parks[1] : parks[0]);

    // Rebuild the parked release
    parked_item.kind = go_item.entry.is_end ? KIND_END : KIND_DELIVER;
    parked_item.lost = go_item.entry.lost;
    parked_item.last = go_item.entry.last;
    parked_item.length = go_item.entry.length;
    parked_item.page = go_item.entry.page;
    parked_item.channel = go_item.entry.channel;
    parked_item.context_id = go_item.entry.context_id;
    parked_item.last_index = go_item.last_index;
    entering = backlog_go ? parked_item : chosen;
    entering_long = long_read(entering);

    for (int r = 0; r < RUNS; r++) begin
      if (backlog_go) begin
        push[r] = (|go_hit) ? go_hit[r] : free_index == 2'(r);
        new_bind[r] = push[r] && !(|go_hit);
      end else if (|chosen_hit) begin
        push[r] = dispatch && !dispatch_discard && !dispatch_park && chosen_hit[r];
        new_bind[r] = 1'b0;
      end else begin
        push[r] = dispatch && !dispatch_discard && !dispatch_park && free_index == 2'(r);
        new_bind[r] = push[r];
      end
    end
  end

  assign rel_ready = !window_valid[1];

  // Arbitrate the command port of each partition, for each rotation in parallel
  logic [RUNS-1:0]            wants_cmd;
  logic [RUNS-1:0][RUNS-1:0]  cmd_order_grant;
  logic [RUNS-1:0]            grant_cmd;
  logic [3:0]                 order_push;
  logic [3:0][1:0]            order_push_run;
  logic [RUNS-1:0]            earlier_unsent;

  // Find each run's first item, from the head copies, or from the item in flight
  // while it is the only one. The lock takes it a cycle late, from a register, to
  // keep the head and the item in flight off the dispatch decision.
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      if (pending_valid && pending_run == 2'(r) && fifo_count[r] == 2'd1) begin
        first_long[r] = long_read(pending_item);
        first_channel[r] = pending_item.channel;
      end else begin
        first_long[r] = head_valid[r] && head_long[r];
        first_channel[r] = head_channel[r];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      front_long <= '0;
      front_channel <= '0;
    end else begin
      front_long <= first_long;
      front_channel <= first_channel;
    end
  end

  // Mark the partitions that a long fragment holds, and the runs that hold them.
  // Another context's long fragment waits while a run holds one, and another
  // context's short fragment while one is first in its run, being read or next.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < RUNS; r++) begin
        long_held[p][r] = long_count[r][p] != 2'd0;
        front_held[p][r] = front_long[r] && front_channel[r] == 2'(p);
      end
      long_lock[p] = |long_held[p];
      front_lock[p] = |front_held[p];
    end
  end

  // A long fragment takes its command only after every read of its partition
  // that entered another run before it, so that no run waits behind it. Reads
  // that entered later never hold it, which keeps the waits free of cycles.
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      earlier_unsent[r] = |earlier[r][read_pointer[r]];
    end
  end

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      wants_cmd[r] = head_valid[r] && head[r].kind == KIND_DELIVER && !cmd_sent[r] && !(head_long[r] && earlier_unsent[r]);
    end
    for (int q = 0; q < RUNS; q++) begin
      cmd_order_grant[q] = '0;
      for (int k = 0; k < RUNS; k++) begin
        logic [1:0] r;
        logic taken;

        r = 2'((q + k) % RUNS);
        taken = 1'b0;
        for (int j = 0; j < k; j++) begin
          logic [1:0] other;

          other = 2'((q + j) % RUNS);
          if (wants_cmd[other] && head[other].channel == head[r].channel) begin
            taken = 1'b1;
          end
        end
        cmd_order_grant[q][r] = wants_cmd[r] && !taken;
      end
    end
  end

  // Give the command port to the runs, and to a discard only where no run
  // wants it, so that the dispatch decision stays off the runs' grant
  always_comb begin
    cmd_wanted = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < RUNS; r++) begin
        if (wants_cmd[r] && head[r].channel == 2'(p)) begin
          cmd_wanted[p] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant_cmd = '0;
    order_push = '0;
    order_push_run = '0;
    cmd_valid = '0;
    cmd_discard = '0;
    cmd_page = '0;
    cmd_length = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < RUNS; r++) begin
        if (credits[p] != 2'd0 && cmd_order_grant[rotate][r] && head[r].channel == 2'(p)) begin
          grant_cmd[r] = 1'b1;
          cmd_valid[p] = 1'b1;
          cmd_page[p] = head[r].page;
          cmd_length[p] = head[r].length;
          order_push[p] = 1'b1;
          order_push_run[p] = 2'(r);
        end
      end
      if (dispatch_discard && chosen.channel == 2'(p)) begin
        cmd_valid[p] = 1'b1;
        cmd_discard[p] = 1'b1;
        cmd_page[p] = chosen.page;
        cmd_length[p] = chosen.length;
      end
    end
  end

  // Read and booking requests of each run
  logic [RUNS-1:0]      want_read;
  logic [RUNS-1:0]      want_null;
  logic [RUNS-1:0]      last_word;
  logic [RUNS-1:0]      last_word_next;
  logic [RUNS-1:0][3:0] word_bytes;
  logic [RUNS-1:0][4:0] total;
  logic [RUNS-1:0]      needs_book;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      want_read[r] = read_ready[r] && !(|(urgent & channel_hot[r]));
      want_null[r] = null_ready[r];
      if (last_word[r] && head[r].length[2:0] != 3'd0) begin
        word_bytes[r] = {1'b0, head[r].length[2:0]};
      end else begin
        word_bytes[r] = 4'd8;
      end
      total[r] = (open[r] ? {1'b0, fill[r]} : 5'd0) + {1'b0, word_bytes[r]};
      needs_book[r] = book_needed[r];
    end
  end

  // Grant reads and bookings in order from the run after the last one served
  logic [3:0]           ahead_now;
  logic [RUNS-1:0]      grant_read;
  logic [RUNS-1:0]      grant_null;
  logic [RUNS-1:0]      book_now;
  logic [RUNS-1:0][1:0] slot_index;
  logic [1:0]           books;
  logic [RUNS-1:0][RUNS-1:0]      order_read;
  logic [RUNS-1:0][RUNS-1:0]      order_null;
  logic [RUNS-1:0][RUNS-1:0]      order_book;
  logic [RUNS-1:0][RUNS-1:0][1:0] order_slot;
  logic [RUNS-1:0][1:0]           order_count_books;

  // Carry the grants so far down the chain as one of twelve states (up to two
  // reads and three bookings), so that each run adds only an AND-OR to it
  always_comb begin
    ahead_now = (ahead > SLOT_FLOOR) ? ahead : SLOT_FLOOR;

    for (int q = 0; q < RUNS; q++) begin
      logic [2:0][3:0] state;

      state = '0;
      state[0][0] = 1'b1;
      order_read[q] = '0;
      order_null[q] = '0;
      order_book[q] = '0;
      order_slot[q] = '0;
      for (int k = 0; k < RUNS; k++) begin
        logic [1:0]      r;
        logic [2:0][3:0] state_next;

        r = 2'((q + k) % RUNS);
        state_next = '0;
        for (int i = 0; i < 3; i++) begin
          for (int j = 0; j < 4; j++) begin
            logic book_free;
            logic read_granted;
            logic null_granted;
            logic booking;

            book_free = j < 3 && book_room[j];
            read_granted = want_read[r] && i < 2 && (!needs_book[r] || book_free);
            null_granted = want_null[r] && book_free;
            booking = (read_granted && needs_book[r]) || null_granted;
            order_read[q][r] = order_read[q][r] || (state[i][j] && read_granted);
            order_null[q][r] = order_null[q][r] || (state[i][j] && null_granted);
            order_book[q][r] = order_book[q][r] || (state[i][j] && booking);
            order_slot[q][r] = order_slot[q][r] | ({2{state[i][j]}} & 2'(j));
            state_next[i][j] = state_next[i][j] || (state[i][j] && !read_granted && !booking);
            if (i < 2) begin
              state_next[i + 1][j] = state_next[i + 1][j] || (state[i][j] && read_granted && !booking);
            end
            if (j < 3) begin
              state_next[i][j + 1] = state_next[i][j + 1] || (state[i][j] && !read_granted && booking);
            end
            if (i < 2 && j < 3) begin
              state_next[i + 1][j + 1] = state_next[i + 1][j + 1] || (state[i][j] && read_granted && booking);
            end
          end
        end
        state = state_next;
      end

      order_count_books[q] = '0;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 4; j++) begin
          order_count_books[q] = order_count_books[q] | ({2{state[i][j]}} & 2'(j));
        end
      end
    end

    grant_read = order_read[read_start];
    grant_null = order_null[read_start];
    book_now = order_book[read_start];
    slot_index = order_slot[read_start];
    books = order_count_books[read_start];
  end

  // Work out each run's packing step
  logic [RUNS-1:0]      pop;
  logic [RUNS-1:0]      open_next;
  logic [RUNS-1:0][3:0] fill_next;
  logic [RUNS-1:0][2:0] open_entry_next;
  logic [RUNS-1:0][3:0] countdown_next;
  logic [RUNS-1:0][2:0] new_entry;
  logic [RUNS-1:0][3:0] new_countdown;
  logic [3:0]           order_pop;
  logic                 tick;

  assign tick = !egress_stall;

  // Offer the entries and deadlines of the next bookings ahead of the grant
  logic [3:0][2:0] entry_choice;
  logic [3:0][3:0] countdown_choice;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_choice[k] = next_entry + 3'(k);
      countdown_choice[k] = ahead_now + 4'(k + 1);
    end
  end

  // Check the deadline of each booking on offer
  logic [3:0] due_choice;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      due_choice[k] = countdown_choice[k] == CLOSE_AT;
    end
  end

  always_comb begin
    order_pop = '0;
    read_request = '0;
    for (int r = 0; r < RUNS; r++) begin
      logic       overflow;
      logic       full_a;
      logic       open_after;
      logic       close;
      logic [2:0] entry_after;
      logic [3:0] countdown_after;
      logic       due;

      new_entry[r] = entry_choice[slot_index[r]];
      new_countdown[r] = countdown_choice[slot_index[r]];

      pop[r] = 1'b0;
      open_next[r] = open[r];
      fill_next[r] = fill[r];
      open_entry_next[r] = open_entry[r];
      countdown_next[r] = countdown[r] - {3'd0, tick};

      pack_valid[r] = 1'b0;
      pack_word[r] = 1'b0;
      pack_channel[r] = head[r].channel;
      pack_offset[r] = open[r] ? fill[r] : 4'd0;
      pack_count[r] = word_bytes[r];
      pack_entry_a[r] = open[r] ? open_entry[r] : new_entry[r];
      pack_entry_b[r] = new_entry[r];
      pack_done_a[r] = 1'b0;
      pack_done_b[r] = 1'b0;

      book_valid[r] = book_now[r];
      book_entry[r] = new_entry[r];
      book_context[r] = run_context[r];
      end_valid[r] = 1'b0;
      end_entry[r] = open[r] ? open_entry[r] : new_entry[r];
      end_lost[r] = head[r].lost;

      close = 1'b0;
      overflow = open[r] && total[r] > 5'd16;
      full_a = total[r] >= 5'd16;
      open_after = !(open[r] && total[r] == 5'd16);
      entry_after = (!open[r] || overflow) ? new_entry[r] : open_entry[r];
      countdown_after = (!open[r] || overflow) ? new_countdown[r] : countdown[r];
      due = (!open[r] || overflow) ? due_choice[slot_index[r]] : countdown[r] == CLOSE_AT;
      read_request = read_request | ({4{grant_read[r]}} & channel_hot[r]);
      order_pop = order_pop | ({4{grant_read[r] && last_word[r]}} & channel_hot[r]);

      if (grant_read[r]) begin
        // Close the beat at the packet's end, when no further fragment is queued, or at its deadline
        close = open_after && ((last_word[r] && (head[r].last || fifo_count[r] == 2'd1)) || due);
        pop[r] = last_word[r];
        pack_valid[r] = 1'b1;
        pack_word[r] = 1'b1;
        pack_done_a[r] = open[r] ? (full_a || close) : close;
        pack_done_b[r] = overflow && close;
        end_valid[r] = last_word[r] && head[r].last;
        end_entry[r] = entry_after;
        open_next[r] = open_after && !close;
        open_entry_next[r] = entry_after;
        fill_next[r] = !open[r] ? word_bytes[r] : total[r][3:0];
        countdown_next[r] = countdown_after - {3'd0, tick};
      end else if (head_valid[r] && head[r].kind == KIND_END) begin
        // End the context's packet as lost
        if (open[r] || grant_null[r]) begin
          pop[r] = 1'b1;
          pack_valid[r] = 1'b1;
          pack_done_a[r] = 1'b1;
          end_valid[r] = 1'b1;
          end_lost[r] = 1'b1;
          open_next[r] = 1'b0;
        end
      end else if (open[r] && countdown[r] == CLOSE_AT) begin
        pack_valid[r] = 1'b1;
        pack_done_a[r] = 1'b1;
        open_next[r] = 1'b0;
      end
    end
  end

  // Update the window
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_valid <= '0;
      window_passed <= 1'b0;
      window_wait <= '0;
    end else begin
      if (pick0 || !window_valid[0]) begin
        window_wait <= '0;
      end else if (window_wait != 4'hF) begin
        window_wait <= window_wait + 4'd1;
      end
      if (pick0) begin
        window_valid[0] <= window_valid[1] || (rel_valid && rel_ready);
        window_valid[1] <= window_valid[1] && rel_valid && rel_ready;
        window_passed <= 1'b0;
      end else if (pick1) begin
        window_valid[1] <= rel_valid && rel_ready;
        window_passed <= window_passed || can[0];
      end else if (rel_valid && rel_ready) begin
        if (window_valid[0]) begin
          window_valid[1] <= 1'b1;
        end else begin
          window_valid[0] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick0) begin
      if (window_valid[1]) begin
        window[0] <= window[1];
        window[1] <= incoming;
      end else begin
        window[0] <= incoming;
      end
    end else if (pick1) begin
      window[1] <= incoming;
    end else if (!window_valid[0]) begin
      window[0] <= incoming;
    end else if (!window_valid[1]) begin
      window[1] <= incoming;
    end
  end

  // Work out a bucket's flag and lane after this cycle's park and release, for
  // the buckets and for a copy beside each window entry, so that the dispatch
  // decision reads registers and not a bucket lookup
  logic [1:0]      held_next;
  logic [1:0][1:0] lane_next;
  logic            incoming_held;
  logic [1:0]      incoming_lane;
  logic            clear_hit;

  function automatic logic [2:0] bucket_after(logic [5:0] bucket, logic busy, logic [1:0] lane);
    if (dispatch_park && chosen.context_id[5:0] == bucket) begin
      return {1'b1, busy ? lane : chosen.channel};
    end
    if (clear_hit && left_bucket == bucket) begin
      return {1'b0, lane};
    end
    return {busy, lane};
  endfunction

  always_comb begin
    logic [2:0] after_first;
    logic [2:0] after_second;
    logic [2:0] after_incoming;

    after_first = bucket_after(window[0].context_id[5:0], window_held[0], window_lane[0]);
    after_second = bucket_after(window[1].context_id[5:0], window_held[1], window_lane[1]);
    after_incoming = bucket_after(incoming.context_id[5:0], bucket_busy[incoming.context_id[5:0]],
                                  bucket_lane[incoming.context_id[5:0]]);
    {held_next[0], lane_next[0]} = after_first;
    {held_next[1], lane_next[1]} = after_second;
    {incoming_held, incoming_lane} = after_incoming;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_held <= '0;
      window_lane <= '0;
    end else if (pick0) begin
      window_held[0] <= window_valid[1] ? held_next[1] : incoming_held;
      window_lane[0] <= window_valid[1] ? lane_next[1] : incoming_lane;
      window_held[1] <= incoming_held;
      window_lane[1] <= incoming_lane;
    end else if (pick1) begin
      window_held[0] <= held_next[0];
      window_lane[0] <= lane_next[0];
      window_held[1] <= incoming_held;
      window_lane[1] <= incoming_lane;
    end else begin
      window_held[0] <= window_valid[0] ? held_next[0] : incoming_held;
      window_lane[0] <= window_valid[0] ? lane_next[0] : incoming_lane;
      window_held[1] <= window_valid[1] ? held_next[1] : incoming_held;
      window_lane[1] <= window_valid[1] ? lane_next[1] : incoming_lane;
    end
  end

  // Work out the head copies and the last-word flag for the next cycle. They
  // are kept in registers, because the FIFO read and the compare of the count
  // with the length would otherwise sit in front of the grant.
  item_t [RUNS-1:0]     head_next;
  logic [RUNS-1:0]      read_ready_next;
  logic [RUNS-1:0]      null_ready_next;
  logic [RUNS-1:0]      book_needed_next;
  logic [3:0][RUNS-1:0] front_stay;
  logic [3:0][RUNS-1:0] front_pop;

  // Find the run that stays at the front of each read order, with and without
  // a pop. A run whose command is granted now reaches the front when the
  // order empties, which keeps the command grant off the order's entries.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < RUNS; r++) begin
        front_stay[p][r] = order_count[p] != 2'd0 && order[p][0] == 2'(r);
        front_pop[p][r] = order_count[p] > 2'd1 && order[p][1] == 2'(r);
      end
    end
  end

  // Prepare every outcome from registers, so that the grant only picks one
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      logic [1:0] next_slot;
      logic       landing;
      logic       next_landing;
      item_t      following;
      item_t      staying;
      logic       last_stay;
      logic       last_pop;
      logic       last_count;
      logic       last_read;
      logic [2:0] tail_read;
      logic [3:0] bytes_stay;
      logic [3:0] bytes_read;
      logic       over_stay;
      logic       over_read;
      logic       turn;
      logic       drained;

      next_slot = (read_pointer[r] == 2'(DEPTH - 1)) ? 2'd0 : read_pointer[r] + 2'd1;
      landing = pending_valid && pending_run == 2'(r) && pending_slot == read_pointer[r];
      next_landing = pending_valid && pending_run == 2'(r) && pending_slot == next_slot;
      following = next_landing ? pending_item : fifo[r][next_slot];
      staying = landing ? pending_item : head[r];
      last_pop = following.last_index == 10'd0;
      last_stay = landing ? pending_item.last_index == 10'd0 : last_word[r];
      last_count = words_done[r] + 10'd1 == head[r].last_index;

      // Pick the head and its last-word flag
      head_next[r] = pop[r] ? following : staying;
      if (pop[r]) begin
        last_word_next[r] = last_pop;
      end else if (grant_read[r]) begin
        last_word_next[r] = last_count;
      end else begin
        last_word_next[r] = last_stay;
      end

      // Check the beat's room for the next word, after a read or without one
      last_read = last_word[r] ? last_pop : last_count;
      tail_read = last_word[r] ? following.length[2:0] : head[r].length[2:0];
      bytes_stay = (last_stay && staying.length[2:0] != 3'd0) ? {1'b0, staying.length[2:0]} : 4'd8;
      bytes_read = (last_read && tail_read != 3'd0) ? {1'b0, tail_read} : 4'd8;
      over_stay = {1'b0, fill[r]} + {1'b0, bytes_stay} > 5'd16;
      over_read = {1'b0, total[r][3:0]} + {1'b0, bytes_read} > 5'd16;
      book_needed_next[r] = !open_next[r] || (grant_read[r] ? over_read : over_stay);

      // Find the run's turn in its partition's read order
      turn = order_pop[staying.channel] ? front_pop[staying.channel][r] : front_stay[staying.channel][r];
      if (order_pop[staying.channel]) begin
        drained = order_count[staying.channel] == 2'd1;
      end else begin
        drained = order_count[staying.channel] == 2'd0;
      end
      read_ready_next[r] = !pop[r] && fifo_count[r] != 2'd0 && staying.kind == KIND_DELIVER &&
                           (((cmd_sent[r] || grant_cmd[r]) && turn) || (grant_cmd[r] && drained));

      if (pop[r]) begin
        null_ready_next[r] = fifo_count[r] > 2'd1 && following.kind == KIND_END && !open_next[r];
      end else begin
        null_ready_next[r] = fifo_count[r] != 2'd0 && staying.kind == KIND_END && !open_next[r];
      end
    end
  end

  // Count each partition's reads without a command in every run, after this
  // cycle's grants, for the item that enters a run now
  logic [3:0][RUNS-1:0][1:0] unsent_after;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < RUNS; k++) begin
        unsent_after[p][k] = unsent[k][p] - {1'b0, grant_cmd[k] && head_channel[k] == 2'(p)};
      end
    end
  end

  // Work out the booking room for each number of bookings in this cycle
  logic [3:0][1:0] limit_choice;
  logic [3:0][2:0] room_choice;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] ahead_after;
      logic [3:0] booked_after;
      logic [3:0] room_deadline;
      logic [3:0] room_entries;

      ahead_after = ahead_now + 4'(b) - {3'd0, tick};
      booked_after = booked + 4'(b) - {3'd0, egress_load};
      if (ahead_after > SLOT_FLOOR) begin
        room_deadline = SLOT_LAST - ahead_after;
      end else begin
        room_deadline = SLOT_LAST - SLOT_FLOOR;
      end
      room_entries = ENTRIES - booked_after;
      limit_choice[b] = 2'd3;
      if (room_deadline < 4'd3) begin
        limit_choice[b] = room_deadline[1:0];
      end
      if (room_entries < {2'd0, limit_choice[b]}) begin
        limit_choice[b] = room_entries[1:0];
      end
      room_choice[b] = {limit_choice[b] == 2'd3, limit_choice[b] >= 2'd2, limit_choice[b] != 2'd0};
    end
  end

  // Update the runs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bound <= '0;
      run_context <= '0;
      fifo_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      cmd_sent <= '0;
      words_done <= '0;
      last_word <= '0;
      head_kind <= '0;
      head_last <= '0;
      head_tail <= '0;
      head_channel <= '0;
      head_long <= '0;
      long_count <= '0;
      unsent <= '0;
      item_channel <= '0;
      earlier <= '0;
      channel_hot <= {RUNS{4'b0001}};
      read_ready <= '0;
      null_ready <= '0;
      book_needed <= '1;
      open <= '0;
      fill <= '0;
      open_entry <= '0;
      countdown <= '0;
    end else begin
      for (int r = 0; r < RUNS; r++) begin
        logic [1:0] count_next;

        count_next = fifo_count[r] - {1'b0, pop[r]} + {1'b0, push[r]};
        fifo_count[r] <= count_next;
        bound[r] <= push[r] || fifo_count[r] != {1'b0, pop[r]} || open_next[r];
        for (int p = 0; p < 4; p++) begin
          long_count[r][p] <= long_count[r][p] + {1'b0, push[r] && entering_long && entering.channel == 2'(p)}
                                               - {1'b0, pop[r] && head_long[r] && head[r].channel == 2'(p)};
          unsent[r][p] <= unsent_after[p][r] + {1'b0, push[r] && entering.kind == KIND_DELIVER && entering.channel == 2'(p)};
        end
        // Count the earlier reads of the item's partition in the other runs when it
        // enters, then each command they take
        for (int s = 0; s < DEPTH; s++) begin
          if (push[r] && write_pointer[r] == 2'(s)) begin
            item_channel[r][s] <= entering.channel;
          end
          for (int k = 0; k < RUNS; k++) begin
            logic taken;

            taken = grant_cmd[k] && head_channel[k] == item_channel[r][s];
            if (k == r) begin
              earlier[r][s][k] <= '0;
            end else if (push[r] && write_pointer[r] == 2'(s)) begin
              earlier[r][s][k] <= unsent_after[entering.channel][k];
            end else if (taken && earlier[r][s][k] != 2'd0) begin
              earlier[r][s][k] <= earlier[r][s][k] - 2'd1;
            end
          end
        end

        if (new_bind[r]) begin
          run_context[r] <= entering.context_id;
        end
        if (pop[r]) begin
          read_pointer[r] <= (read_pointer[r] == 2'(DEPTH - 1)) ? 2'd0 : read_pointer[r] + 2'd1;
          cmd_sent[r] <= 1'b0;
          words_done[r] <= '0;
        end else begin
          cmd_sent[r] <= cmd_sent[r] || grant_cmd[r];
          words_done[r] <= words_done[r] + {9'd0, grant_read[r]};
        end
        if (push[r]) begin
          write_pointer[r] <= (write_pointer[r] == 2'(DEPTH - 1)) ? 2'd0 : write_pointer[r] + 2'd1;
        end
        last_word[r] <= last_word_next[r];
        head_kind[r] <= head_next[r].kind;
        head_last[r] <= head_next[r].last;
        head_tail[r] <= head_next[r].length[2:0];
        head_channel[r] <= head_next[r].channel;
        head_long[r] <= long_read(head_next[r]);
        channel_hot[r] <= 4'b0001 << head_next[r].channel;
        read_ready[r] <= read_ready_next[r];
        null_ready[r] <= null_ready_next[r];
        book_needed[r] <= book_needed_next[r];
        open[r] <= open_next[r];
        fill[r] <= fill_next[r];
        open_entry[r] <= open_entry_next[r];
        countdown[r] <= countdown_next[r];
      end
    end
  end

  // Write dispatched items one cycle after the decision
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
      pending_run <= '0;
      pending_slot <= '0;
    end else begin
      pending_valid <= |push;
      for (int r = 0; r < RUNS; r++) begin
        if (push[r]) begin
          pending_run <= 2'(r);
          pending_slot <= write_pointer[r];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pending_item <= entering;
    if (pending_valid) begin
      fifo[pending_run][pending_slot] <= pending_item;
    end
  end

  // Update the backlog. A parked release lands one cycle after the decision and
  // goes straight to its lane's registers while the lane has nothing in the
  // SRAM, or is written to the SRAM. Each lane fetches from the SRAM while its
  // registers and reads in flight hold fewer than two entries.
  parked_t         parking;
  logic            bypass;
  logic            write_enable;
  logic [7:0]      write_address;
  logic            read_enable;
  logic [1:0]      read_lane;
  logic [7:0]      read_address;
  logic [31:0]     read_data;
  logic            fetch_valid;
  logic [1:0]      fetch_lane;
  logic            arrive_valid;
  logic [1:0]      arrive_lane;
  parked_t         arrive_entry;
  logic [3:0]      lane_pop;
  logic [3:0]      lane_push;
  lane_item_t      lane_new [4];

  always_comb begin
    parking.is_end = chosen.kind == KIND_END;
    parking.lost = chosen.lost;
    parking.last = chosen.last;
    parking.length = chosen.length;
    parking.page = chosen.page;
    parking.channel = chosen.channel;
    parking.context_id = chosen.context_id;

    clear_hit = left_valid && bucket_newest[left_bucket] == left_place &&
                !(landing_valid && landing_entry.context_id[5:0] == left_bucket);

    bypass = landing_valid && lane_stored[landing_lane] == 7'd0 && lane_flight[landing_lane] == 2'd0 &&
             lane_queued[landing_lane] != 2'd2;
    write_enable = landing_valid && !bypass;
    write_address = {landing_lane, lane_write[landing_lane]};

    // Fetch for one lane a cycle, in rotating order
    read_enable = 1'b0;
    read_lane = rotate;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] p;

      p = 2'(rotate + 2'(k));
      if (lane_stored[p] != 7'd0 && {1'b0, lane_queued[p]} + {1'b0, lane_flight[p]} < 3'd2) begin
        read_enable = 1'b1;
        read_lane = p;
      end
    end
    read_address = {read_lane, lane_read[read_lane]};

    for (int p = 0; p < 4; p++) begin
      logic arriving;

      arriving = arrive_valid && arrive_lane == 2'(p);
      lane_pop[p] = backlog_go && go_lane == 2'(p);
      lane_push[p] = arriving || (bypass && landing_lane == 2'(p));
      lane_new[p].entry = arriving ? arrive_entry : landing_entry;
      lane_new[p].last_index = 10'((lane_new[p].entry.length - 13'd1) >> 3);
    end
  end

  ponagg_sram_tp #(
    .DEPTH(256),
    .WIDTH(32)
  ) u_backlog (
    .clk(core_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(landing_entry)
  );

  // Capture the SRAM's output beside the macro
  always_ff @(posedge core_clk) begin
    arrive_entry <= read_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      landing_valid <= 1'b0;
      landing_lane <= '0;
      fetch_valid <= 1'b0;
      fetch_lane <= '0;
      arrive_valid <= 1'b0;
      arrive_lane <= '0;
      lane_used <= '0;
      lane_stored <= '0;
      lane_write <= '0;
      lane_read <= '0;
      lane_flight <= '0;
      lane_queued <= '0;
      lane_put <= '0;
      lane_taken <= '0;
      bucket_busy <= '0;
      bucket_lane <= '0;
      bucket_newest <= '0;
      left_valid <= 1'b0;
      left_bucket <= '0;
      left_place <= '0;
    end else begin
      landing_valid <= dispatch_park;
      if (dispatch_park) begin
        landing_lane <= chosen_lane;
      end
      fetch_valid <= read_enable;
      fetch_lane <= read_lane;
      arrive_valid <= fetch_valid;
      arrive_lane <= fetch_lane;
      for (int p = 0; p < 4; p++) begin
        logic parked;
        logic written;
        logic fetched;

        parked = dispatch_park && chosen_lane == 2'(p);
        written = write_enable && landing_lane == 2'(p);
        fetched = read_enable && read_lane == 2'(p);
        lane_used[p] <= lane_used[p] + {6'd0, parked} - {6'd0, lane_pop[p]};
        lane_stored[p] <= lane_stored[p] + {6'd0, written} - {6'd0, fetched};
        lane_write[p] <= lane_write[p] + {5'd0, written};
        lane_read[p] <= lane_read[p] + {5'd0, fetched};
        lane_flight[p] <= lane_flight[p] + {1'b0, fetched} - {1'b0, arrive_valid && arrive_lane == 2'(p)};
        lane_queued[p] <= lane_queued[p] + {1'b0, lane_push[p]} - {1'b0, lane_pop[p]};
        lane_put[p] <= lane_put[p] + {5'd0, landing_valid && landing_lane == 2'(p)};
        lane_taken[p] <= lane_taken[p] + {5'd0, lane_pop[p]};
      end

      // Keep each bucket's lane and the place of its newest entry there. The
      // place is taken as the entry lands and the bucket is freed a cycle after
      // that entry leaves, to keep both off the dispatch decision, so a release
      // can park for nothing then.
      left_valid <= backlog_go;
      left_bucket <= go_item.entry.context_id[5:0];
      left_place <= lane_taken[go_lane];
      for (int b = 0; b < BUCKETS; b++) begin
        {bucket_busy[b], bucket_lane[b]} <= bucket_after(6'(b), bucket_busy[b], bucket_lane[b]);
        if (landing_valid && landing_entry.context_id[5:0] == 6'(b)) begin
          bucket_newest[b] <= lane_put[landing_lane];
        end
      end
    end
  end

  // Shift each lane's two registers
  always_ff @(posedge core_clk) begin
    if (dispatch_park) begin
      landing_entry <= parking;
    end
    for (int p = 0; p < 4; p++) begin
      if (lane_pop[p] && lane_push[p]) begin
        if (lane_queued[p] == 2'd1) begin
          lane_queue[p][0] <= lane_new[p];
        end else begin
          lane_queue[p][0] <= lane_queue[p][1];
          lane_queue[p][1] <= lane_new[p];
        end
      end else if (lane_pop[p]) begin
        lane_queue[p][0] <= lane_queue[p][1];
      end else if (lane_push[p]) begin
        if (lane_queued[p] == 2'd0) begin
          lane_queue[p][0] <= lane_new[p];
        end else begin
          lane_queue[p][1] <= lane_new[p];
        end
      end
    end
  end

  // Update credits and read order of each partition
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credits <= {4{2'd2}};
      order <= '0;
      order_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic [1:0] remaining;

        remaining = order_count[p] - {1'b0, order_pop[p]};
        credits[p] <= credits[p] - {1'b0, cmd_valid[p]} + {1'b0, cmd_credit[p]};
        order_count[p] <= remaining + {1'b0, order_push[p]};
        if (order_push[p] && !remaining[0]) begin
          order[p][0] <= order_push_run[p];
        end else if (order_pop[p]) begin
          order[p][0] <= order[p][1];
        end
        if (order_push[p] && remaining[0]) begin
          order[p][1] <= order_push_run[p];
        end
      end
    end
  end

  // Start the next grant after the last run served, so that the runs that wait
  // share the reads evenly
  logic [1:0] served_next;

  always_comb begin
    served_next = read_start + 2'd1;
    for (int k = 0; k < RUNS; k++) begin
      if (grant_read[2'(read_start + 2'(k))] || grant_null[2'(read_start + 2'(k))]) begin
        served_next = 2'(read_start + 2'(k) + 2'd1);
      end
    end
  end

  // Update the egress calendar
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ahead <= '0;
      booked <= '0;
      book_room <= 3'b111;
      next_entry <= '0;
      rotate <= '0;
      read_start <= '0;
    end else begin
      ahead <= ahead_now + {2'd0, books} - {3'd0, tick};
      book_room <= room_choice[books];
      booked <= booked + {2'd0, books} - {3'd0, egress_load};
      next_entry <= next_entry + {1'b0, books};
      rotate <= rotate + 2'd1;
      read_start <= served_next;
    end
  end

  // Check the head copies and the last-word flag, in simulation only
  for (genvar r = 0; r < RUNS; r++) begin : g_check
    last_word_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !head_valid[r] || last_word[r] == (words_done[r] == head[r].last_index))
      else $error("run's last-word flag disagrees with its word count");

    item_t head_stored;

    assign head_stored = fifo[r][read_pointer[r]];

    head_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !head_valid[r] || head_stored == head[r])
      else $error("run's head copy disagrees with its FIFO");

    long_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !head_valid[r] || head_long[r] == long_read(head[r]))
      else $error("run's long-fragment flag disagrees with its head");

    channel_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      channel_hot[r] == 4'b0001 << head[r].channel)
      else $error("run's channel decode disagrees with its head");

    front_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !first_long[r] || long_count[r][first_channel[r]] != 2'd0)
      else $error("run's first long fragment is not counted in its run");

    for (genvar s = 0; s < DEPTH; s++) begin : g_earlier
      for (genvar k = 0; k < RUNS; k++) begin : g_other
        earlier_bounded : assert property (@(posedge core_clk) disable iff (!core_rst_n)
          earlier[r][s][k] <= unsent[k][item_channel[r][s]] && (k != r || earlier[r][s][k] == 2'd0))
          else $error("run's count of earlier reads exceeds the reads without a command");
      end
    end

    logic [1:0] partition;
    logic       at_front;

    assign partition = head[r].channel;
    assign at_front = order_count[partition] != 2'd0 && order[partition][0] == 2'(r);

    read_ready_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      read_ready[r] == (head_valid[r] && head[r].kind == KIND_DELIVER && cmd_sent[r] && at_front))
      else $error("run's read flag disagrees with its head and read order");

    null_ready_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      null_ready[r] == (head_valid[r] && head[r].kind == KIND_END && !open[r]))
      else $error("run's lost-end flag disagrees with its head");

    book_needed_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      book_needed[r] == (!open[r] || total[r] > 5'd16))
      else $error("run's booking flag disagrees with its open beat");
  end

  // Check the backlog's counts, in simulation only
  logic [BUCKETS-1:0][8:0] parked_count;
  logic [12:0]             parked_total;
  logic [12:0]             lane_total;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parked_count <= '0;
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        parked_count[b] <= parked_count[b] + 9'(dispatch_park && chosen.context_id[5:0] == 6'(b))
                                           - 9'(backlog_go && go_item.entry.context_id[5:0] == 6'(b));
      end
    end
  end

  always_comb begin
    parked_total = '0;
    lane_total = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      parked_total = parked_total + 13'(parked_count[b]);
    end
    for (int p = 0; p < 4; p++) begin
      lane_total = lane_total + 13'(lane_used[p]);
    end
  end

  backlog_counted : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    parked_total == lane_total)
    else $error("backlog's bucket counts disagree with its lanes");

  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket_check
    bucket_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      (parked_count[b] == 9'd0 || bucket_busy[b]) &&
      (parked_count[b] != 9'd0 || !bucket_busy[b] || (left_valid && left_bucket == 6'(b))))
      else $error("backlog bucket's busy flag disagrees with its entries");
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane_check
    lane_counted : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      lane_used[p] <= 7'(LANE_DEPTH) && {1'b0, lane_queued[p]} + {1'b0, lane_flight[p]} <= 3'd2 &&
      lane_used[p] == lane_stored[p] + {5'd0, lane_queued[p]} + {5'd0, lane_flight[p]} +
                     {6'd0, landing_valid && landing_lane == 2'(p)})
      else $error("backlog lane's count disagrees with its entries");

    logic [5:0] oldest_bucket;

    assign oldest_bucket = lane_queue[p][0].entry.context_id[5:0];

    lane_bucketed : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !lane_live[p] || (bucket_busy[oldest_bucket] && bucket_lane[oldest_bucket] == 2'(p)))
      else $error("backlog lane's oldest entry is not in its bucket's lane");

    long_single : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      $countones(long_held[p]) <= 1)
      else $error("two runs hold long fragments of one partition");
  end

  backlog_kinds : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !dispatch_park || chosen.kind != KIND_DISCARD)
    else $error("backlog takes a discard");

  for (genvar w = 0; w < 2; w++) begin : g_window_check
    logic [5:0] bucket;

    assign bucket = window[w].context_id[5:0];

    window_bucketed : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !window_valid[w] || (window_held[w] == bucket_busy[bucket] &&
                           (!window_held[w] || window_lane[w] == bucket_lane[bucket])))
      else $error("window entry's bucket copy disagrees with its bucket");
  end

  discard_alone : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !dispatch_discard || !order_push[chosen.channel])
    else $error("discard and a run's command on one partition in one cycle");

  // Check the booking limit against the calendar
  logic [3:0] room_deadline;
  logic [3:0] room_entries;
  logic [1:0] limit_expected;

  always_comb begin
    room_deadline = SLOT_LAST - ahead_now;
    room_entries = ENTRIES - booked;
    limit_expected = 2'd3;
    if (room_deadline < 4'd3) begin
      limit_expected = room_deadline[1:0];
    end
    if (room_entries < {2'd0, limit_expected}) begin
      limit_expected = room_entries[1:0];
    end
  end

  book_room_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    book_room == {limit_expected == 2'd3, limit_expected >= 2'd2, limit_expected != 2'd0})
    else $error("booking room disagrees with the egress calendar");

endmodule
