// Input and alignment registers of one channel, the alignment stages behind the channel's clock gate.
module wcu_top_align (
  input  wire        clk,
  input  wire        rst_n,         // registered reset
  input  wire        scan_mode,
  input  wire        chan_en,
  input  wire [31:0] smp_hi,
  input  wire [31:0] smp_lo,
  input  wire [1:0]  vec_expect,
  output wire [31:0] align_hi,
  output wire [31:0] align_lo,
  output wire [1:0]  align_expect
);

  // INPUT REGISTERS
  reg [31:0] input_hi;
  reg [31:0] input_lo;
  reg [1:0]  input_expect;

  always @(posedge clk) begin
    input_hi <= smp_hi;
    input_lo <= smp_lo;
    input_expect <= vec_expect;
  end

  // CHANNEL CLOCK GATE
  // Held open during reset, so that the stages behind it see the same clocks as the rest.
  wire gated_clk;

  wcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (chan_en | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // ALIGNMENT STAGES 1 TO 3
  reg [31:0] hi_1;
  reg [31:0] hi_2;
  reg [31:0] hi_3;
  reg [31:0] lo_1;
  reg [31:0] lo_2;
  reg [31:0] lo_3;
  reg [1:0]  expect_1;
  reg [1:0]  expect_2;
  reg [1:0]  expect_3;

  always @(posedge gated_clk) begin
    hi_1 <= input_hi;
    hi_2 <= hi_1;
    hi_3 <= hi_2;
    lo_1 <= input_lo;
    lo_2 <= lo_1;
    lo_3 <= lo_2;
    expect_1 <= input_expect;
    expect_2 <= expect_1;
    expect_3 <= expect_2;
  end

  assign align_hi = hi_3;
  assign align_lo = lo_3;
  assign align_expect = expect_3;

endmodule
