// Fail counters of every channel and class, with the read multiplexer of READ_COUNTER.
module wcu_top_counters #(
  parameter COUNTERS = 72
) (
  input  wire                clk,
  input  wire                scan_mode,
  input  wire                clear,         // CLEAR_COUNTERS or reset
  input  wire [COUNTERS-1:0] res_fail,      // never set without res_valid
  input  wire [6:0]          select,        // 3 * channel + class
  output reg  [15:0]         value
);

  // COUNTERS
  // The result register clears every fail bit while res_valid is low, so the counters take
  // the fail bits alone and res_valid keeps a light load at its output port.
  wire [16*COUNTERS-1:0] counts;

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : gen_counter
      wcu_top_counter u_counter (
        .clk       (clk),
        .scan_mode (scan_mode),
        .clear     (clear),
        .increment (res_fail[index]),
        .count     (counts[16*index +: 16])
      );
    end
  endgenerate

  // READ MULTIPLEXER
  // An AND-OR tree, so that a select beyond the last counter reads 0. The configuration
  // logic rejects such a read anyway.
  integer number;

  always @(*) begin
    value = 16'd0;
    for (number = 0; number < COUNTERS; number = number + 1) begin
      value = value | (counts[16*number +: 16] & {16{select == number[6:0]}});
    end
  end

endmodule
