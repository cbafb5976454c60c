// Compare partition: six channel slices from timeset and samples to fail classes.
module wcu_part #(
  parameter CHANNELS_PER_PART = 6
) (
  input  wire                            clk,
  input  wire                            rst_n,
  input  wire                            smp_valid,
  input  wire [32*CHANNELS_PER_PART-1:0] smp_hi,
  input  wire [32*CHANNELS_PER_PART-1:0] smp_lo,
  input  wire [2*CHANNELS_PER_PART-1:0]  vec_expect,
  input  wire                            cmp_valid,
  input  wire [CHANNELS_PER_PART-1:0]    chan_en,
  input  wire [32*CHANNELS_PER_PART-1:0] ts_data,
  output wire [3*CHANNELS_PER_PART-1:0]  res_fail,
  output wire                            res_valid,
  input  wire                            scan_en,
  input  wire                            scan_mode,
  input  wire [3:0]                      scan_in,
  output wire [3:0]                      scan_out
);

  // PORT STUB, REPLACED BY THE CHANNEL SLICES
  assign res_fail = {3*CHANNELS_PER_PART{1'b0}};
  assign res_valid = 1'b0;
  assign scan_out = 4'b0000;

endmodule
