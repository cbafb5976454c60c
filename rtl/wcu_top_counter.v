// One saturating 16-bit fail counter behind its own clock gate.
module wcu_top_counter (
  input  wire        clk,
  input  wire        scan_mode,
  input  wire        clear,         // CLEAR_COUNTERS or reset
  input  wire        increment,
  output reg  [15:0] count
);

  // COUNTER CLOCK GATE
  // Opens on the counter's own update, which includes reset, and never on the channel
  // enable, so a clear also reaches the counters of a disabled channel.
  wire update = increment | clear;
  wire gated_clk;

  wcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // COUNT
  // The register sees a clock only on an update, so anything but a clear is an increment.
  // A clear wins over an increment at the same edge.
  always @(posedge gated_clk) begin
    if (clear) begin
      count <= 16'd0;
    end else if (count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule
