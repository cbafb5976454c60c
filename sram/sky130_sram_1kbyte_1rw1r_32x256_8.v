// Model of the 256x32 dual-port SRAM macro as its transistors behave.
`timescale 1ns / 1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  // Bitlines are precharged only in the high phase of a selected cycle. After a read or a
  // write they are left discharged, and the sense amplifier output follows them until the
  // next selected cycle.
  reg        precharged0;
  reg        precharged1;

  initial begin
    precharged0 = 1'b0;
    precharged1 = 1'b0;
    dout0 = 32'bx;
    dout1 = 32'bx;
  end

  // RISING EDGE: INPUT REGISTERS AND PRECHARGE
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    if (!csb0) begin
      precharged0 <= 1'b1;
      dout0 <= 32'b0;
    end else if (!precharged0) begin
      dout0 <= 32'bx;
    end else begin
      dout0 <= 32'b0;
    end
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    if (!csb1) begin
      precharged1 <= 1'b1;
      dout1 <= 32'b0;
    end else if (!precharged1) begin
      dout1 <= 32'bx;
    end else begin
      dout1 <= 32'b0;
    end
  end

  // DELAYS AND LIMITS
  // Values of the typical view at 0.05 ns of clock transition and 10 fF, rounded. Only the
  // Liberty views carry the corners.
  specify
    (negedge clk0 => (dout0 : 1'b1)) = (5.1, 5.1);
    (posedge clk0 => (dout0 : 1'b0)) = (2.7, 2.7);
    (negedge clk1 => (dout1 : 1'b1)) = (5.3, 5.3);
    (posedge clk1 => (dout1 : 1'b0)) = (2.5, 2.5);
    $setuphold(posedge clk0, din0, -0.1, 0.3);
    $setuphold(posedge clk0, addr0, -0.1, 0.3);
    $setuphold(posedge clk0, wmask0, -0.1, 0.3);
    $setuphold(posedge clk0, csb0, -0.1, 0.3);
    $setuphold(posedge clk0, web0, -0.1, 0.3);
    $setuphold(posedge clk1, addr1, -0.1, 0.3);
    $setuphold(posedge clk1, csb1, -0.1, 0.3);
  endspecify

  // FALLING EDGE: WORD LINE, WRITE DRIVERS AND SENSE AMPLIFIERS
  always @(negedge clk0) begin
    if (!csb0_q) begin
      precharged0 <= 1'b0;
      if (web0_q) begin
        dout0 <= mem[addr0_q];
      end else begin
        if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
        if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
        if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
        if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
        dout0 <= 32'bx;
      end
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      precharged1 <= 1'b0;
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        dout1 <= 32'bx;
      end else begin
        dout1 <= mem[addr1_q];
      end
    end
  end

endmodule
