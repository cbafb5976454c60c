// Timeset store of two channels: port 0 reads and writes, port 1 reads.
module wcu_timeset_ram (
  input  wire        clk,
  input  wire        scan_mode,  // holds both ports deselected
  input  wire        csb0,       // port 0 select, active low
  input  wire        web0,       // port 0 write, active low
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        csb1,       // port 1 select, active low
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  // SCAN GUARD
  // The select and write-enable registers shift arbitrary values in scan mode, so both
  // ports are held deselected there, and scan neither writes nor reads the timesets.
  wire csb0_guarded;
  wire web0_guarded;
  wire csb1_guarded;

  assign csb0_guarded = csb0 | scan_mode;
  assign web0_guarded = web0 | scan_mode;
  assign csb1_guarded = csb1 | scan_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb0_guarded),
    .web0   (web0_guarded),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_guarded),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
