// One band of the top: west strip registers, SRAM slices and result capture of one partition.
module wcu_top_band #(
  parameter CHANNELS_PER_PART = 6,
  parameter RAMS_PER_PART = (CHANNELS_PER_PART + 1) / 2
) (
  input  wire                            clk,
  input  wire                            rst_n,            // registered reset
  input  wire                            scan_mode,

  // west inputs of this band
  input  wire [32*CHANNELS_PER_PART-1:0] smp_hi,
  input  wire [32*CHANNELS_PER_PART-1:0] smp_lo,
  input  wire [2*CHANNELS_PER_PART-1:0]  vec_expect,

  // vector control from the input registers
  input  wire                            smp_valid,
  input  wire                            running,
  input  wire                            cmp,
  input  wire [6:0]                      vec_tsidx,

  // configuration
  input  wire [CHANNELS_PER_PART-1:0]    chan_en,
  input  wire [RAMS_PER_PART-1:0]        ts_access,
  input  wire                            ts_write,
  input  wire [7:0]                      ts_addr,
  input  wire [31:0]                     ts_wdata,
  output wire [32*RAMS_PER_PART-1:0]     ts_read_word,

  // SRAM pins
  output wire [RAMS_PER_PART-1:0]        ram_csb0,
  output wire [RAMS_PER_PART-1:0]        ram_web0,
  output wire [8*RAMS_PER_PART-1:0]      ram_addr0,
  output wire [32*RAMS_PER_PART-1:0]     ram_din0,
  input  wire [32*RAMS_PER_PART-1:0]     ram_dout0,
  output wire [RAMS_PER_PART-1:0]        ram_csb1,
  output wire [8*RAMS_PER_PART-1:0]      ram_addr1,
  input  wire [32*RAMS_PER_PART-1:0]     ram_dout1,

  // partition pins
  output wire                            part_smp_valid,
  output wire [32*CHANNELS_PER_PART-1:0] part_smp_hi,
  output wire [32*CHANNELS_PER_PART-1:0] part_smp_lo,
  output wire [2*CHANNELS_PER_PART-1:0]  part_vec_expect,
  output wire                            part_cmp_valid,
  output wire [CHANNELS_PER_PART-1:0]    part_chan_en,
  output wire [32*CHANNELS_PER_PART-1:0] part_ts_data,
  input  wire [3*CHANNELS_PER_PART-1:0]  part_res_fail,
  input  wire                            part_res_valid,

  // result capture
  output reg                             cap_valid,
  output reg  [3*CHANNELS_PER_PART-1:0]  cap_fail
);

  // CHANNEL ENABLES, WEST COPY
  // One register stage for the wires from the configuration logic. It feeds the channel
  // clock gates and the partition pins.
  reg [CHANNELS_PER_PART-1:0] chan_en_west;

  always @(posedge clk) begin
    chan_en_west <= chan_en;
  end

  assign part_chan_en = chan_en_west;

  // VALID ALIGNMENT
  reg smp_valid_1;
  reg smp_valid_2;
  reg smp_valid_3;
  reg cmp_1;
  reg cmp_2;
  reg cmp_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_1 <= 1'b0;
      smp_valid_2 <= 1'b0;
      smp_valid_3 <= 1'b0;
      cmp_1 <= 1'b0;
      cmp_2 <= 1'b0;
      cmp_3 <= 1'b0;
    end else begin
      smp_valid_1 <= smp_valid;
      smp_valid_2 <= smp_valid_1;
      smp_valid_3 <= smp_valid_2;
      cmp_1 <= cmp;
      cmp_2 <= cmp_1;
      cmp_3 <= cmp_2;
    end
  end

  assign part_smp_valid = smp_valid_3;
  assign part_cmp_valid = cmp_3;

  // CHANNEL INPUT AND ALIGNMENT
  genvar channel;
  generate
    for (channel = 0; channel < CHANNELS_PER_PART; channel = channel + 1) begin : gen_channel
      wcu_top_align u_align (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .chan_en      (chan_en_west[channel]),
        .smp_hi       (smp_hi[32*channel +: 32]),
        .smp_lo       (smp_lo[32*channel +: 32]),
        .vec_expect   (vec_expect[2*channel +: 2]),
        .align_hi     (part_smp_hi[32*channel +: 32]),
        .align_lo     (part_smp_lo[32*channel +: 32]),
        .align_expect (part_vec_expect[2*channel +: 2])
      );
    end
  endgenerate

  // SRAM SLICES
  // Slice k serves local channel 2k on port 0 and 2k+1 on port 1.
  genvar ram;
  generate
    for (ram = 0; ram < RAMS_PER_PART; ram = ram + 1) begin : gen_slice
      wire [31:0] ts_word0;
      wire [31:0] ts_word1;

      wcu_top_ram_slice #(
        .SECOND_CHANNEL (2*ram + 1 < CHANNELS_PER_PART)
      ) u_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .running   (running),
        .cmp       (cmp),
        .vec_tsidx (vec_tsidx),
        .ts_access (ts_access[ram]),
        .ts_write  (ts_write),
        .ts_addr   (ts_addr),
        .ts_wdata  (ts_wdata),
        .csb0      (ram_csb0[ram]),
        .web0      (ram_web0[ram]),
        .addr0     (ram_addr0[8*ram +: 8]),
        .din0      (ram_din0[32*ram +: 32]),
        .dout0     (ram_dout0[32*ram +: 32]),
        .csb1      (ram_csb1[ram]),
        .addr1     (ram_addr1[8*ram +: 8]),
        .dout1     (ram_dout1[32*ram +: 32]),
        .ts_word0  (ts_word0),
        .ts_word1  (ts_word1)
      );

      assign ts_read_word[32*ram +: 32] = ts_word0;
      assign part_ts_data[64*ram +: 32] = ts_word0;
      if (2*ram + 1 < CHANNELS_PER_PART) begin : gen_second
        assign part_ts_data[64*ram + 32 +: 32] = ts_word1;
      end
    end
  endgenerate

  // RESULT CAPTURE
  // A disabled channel's partition output holds a frozen class, so it is masked here with
  // the enable, and every class with the partition's valid.
  wire [3*CHANNELS_PER_PART-1:0] capture_mask;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 3*CHANNELS_PER_PART; bit_index = bit_index + 1) begin : gen_mask
      assign capture_mask[bit_index] = chan_en[bit_index / 3] & part_res_valid & rst_n;
    end
  endgenerate

  always @(posedge clk) begin
    cap_valid <= part_res_valid & rst_n;
    cap_fail <= part_res_fail & capture_mask;
  end

endmodule
