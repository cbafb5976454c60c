// Input and timeset registers around one timeset SRAM.
module wcu_top_ram_slice #(
  parameter SECOND_CHANNEL = 1      // 0 leaves port 1 unused
) (
  input  wire        clk,
  input  wire        rst_n,         // registered reset
  input  wire        scan_mode,
  input  wire        running,
  input  wire        cmp,
  input  wire [6:0]  vec_tsidx,
  input  wire        ts_access,
  input  wire        ts_write,
  input  wire [7:0]  ts_addr,
  input  wire [31:0] ts_wdata,
  output reg         csb0,
  output reg         web0,
  output reg  [7:0]  addr0,
  output reg  [31:0] din0,
  input  wire [31:0] dout0,
  output wire        csb1,
  output wire [7:0]  addr1,
  input  wire [31:0] dout1,
  output reg  [31:0] ts_word0,
  output wire [31:0] ts_word1
);

  // PORT 0 INPUT REGISTERS
  // A configuration access is accepted only while the unit is idle, when no vector is
  // compared, so the two never meet on this port.
  always @(posedge clk) begin
    if (!rst_n) begin
      csb0 <= 1'b1;
      web0 <= 1'b1;
    end else begin
      csb0 <= ~(cmp | ts_access);
      web0 <= ~(ts_access & ts_write);
    end
  end

  // The address follows the run state, a register, instead of the access decode. Only
  // compares read while running, and only configuration accesses are accepted while stopped.
  always @(posedge clk) begin
    addr0 <= running ? {1'b0, vec_tsidx} : ts_addr;
  end

  // WRITE DATA CLOCK GATE
  // Opens on an access and again on the registered write strobe, so that the write data
  // also loads in the cycle after a write, like the other gated stages.
  wire write_clk;

  wcu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ts_access | ~web0 | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    din0 <= ts_wdata;
  end

  // PORT 0 TIMESET REGISTER
  // Left ungated, so that it also returns a timeset read of a disabled channel.
  always @(posedge clk) begin
    ts_word0 <= dout0;
  end

  // PORT 1
  generate
    if (SECOND_CHANNEL) begin : gen_port1
      reg       csb1_q;
      reg [6:0] addr1_q;
      reg [31:0] word1_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          csb1_q <= 1'b1;
        end else begin
          csb1_q <= ~cmp;
        end
      end

      always @(posedge clk) begin
        addr1_q <= vec_tsidx;
        word1_q <= dout1;
      end

      assign csb1 = csb1_q;
      assign addr1 = {1'b1, addr1_q};
      assign ts_word1 = word1_q;
    end else begin : gen_no_port1
      assign csb1 = 1'b1;
      assign addr1 = 8'd0;
      assign ts_word1 = 32'd0;
    end
  endgenerate

endmodule
