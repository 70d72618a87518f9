// Header encoder with a free output, which reaches only the upstream data
module ponagg_hec_encoder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [50:0] in_fields,
  output logic [63:0] out_header
);
  (* anyseq *) logic [63:0] any_header;
  assign out_header = any_header;
endmodule
