// Byte-aligning merger and egress register

module ponagg_merger (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // Packer commands from the reorder engine, one for each run
  input  logic [3:0]       pack_valid,
  input  logic [3:0]       pack_word,
  input  logic [3:0][1:0]  pack_channel,
  input  logic [3:0][3:0]  pack_offset,
  input  logic [3:0][3:0]  pack_count,
  input  logic [3:0][2:0]  pack_entry_a,
  input  logic [3:0][2:0]  pack_entry_b,
  input  logic [3:0]       pack_done_a,
  input  logic [3:0]       pack_done_b,

  // Beat bookings and packet ends
  input  logic [3:0]       book_valid,
  input  logic [3:0][2:0]  book_entry,
  input  logic [3:0][7:0]  book_context,
  input  logic [3:0]       end_valid,
  input  logic [3:0][2:0]  end_entry,
  input  logic [3:0]       end_lost,

  // Fragment words behind the top's input registers
  input  logic [3:0][63:0] read_data,
  input  logic [3:0]       read_data_valid,

  // Egress, AXI4-Stream master
  output logic             egress_tvalid,
  input  logic             egress_tready,
  output logic [127:0]     egress_tdata,
  output logic [15:0]      egress_tkeep,
  output logic             egress_tlast,
  output logic [7:0]       egress_tid,
  output logic [0:0]       egress_tuser,

  // Egress progress for the reorder engine
  output logic             egress_load,
  output logic             egress_stall
);

  localparam int RUNS = 4;
  localparam int PORTS = 2;
  localparam int ENTRIES = 8;

  // Four delay stages and the expanded stage after the request register match
  // the partition's three cycles and the top's input register.
  localparam int STAGES = 4;

  typedef struct packed {
    logic       valid;
    logic [1:0] channel;
    logic [3:0] offset;
    logic [3:0] count;
    logic [2:0] entry_a;
    logic [2:0] entry_b;
  } word_command_t;

  typedef struct packed {
    logic       done_a;
    logic [2:0] entry_a;
    logic       done_b;
    logic [2:0] entry_b;
  } ready_command_t;

  // Collect each run's commands
  word_command_t [RUNS-1:0]     run_word;
  ready_command_t [RUNS-1:0]    ready_in;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      run_word[r].valid = pack_valid[r] && pack_word[r];
      run_word[r].channel = pack_channel[r];
      run_word[r].offset = pack_offset[r];
      run_word[r].count = pack_count[r];
      run_word[r].entry_a = pack_entry_a[r];
      run_word[r].entry_b = pack_entry_b[r];
      ready_in[r].done_a = pack_valid[r] && pack_done_a[r];
      ready_in[r].entry_a = pack_entry_a[r];
      ready_in[r].done_b = pack_valid[r] && pack_done_b[r];
      ready_in[r].entry_b = pack_entry_b[r];
    end
  end

  // Route the words to two write ports, since at most two reads are issued a
  // cycle. The routing follows the first delay stage to keep it off the
  // reorder engine's grant path.
  word_command_t [RUNS-1:0]     run_word_q;
  logic [RUNS-1:0]              carries_word;
  word_command_t [PORTS-1:0]    port_in;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      carries_word[r] = run_word_q[r].valid;
    end
    port_in[0] = carries_word[0] ? run_word_q[0] :
                 (carries_word[1] ? run_word_q[1] : (carries_word[2] ? run_word_q[2] : run_word_q[3]));
    port_in[1] = carries_word[3] ? run_word_q[3] : (carries_word[2] ? run_word_q[2] : run_word_q[1]);
    port_in[1].valid = (carries_word[0] && (carries_word[1] || carries_word[2] || carries_word[3])) ||
                       (carries_word[1] && (carries_word[2] || carries_word[3])) ||
                       (carries_word[2] && carries_word[3]);
  end

  // Delay the commands
  word_command_t [STAGES-1:1][PORTS-1:0]  word_delay;
  ready_command_t [STAGES-1:0][RUNS-1:0]  ready_delay;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_word_q <= '0;
      word_delay <= '0;
      ready_delay <= '0;
    end else begin
      run_word_q <= run_word;
      word_delay[1] <= port_in;
      ready_delay[0] <= ready_in;
      for (int s = 1; s < STAGES; s++) begin
        ready_delay[s] <= ready_delay[s - 1];
      end
      for (int s = 2; s < STAGES; s++) begin
        word_delay[s] <= word_delay[s - 1];
      end
    end
  end

  // Expand the last stage into entry and lane selects, so that the gate enables stay shallow
  logic [PORTS-1:0][ENTRIES-1:0] select_a;
  logic [PORTS-1:0][ENTRIES-1:0] select_b;
  logic [PORTS-1:0][15:0]        mask_a;
  logic [PORTS-1:0][15:0]        mask_b;
  logic [PORTS-1:0][1:0]         word_channel;
  logic [PORTS-1:0][3:0]         word_offset;
  logic [PORTS-1:0]              word_valid;
  logic [ENTRIES-1:0]            set_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_a <= '0;
      select_b <= '0;
      mask_a <= '0;
      mask_b <= '0;
      word_channel <= '0;
      word_offset <= '0;
      word_valid <= '0;
      set_ready <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        word_command_t command;
        logic [4:0] stop;

        command = word_delay[STAGES - 1][p];
        stop = {1'b0, command.offset} + {1'b0, command.count};
        for (int e = 0; e < ENTRIES; e++) begin
          select_a[p][e] <= command.entry_a == 3'(e);
          select_b[p][e] <= command.entry_b == 3'(e);
        end
        for (int lane = 0; lane < 16; lane++) begin
          mask_a[p][lane] <= command.valid && 5'(lane) >= {1'b0, command.offset} && 5'(lane) < stop;
          mask_b[p][lane] <= command.valid && 5'(lane + 16) < stop;
        end
        word_channel[p] <= command.channel;
        word_offset[p] <= command.offset;
        word_valid[p] <= command.valid;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        logic ready;

        ready = 1'b0;
        for (int r = 0; r < RUNS; r++) begin
          if (ready_delay[STAGES - 1][r].done_a && ready_delay[STAGES - 1][r].entry_a == 3'(e)) begin
            ready = 1'b1;
          end
          if (ready_delay[STAGES - 1][r].done_b && ready_delay[STAGES - 1][r].entry_b == 3'(e)) begin
            ready = 1'b1;
          end
        end
        set_ready[e] <= ready;
      end
    end
  end

  // Register the bookings
  logic [RUNS-1:0]      book_valid_q;
  logic [RUNS-1:0][2:0] book_entry_q;
  logic [RUNS-1:0][7:0] book_context_q;
  logic [RUNS-1:0]      end_valid_q;
  logic [RUNS-1:0][2:0] end_entry_q;
  logic [RUNS-1:0]      end_lost_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      book_valid_q <= '0;
      book_entry_q <= '0;
      book_context_q <= '0;
      end_valid_q <= '0;
      end_entry_q <= '0;
      end_lost_q <= '0;
    end else begin
      book_valid_q <= book_valid;
      book_entry_q <= book_entry;
      book_context_q <= book_context;
      end_valid_q <= end_valid;
      end_entry_q <= end_entry;
      end_lost_q <= end_lost;
    end
  end

  // Rotate each port's word so that its first byte sits at the offset. A lane
  // L only ever takes byte (L - offset) mod 16, which is below 8, so rotating
  // the eight bytes by offset[2:0] serves both halves of the beat.
  logic [PORTS-1:0][127:0] lanes;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] word;
      logic [63:0] shifted;

      word = read_data[word_channel[p]];
      for (int lane = 0; lane < 8; lane++) begin
        shifted[8 * lane +: 8] = word[63 - 8 * lane -: 8];
      end
      if (word_offset[p][2]) begin
        shifted = {shifted[31:0], shifted[63:32]};
      end
      if (word_offset[p][1]) begin
        shifted = {shifted[47:0], shifted[63:48]};
      end
      if (word_offset[p][0]) begin
        shifted = {shifted[55:0], shifted[63:56]};
      end
      lanes[p] = {shifted, shifted};
    end
  end

  // Beat entries, one clock gate for each byte lane of each entry
  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0][15:0]  entry_keep;
  logic [ENTRIES-1:0]        entry_ready;
  logic [ENTRIES-1:0][7:0]   entry_context;
  logic [ENTRIES-1:0]        entry_last;
  logic [ENTRIES-1:0]        entry_lost;
  logic [2:0]                head;
  logic [ENTRIES-1:0][15:0]  first_port;
  logic [ENTRIES-1:0][15:0]  write_lane;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int lane = 0; lane < 16; lane++) begin
        first_port[e][lane] = (select_a[0][e] && mask_a[0][lane]) || (select_b[0][e] && mask_b[0][lane]);
        write_lane[e][lane] = first_port[e][lane] ||
                              (select_a[1][e] && mask_a[1][lane]) || (select_b[1][e] && mask_b[1][lane]);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic lane_clk;

      ponagg_clock_gate u_gate (
        .clk      (core_clk),
        .enable   (write_lane[e][lane]),
        .scan_en  (scan_en),
        .gated_clk(lane_clk)
      );

      logic [7:0] lane_data;

      always_ff @(posedge lane_clk) begin
        lane_data <= first_port[e][lane] ? lanes[0][8 * lane +: 8] : lanes[1][8 * lane +: 8];
      end

      assign entry_data[e][8 * lane +: 8] = lane_data;
    end
  end

  // The beat entries load the skid register's input, which is free while the
  // skid register is empty. Both flags are registers, so egress_tready stays
  // off the reorder engine and the entries.
  logic skid_valid;

  assign egress_stall = skid_valid;
  assign egress_load = entry_ready[head] && !skid_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_keep <= '0;
      entry_ready <= '0;
      entry_context <= '0;
      entry_last <= '0;
      entry_lost <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic booking;
        logic ending;
        logic lost;
        logic [7:0] beat_context;

        booking = 1'b0;
        ending = 1'b0;
        lost = 1'b0;
        beat_context = entry_context[e];
        for (int r = 0; r < RUNS; r++) begin
          if (book_valid_q[r] && book_entry_q[r] == 3'(e)) begin
            booking = 1'b1;
            beat_context = book_context_q[r];
          end
          if (end_valid_q[r] && end_entry_q[r] == 3'(e)) begin
            ending = 1'b1;
            lost = end_lost_q[r];
          end
        end
        if (booking) begin
          entry_keep[e] <= write_lane[e];
          entry_context[e] <= beat_context;
        end else begin
          entry_keep[e] <= entry_keep[e] | write_lane[e];
        end
        if (ending) begin
          entry_last[e] <= 1'b1;
          entry_lost[e] <= lost;
        end else if (booking) begin
          entry_last[e] <= 1'b0;
          entry_lost[e] <= 1'b0;
        end
        if (set_ready[e]) begin
          entry_ready[e] <= 1'b1;
        end else if (egress_load && head == 3'(e)) begin
          entry_ready[e] <= 1'b0;
        end
      end
    end
  end

  // Advance the beat order
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
    end else if (egress_load) begin
      head <= head + 3'd1;
    end
  end

  // Gate the egress registers and the skid register. A loaded beat goes to the
  // egress registers when they are free or taken this cycle, and to the skid
  // register otherwise. A beat in the skid register goes out first.
  logic egress_free;
  logic egress_enable;
  logic skid_enable;
  logic egress_clk;
  logic skid_clk;

  assign egress_free = !egress_tvalid || egress_tready;
  assign egress_enable = egress_free && (skid_valid || egress_load);
  assign skid_enable = !egress_free && egress_load;

  ponagg_clock_gate u_egress_gate (
    .clk      (core_clk),
    .enable   (egress_enable),
    .scan_en  (scan_en),
    .gated_clk(egress_clk)
  );

  ponagg_clock_gate u_skid_gate (
    .clk      (core_clk),
    .enable   (skid_enable),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  // Hold the egress handshake
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egress_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (egress_free) begin
        egress_tvalid <= skid_valid || egress_load;
        skid_valid <= 1'b0;
      end else if (egress_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Skid register
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [7:0]   skid_context;
  logic         skid_lost;

  always_ff @(posedge skid_clk) begin
    skid_data <= entry_data[head];
    skid_keep <= entry_keep[head];
    skid_last <= entry_last[head];
    skid_context <= entry_context[head];
    skid_lost <= entry_lost[head];
  end

  // Egress registers
  always_ff @(posedge egress_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egress_tkeep <= '0;
      egress_tlast <= 1'b0;
      egress_tid <= '0;
      egress_tuser <= '0;
    end else if (skid_valid) begin
      egress_tkeep <= skid_keep;
      egress_tlast <= skid_last;
      egress_tid <= skid_context;
      egress_tuser <= skid_lost;
    end else begin
      egress_tkeep <= entry_keep[head];
      egress_tlast <= entry_last[head];
      egress_tid <= entry_context[head];
      egress_tuser <= entry_lost[head];
    end
  end

  always_ff @(posedge egress_clk) begin
    if (skid_valid) begin
      egress_tdata <= skid_data;
    end else begin
      egress_tdata <= entry_data[head];
    end
  end

  // Read-to-egress limit, checked in simulation only. The internal check
  // counts the cycles that the skid register blocks the entries, and the port
  // check the cycles that egress_tready holds a beat, two cycles before the
  // booking on, because a stall reaches the skid register a cycle later.
  logic [4:0]               cycle;
  logic [4:0]               waited;
  logic                     port_stall;
  logic                     stall_before;
  logic [1:0]               port_stall_before;
  logic [ENTRIES-1:0][4:0]  entry_stamp;
  logic [ENTRIES-1:0]       entry_stalled;
  logic [ENTRIES-1:0]       entry_held;

  assign port_stall = egress_tvalid && !egress_tready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle <= '0;
      stall_before <= 1'b0;
      port_stall_before <= '0;
      entry_stamp <= '0;
      entry_stalled <= '0;
      entry_held <= '0;
    end else begin
      cycle <= cycle + 5'd1;
      stall_before <= egress_stall;
      port_stall_before <= {port_stall_before[0], port_stall};
      for (int e = 0; e < ENTRIES; e++) begin
        logic booking;

        booking = 1'b0;
        for (int r = 0; r < RUNS; r++) begin
          if (book_valid_q[r] && book_entry_q[r] == 3'(e)) begin
            booking = 1'b1;
          end
        end
        if (booking) begin
          entry_stamp[e] <= cycle;
          entry_stalled[e] <= egress_stall || stall_before;
          entry_held[e] <= port_stall || |port_stall_before;
        end else begin
          if (egress_stall) begin
            entry_stalled[e] <= 1'b1;
          end
          if (port_stall) begin
            entry_held[e] <= 1'b1;
          end
        end
      end
    end
  end

  // The stamp is the cycle of the request register, and the beat is on the
  // egress one cycle after its load, so a load at stamp + 8 is the last allowed.
  assign waited = cycle - entry_stamp[head];

  read_to_entry : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !egress_load || entry_stalled[head] || waited <= 5'd8)
    else $error("fragment word took more than 9 cycles from read request to the skid register's input");

  read_to_egress : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !egress_load || entry_held[head] || port_stall || waited <= 5'd8)
    else $error("fragment word took more than 10 cycles from read request to egress");

  skid_empty : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !skid_valid || egress_tvalid)
    else $error("skid register holds a beat behind an empty egress register");

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    word_arrives : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !word_valid[p] || read_data_valid[word_channel[p]])
      else $error("packer found no fragment word from its partition");
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_booking
    entry_free : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !book_valid_q[r] || !entry_ready[book_entry_q[r]])
      else $error("beat entry booked while still waiting for the egress");
  end

endmodule
