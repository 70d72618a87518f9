// Upstream registers

module ponagg_upstream_registers #(
  parameter int TCONT_COUNT = 8,
  localparam int QW = $clog2(TCONT_COUNT),
  localparam int REGION = 512 / TCONT_COUNT,
  localparam int PLACES = REGION / 5,
  localparam int CW = $clog2(PLACES + 1)
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // Access, registered at the port
  input  logic                            reg_valid,
  input  logic                            reg_write,
  input  logic [7:0]                      reg_offset,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_done,
  output logic [31:0]                     reg_rdata,
  output logic                            reg_error,

  // T-CONT configuration
  output logic [TCONT_COUNT-1:0]          alloc_valid,
  output logic [TCONT_COUNT-1:0][13:0]    alloc_id,
  output logic [TCONT_COUNT-1:0][15:0]    port_id,

  // Queue status
  input  logic [TCONT_COUNT-1:0][CW-1:0]  held_count,
  input  logic [TCONT_COUNT-1:0]          discarding,
  input  logic [TCONT_COUNT-1:0][15:0]    drop_count,
  output logic [TCONT_COUNT-1:0]          drop_clear
);

  logic          tcont_access;
  logic          info_access;
  logic [QW-1:0] queue;
  logic [1:0]    field;
  logic [31:0]   read_value;

  // Decode the offset
  assign tcont_access = reg_offset[7] == 1'b0 && 32'(reg_offset[6:2]) < TCONT_COUNT;
  assign info_access = reg_offset == 8'h80;
  assign queue = QW'(reg_offset[6:2]);
  assign field = reg_offset[1:0];

  always_comb begin
    read_value = '0;
    if (info_access) begin
      read_value[5:0] = 6'(TCONT_COUNT);
      read_value[11:8] = 4'(PLACES);
    end else begin
      case (field)
        2'd0: begin
          read_value[31] = alloc_valid[queue];
          read_value[13:0] = alloc_id[queue];
        end
        2'd1: read_value[15:0] = port_id[queue];
        2'd2: begin
          read_value[4:0] = 5'(held_count[queue]);
          read_value[16] = discarding[queue];
        end
        default: read_value[15:0] = drop_count[queue];
      endcase
    end
  end

  // Answer every access one cycle later
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_error <= !(tcont_access || info_access);
        reg_rdata <= (reg_write || !tcont_access && !info_access) ? 32'd0 : read_value;
      end
    end
  end

  // Clear drop counters on a write
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_clear <= '0;
    end else begin
      drop_clear <= '0;
      if (reg_valid && reg_write && tcont_access && field == 2'd3) begin
        drop_clear[queue] <= 1'b1;
      end
    end
  end

  // Hold each T-CONT's configuration under its own gated clocks
  for (genvar q = 0; q < TCONT_COUNT; q++) begin : g_tcont
    logic        alloc_write;
    logic        port_write;
    logic        alloc_clk;
    logic        port_clk;
    logic        valid_bit;
    logic [13:0] alloc_value;
    logic [15:0] port_value;

    assign alloc_write = reg_valid && reg_write && tcont_access && queue == QW'(q) && field == 2'd0;
    assign port_write = reg_valid && reg_write && tcont_access && queue == QW'(q) && field == 2'd1;

    ponagg_clock_gate u_alloc_gate (
      .clk(core_clk),
      .enable(alloc_write),
      .scan_en(scan_en),
      .gated_clk(alloc_clk)
    );

    ponagg_clock_gate u_port_gate (
      .clk(core_clk),
      .enable(port_write),
      .scan_en(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge alloc_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        valid_bit <= 1'b0;
        alloc_value <= '0;
      end else begin
        valid_bit <= reg_wdata[31];
        alloc_value <= reg_wdata[13:0];
      end
    end

    always_ff @(posedge port_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        port_value <= '0;
      end else begin
        port_value <= reg_wdata[15:0];
      end
    end

    assign alloc_valid[q] = valid_bit;
    assign alloc_id[q] = alloc_value;
    assign port_id[q] = port_value;
  end

endmodule
