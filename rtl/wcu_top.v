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

  localparam CHANNELS = 4 * CHANNELS_PER_PART;
  localparam RAMS_PER_PART = (CHANNELS_PER_PART + 1) / 2;
  localparam RAMS = 4 * RAMS_PER_PART;

  // RESET AND CONTROL INPUT REGISTERS
  // The valid bits take rst_n straight from the port, so that nothing is accepted while it
  // is low. rst_q clears the later stages of the top, the counters through their clear
  // register, and drives the partitions' rst_n.
  reg       rst_q;
  reg       smp_valid_q;
  reg       vec_valid_q;
  reg [6:0] vec_tsidx_q;
  reg       cfg_valid_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
    smp_valid_q <= smp_valid & rst_n;
    vec_valid_q <= vec_valid & rst_n;
    vec_tsidx_q <= vec_tsidx;
    cfg_valid_q <= cfg_valid & rst_n;
  end

  // CONFIGURATION WORD CLOCK GATE
  // Opens on the port's valid and again on the stage's own valid, so that the register also
  // loads in the cycle after a packet word, like the other gated stages.
  wire       config_clk;
  reg [31:0] cfg_data_q;

  wcu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_valid | cfg_valid_q | ~rst_q),
    .test_enable (scan_mode),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    cfg_data_q <= cfg_data;
  end

  // COMPARE QUALIFICATION
  wire running;
  wire cmp = running & vec_valid_q & smp_valid_q;

  // CONFIGURATION
  wire [CHANNELS-1:0] chan_en;
  wire [RAMS-1:0]     ts_access;
  wire                ts_write;
  wire [7:0]          ts_addr;
  wire [31:0]         ts_wdata;
  wire [32*RAMS-1:0]  ts_read_word;
  wire                counter_clear;
  wire [6:0]          counter_select;
  wire [15:0]         counter_value;

  wcu_top_config #(
    .CHANNELS_PER_PART (CHANNELS_PER_PART)
  ) u_config (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_mode      (scan_mode),
    .cfg_valid      (cfg_valid_q),
    .cfg_data       (cfg_data_q),
    .running        (running),
    .chan_en        (chan_en),
    .ts_access      (ts_access),
    .ts_write       (ts_write),
    .ts_addr        (ts_addr),
    .ts_wdata       (ts_wdata),
    .ts_read_word   (ts_read_word),
    .counter_clear  (counter_clear),
    .counter_select (counter_select),
    .counter_value  (counter_value),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data)
  );

  // BANDS
  wire [RAMS-1:0]                   ram_csb0;
  wire [RAMS-1:0]                   ram_web0;
  wire [8*RAMS-1:0]                 ram_addr0;
  wire [32*RAMS-1:0]                ram_din0;
  wire [32*RAMS-1:0]                ram_dout0;
  wire [RAMS-1:0]                   ram_csb1;
  wire [8*RAMS-1:0]                 ram_addr1;
  wire [32*RAMS-1:0]                ram_dout1;

  wire [3:0]                        part_smp_valid;
  wire [32*CHANNELS-1:0]            part_smp_hi;
  wire [32*CHANNELS-1:0]            part_smp_lo;
  wire [2*CHANNELS-1:0]             part_vec_expect;
  wire [3:0]                        part_cmp_valid;
  wire [CHANNELS-1:0]               part_chan_en;
  wire [32*CHANNELS-1:0]            part_ts_data;
  wire [3*CHANNELS-1:0]             part_res_fail;
  wire [3:0]                        part_res_valid;

  wire [3:0]                        cap_valid;
  wire [3*CHANNELS-1:0]             cap_fail;

  genvar band;
  generate
    for (band = 0; band < 4; band = band + 1) begin : gen_band
      wcu_top_band #(
        .CHANNELS_PER_PART (CHANNELS_PER_PART)
      ) u_band (
        .clk             (clk),
        .rst_n           (rst_q),
        .scan_mode       (scan_mode),
        .smp_hi          (smp_hi[32*CHANNELS_PER_PART*band +: 32*CHANNELS_PER_PART]),
        .smp_lo          (smp_lo[32*CHANNELS_PER_PART*band +: 32*CHANNELS_PER_PART]),
        .vec_expect      (vec_expect[2*CHANNELS_PER_PART*band +: 2*CHANNELS_PER_PART]),
        .smp_valid       (smp_valid_q),
        .running         (running),
        .cmp             (cmp),
        .vec_tsidx       (vec_tsidx_q),
        .chan_en         (chan_en[CHANNELS_PER_PART*band +: CHANNELS_PER_PART]),
        .ts_access       (ts_access[RAMS_PER_PART*band +: RAMS_PER_PART]),
        .ts_write        (ts_write),
        .ts_addr         (ts_addr),
        .ts_wdata        (ts_wdata),
        .ts_read_word    (ts_read_word[32*RAMS_PER_PART*band +: 32*RAMS_PER_PART]),
        .ram_csb0        (ram_csb0[RAMS_PER_PART*band +: RAMS_PER_PART]),
        .ram_web0        (ram_web0[RAMS_PER_PART*band +: RAMS_PER_PART]),
        .ram_addr0       (ram_addr0[8*RAMS_PER_PART*band +: 8*RAMS_PER_PART]),
        .ram_din0        (ram_din0[32*RAMS_PER_PART*band +: 32*RAMS_PER_PART]),
        .ram_dout0       (ram_dout0[32*RAMS_PER_PART*band +: 32*RAMS_PER_PART]),
        .ram_csb1        (ram_csb1[RAMS_PER_PART*band +: RAMS_PER_PART]),
        .ram_addr1       (ram_addr1[8*RAMS_PER_PART*band +: 8*RAMS_PER_PART]),
        .ram_dout1       (ram_dout1[32*RAMS_PER_PART*band +: 32*RAMS_PER_PART]),
        .part_smp_valid  (part_smp_valid[band]),
        .part_smp_hi     (part_smp_hi[32*CHANNELS_PER_PART*band +: 32*CHANNELS_PER_PART]),
        .part_smp_lo     (part_smp_lo[32*CHANNELS_PER_PART*band +: 32*CHANNELS_PER_PART]),
        .part_vec_expect (part_vec_expect[2*CHANNELS_PER_PART*band +: 2*CHANNELS_PER_PART]),
        .part_cmp_valid  (part_cmp_valid[band]),
        .part_chan_en    (part_chan_en[CHANNELS_PER_PART*band +: CHANNELS_PER_PART]),
        .part_ts_data    (part_ts_data[32*CHANNELS_PER_PART*band +: 32*CHANNELS_PER_PART]),
        .part_res_fail   (part_res_fail[3*CHANNELS_PER_PART*band +: 3*CHANNELS_PER_PART]),
        .part_res_valid  (part_res_valid[band]),
        .cap_valid       (cap_valid[band]),
        .cap_fail        (cap_fail[3*CHANNELS_PER_PART*band +: 3*CHANNELS_PER_PART])
      );
    end
  endgenerate

  // PARTITIONS, NORTH TO SOUTH
  wcu_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .smp_valid  (part_smp_valid[0]),
    .smp_hi     (part_smp_hi[32*CHANNELS_PER_PART*0 +: 32*CHANNELS_PER_PART]),
    .smp_lo     (part_smp_lo[32*CHANNELS_PER_PART*0 +: 32*CHANNELS_PER_PART]),
    .vec_expect (part_vec_expect[2*CHANNELS_PER_PART*0 +: 2*CHANNELS_PER_PART]),
    .cmp_valid  (part_cmp_valid[0]),
    .chan_en    (part_chan_en[CHANNELS_PER_PART*0 +: CHANNELS_PER_PART]),
    .ts_data    (part_ts_data[32*CHANNELS_PER_PART*0 +: 32*CHANNELS_PER_PART]),
    .res_fail   (part_res_fail[3*CHANNELS_PER_PART*0 +: 3*CHANNELS_PER_PART]),
    .res_valid  (part_res_valid[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  wcu_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .smp_valid  (part_smp_valid[1]),
    .smp_hi     (part_smp_hi[32*CHANNELS_PER_PART*1 +: 32*CHANNELS_PER_PART]),
    .smp_lo     (part_smp_lo[32*CHANNELS_PER_PART*1 +: 32*CHANNELS_PER_PART]),
    .vec_expect (part_vec_expect[2*CHANNELS_PER_PART*1 +: 2*CHANNELS_PER_PART]),
    .cmp_valid  (part_cmp_valid[1]),
    .chan_en    (part_chan_en[CHANNELS_PER_PART*1 +: CHANNELS_PER_PART]),
    .ts_data    (part_ts_data[32*CHANNELS_PER_PART*1 +: 32*CHANNELS_PER_PART]),
    .res_fail   (part_res_fail[3*CHANNELS_PER_PART*1 +: 3*CHANNELS_PER_PART]),
    .res_valid  (part_res_valid[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  wcu_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_q),
    .smp_valid  (part_smp_valid[2]),
    .smp_hi     (part_smp_hi[32*CHANNELS_PER_PART*2 +: 32*CHANNELS_PER_PART]),
    .smp_lo     (part_smp_lo[32*CHANNELS_PER_PART*2 +: 32*CHANNELS_PER_PART]),
    .vec_expect (part_vec_expect[2*CHANNELS_PER_PART*2 +: 2*CHANNELS_PER_PART]),
    .cmp_valid  (part_cmp_valid[2]),
    .chan_en    (part_chan_en[CHANNELS_PER_PART*2 +: CHANNELS_PER_PART]),
    .ts_data    (part_ts_data[32*CHANNELS_PER_PART*2 +: 32*CHANNELS_PER_PART]),
    .res_fail   (part_res_fail[3*CHANNELS_PER_PART*2 +: 3*CHANNELS_PER_PART]),
    .res_valid  (part_res_valid[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  wcu_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_q),
    .smp_valid  (part_smp_valid[3]),
    .smp_hi     (part_smp_hi[32*CHANNELS_PER_PART*3 +: 32*CHANNELS_PER_PART]),
    .smp_lo     (part_smp_lo[32*CHANNELS_PER_PART*3 +: 32*CHANNELS_PER_PART]),
    .vec_expect (part_vec_expect[2*CHANNELS_PER_PART*3 +: 2*CHANNELS_PER_PART]),
    .cmp_valid  (part_cmp_valid[3]),
    .chan_en    (part_chan_en[CHANNELS_PER_PART*3 +: CHANNELS_PER_PART]),
    .ts_data    (part_ts_data[32*CHANNELS_PER_PART*3 +: 32*CHANNELS_PER_PART]),
    .res_fail   (part_res_fail[3*CHANNELS_PER_PART*3 +: 3*CHANNELS_PER_PART]),
    .res_valid  (part_res_valid[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // TIMESET SRAMS
  // SRAMs 3b to 3b+2 sit east of partition b and serve its channels.
  wcu_timeset_ram u_ram0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[0]),
    .web0      (ram_web0[0]),
    .addr0     (ram_addr0[7:0]),
    .din0      (ram_din0[31:0]),
    .dout0     (ram_dout0[31:0]),
    .csb1      (ram_csb1[0]),
    .addr1     (ram_addr1[7:0]),
    .dout1     (ram_dout1[31:0])
  );

  wcu_timeset_ram u_ram1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[1]),
    .web0      (ram_web0[1]),
    .addr0     (ram_addr0[15:8]),
    .din0      (ram_din0[63:32]),
    .dout0     (ram_dout0[63:32]),
    .csb1      (ram_csb1[1]),
    .addr1     (ram_addr1[15:8]),
    .dout1     (ram_dout1[63:32])
  );

  wcu_timeset_ram u_ram2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[2]),
    .web0      (ram_web0[2]),
    .addr0     (ram_addr0[23:16]),
    .din0      (ram_din0[95:64]),
    .dout0     (ram_dout0[95:64]),
    .csb1      (ram_csb1[2]),
    .addr1     (ram_addr1[23:16]),
    .dout1     (ram_dout1[95:64])
  );

  wcu_timeset_ram u_ram3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[3]),
    .web0      (ram_web0[3]),
    .addr0     (ram_addr0[31:24]),
    .din0      (ram_din0[127:96]),
    .dout0     (ram_dout0[127:96]),
    .csb1      (ram_csb1[3]),
    .addr1     (ram_addr1[31:24]),
    .dout1     (ram_dout1[127:96])
  );

  wcu_timeset_ram u_ram4 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[4]),
    .web0      (ram_web0[4]),
    .addr0     (ram_addr0[39:32]),
    .din0      (ram_din0[159:128]),
    .dout0     (ram_dout0[159:128]),
    .csb1      (ram_csb1[4]),
    .addr1     (ram_addr1[39:32]),
    .dout1     (ram_dout1[159:128])
  );

  wcu_timeset_ram u_ram5 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[5]),
    .web0      (ram_web0[5]),
    .addr0     (ram_addr0[47:40]),
    .din0      (ram_din0[191:160]),
    .dout0     (ram_dout0[191:160]),
    .csb1      (ram_csb1[5]),
    .addr1     (ram_addr1[47:40]),
    .dout1     (ram_dout1[191:160])
  );

  wcu_timeset_ram u_ram6 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[6]),
    .web0      (ram_web0[6]),
    .addr0     (ram_addr0[55:48]),
    .din0      (ram_din0[223:192]),
    .dout0     (ram_dout0[223:192]),
    .csb1      (ram_csb1[6]),
    .addr1     (ram_addr1[55:48]),
    .dout1     (ram_dout1[223:192])
  );

  wcu_timeset_ram u_ram7 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[7]),
    .web0      (ram_web0[7]),
    .addr0     (ram_addr0[63:56]),
    .din0      (ram_din0[255:224]),
    .dout0     (ram_dout0[255:224]),
    .csb1      (ram_csb1[7]),
    .addr1     (ram_addr1[63:56]),
    .dout1     (ram_dout1[255:224])
  );

  wcu_timeset_ram u_ram8 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[8]),
    .web0      (ram_web0[8]),
    .addr0     (ram_addr0[71:64]),
    .din0      (ram_din0[287:256]),
    .dout0     (ram_dout0[287:256]),
    .csb1      (ram_csb1[8]),
    .addr1     (ram_addr1[71:64]),
    .dout1     (ram_dout1[287:256])
  );

  wcu_timeset_ram u_ram9 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[9]),
    .web0      (ram_web0[9]),
    .addr0     (ram_addr0[79:72]),
    .din0      (ram_din0[319:288]),
    .dout0     (ram_dout0[319:288]),
    .csb1      (ram_csb1[9]),
    .addr1     (ram_addr1[79:72]),
    .dout1     (ram_dout1[319:288])
  );

  wcu_timeset_ram u_ram10 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[10]),
    .web0      (ram_web0[10]),
    .addr0     (ram_addr0[87:80]),
    .din0      (ram_din0[351:320]),
    .dout0     (ram_dout0[351:320]),
    .csb1      (ram_csb1[10]),
    .addr1     (ram_addr1[87:80]),
    .dout1     (ram_dout1[351:320])
  );

  wcu_timeset_ram u_ram11 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (ram_csb0[11]),
    .web0      (ram_web0[11]),
    .addr0     (ram_addr0[95:88]),
    .din0      (ram_din0[383:352]),
    .dout0     (ram_dout0[383:352]),
    .csb1      (ram_csb1[11]),
    .addr1     (ram_addr1[95:88]),
    .dout1     (ram_dout1[383:352])
  );

  // FAIL COUNTERS AND RESULT REGISTER
  wcu_top_counters #(
    .COUNTERS (3*CHANNELS)
  ) u_counters (
    .clk       (clk),
    .scan_mode (scan_mode),
    .clear     (counter_clear),
    .res_fail  (res_fail),
    .select    (counter_select),
    .value     (counter_value)
  );

  wcu_top_result #(
    .FAIL_BITS (3*CHANNELS)
  ) u_result (
    .clk       (clk),
    .rst_n     (rst_q),
    .cap_valid (cap_valid),
    .cap_fail  (cap_fail),
    .res_valid (res_valid),
    .res_fail  (res_fail)
  );

  // SCAN
  // The top's own chains 16 to 23 are not stitched yet.
  assign scan_out[23:16] = 8'd0;

endmodule
