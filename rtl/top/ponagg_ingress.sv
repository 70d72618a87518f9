// Ingress steering

module ponagg_ingress #(
  parameter int TCONT_COUNT = 8
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // AXI4-Stream slave
  input  logic            ingress_tvalid,
  output logic            ingress_tready,
  input  logic [127:0]    ingress_tdata,
  input  logic [15:0]     ingress_tkeep,
  input  logic            ingress_tlast,
  input  logic [6:0]      ingress_tdest,

  // Staging ports of the four partitions
  output logic [3:0]       stage_valid,
  output logic [3:0][4:0]  stage_queue,
  output logic [3:0][31:0] stage_data,
  output logic [3:0]       stage_sop,
  output logic [3:0]       stage_eop,
  output logic [3:0][4:0]  stage_count,
  output logic [3:0]       stage_last,

  // One pulse for each dropped beat
  output logic            drop_event
);

  // Check the beat and count its bytes
  logic [4:0]   count;
  logic         bad_queue;
  logic         empty;
  logic         accept;
  logic         take;
  logic [127:0] words;

  always_comb begin
    count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (ingress_tkeep[lane]) begin
        count = 5'(lane + 1);
      end
    end
    // Lane 0 goes to the top byte of the first word
    for (int lane = 0; lane < 16; lane++) begin
      words[127 - 8 * lane -: 8] = ingress_tdata[8 * lane +: 8];
    end
  end

  assign bad_queue = {27'd0, ingress_tdest[4:0]} >= 32'(TCONT_COUNT);
  assign empty = ingress_tkeep == 16'd0;
  assign accept = ingress_tvalid && ingress_tready;
  assign take = accept && !bad_queue && !empty;

  // Input register
  logic         held_valid;
  logic [127:0] held_words;
  logic [4:0]   held_count;
  logic [4:0]   held_queue;
  logic [1:0]   held_channel;
  logic         held_last;
  logic [3:0]   free;
  logic [3:0]   free_next;
  logic         move;
  logic         held_valid_next;
  logic [1:0]   channel_next;

  assign move = held_valid && free[held_channel];
  assign held_valid_next = take || (held_valid && !move);
  assign channel_next = take ? ingress_tdest[6:5] : held_channel;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      held_count <= '0;
      held_queue <= '0;
      held_channel <= '0;
      held_last <= 1'b0;
      ingress_tready <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      if (take) begin
        held_count <= count;
        held_queue <= ingress_tdest[4:0];
        held_channel <= ingress_tdest[6:5];
        held_last <= ingress_tlast;
      end
      // Stay ready unless the held beat will wait for a busy serializer
      ingress_tready <= !held_valid_next || free_next[channel_next];
      drop_event <= accept && (bad_queue || empty);
    end
  end

  // Capture every accepted beat, since a dropped one is never marked valid
  logic held_clk;

  ponagg_clock_gate u_gate (
    .clk      (core_clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_words <= words;
  end

  // Serializers
  for (genvar n = 0; n < 4; n++) begin : g_serializer
    ponagg_serializer u_serializer (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .load       (move && held_channel == 2'(n)),
      .words      (held_words),
      .count      (held_count),
      .queue      (held_queue),
      .last       (held_last),
      .free       (free[n]),
      .free_next  (free_next[n]),
      .stage_valid(stage_valid[n]),
      .stage_queue(stage_queue[n]),
      .stage_data (stage_data[n]),
      .stage_sop  (stage_sop[n]),
      .stage_eop  (stage_eop[n]),
      .stage_count(stage_count[n]),
      .stage_last (stage_last[n])
    );
  end

endmodule
