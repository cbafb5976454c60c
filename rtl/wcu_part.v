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

  // RESET REGISTER
  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // VALID PIPELINE
  reg in_smp_valid;
  reg in_cmp_valid;
  reg decode_smp_valid;
  reg decode_cmp_valid;
  reg flag_cmp_valid;
  reg res_valid_q;

  wire result_valid = rst_n_q & flag_cmp_valid;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      in_smp_valid <= 1'b0;
      in_cmp_valid <= 1'b0;
      decode_smp_valid <= 1'b0;
      decode_cmp_valid <= 1'b0;
      flag_cmp_valid <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      in_smp_valid <= smp_valid;
      in_cmp_valid <= cmp_valid;
      decode_smp_valid <= in_smp_valid;
      decode_cmp_valid <= in_cmp_valid;
      flag_cmp_valid <= decode_cmp_valid;
      res_valid_q <= result_valid;
    end
  end

  assign res_valid = res_valid_q;

  // CHANNEL SLICES
  // chan_en drives the gate enables directly, without an input register, so that a gate
  // follows the top's enable in the same cycle. Each gate is held open during reset, so
  // that the output registers of a disabled channel still load the cleared fail class.
  wire [CHANNELS_PER_PART-1:0] ts_reserved;

  genvar channel;
  generate
    for (channel = 0; channel < CHANNELS_PER_PART; channel = channel + 1) begin : g_channel
      wire gated_clk;

      wcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (chan_en[channel] | ~rst_n_q),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      wcu_part_channel u_channel (
        .clk          (gated_clk),
        .smp_hi       (smp_hi[32*channel +: 32]),
        .smp_lo       (smp_lo[32*channel +: 32]),
        .vec_expect   (vec_expect[2*channel +: 2]),
        .timeset      (ts_data[32*channel +: 31]),
        .carry_valid  (decode_smp_valid),
        .result_valid (result_valid),
        .fail         (res_fail[3*channel +: 3])
      );

      assign ts_reserved[channel] = ts_data[32*channel+31];
    end
  endgenerate

  // SCAN
  // The chains are stitched after placement, and bit 31 of a timeset word is reserved, so
  // these inputs stay unread here.
  assign scan_out = 4'b0000;

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = ^{scan_en, scan_in, ts_reserved};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
