  // Slot registers as the variant loads them, with previous_slot taken on every cycle
  logic [SW-1:0]                  every_previous_slot;
  logic [SW-1:0]                  every_found_slot;
  logic [SW-1:0]                  every_plan_head_slot;
  logic [TCONT_COUNT-1:0][SW-1:0] every_head_slot;

  always_ff @(posedge core_clk) begin
    every_previous_slot <= s4_slot;
    if (scan_step) begin
      every_found_slot <= step_excluded ? every_previous_slot : s4_slot;
    end
    if (plan_state == PLAN_FINISH) begin
      every_plan_head_slot <= found_limited ? every_found_slot : next_slot(every_found_slot);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      every_head_slot <= '0;
    end else if (plan_state == PLAN_READY && take && plan_data) begin
      every_head_slot[plan_queue] <= every_plan_head_slot;
    end
  end

  // The rest of the assembler reads these registers only through head_slot
  always @* begin
    assert (every_head_slot == head_slot);
  end

