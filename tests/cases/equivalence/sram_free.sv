// Port-ID map whose read data is free, shared by both slaves of the miter
module ponagg_sram_sp #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [AW-1:0]    address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask,
  output logic [WIDTH-1:0] read_data
);
  (* anyseq *) logic [WIDTH-1:0] any_data;
  assign read_data = any_data;
endmodule
