`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
  localparam string LEVEL = "wcu_top";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "wcu_part";
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 512;          // shifts checked beyond the longest chain
  localparam int SHIFTS = MAX_LENGTH + WINDOW;
  localparam int PROBE = 64;            // shifts that a candidate length must match first
  localparam int FIRST_BURST = 64;      // shifts before the capture
  localparam real PERIOD_NS = 40.0;     // shift clock
  localparam real DRIVE_NS = 5.0;       // inputs change and scan_out is read after each rising edge
  localparam real SCAN_EN_STABLE_NS = 20.4;
  localparam real SCAN_EN_WINDOW_NS = PERIOD_NS - SCAN_EN_STABLE_NS;
  localparam int SCAN_EN_CHANGES = 3;
  localparam real STEP_NS = 0.001;      // time precision

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // UNIT UNDER TEST
  // Functional inputs are held at 0 with reset off. Only the capture reads them.
`ifdef SCAN_TOP
  wire         res_valid;
  wire [71:0]  res_fail;
  wire         rsp_valid;
  wire         rsp_error;
  wire [31:0]  rsp_data;

  wcu_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_valid  (1'b0),
    .smp_hi     (768'd0),
    .smp_lo     (768'd0),
    .vec_valid  (1'b0),
    .vec_expect (48'd0),
    .vec_tsidx  (7'd0),
    .cfg_valid  (1'b0),
    .cfg_data   (32'd0),
    .res_valid  (res_valid),
    .res_fail   (res_fail),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .scan_en    (scan_en),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire         res_valid;
  wire [17:0]  res_fail;

  wcu_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_valid  (1'b0),
    .smp_hi     (192'd0),
    .smp_lo     (192'd0),
    .vec_expect (12'd0),
    .cmp_valid  (1'b0),
    .chan_en    (6'd0),
    .ts_data    (192'd0),
    .res_fail   (res_fail),
    .res_valid  (res_valid),
    .scan_en    (scan_en),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERN
  // One xorshift generator a chain, so that a chain fed from another one's input fails.
  bit [31:0] state [CHAINS];
  bit        pattern [CHAINS][SHIFTS];
  logic      seen [CHAINS][SHIFTS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][16];
  endfunction

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // SCAN ENABLE RULE
  // Every change of scan_en must come after a rising edge and leave it stable for
  // SCAN_EN_STABLE_NS before the next one, the settling time that the layout's multicycle
  // path gives its buffer tree. A change in the time step of an edge races the flops, so it
  // fails as well. Half a time step absorbs the rounding of real time.
  realtime last_rise = -1.0;
  realtime since_rise;
  int      scan_en_changes = 0;
  int      scan_en_outside = 0;

  always @(posedge clk) last_rise = $realtime;

  always @(scan_en)
    if (last_rise >= 0.0) begin
      scan_en_changes++;
      since_rise = $realtime - last_rise;
      assert (since_rise > 0.0 && since_rise <= SCAN_EN_WINDOW_NS + STEP_NS / 2.0)
      else begin
        scan_en_outside++;
        $error("FAIL scan_en changed to %b %0.3f ns after the rising edge at %0.3f ns, outside 0 to %0.3f ns",
               scan_en, since_rise, last_rise, SCAN_EN_WINDOW_NS);
      end
    end

  // SHIFT AND CHECK
  int lengths [CHAINS];
  int failures;
  int total;
  int flops;
  int found;
  int mismatch_at;
  int zeros;
  int ones;
  int unknown;
  real scan_en_ns;                      // delay of each scan_en change after its edge (+scan_en_ns)

  initial begin
    scan_in = '0;
    scan_en = 1'b0;
    failures = 0;
    scan_en_ns = DRIVE_NS;
    void'($value$plusargs("scan_en_ns=%f", scan_en_ns));
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h2545_f491 ^ (32'(k + 1) * 32'h9e37_79b9);
      for (int t = 0; t < SHIFTS; t++)
        pattern[k][t] = next_bit(k);
    end

    // FIRST BURST AND CAPTURE
    @(posedge clk);
    #(scan_en_ns) scan_en = 1'b1;
    repeat (FIRST_BURST) @(posedge clk);
    #(scan_en_ns) scan_en = 1'b0;
    @(posedge clk);
    #(scan_en_ns) scan_en = 1'b1;

    // FLUSH
    // The values that the capture loaded come out in the first shifts, before the pattern, so
    // the length check never reads them. Each output is read before the edge that takes the
    // next input bit, so that seen[t] equals pattern[t - length].
    for (int t = 0; t < SHIFTS; t++) begin
      @(posedge clk);
      #(DRIVE_NS);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = pattern[k][t];
      end
    end

    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      // Shortest delay whose last PROBE shifts match, then every shift after it
      found = -1;
      for (int length = 0; length <= MAX_LENGTH && found < 0; length++) begin
        found = length;
        for (int t = SHIFTS - PROBE; t < SHIFTS; t++)
          if (seen[k][t] !== logic'(pattern[k][t - length])) begin
            found = -1;
            break;
          end
      end

      zeros = 0;
      ones = 0;
      unknown = 0;
      for (int t = SHIFTS - WINDOW; t < SHIFTS; t++) begin
        if (seen[k][t] === 1'b0) zeros++;
        else if (seen[k][t] === 1'b1) ones++;
        else unknown++;
      end

      lengths[k] = found;
      if (found < 0) begin
        failures++;
        if (unknown > 0)
          $display("FAIL chain %0d: X or Z on scan_out[%0d] in %0d of the last %0d shifts", k, k, unknown, WINDOW);
        else if (ones == 0 || zeros == 0)
          $display("FAIL chain %0d: scan_out[%0d] stays at %0d, the chain is not stitched", k, k, ones > 0);
        else
          $display("FAIL chain %0d: no length from 0 to %0d gives the pattern back on scan_out[%0d]",
                   k, MAX_LENGTH, k);
        continue;
      end
      if (found == 0) begin
        failures++;
        $display("FAIL chain %0d: length 0, scan_out[%0d] follows scan_in[%0d] without a flop", k, k, k);
        continue;
      end

      mismatch_at = -1;
      for (int t = found; t < SHIFTS; t++)
        if (seen[k][t] !== logic'(pattern[k][t - found])) begin
          mismatch_at = t;
          break;
        end
      if (mismatch_at >= 0) begin
        failures++;
        $display("FAIL chain %0d: length %0d, shift %0d gives %b where %b went in", k, found, mismatch_at,
                 seen[k][mismatch_at], pattern[k][mismatch_at - found]);
        continue;
      end
      total += found;
      $display("chain %0d: length %0d", k, found);
    end

    // Every flop of the netlist must lie on a chain.
    if ($value$plusargs("flops=%d", flops)) begin
      if (failures == 0 && total != flops) begin
        failures++;
        $display("FAIL %0d flops in the netlist, %0d on the chains", flops, total);
      end
    end else begin
      failures++;
      $display("FAIL no +flops given, so the chains' total cannot be checked");
    end

    if (scan_en_changes != SCAN_EN_CHANGES) begin
      failures++;
      $display("FAIL scan_en changed %0d times after the first edge, where the bench makes %0d changes",
               scan_en_changes, SCAN_EN_CHANGES);
    end
    if (scan_en_outside > 0)
      $display("FAIL scan_en broke its timing rule in %0d of %0d changes", scan_en_outside, scan_en_changes);

    if (failures > 0 || scan_en_outside > 0) begin
      $display("SCAN SHIFT FAIL %s: %0d of %0d chains or totals failed, %0d scan_en changes outside the window", LEVEL,
               failures, CHAINS, scan_en_outside);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS %s: %0d chains, %0d flops, %0d shifts each after a capture, %0d scan_en changes within %0.1f ns of an edge",
             LEVEL, CHAINS, total, SHIFTS, scan_en_changes, SCAN_EN_WINDOW_NS);
    $finish;
  end

endmodule
