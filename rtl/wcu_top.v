// Window and edge strobe compare unit: four compare partitions and twelve timeset SRAMs.
module wcu_top #(
  parameter CHANNELS_PER_PART = 6
) (
  input  wire                              clk,
  input  wire                              rst_n,
  input  wire                              smp_valid,
  input  wire [32*4*CHANNELS_PER_PART-1:0] smp_hi,
  input  wire [32*4*CHANNELS_PER_PART-1:0] smp_lo,
  input  wire                              vec_valid,
  input  wire [2*4*CHANNELS_PER_PART-1:0]  vec_expect,
  input  wire [6:0]                        vec_tsidx,
  input  wire                              cfg_valid,
  input  wire [31:0]                       cfg_data,
  output wire                              res_valid,
  output wire [3*4*CHANNELS_PER_PART-1:0]  res_fail,
  output wire                              rsp_valid,
  output wire                              rsp_error,
  output wire [31:0]                       rsp_data,
  input  wire                              scan_en,
  input  wire                              scan_mode,
  input  wire [23:0]                       scan_in,
  output wire [23:0]                       scan_out
);

  // PORT STUB, REPLACED BY THE TOP UNITS
  assign res_valid = 1'b0;
  assign res_fail = {3*4*CHANNELS_PER_PART{1'b0}};
  assign rsp_valid = 1'b0;
  assign rsp_error = 1'b0;
  assign rsp_data = 32'd0;
  assign scan_out = 24'd0;

endmodule
