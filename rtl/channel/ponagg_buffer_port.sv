// Fragment buffer and read port

module ponagg_buffer_port (
  input  logic        core_clk,
  input  logic        core_rst_n,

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

  // Word pairs at the head of the write queue
  input  logic        head_valid,
  input  logic [73:0] head_entry,
  output logic        pop_pair,
  input  logic [5:0]  queue_level,
  input  logic        descriptor_waits,

  // Page list
  output logic        read_free,
  output logic [5:0]  read_free_page,
  output logic        discard_free,
  output logic [5:0]  discard_free_page,
  output logic [5:0]  read_link_page,
  input  logic [5:0]  read_link_next,
  output logic [5:0]  discard_link_page,
  input  logic [5:0]  discard_link_next
);

  // Register the top's commands
  logic        command_valid;
  logic        command_discard;
  logic [5:0]  command_page;
  logic [12:0] command_length;
  logic        request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      command_valid <= rd_cmd_valid;
      request <= rd_req;
    end
  end

  always_ff @(posedge core_clk) begin
    command_discard <= rd_cmd_discard;
    command_page <= rd_cmd_page;
    command_length <= rd_cmd_length;
  end

  logic new_read;
  logic new_discard;

  assign new_read = command_valid && !command_discard;
  assign new_discard = command_valid && command_discard;

  // Read engine: the active command and one waiting behind it. A request
  // with no active command belongs to the command arriving in this cycle.
  logic        read_active;
  logic [8:0]  read_address;
  logic [12:0] read_remaining;
  logic        read_waiting;
  logic [5:0]  read_waiting_page;
  logic [12:0] read_waiting_length;
  logic [8:0]  current_address;
  logic [12:0] current_remaining;
  logic        current_last;
  logic        read_done;
  logic        next_read_active;
  logic [8:0]  next_read_address;
  logic [12:0] next_read_remaining;
  logic        next_read_waiting;

  assign current_address = read_active ? read_address : {command_page, 3'd0};
  assign current_remaining = read_active ? read_remaining : command_length;
  assign current_last = current_remaining <= 13'd8;
  assign read_link_page = current_address[8:3];
  assign read_done = request && current_last;

  // Free a page once its last word is read
  assign read_free = request && (current_last || current_address[2:0] == 3'd7);
  assign read_free_page = current_address[8:3];

  always_comb begin
    next_read_active = read_active;
    next_read_address = read_address;
    next_read_remaining = read_remaining;
    next_read_waiting = read_waiting;
    if (request && !current_last) begin
      next_read_active = 1'b1;
      next_read_remaining = current_remaining - 13'd8;
      if (current_address[2:0] == 3'd7) begin
        next_read_address = {read_link_next, 3'd0};
      end else begin
        next_read_address = current_address + 9'd1;
      end
      if (new_read && read_active) begin
        next_read_waiting = 1'b1;
      end
    end else if (request && read_active && read_waiting) begin
      next_read_address = {read_waiting_page, 3'd0};
      next_read_remaining = read_waiting_length;
      next_read_waiting = new_read;
    end else if ((request && read_active) || (!request && !read_active)) begin
      next_read_active = new_read;
      next_read_address = {command_page, 3'd0};
      next_read_remaining = command_length;
    end else if (request) begin
      next_read_active = 1'b0;
    end else if (new_read) begin
      next_read_waiting = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_active <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      read_active <= next_read_active;
      read_waiting <= next_read_waiting;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= next_read_address;
    read_remaining <= next_read_remaining;
    if (new_read) begin
      read_waiting_page <= command_page;
      read_waiting_length <= command_length;
    end
  end

  // Discard engine: one page a cycle along the links
  logic        discard_active;
  logic [5:0]  discard_page;
  logic [12:0] discard_remaining;
  logic        discard_waiting;
  logic [5:0]  discard_waiting_page;
  logic [12:0] discard_waiting_length;
  logic        discard_done;
  logic        next_discard_active;
  logic [5:0]  next_discard_page;
  logic [12:0] next_discard_remaining;
  logic        next_discard_waiting;

  assign discard_done = discard_active && discard_remaining <= 13'd64;
  assign discard_free = discard_active;
  assign discard_free_page = discard_page;
  assign discard_link_page = discard_page;

  always_comb begin
    next_discard_active = discard_active;
    next_discard_page = discard_page;
    next_discard_remaining = discard_remaining;
    next_discard_waiting = discard_waiting;
    if (discard_active && !discard_done) begin
      next_discard_page = discard_link_next;
      next_discard_remaining = discard_remaining - 13'd64;
      if (new_discard) begin
        next_discard_waiting = 1'b1;
      end
    end else if (discard_done && discard_waiting) begin
      next_discard_page = discard_waiting_page;
      next_discard_remaining = discard_waiting_length;
      next_discard_waiting = new_discard;
    end else begin
      next_discard_active = new_discard;
      next_discard_page = command_page;
      next_discard_remaining = command_length;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard_active <= 1'b0;
      discard_waiting <= 1'b0;
    end else begin
      discard_active <= next_discard_active;
      discard_waiting <= next_discard_waiting;
    end
  end

  always_ff @(posedge core_clk) begin
    discard_page <= next_discard_page;
    discard_remaining <= next_discard_remaining;
    if (new_discard) begin
      discard_waiting_page <= command_page;
      discard_waiting_length <= command_length;
    end
  end

  // Return credits in command order
  logic [1:0] order_kind;
  logic [1:0] order_count;
  logic [1:0] reads_done;
  logic [1:0] discards_done;
  logic       credit;
  logic [1:0] next_order_kind;
  logic [1:0] next_order_count;

  assign credit = order_count != 2'd0 && (order_kind[0] ? discards_done != 2'd0 : reads_done != 2'd0);

  always_comb begin
    next_order_kind = order_kind;
    next_order_count = order_count;
    if (credit) begin
      next_order_kind[0] = order_kind[1];
      next_order_count = order_count - 2'd1;
    end
    if (command_valid) begin
      next_order_kind[next_order_count[0]] = command_discard;
      next_order_count = next_order_count + 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_kind <= '0;
      order_count <= '0;
      reads_done <= '0;
      discards_done <= '0;
      rd_cmd_credit <= 1'b0;
    end else begin
      order_kind <= next_order_kind;
      order_count <= next_order_count;
      reads_done <= reads_done + 2'(read_done) - 2'(credit && !order_kind[0]);
      discards_done <= discards_done + 2'(discard_done) - 2'(credit && order_kind[0]);
      rd_cmd_credit <= credit;
    end
  end

  // The top requests only words of a read command
  request_has_command: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !request || read_active || new_read);

  // Share the buffer port: reads first, queued word pairs in free cycles
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_read_data;

  assign pop_pair = !request && head_valid && !head_entry[73];
  assign sram_enable = request || pop_pair;
  assign sram_write = !request;
  assign sram_address = request ? current_address : head_entry[72:64];

  ponagg_sram_sp #(
    .DEPTH(512),
    .WIDTH(64)
  ) u_fragment_buffer (
    .clk(core_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(head_entry[63:0]),
    .write_mask({64{1'b1}}),
    .read_data(sram_read_data)
  );

  // Capture read data next to the macro, which also drives the port
  logic read_issued;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
      rd_data_valid <= 1'b0;
      rd_urgent <= 1'b0;
    end else begin
      read_issued <= request;
      rd_data_valid <= read_issued;
      // Ask the top to hold its reads only while that lets queued word pairs
      // out. A descriptor waiting for a credit at the head holds them whatever
      // the reads do, and the credit may wait on reads of this buffer.
      rd_urgent <= queue_level > 6'd24 && !descriptor_waits;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_data <= sram_read_data;
  end

endmodule
