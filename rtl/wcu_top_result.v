// Result register driving the fail bus east.
module wcu_top_result #(
  parameter FAIL_BITS = 72
) (
  input  wire                 clk,
  input  wire                 rst_n,      // registered reset
  input  wire [3:0]           cap_valid,  // one per partition
  input  wire [FAIL_BITS-1:0] cap_fail,
  output reg                  res_valid,
  output reg  [FAIL_BITS-1:0] res_fail
);

  // The four partitions see the same valid pipeline. Each band's fail bits are already
  // masked with its own valid, so the OR keeps every fail bit under res_valid.
  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_fail <= {FAIL_BITS{1'b0}};
    end else begin
      res_valid <= |cap_valid;
      res_fail <= cap_fail;
    end
  end

endmodule
