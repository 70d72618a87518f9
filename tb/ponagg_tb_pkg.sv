// PONAGG testbench model

package ponagg_tb_pkg;

  // XGEM header HEC: BCH(63,51) with x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, then even parity
  function automatic logic [11:0] bch_remainder(logic [50:0] info);
    logic [11:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 50; i >= 0; i--) begin
      feedback = info[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) remainder = remainder ^ 12'h539;
    end
    return remainder;
  endfunction

  function automatic logic [63:0] xgem_header(logic [13:0] pli, logic [1:0] key_index, logic [15:0] port_id,
                                              logic [17:0] options, logic last_fragment);
    logic [50:0] info;
    logic [11:0] check;
    info = {pli, key_index, port_id, options, last_fragment};
    check = bch_remainder(info);
    return {info, check, ^{info, check}};
  endfunction

  // Mix a 32-bit value
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Payload byte i of the fragment or beat with this seed
  function automatic logic [7:0] payload_byte(logic [31:0] seed, int index);
    logic [31:0] x;
    x = mix32(seed ^ mix32(index));
    return x[7:0];
  endfunction

  // Step a xorshift generator
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  typedef struct {
    int ctx;
    int seq;
    int length;
    bit last;
    logic [31:0] seed;
    int channel;
    bit stored;
    bit mapped;
    int xgem_bytes;
    longint arrive_cycle;
  } fragment_t;

  typedef struct packed {
    logic        frame_end;
    logic [29:0] fragment;
    logic        sof;
    logic [31:0] data;
  } ds_word_t;

  typedef struct {
    logic [31:0] seed;
    int count;
    bit last;
    int sdu;
    int sent;
    longint cycle;
  } chunk_t;

  typedef struct {
    longint taken;
    longint freed;
  } place_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic [6:0] dest;
    bit use_credit;
    bit bad;
    logic [31:0] seed;
    int count;
    int sdu;
  } beat_t;

  localparam int END_CLEAN = -1;
  localparam int END_LOST = -2;
  localparam int SLOT_EMPTY = -1;
  localparam int US_COMPLETE_CYCLES = 16;

  // T-CONT count that the design is built with, and the chunk places that the rules give each queue.
  // A build that defines PONAGG_TCONT_COUNT elaborates the top with that count instead of 8.
`ifdef PONAGG_TCONT_COUNT
  localparam int TCONT_COUNT = `PONAGG_TCONT_COUNT;
`else
  localparam int TCONT_COUNT = 8;
`endif
  localparam int TCONT_PLACES = 512 / TCONT_COUNT / 5;

  // Reference model of the whole block, with its stimulus and checkers
  class ponagg_model;

    // Time, errors and random streams
    longint now;
    int errors;
    bit verbose;
    real period_ns;
    logic [31:0] rng [8];

    function new(int unsigned seed, real period, bit verbose_output);
      now = 0;
      errors = 0;
      verbose = verbose_output;
      period_ns = period;
      for (int i = 0; i < 8; i++) rng[i] = mix32(seed * 8 + i + 1) | 32'h1;
      for (int x = 0; x < 256; x++) ctx_port_id[x] = {7'((x * 5 + 3) % 127), 9'((x * 37 + 11) % 512)};
      for (int c = 0; c < 4; c++) begin
        ds_rate[c] = 0.0;
        ds_credit[c] = 0.0;
        for (int e = 0; e < 64; e++) begin
          bw_alloc[c][e] = 14'h3fff;
          bw_grant[c][e] = '0;
        end
      end
      ds_jitter = 0;
      ds_first_cycle = -1;
      ds_last_cycle = -1;
      ds_words_sent = 0;
      us_tconts = TCONT_COUNT;
      us_places = TCONT_PLACES;
      fail_context = "";
      sdu_counter = 0;
      ingress_gap_percent = 0;
      egress_latency_limit = 0;
      egress_latency_max = 0;
      egress_split_beats = 0;
      egress_beats = 0;
      egress_packets = 0;
      egress_lost_packets = 0;
      carried_bytes = 0;
      gen_active = 1'b0;
      gen_stop_cycle = 0;
      gen_bonded_percent = 40;
      gen_margin = 160;
      gen_small = 1'b0;
      for (int x = 0; x < 256; x++) begin
        gen_seq[x] = 0;
        gen_first_seq[x] = 0;
        gen_started[x] = 1'b0;
        gen_sdu_left[x] = 0;
        gen_bonded[x] = 1'b0;
        gen_home[x] = 0;
        for (int k = 0; k < 16; k++) gen_done[x][k] = 0;
      end
      for (int c = 0; c < 4; c++) gen_words_to_sof[c] = 0;
      core_reset();
    endfunction

    // Text put before every failure, naming the case being replayed
    string fail_context;

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s%s", now, fail_context, message);
    endfunction

    function logic [31:0] rand32(int stream);
      rng[stream] = xorshift(rng[stream]);
      return rng[stream];
    endfunction

    function int rand_range(int stream, int low, int high);
      logic [31:0] value;
      value = rand32(stream);
      return low + int'(value % (high - low + 1));
    endfunction

    function bit rand_percent(int stream, int percent);
      return rand_range(stream, 0, 99) < percent;
    endfunction

    // Line rate in words a cycle
    function real line_rate();
      return 2.48832 * period_ns / 32.0;
    endfunction

    // Forget everything that a core reset loses
    function void core_reset();
      for (int c = 0; c < 4; c++) begin
        ds_queue[c].delete();
        for (int n = 0; n < 512; n++) begin
          map_valid[c][n] = 1'b0;
          map_ctx[c][n] = 0;
          map_tag[c][n] = '0;
        end
      end
      for (int x = 0; x < 256; x++) begin
        ctx_sync[x] = 1'b0;
        ctx_expected[x] = 0;
        ctx_lost[x] = 1'b0;
        ctx_open[x] = 1'b0;
        for (int s = 0; s < 4; s++) ctx_slot[x][s] = SLOT_EMPTY;
        ctx_stream[x].delete();
        egress_fragment[x] = -1;
        egress_offset[x] = 0;
        egress_packet_bad[x] = 1'b0;
        egress_packet_bytes[x] = 0;
        egress_last_fragment[x] = -1;
        egress_numbers[x].delete();
        egress_log[x].delete();
      end
      model_lost_events = 0;
      model_late = 0;
      model_lost_packets = 0;
      model_packets = 0;
      egress_packets = 0;
      overload_reset();
      counters_reset();
      upstream_reset();
      gen_reset();
      ingress_queue.delete();
      ingress_drops_expected = 0;
    endfunction

    // ---------------------------------------------------------------
    // Downstream stimulus

    fragment_t fragments [$];
    ds_word_t ds_queue [4][$];
    real ds_rate [4];
    real ds_credit [4];
    int ds_jitter;
    longint ds_first_cycle;
    longint ds_last_cycle;
    longint ds_words_sent;

    // Port-ID map as written over APB
    logic [15:0] ctx_port_id [256];
    bit map_valid [4][512];
    int map_ctx [4][512];
    logic [6:0] map_tag [4][512];

    // Expected channel counters
    int exp_corrected [4];
    int exp_uncorrectable [4];
    int exp_misses [4];
    int exp_stored [4];
    int exp_drop_length [4];
    int exp_drop_page [4];
    int exp_drop_cut [4];

    function void counters_reset();
      for (int c = 0; c < 4; c++) begin
        exp_corrected[c] = 0;
        exp_uncorrectable[c] = 0;
        exp_misses[c] = 0;
        exp_stored[c] = 0;
        exp_drop_length[c] = 0;
        exp_drop_page[c] = 0;
        exp_drop_cut[c] = 0;
      end
    endfunction

    function void map_set(int channel, int ctx, bit valid);
      logic [15:0] port_id;
      port_id = ctx_port_id[ctx];
      map_valid[channel][port_id[8:0]] = valid;
      map_tag[channel][port_id[8:0]] = port_id[15:9];
      map_ctx[channel][port_id[8:0]] = ctx;
    endfunction

    // Decide the channel's next word; called once a cycle
    function bit ds_step(int c, output logic sof, output logic [31:0] data);
      bit send;
      ds_word_t word;
      send = 1'b0;
      sof = 1'b0;
      data = '0;
      if (ds_rate[c] > 0.0) begin
        ds_credit[c] = ds_credit[c] + ds_rate[c];
        if (ds_queue[c].size() == 0 && ds_credit[c] > 1.0) ds_credit[c] = 1.0;
        if (ds_credit[c] >= 1.0 && ds_queue[c].size() > 0)
          send = ds_jitter == 0 || ds_credit[c] >= 4.0 || rand_percent(c, 100 - ds_jitter);
      end
      if (!send) begin
        sof = rand_percent(c, 5);
        data = rand32(c);
        return 1'b0;
      end
      word = ds_queue[c].pop_front();
      ds_credit[c] = ds_credit[c] - 1.0;
      sof = word.sof;
      data = word.data;
      if (ds_first_cycle < 0) ds_first_cycle = now;
      ds_last_cycle = now;
      ds_words_sent++;
      if (word.frame_end) begin
        int id;
        id = int'(word.fragment);
        if (fragments[id].mapped) gen_done[fragments[id].ctx][fragments[id].seq % 16] = now;
        fragments[id].arrive_cycle = now;
        model_arrive(id);
      end
      return 1'b1;
    endfunction

    function int ds_pending();
      return ds_queue[0].size() + ds_queue[1].size() + ds_queue[2].size() + ds_queue[3].size();
    endfunction

    // Queue one XGEM frame on a channel; cut_words shortens it, a fragment that is not stored or
    // not mapped gets no data at the egress, and first_byte, unless -1, sets the first payload byte
    function int send_frame(int channel, int ctx, int port_id, int seq, int length, bit last, bit sof,
                            logic [63:0] header_flip, int cut_words, bit stored, bit mapped, int first_byte = -1);
      fragment_t fragment;
      logic [63:0] header;
      int id;
      int words;
      ds_word_t word;
      logic [31:0] data;
      if (length < 0 || length > 16383) fail($sformatf("bench: frame of %0d bytes asked for", length));
      fragment.ctx = ctx;
      fragment.seq = seq & 12'hfff;
      fragment.length = length;
      fragment.last = last;
      fragment.seed = rand32(5);
      while (first_byte >= 0 && payload_byte(fragment.seed, 0) != 8'(first_byte)) fragment.seed = rand32(5);
      fragment.channel = channel;
      fragment.stored = stored;
      fragment.mapped = mapped;
      fragment.xgem_bytes = 8 + (length + 3) / 4 * 4;
      fragment.arrive_cycle = -1;
      id = fragments.size();
      fragments.push_back(fragment);
      header = xgem_header(14'(length), 2'b00, 16'(port_id), {6'b0, 12'(seq)}, last) ^ header_flip;
      words = 2 + (length + 3) / 4;
      if (cut_words >= 0 && cut_words < words) words = cut_words;
      for (int w = 0; w < words; w++) begin
        if (w == 0) begin
          data = header[63:32];
        end else if (w == 1) begin
          data = header[31:0];
        end else begin
          for (int b = 0; b < 4; b++) begin
            int index;
            index = (w - 2) * 4 + b;
            data[31 - 8 * b -: 8] = index < length ? payload_byte(fragment.seed, index) : 8'(rand32(5));
          end
        end
        // A frame over 4,096 bytes gets its drop descriptor from the header
        word.frame_end = mapped && length > 4096 ? w == 1 : w == words - 1;
        word.fragment = 30'(id);
        word.sof = sof && w == 0;
        word.data = data;
        ds_queue[channel].push_back(word);
      end
      return id;
    endfunction

    // Set random bits of a header mask until it has the given number of ones.  The count is kept
    // in a variable of its own, because Verilator 5.046 skips a loop whose condition is $countones
    // of the mask that the loop writes.
    function logic [63:0] flip_bits(logic [63:0] mask, int flips);
      logic [63:0] flip;
      int set;
      int index;
      flip = mask;
      set = $countones(flip);
      while (set < flips) begin
        index = rand_range(1, 0, 63);
        if (!flip[index]) begin
          flip[index] = 1'b1;
          set++;
        end
      end
      return flip;
    endfunction

    // Queue a frame of a context and count it.  Three or more flipped header bits make it
    // uncorrectable; cause 1 and 2 expect a drop for no page or a cut, and cause 3 a frame that
    // the partition ignores (after an uncorrectable header, or a header word cut by ds_sof).
    function int frame(int channel, int ctx, int seq, int length, bit last, bit sof = 1'b0, int flips = 0,
                       int cause = 0, logic [63:0] flip_mask = '0, int cut_words = -1);
      logic [63:0] flip;
      bit hit;
      bit stored;
      flip = flip_bits(flip_mask, flips);
      flips = $countones(flip);
      if (cause == 3) return send_frame(channel, ctx, ctx_port_id[ctx], seq, length, last, sof, flip, cut_words, 0, 0);
      if (flips == 1 || flips == 2) exp_corrected[channel]++;
      if (flips >= 3) exp_uncorrectable[channel]++;
      hit = flips < 3 && length > 0 && map_valid[channel][ctx_port_id[ctx][8:0]] &&
            map_tag[channel][ctx_port_id[ctx][8:0]] == ctx_port_id[ctx][15:9] &&
            map_ctx[channel][ctx_port_id[ctx][8:0]] == ctx;
      if (flips < 3 && length > 0 && !hit) exp_misses[channel]++;
      stored = hit && length <= 4096 && cause == 0;
      if (stored) exp_stored[channel]++;
      if (hit && length > 4096) exp_drop_length[channel]++;
      else if (hit && cause == 1) exp_drop_page[channel]++;
      else if (hit && cause == 2) exp_drop_cut[channel]++;
      return send_frame(channel, ctx, ctx_port_id[ctx], seq, length, last, sof, flip, cut_words, stored, hit);
    endfunction

    // Queue a frame with any Port-ID that gets no descriptor, counting a miss where it looks up
    function void stray_frame(int channel, logic [15:0] port_id, int length, bit sof = 1'b0, int flips = 0);
      logic [63:0] flip;
      flip = flip_bits('0, flips);
      if (flips == 1 || flips == 2) exp_corrected[channel]++;
      if (flips >= 3) exp_uncorrectable[channel]++;
      if (flips < 3 && length > 0 && port_id != 16'hffff) exp_misses[channel]++;
      void'(send_frame(channel, 0, port_id, 0, length, 1'b1, sof, flip, -1, 0, 0));
    endfunction

    // Queue one fragment of an SDU that starts at the context's expected number
    function int piece(int channel, int ctx, int index, int count, int length);
      return frame(channel, ctx, ctx_expected[ctx] + index, length, index == count - 1);
    endfunction

    // ---------------------------------------------------------------
    // Bonding window

    bit ctx_sync [256];
    int ctx_expected [256];
    int ctx_slot [256][4];
    bit ctx_lost [256];
    bit ctx_open [256];
    int ctx_stream [256][$];
    int model_lost_events;
    int model_late;
    int model_lost_packets;
    int model_packets;

    // End the context's packet
    function void model_end_packet(int c);
      if (verbose) $display("  model: context %0d ends its packet, lost %b", c, ctx_lost[c]);
      ctx_stream[c].push_back(ctx_lost[c] ? END_LOST : END_CLEAN);
      model_packets++;
      if (ctx_lost[c]) model_lost_packets++;
    endfunction

    // Release one number that holds a fragment or a drop
    function void model_take(int id);
      int c;
      c = fragments[id].ctx;
      if (!fragments[id].stored) begin
        model_lost_events++;
        if (fragments[id].last) begin
          if (ctx_open[c]) begin
            ctx_lost[c] = 1'b1;
            model_end_packet(c);
          end
          ctx_open[c] = 1'b0;
          ctx_lost[c] = 1'b0;
        end else begin
          ctx_lost[c] = 1'b1;
        end
        return;
      end
      ctx_stream[c].push_back(id);
      if (verbose) $display("  model: context %0d releases seq %0d", c, fragments[id].seq);
      if (fragments[id].last) begin
        model_end_packet(c);
        ctx_open[c] = 1'b0;
        ctx_lost[c] = 1'b0;
      end else begin
        ctx_open[c] = 1'b1;
      end
    endfunction

    // Release the expected number and every parked one after it
    function void model_release_chain(int c);
      forever begin
        int s;
        s = ctx_expected[c] % 4;
        if (ctx_slot[c][s] == SLOT_EMPTY || fragments[ctx_slot[c][s]].seq != ctx_expected[c]) break;
        model_take(ctx_slot[c][s]);
        ctx_slot[c][s] = SLOT_EMPTY;
        ctx_expected[c] = (ctx_expected[c] + 1) % 4096;
      end
    endfunction

    // Apply the sequence rule to a descriptor
    function void model_arrive(int id);
      int c;
      int s;
      int d;
      if (!fragments[id].mapped) return;
      if (ctx_overload[fragments[id].ctx]) begin
        overload_arrive(id);
        return;
      end
      c = fragments[id].ctx;
      s = fragments[id].seq;
      if (verbose)
        $display("  model %0d: context %0d seq %0d length %0d last %b stored %b (E %0d sync %b) from channel %0d",
                 now, c, s, fragments[id].length, fragments[id].last, fragments[id].stored, ctx_expected[c],
                 ctx_sync[c], fragments[id].channel);
      if (!ctx_sync[c]) begin
        ctx_sync[c] = 1'b1;
        ctx_expected[c] = s;
        ctx_lost[c] = 1'b1;
      end
      d = (s - ctx_expected[c] + 4096) % 4096;
      if (d == 0) begin
        model_take(id);
        ctx_expected[c] = (s + 1) % 4096;
        model_release_chain(c);
      end else if (d <= 4) begin
        if (ctx_slot[c][s % 4] != SLOT_EMPTY) model_late++;
        else ctx_slot[c][s % 4] = id;
      end else if (d < 2048) begin
        int target;
        target = (s - 4 + 4096) % 4096;
        model_lost_events++;
        while (ctx_expected[c] != target) begin
          int e;
          e = ctx_expected[c];
          if (ctx_slot[c][e % 4] != SLOT_EMPTY && fragments[ctx_slot[c][e % 4]].seq == e) begin
            model_take(ctx_slot[c][e % 4]);
            ctx_slot[c][e % 4] = SLOT_EMPTY;
          end else begin
            ctx_lost[c] = 1'b1;
          end
          ctx_expected[c] = (e + 1) % 4096;
        end
        model_release_chain(c);
        if (ctx_expected[c] == s) begin
          model_take(id);
          ctx_expected[c] = (s + 1) % 4096;
        end else begin
          ctx_slot[c][s % 4] = id;
        end
      end else begin
        model_late++;
      end
    endfunction

    // Pages that parked fragments hold in a channel's buffer
    function int parked_pages(int channel);
      int pages;
      pages = 0;
      for (int x = 0; x < 256; x++)
        for (int s = 0; s < 4; s++)
          if (ctx_slot[x][s] != SLOT_EMPTY && fragments[ctx_slot[x][s]].channel == channel && fragments[ctx_slot[x][s]].stored)
            pages += (fragments[ctx_slot[x][s]].length + 63) / 64;
      return pages;
    endfunction

    // Age a context out: release what it holds, then drop its synchronization
    function void model_age(int c);
      int last_parked;
      last_parked = 0;
      for (int k = 1; k <= 4; k++) begin
        int n;
        n = (ctx_expected[c] + k) % 4096;
        if (ctx_slot[c][n % 4] != SLOT_EMPTY && fragments[ctx_slot[c][n % 4]].seq == n) last_parked = k;
      end
      if (last_parked > 0) ctx_lost[c] = 1'b1;
      for (int k = 1; k <= last_parked; k++) begin
        int n;
        n = (ctx_expected[c] + k) % 4096;
        if (ctx_slot[c][n % 4] != SLOT_EMPTY && fragments[ctx_slot[c][n % 4]].seq == n) model_take(ctx_slot[c][n % 4]);
        else ctx_lost[c] = 1'b1;
      end
      if (ctx_open[c]) begin
        ctx_lost[c] = 1'b1;
        model_end_packet(c);
      end
      ctx_sync[c] = 1'b0;
      ctx_open[c] = 1'b0;
      ctx_lost[c] = 1'b0;
      for (int s = 0; s < 4; s++) ctx_slot[c][s] = SLOT_EMPTY;
    endfunction

    // ---------------------------------------------------------------
    // Egress checker

    int egress_fragment [256];
    int egress_offset [256];
    bit egress_packet_bad [256];
    int egress_packet_bytes [256];
    int egress_last_fragment [256];
    int egress_latency_limit;
    longint egress_latency_max;
    longint egress_split_beats;
    longint egress_beats;
    longint egress_packets;
    longint egress_lost_packets;
    longint carried_bytes;
    longint egress_last_cycle;
    int egress_numbers [256][$];
    string egress_log [256][$];

    function void egress_beat(logic [127:0] tdata, logic [15:0] tkeep, logic tlast, logic [7:0] tid, logic tuser);
      int c;
      int count;
      bit contiguous;
      c = int'(tid);
      count = 0;
      contiguous = 1'b1;
      if (verbose)
        $display("  egress %0d: tid %0d keep %04h last %b user %b at seq %0d byte %0d", now, tid, tkeep, tlast, tuser,
                 egress_fragment[c] >= 0 ? fragments[egress_fragment[c]].seq : -1, egress_offset[c]);
      for (int b = 0; b < 16; b++) begin
        if (tkeep[b]) begin
          if (count != b) contiguous = 1'b0;
          count++;
        end
      end
      if (!contiguous) fail($sformatf("egress tid %0d: tkeep 0x%04h is not contiguous from lane 0", c, tkeep));
      if (count == 0 && !tlast) fail($sformatf("egress tid %0d: beat with no bytes and no tlast", c));
      if (tuser && !tlast) fail($sformatf("egress tid %0d: tuser set on a beat without tlast", c));
      if (count == 0 && tlast && !tuser) fail($sformatf("egress tid %0d: empty last beat without tuser", c));

      // Collect the packet of an overload context, and match it at its end
      if (ctx_overload[c]) begin
        for (int b = 0; b < count; b++) overload_bytes[c].push_back(tdata[8 * b +: 8]);
        if (tlast) begin
          overload_packet(c, tuser);
          egress_packets++;
          if (tuser) begin
            egress_lost_packets++;
            overload_marked[c]++;
          end
        end
        egress_beats++;
        egress_last_cycle = now;
        return;
      end

      // Compare each kept byte with the context's stream
      for (int b = 0; b < count; b++) begin
        logic [7:0] expected;
        if (egress_fragment[c] < 0) begin
          if (ctx_stream[c].size() == 0 || ctx_stream[c][0] < 0) begin
            if (!egress_packet_bad[c])
              fail($sformatf("egress tid %0d: byte 0x%02h where the model has no fragment", c, tdata[8 * b +: 8]));
            egress_packet_bad[c] = 1'b1;
            break;
          end
          egress_fragment[c] = ctx_stream[c].pop_front();
          egress_offset[c] = 0;
        end
        expected = payload_byte(fragments[egress_fragment[c]].seed, egress_offset[c]);
        if (tdata[8 * b +: 8] !== expected && !egress_packet_bad[c]) begin
          string expected_text;
          expected_text = "";
          for (int k = 0; k < 16 - b && egress_offset[c] + k < fragments[egress_fragment[c]].length; k++)
            expected_text = {$sformatf("%02h", payload_byte(fragments[egress_fragment[c]].seed, egress_offset[c] + k)),
                             expected_text};
          locate_bytes(tdata, b);
          fail($sformatf("egress tid %0d: byte %0d of fragment seq %0d (channel %0d, %0d bytes) is 0x%02h, expected 0x%02h; beat %032h, expected from lane %0d %s",
                         c, egress_offset[c], fragments[egress_fragment[c]].seq, fragments[egress_fragment[c]].channel,
                         fragments[egress_fragment[c]].length, tdata[8 * b +: 8], expected, tdata, b, expected_text));
          egress_packet_bad[c] = 1'b1;
        end
        egress_offset[c]++;
        if (egress_offset[c] == fragments[egress_fragment[c]].length) begin
          egress_numbers[c].push_back(fragments[egress_fragment[c]].seq);
          egress_last_fragment[c] = egress_fragment[c];
          egress_packet_bytes[c] += fragments[egress_fragment[c]].xgem_bytes;
          egress_fragment[c] = -1;
        end
      end

      // Count beats closed early inside a fragment
      if (!tlast && count < 16 && egress_fragment[c] >= 0) egress_split_beats++;

      // Close the packet
      if (tlast) begin
        int marker;
        if (egress_fragment[c] >= 0 && !egress_packet_bad[c]) begin
          fail($sformatf("egress tid %0d: tlast inside fragment seq %0d at byte %0d", c,
                         fragments[egress_fragment[c]].seq, egress_offset[c]));
          egress_packet_bad[c] = 1'b1;
        end
        egress_fragment[c] = -1;
        if (!egress_packet_bad[c]) begin
          if (ctx_stream[c].size() == 0 || ctx_stream[c][0] >= 0) begin
            fail($sformatf("egress tid %0d: tlast where the model's SDU goes on", c));
            egress_packet_bad[c] = 1'b1;
          end else begin
            marker = ctx_stream[c].pop_front();
            if (tuser !== (marker == END_LOST)) begin
              fail($sformatf("egress tid %0d: tuser %b, expected %b", c, tuser, marker == END_LOST));
              egress_packet_bad[c] = 1'b1;
            end
          end
        end
        egress_packets++;
        egress_log[c].push_back(packet_text(egress_numbers[c], tuser));
        egress_numbers[c].delete();
        if (tuser) egress_lost_packets++;
        if (egress_last_fragment[c] >= 0 && !tuser) begin
          longint latency;
          latency = now - fragments[egress_last_fragment[c]].arrive_cycle;
          if (latency > egress_latency_max) egress_latency_max = latency;
          if (egress_latency_limit > 0 && latency > egress_latency_limit)
            fail($sformatf("egress tid %0d: packet ended %0d cycles after its last fragment arrived, limit %0d", c,
                           latency, egress_latency_limit));
        end
        if (!egress_packet_bad[c] && !tuser) carried_bytes += egress_packet_bytes[c];
        egress_last_fragment[c] = -1;
        egress_packet_bytes[c] = 0;
        egress_packet_bad[c] = 1'b0;
      end
      egress_beats++;
      egress_last_cycle = now;
    endfunction

    // Write a packet as its sequence numbers and tuser[0]
    function string packet_text(int numbers [$], bit lost);
      string text;
      text = "";
      foreach (numbers[k]) text = {text, $sformatf("%0d ", numbers[k])};
      return {text, $sformatf("tuser %0d", lost)};
    endfunction

    // Name the fragment and offset whose bytes match a wrong beat, to help the diagnosis
    function void locate_bytes(logic [127:0] tdata, int lane);
      for (int id = fragments.size() - 1; id >= 0; id--) begin
        for (int offset = 0; offset + 4 <= fragments[id].length; offset++) begin
          bit match;
          match = 1'b1;
          for (int k = 0; k < 4 && match; k++)
            if (payload_byte(fragments[id].seed, offset + k) !== tdata[8 * (lane + k) +: 8]) match = 1'b0;
          if (match) $display("  the wrong bytes are byte %0d on of context %0d seq %0d (channel %0d, %0d bytes)",
                              offset, fragments[id].ctx, fragments[id].seq, fragments[id].channel, fragments[id].length);
        end
      end
    endfunction

    // Count what the model still expects at the egress
    function int egress_outstanding();
      int total;
      total = 0;
      for (int c = 0; c < 256; c++) begin
        total += ctx_stream[c].size() + (egress_fragment[c] >= 0 ? 1 : 0);
        foreach (overload_sent[c][k]) if (fragments[overload_sent[c][k]].stored) total++;
      end
      return total;
    endfunction

    function void egress_report_missing();
      int shown;
      shown = 0;
      for (int c = 0; c < 256; c++) begin
        if (ctx_stream[c].size() + (egress_fragment[c] >= 0 ? 1 : 0) > 0 && shown < 4) begin
          shown++;
          fail($sformatf("egress tid %0d: %0d stream entries never delivered (context expects seq %0d)", c,
                         ctx_stream[c].size(), ctx_expected[c]));
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // Overload: contexts whose frames the partition may store, drop or lose

    bit ctx_overload [256];
    int overload_sent [256][$];
    logic [7:0] overload_bytes [256][$];
    int overload_previous [256];
    int overload_hits [4];
    int overload_left [4];
    int overload_passed [4];
    int overload_marked [256];

    function void overload_reset();
      for (int x = 0; x < 256; x++) begin
        ctx_overload[x] = 1'b0;
        overload_sent[x].delete();
        overload_bytes[x].delete();
        overload_previous[x] = -1;
        overload_marked[x] = 0;
      end
      for (int c = 0; c < 4; c++) begin
        overload_hits[c] = 0;
        overload_left[c] = 0;
        overload_passed[c] = 0;
      end
    endfunction

    // Queue a frame of an overload context, which must hit in the map.  Its first payload byte is the
    // low byte of its sequence number, so that the egress checker can tell its fragments apart.
    // must_store marks a frame sent while the channel is idle, which the rules store.
    function int overload_frame(int channel, int ctx, int seq, int length, bit last, bit sof = 1'b0,
                                bit must_store = 1'b0);
      logic [8:0] entry;
      entry = ctx_port_id[ctx][8:0];
      if (!ctx_overload[ctx] || !map_valid[channel][entry] || map_ctx[channel][entry] != ctx || length < 1 ||
          length > 4096)
        fail($sformatf("bench: overload frame of context %0d, %0d bytes, on channel %0d", ctx, length, channel));
      overload_hits[channel]++;
      return send_frame(channel, ctx, ctx_port_id[ctx], seq, length, last, sof, '0, -1, must_store, 1'b1, seq % 256);
    endfunction

    // Queue a fragment that reached the partition behind its context's fragments with lower numbers,
    // in the order in which the reorder engine releases them.  A context bonded over several channels
    // brings them in another order, such as a pair that arrives in one cycle.
    function void overload_arrive(int id);
      int c;
      int k;
      c = fragments[id].ctx;
      k = overload_sent[c].size();
      while (k > 0 && (fragments[overload_sent[c][k - 1]].seq - fragments[id].seq + 4096) % 4096 inside {[1:2047]}) k--;
      overload_sent[c].insert(k, id);
    endfunction

    // Find the fragment, among the next 256 that reached the partition, whose bytes stand at an
    // offset of the context's open packet
    function int overload_find(int c, int offset);
      for (int k = 0; k < overload_sent[c].size() && k < 256; k++) begin
        int id;
        bit same;
        id = overload_sent[c][k];
        same = offset + fragments[id].length <= overload_bytes[c].size();
        for (int b = 0; b < fragments[id].length && same; b++)
          same = overload_bytes[c][offset + b] == payload_byte(fragments[id].seed, b);
        if (same) return k;
      end
      return -1;
    endfunction

    // Pass over a fragment that never left at the egress
    function void overload_pass(int c);
      int id;
      id = overload_sent[c].pop_front();
      if (fragments[id].stored)
        fail($sformatf("egress tid %0d: fragment seq %0d (%0d bytes), sent with channel %0d idle, never left", c,
                       fragments[id].seq, fragments[id].length, fragments[id].channel));
      overload_passed[fragments[id].channel]++;
      overload_previous[c] = id;
    endfunction

    // Match a packet of an overload context with the fragments that reached the partition, in the
    // order of their numbers.  Each fragment leaves whole or not at all, a fragment with LF ends its
    // packet, and a packet without tuser[0] is one whole SDU: it starts after a fragment with LF, ends
    // with LF and passes no fragment over.
    function void overload_packet(int c, bit tuser);
      int offset;
      int first;
      int taken;
      bit whole;
      offset = 0;
      first = -1;
      taken = -1;
      whole = 1'b1;
      if (overload_bytes[c].size() == 0) fail($sformatf("egress tid %0d: packet with no bytes", c));
      while (offset < overload_bytes[c].size()) begin
        int index;
        int id;
        index = overload_find(c, offset);
        if (index < 0) begin
          fail($sformatf("egress tid %0d: the bytes from %0d on of a %0d-byte packet are no fragment's that reached the partition",
                         c, offset, overload_bytes[c].size()));
          overload_bytes[c].delete();
          return;
        end

        // Pass over the fragments before it, which never left
        repeat (index) overload_pass(c);
        if (index > 0 && taken >= 0) whole = 1'b0;

        // Take the fragment
        id = overload_sent[c].pop_front();
        if (taken >= 0 && fragments[taken].last)
          fail($sformatf("egress tid %0d: fragment seq %0d in the packet after seq %0d, which has LF", c, fragments[id].seq,
                         fragments[taken].seq));
        if (taken < 0) begin
          first = id;
          whole = overload_previous[c] >= 0 && fragments[overload_previous[c]].last;
        end
        overload_left[fragments[id].channel]++;
        overload_previous[c] = id;
        taken = id;
        offset += fragments[id].length;
      end
      if (!tuser && !(whole && fragments[taken].last))
        fail($sformatf("egress tid %0d: the packet of seq %0d to %0d has tuser[0] low but is not one whole SDU", c,
                       fragments[first].seq, fragments[taken].seq));
      overload_bytes[c].delete();
    endfunction

    // At the end of a test, an overload context has no packet open, and its fragments not matched
    // never left
    function void overload_finish(int c);
      if (overload_bytes[c].size() > 0)
        fail($sformatf("egress tid %0d: a packet still open with %0d bytes", c, overload_bytes[c].size()));
      while (overload_sent[c].size() > 0) overload_pass(c);
    endfunction

    // ---------------------------------------------------------------
    // Workload generator

    int gen_seq [256];
    int gen_first_seq [256];
    bit gen_started [256];
    int gen_sdu_left [256];
    longint gen_done [256][16];
    bit gen_bonded [256];
    int gen_home [256];
    int gen_bonded_list [$];
    int gen_local_list [4][$];
    bit gen_active;
    longint gen_stop_cycle;
    int gen_words_to_sof [4];
    int gen_bonded_percent;
    int gen_margin;
    bit gen_small;

    // Pick an SDU length, mostly small or large
    function int pick_sdu_length(bit bonded);
      int choice;
      choice = rand_range(4, 0, 99);
      if (gen_small) return bonded && choice < 30 ? rand_range(4, 60, 400) : rand_range(4, 1, 96);
      if (bonded) begin
        if (choice < 30) return rand_range(4, 40, 256);
        if (choice < 60) return rand_range(4, 257, 1500);
        return rand_range(4, 1501, 6000);
      end
      if (choice < 45) return rand_range(4, 40, 128);
      if (choice < 65) return rand_range(4, 129, 700);
      return rand_range(4, 701, 1500);
    endfunction

    // A bonded context may send its next number once every number five or more below it, and
    // its first number, reached the top a margin ago, so that no arrival order can slide the window
    function bit gen_eligible(int ctx);
      int next;
      int sent;
      next = gen_seq[ctx];
      if (!gen_started[ctx]) return 1'b1;
      sent = (next - gen_first_seq[ctx]) & 12'hfff;
      if (sent <= 4 && (gen_done[ctx][gen_first_seq[ctx] % 16] < 0 ||
                        gen_done[ctx][gen_first_seq[ctx] % 16] + gen_margin > now)) return 1'b0;
      for (int back = 5; back <= 8; back++) begin
        int older;
        if (sent < back) continue;
        older = (next - back) & 12'hfff;
        if (gen_done[ctx][older % 16] < 0 || gen_done[ctx][older % 16] + gen_margin > now) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Queue the next fragment of a context on a channel
    function void gen_fragment(int channel, int ctx, int length_limit);
      int length;
      int id;
      bit last;
      bit sof;
      if (gen_sdu_left[ctx] == 0) gen_sdu_left[ctx] = pick_sdu_length(gen_bonded[ctx]);
      if (length_limit > 0 && gen_sdu_left[ctx] > length_limit) gen_sdu_left[ctx] = length_limit;
      length = gen_sdu_left[ctx];
      if (gen_bonded[ctx] && length > 1500) length = rand_range(4, 256, 1500);
      else if (gen_small && gen_bonded[ctx] && length > 48) length = rand_range(4, 16, 48);
      else if (!gen_bonded[ctx] && length > 256 && rand_percent(4, 15)) length = rand_range(4, 64, length - 1);
      last = length == gen_sdu_left[ctx];
      gen_sdu_left[ctx] -= length;
      sof = gen_words_to_sof[channel] <= 0;
      if (sof) gen_words_to_sof[channel] = rand_range(4, 1500, 3000);
      gen_words_to_sof[channel] -= 2 + (length + 3) / 4;
      if (!gen_started[ctx]) gen_first_seq[ctx] = gen_seq[ctx];
      gen_started[ctx] = 1'b1;
      id = frame(channel, ctx, gen_seq[ctx], length, last, sof);
      gen_done[ctx][gen_seq[ctx] % 16] = -1;
      gen_seq[ctx] = (gen_seq[ctx] + 1) & 12'hfff;
    endfunction

    // Keep each channel queue fed while the generator runs; called once a cycle.  After the stop
    // cycle only the SDUs already started are finished, so that every packet can end.
    function void gen_step();
      if (!gen_active) return;
      for (int c = 0; c < 4; c++) begin
        if (ds_queue[c].size() < 8) begin
          int ctx;
          ctx = -1;
          if (now >= gen_stop_cycle) begin
            for (int x = 0; x < 256 && ctx < 0; x++)
              if (gen_sdu_left[x] > 0 && (gen_bonded[x] ? gen_eligible(x) : gen_home[x] == c)) ctx = x;
            if (ctx < 0 && gen_local_list[c].size() > 0) begin
              ctx = gen_local_list[c][rand_range(4, 0, gen_local_list[c].size() - 1)];
              if (gen_sdu_left[ctx] == 0) gen_sdu_left[ctx] = rand_range(4, 40, 200);
            end
          end else begin
            if (rand_percent(4, gen_bonded_percent) && gen_bonded_list.size() > 0) begin
              int start;
              start = rand_range(4, 0, gen_bonded_list.size() - 1);
              for (int k = 0; k < gen_bonded_list.size(); k++) begin
                int candidate;
                candidate = gen_bonded_list[(start + k) % gen_bonded_list.size()];
                if (gen_eligible(candidate)) begin
                  ctx = candidate;
                  break;
                end
              end
            end
            if (ctx < 0 && gen_local_list[c].size() > 0)
              ctx = gen_local_list[c][rand_range(4, 0, gen_local_list[c].size() - 1)];
          end
          if (ctx >= 0) gen_fragment(c, ctx, 0);
        end
      end
      if (now >= gen_stop_cycle && !gen_open_sdus()) begin
        gen_level();
        gen_active = 1'b0;
      end
    endfunction

    // Fill the shorter channel queues with small local frames so that every channel ends together
    function void gen_level();
      int target;
      target = 0;
      for (int c = 0; c < 4; c++) if (ds_queue[c].size() > target) target = ds_queue[c].size();
      for (int c = 0; c < 4; c++) begin
        int missing;
        missing = target - ds_queue[c].size();
        while (missing >= 3 && gen_local_list[c].size() > 0) begin
          int words;
          int ctx;
          words = missing <= 60 ? missing : (missing - 60 < 3 ? 50 : 60);
          ctx = gen_local_list[c][rand_range(4, 0, gen_local_list[c].size() - 1)];
          gen_sdu_left[ctx] = 4 * (words - 2);
          gen_fragment(c, ctx, 0);
          missing -= words;
        end
      end
    endfunction

    // Stop the generator and restart every context's numbers at 0, as the contexts restart
    // unsynchronized after a core reset
    function void gen_reset();
      gen_active = 1'b0;
      gen_bonded_list.delete();
      for (int c = 0; c < 4; c++) begin
        gen_local_list[c].delete();
        gen_words_to_sof[c] = 0;
      end
      for (int x = 0; x < 256; x++) begin
        gen_seq[x] = 0;
        gen_first_seq[x] = 0;
        gen_started[x] = 1'b0;
        gen_sdu_left[x] = 0;
        gen_bonded[x] = 1'b0;
        for (int k = 0; k < 16; k++) gen_done[x][k] = 0;
      end
    endfunction

    function void gen_report();
      for (int x = 0; x < 256; x++)
        if (gen_sdu_left[x] > 0)
          $display("  generator: context %0d has %0d bytes left, next seq %0d, bonded %b, eligible %b, done %p", x,
                   gen_sdu_left[x], gen_seq[x], gen_bonded[x], gen_eligible(x), gen_done[x]);
    endfunction

    function bit gen_open_sdus();
      for (int x = 0; x < 256; x++) if (gen_sdu_left[x] > 0) return 1'b1;
      return 1'b0;
    endfunction

    // ---------------------------------------------------------------
    // Upstream: T-CONT queues, BWmap and ingress

    int us_tconts;
    int us_places;
    bit tc_valid [4][32];
    logic [13:0] tc_alloc [4][32];
    logic [15:0] tc_port [4][32];
    logic [13:0] bw_alloc [4][64];
    logic [15:0] bw_grant [4][64];
    chunk_t tc_chunks [4][32][$];
    bit tc_discarding [4][32];
    int tc_credits [4][32];
    int tc_drops [4][32];
    int tc_sdu [4][32];
    int tc_held [4][32];
    int tc_drop_returns [4][32];
    place_t tc_places [4][32][$];
    int sdu_counter;
    int ingress_drops_expected;
    beat_t ingress_queue [$];
    int ingress_gap_percent;
    int credits_seen [4];

    // Forget the queues and T-CONT registers, as a core reset does
    function void upstream_reset();
      for (int c = 0; c < 4; c++) begin
        credits_seen[c] = 0;
        for (int q = 0; q < 32; q++) begin
          tc_valid[c][q] = 1'b0;
          tc_alloc[c][q] = '0;
          tc_port[c][q] = '0;
          tc_chunks[c][q].delete();
          tc_discarding[c][q] = 1'b0;
          tc_credits[c][q] = us_places;
          tc_drops[c][q] = 0;
          tc_sdu[c][q] = 0;
          tc_held[c][q] = 0;
          tc_drop_returns[c][q] = 0;
          tc_places[c][q].delete();
        end
        bw_alloc[c][0] = 14'h3fff;
      end
    endfunction

    function void tcont_set(int channel, int queue, logic [13:0] alloc_id, logic [15:0] port_id, bit valid);
      tc_valid[channel][queue] = valid;
      tc_alloc[channel][queue] = alloc_id;
      tc_port[channel][queue] = port_id;
    endfunction

    // Queue one SDU for a T-CONT queue, as beats of 16 bytes
    function void send_sdu(int channel, int queue, int length, bit use_credit = 1'b1);
      int sdu;
      sdu = sdu_counter++;
      for (int offset = 0; offset < length; offset += 16) begin
        beat_t beat;
        int count;
        count = length - offset < 16 ? length - offset : 16;
        beat.seed = rand32(3);
        beat.count = count;
        beat.sdu = sdu;
        beat.last = offset + count == length;
        beat.dest = {2'(channel), 5'(queue)};
        beat.use_credit = use_credit;
        beat.bad = 1'b0;
        beat.keep = 16'((17'd1 << count) - 1);
        for (int b = 0; b < 16; b++) beat.data[8 * b +: 8] = b < count ? payload_byte(beat.seed, b) : 8'(rand32(3));
        ingress_queue.push_back(beat);
      end
    endfunction

    // Queue an SDU only if the queue has room for it now
    function bit send_sdu_if_room(int channel, int queue, int length);
      int room;
      room = tc_credits[channel][queue];
      foreach (ingress_queue[k])
        if (ingress_queue[k].dest == {2'(channel), 5'(queue)} && ingress_queue[k].use_credit) room--;
      if ((length + 15) / 16 > room) return 1'b0;
      send_sdu(channel, queue, length);
      return 1'b1;
    endfunction

    // Turn a queued beat into one that the ingress drops, keeping its place in the SDU
    function void spoil_beat(int index, logic [15:0] keep);
      ingress_queue[index].keep = keep;
    endfunction

    // Queue a beat with any tkeep, its lanes holding payload bytes
    function void send_bad_beat(logic [6:0] dest, logic [15:0] keep, bit last);
      beat_t beat;
      beat.seed = rand32(3);
      beat.count = 0;
      beat.sdu = -1;
      beat.last = last;
      beat.dest = dest;
      beat.use_credit = 1'b0;
      beat.bad = 1'b1;
      beat.keep = keep;
      for (int b = 0; b < 16; b++) beat.data[8 * b +: 8] = payload_byte(beat.seed, b);
      ingress_queue.push_back(beat);
    endfunction

    // Take the next beat to send, spending its credit; called when the ingress is free
    function bit ingress_next(output beat_t beat);
      int c;
      int q;
      if (ingress_queue.size() == 0 || rand_percent(3, ingress_gap_percent)) return 1'b0;
      c = int'(ingress_queue[0].dest[6:5]);
      q = int'(ingress_queue[0].dest[4:0]);
      if (ingress_queue[0].use_credit) begin
        if (tc_credits[c][q] <= 0) return 1'b0;
        tc_credits[c][q]--;
      end else if (ingress_queue[0].keep != 0 && q < us_tconts) begin
        // Count a beat sent without a credit, so that the return of its place balances
        tc_credits[c][q]--;
      end
      beat = ingress_queue.pop_front();
      return 1'b1;
    endfunction

    // Apply the ingress and queue rules to a beat taken at the ingress.  The queue knows SDUs only
    // by their last bits, and a beat's byte count is its highest kept lane plus one.
    function void ingress_accept(beat_t beat);
      int c;
      int q;
      int count;
      c = int'(beat.dest[6:5]);
      q = int'(beat.dest[4:0]);
      if (q >= us_tconts || beat.keep == 0) begin
        ingress_drops_expected++;
        return;
      end
      count = 0;
      for (int b = 0; b < 16; b++) if (beat.keep[b]) count = b + 1;
      if (tc_held[c][q] < us_places && !tc_discarding[c][q]) begin
        chunk_t chunk;
        place_t place;
        chunk.seed = beat.seed;
        chunk.count = count;
        chunk.last = beat.last;
        chunk.sdu = tc_sdu[c][q];
        chunk.sent = 0;
        chunk.cycle = now;
        tc_chunks[c][q].push_back(chunk);
        tc_held[c][q]++;
        place.taken = now;
        place.freed = -1;
        tc_places[c][q].push_back(place);
        if (beat.last) tc_sdu[c][q]++;
      end else begin
        if (beat.use_credit && !tc_discarding[c][q])
          fail($sformatf("bench: channel %0d queue %0d full for a beat sent against a credit", c, q));
        tc_drops[c][q]++;
        tc_drop_returns[c][q]++;
        if (!beat.last && !tc_discarding[c][q]) begin
          int newest;
          tc_discarding[c][q] = 1'b1;
          newest = tc_chunks[c][q].size() - 1;
          if (newest >= 0 && tc_chunks[c][q][newest].sdu == tc_sdu[c][q]) begin
            tc_chunks[c][q][newest].last = 1'b1;
            tc_sdu[c][q]++;
          end
        end else if (beat.last) begin
          tc_discarding[c][q] = 1'b0;
        end
      end
    endfunction

    // Take a credit back from the ingress credit ports.  A credit frees the place of the oldest
    // chunk held once the credits of dropped beats are back: the partition frees a place when the
    // chunk's last data word is read for sending, which can be before its bytes leave on us_data.
    function void credit_return(int c, int q);
      credits_seen[c]++;
      if (q >= us_tconts) begin
        fail($sformatf("credit for channel %0d queue %0d, which does not exist", c, q));
        return;
      end
      tc_credits[c][q]++;
      if (tc_drop_returns[c][q] > 0) begin
        tc_drop_returns[c][q]--;
      end else if (tc_held[c][q] > 0) begin
        tc_held[c][q]--;
        foreach (tc_places[c][q][k]) begin
          if (tc_places[c][q][k].freed < 0) begin
            tc_places[c][q][k].freed = now;
            break;
          end
        end
        while (tc_places[c][q].size() > 0 && tc_places[c][q][0].freed >= 0 && tc_places[c][q][0].freed < now - 100)
          void'(tc_places[c][q].pop_front());
      end else begin
        fail($sformatf("channel %0d queue %0d: credit with no place held and no beat dropped", c, q));
      end
      if (tc_credits[c][q] > us_places)
        fail($sformatf("channel %0d queue %0d holds %0d credits, above %0d", c, q, tc_credits[c][q], us_places));
    endfunction

    // Entries of the next burst: T-CONT and grant of each served entry
    function void burst_entries(int c, ref int queues [$], ref int grants [$]);
      queues.delete();
      grants.delete();
      for (int e = 0; e < 64; e++) begin
        int owner;
        if (bw_alloc[c][e] == 14'h3fff) break;
        owner = -1;
        for (int q = us_tconts - 1; q >= 0; q--)
          if (tc_valid[c][q] && tc_alloc[c][q] == bw_alloc[c][e]) owner = q;
        if (owner >= 0 && bw_grant[c][e] != 0) begin
          queues.push_back(owner);
          grants.push_back(int'(bw_grant[c][e]));
        end
      end
    endfunction

    // Most places that a queue can have held at a cycle with the chunks taken by another cycle:
    // the partition frees a place before its credit comes back
    function int held_by(int c, int q, longint taken_by, longint cycle);
      int held;
      held = 0;
      foreach (tc_places[c][q][k])
        if (tc_places[c][q][k].taken <= taken_by && (tc_places[c][q][k].freed < 0 || tc_places[c][q][k].freed > cycle))
          held++;
      return held;
    endfunction

    // Sendable bytes of a queue, counting chunks complete by a given cycle; full applies the rule
    // for a queue that holds all its places
    function int sendable(int c, int q, longint complete_by, bit full);
      int total;
      int complete;
      int head_sdu;
      if (tc_chunks[c][q].size() == 0) return 0;
      complete = 0;
      for (int k = 0; k < tc_chunks[c][q].size(); k++) begin
        if (tc_chunks[c][q][k].cycle > complete_by) break;
        complete++;
      end
      head_sdu = tc_chunks[c][q][0].sdu;
      total = 0;
      for (int k = 0; k < complete; k++) begin
        if (tc_chunks[c][q][k].sdu != head_sdu) break;
        if (full && k == complete - 1 && !tc_chunks[c][q][k].last) break;
        total += tc_chunks[c][q][k].count - tc_chunks[c][q][k].sent;
        if (tc_chunks[c][q][k].last) break;
      end
      return total;
    endfunction

    // Does the head SDU end after this many more bytes
    function bit sdu_ends_after(int c, int q, int bytes);
      int left;
      left = bytes;
      for (int k = 0; k < tc_chunks[c][q].size(); k++) begin
        left -= tc_chunks[c][q][k].count - tc_chunks[c][q][k].sent;
        if (left <= 0) return left == 0 && tc_chunks[c][q][k].last;
      end
      return 1'b0;
    endfunction

    // Take the next payload byte of a queue's head SDU
    function logic [7:0] take_byte(int c, int q);
      logic [7:0] value;
      if (tc_chunks[c][q].size() == 0) begin
        fail($sformatf("channel %0d queue %0d: payload byte where the model holds none", c, q));
        return 8'h00;
      end
      value = payload_byte(tc_chunks[c][q][0].seed, tc_chunks[c][q][0].sent);
      tc_chunks[c][q][0].sent++;
      if (tc_chunks[c][q][0].sent == tc_chunks[c][q][0].count) void'(tc_chunks[c][q].pop_front());
      return value;
    endfunction

    // Check one frame header of a burst entry, planned at most plan_slack cycles ago and counting
    // chunks complete at most late_slack cycles ago; returns the payload length
    function int us_header(int c, int q, logic [63:0] header, int words_left, int plan_slack, int late_slack,
                           bit filling);
      int low;
      int high;
      int cap;
      int pli;
      int plain;
      bit could_be_full;
      cap = 4 * (words_left - 2);

      // Bound the count over the cycles in which the frame can have been planned.  The model dates
      // a chunk by the cycle in which its beat was taken at the ingress, and the partition completes
      // it up to about 13 cycles later: the wait for the serializer, the four words, the partition's
      // input register and the header write.  The places held are known only through the credits,
      // which come back a few cycles after the places are freed, so a queue that can have held all
      // its places at the count may or may not have done so.
      plain = sendable(c, q, now, 1'b0);
      low = plain;
      high = plain;
      could_be_full = held_by(c, q, now, now - plan_slack) >= us_places;
      for (longint complete_by = now - plan_slack - US_COMPLETE_CYCLES; complete_by <= now; complete_by++) begin
        bit full;
        int bytes;
        if (complete_by < now - late_slack) continue;
        full = 1'b0;
        for (longint count_cycle = complete_by;
             could_be_full && count_cycle <= complete_by + US_COMPLETE_CYCLES && !full; count_cycle++)
          if (count_cycle >= now - plan_slack && count_cycle <= now)
            full = held_by(c, q, complete_by, count_cycle) >= us_places;
        bytes = sendable(c, q, complete_by, 1'b0);
        if (bytes < low) low = bytes;
        if (bytes > high) high = bytes;
        if (full) begin
          bytes = sendable(c, q, complete_by, 1'b1);
          if (bytes < low) low = bytes;
          if (bytes > high) high = bytes;
        end
      end
      if (low > cap) low = cap;
      if (high > cap) high = cap;
      pli = int'(header[63:50]);
      if (verbose && could_be_full)
        $display("  us %0d: channel %0d queue %0d may have been full: PLI %0d, %0d to %0d bytes expected, %0d now",
                 now, c, q, pli, low, high, plain > cap ? cap : plain);
      if (header[47:32] == 16'hffff) begin
        if (header !== 64'h0000FFFF0000299E) fail($sformatf("channel %0d: idle frame header 0x%016h", c, header));
        if (low > 0 && !filling) begin
          fail($sformatf("channel %0d queue %0d: idle frame while %0d bytes were sendable", c, q, low));
          foreach (tc_chunks[c][q][k])
            $display("  chunk %0d: %0d bytes, %0d sent, last %b, SDU %0d, taken at cycle %0d", k,
                     tc_chunks[c][q][k].count, tc_chunks[c][q][k].sent, tc_chunks[c][q][k].last,
                     tc_chunks[c][q][k].sdu, tc_chunks[c][q][k].cycle);
        end
        return 0;
      end
      if (filling) fail($sformatf("channel %0d queue %0d: data frame after the entry turned to fill", c, q));
      if (header !== xgem_header(14'(pli), 2'b00, tc_port[c][q], 18'h0, sdu_ends_after(c, q, pli)))
        fail($sformatf("channel %0d queue %0d: header 0x%016h, expected 0x%016h", c, q, header,
                       xgem_header(14'(pli), 2'b00, tc_port[c][q], 18'h0, sdu_ends_after(c, q, pli))));
      if (pli < low || pli > high || pli == 0)
        fail($sformatf("channel %0d queue %0d: frame of %0d bytes, expected %0d to %0d", c, q, pli, low, high));
      if (pli > cap) return cap;
      return pli;
    endfunction

    // Count the chunks of a queue
    function int tc_fill(int c, int q);
      return tc_chunks[c][q].size();
    endfunction

  endclass

endpackage
