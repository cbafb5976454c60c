// Timeset store of two channels: port 0 reads and writes, port 1 reads.
module wcu_timeset_ram (
  input  wire        clk,
  input  wire        csb0,       // port 0 select, active low
  input  wire        web0,       // port 0 write, active low
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        csb1,       // port 1 select, active low
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
