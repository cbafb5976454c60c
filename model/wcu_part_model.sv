// Reference model of one compare partition at its ports.
package wcu_part_model_pkg;

  // SIZES AND LATENCIES
  localparam int CHANNELS = 6;
  localparam int LATENCY = 4;        // inputs in cycle m, result in cycle m+4
  localparam int RESET_LEAD = 2;     // rst_n low from cycle r clears the outputs from cycle r+2
  localparam int RESET_TAIL = 5;     // ... up to cycle s+5, where s is its last low cycle
  localparam int HISTORY = 8;

  typedef struct packed {
    bit         rst_n;
    bit         smp_valid;
    bit [191:0] smp_hi;
    bit [191:0] smp_lo;
    bit [11:0]  vec_expect;
    bit         cmp_valid;
    bit [5:0]   chan_en;
    bit [191:0] ts_data;
  } part_in_t;

  // EXPECTED PAIR
  function automatic bit [1:0] wanted_pair(bit [1:0] code);
    case (code)
      2'd0: return 2'b01;
      2'd1: return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  // COMPARE OF ONE CHANNEL
  // Returns {conflict, glitch, level}; 'carried' says whether positions 32 to 63 are evaluated.
  function automatic bit [2:0] compare(bit [31:0] ts, bit [1:0] code, bit [31:0] hi0, bit [31:0] lo0,
                                       bit carried, bit [31:0] hi1, bit [31:0] lo1);
    bit [63:0] hi;
    bit [63:0] lo;
    bit [1:0]  want;
    bit        covered [64];
    int        open_pos;
    int        close_pos;
    int        strobe [3];
    int        votes_hi;
    int        votes_lo;
    bit        level;
    bit        glitch;
    bit        conflict;

    if (code == 2'd3)
      return 3'b000;

    hi = {hi1, hi0};
    lo = {lo1, lo0};
    want = wanted_pair(code);
    open_pos = int'(ts[4:0]) + 32 * int'(ts[5]);
    close_pos = int'(ts[10:6]) + 32 * int'(ts[11]);
    for (int p = 0; p < 64; p++)
      covered[p] = (p >= open_pos) && (p <= close_pos) && (p < 32 || carried);

    // Window
    level = 1'b0;
    glitch = 1'b0;
    conflict = 1'b0;
    for (int p = 0; p < 64; p++) begin
      if (covered[p]) begin
        if (ts[28] && {hi[p], lo[p]} != want)
          level = 1'b1;
        if (ts[30] && hi[p] && lo[p])
          conflict = 1'b1;
        if (ts[29] && p < 63 && covered[p+1] && {hi[p], lo[p]} != {hi[p+1], lo[p+1]})
          glitch = 1'b1;
      end
    end

    // Strobes
    strobe[0] = int'(ts[16:12]);
    strobe[1] = int'(ts[21:17]);
    strobe[2] = int'(ts[26:22]);
    votes_hi = 0;
    votes_lo = 0;
    for (int s = 0; s < 3; s++) begin
      votes_hi += int'(hi0[strobe[s]]);
      votes_lo += int'(lo0[strobe[s]]);
      if (ts[30] && hi0[strobe[s]] && lo0[strobe[s]])
        conflict = 1'b1;
    end
    if (ts[27] && {votes_hi >= 2, votes_lo >= 2} != want)
      level = 1'b1;

    return {conflict, glitch, level};
  endfunction

  // PORT MODEL
  // predict() gives the outputs of the current cycle from the inputs before it, and
  // push() takes the inputs and the observed res_fail of that cycle.
  class wcu_part_model;

    part_in_t           past [HISTORY];
    longint             now;
    longint             low_from;          // first cycle of the running low stretch, else -1
    longint             hold_from;         // outputs held at 0 after the last reset
    longint             hold_to;
    bit                 settled;           // a reset has acted, so every output is predicted
    bit                 last_settled;
    bit [2:0]           last_fail [CHANNELS];

    // Prediction of the current cycle
    bit                 valid_known;
    bit                 valid;
    bit [CHANNELS-1:0]  fail_known;
    bit [2:0]           fail [CHANNELS];
    bit                 holding;

    // Events seen, for the tests to require
    longint             exact_results;
    longint             failing_results;
    longint             frozen_nonzero;
    longint             cleared_disabled;
    longint             cleared_enabled;
    longint             carried_dropped;
    string              misuse [$];

    function new();
      part_in_t idle;
      idle = '0;
      for (int k = 0; k < HISTORY; k++)
        past[k] = idle;
      now = 0;
      low_from = 0;
      hold_from = -1;
      hold_to = -2;
      settled = 1'b0;
      last_settled = 1'b0;
      for (int j = 0; j < CHANNELS; j++)
        last_fail[j] = 3'b000;
      valid_known = 1'b0;
      valid = 1'b0;
      fail_known = '0;
      holding = 1'b0;
      exact_results = 0;
      failing_results = 0;
      frozen_nonzero = 0;
      cleared_disabled = 0;
      cleared_enabled = 0;
      carried_dropped = 0;
    endfunction

    function part_in_t at(longint cycle);
      return past[int'(cycle & longint'(HISTORY - 1))];
    endfunction

    function void predict();
      part_in_t  vector;
      part_in_t  next;
      bit        enabled;

      holding = (low_from >= 0 && now >= low_from + RESET_LEAD) || (now >= hold_from && now <= hold_to);
      if (holding)
        settled = 1'b1;

      valid_known = settled;
      fail_known = '0;
      valid = 1'b0;
      for (int j = 0; j < CHANNELS; j++)
        fail[j] = 3'b000;
      if (!settled)
        return;

      // Reset
      if (holding) begin
        fail_known = '1;
        for (int j = 0; j < CHANNELS; j++) begin
          if (last_fail[j] != 3'b000) begin
            if (at(now - 1).chan_en[j])
              cleared_enabled++;
            else
              cleared_disabled++;
          end
        end
        return;
      end

      vector = at(now - LATENCY);
      next = at(now - LATENCY + 1);
      valid = vector.cmp_valid;

      for (int j = 0; j < CHANNELS; j++) begin
        if (!at(now - 1).chan_en[j]) begin
          // Disabled: the value of the cycle before
          fail_known[j] = last_settled;
          fail[j] = last_fail[j];
          if (last_fail[j] != 3'b000)
            frozen_nonzero++;
        end else if (!valid) begin
          fail_known[j] = 1'b1;
        end else begin
          enabled = 1'b1;
          for (int k = 1; k <= LATENCY; k++)
            enabled &= at(now - k).chan_en[j];
          if (enabled) begin
            fail_known[j] = 1'b1;
            fail[j] = compare(vector.ts_data[32*j +: 32], vector.vec_expect[2*j +: 2],
                              vector.smp_hi[32*j +: 32], vector.smp_lo[32*j +: 32],
                              next.smp_valid, next.smp_hi[32*j +: 32], next.smp_lo[32*j +: 32]);
            exact_results++;
            if (fail[j] != 3'b000)
              failing_results++;
            if (!next.smp_valid && compare(vector.ts_data[32*j +: 32], vector.vec_expect[2*j +: 2],
                                           vector.smp_hi[32*j +: 32], vector.smp_lo[32*j +: 32],
                                           1'b1, next.smp_hi[32*j +: 32], next.smp_lo[32*j +: 32]) != fail[j])
              carried_dropped++;
          end
        end
      end
    endfunction

    function void push(part_in_t in, bit [17:0] observed);
      // Reset stretches
      if (!in.rst_n) begin
        if (low_from < 0)
          low_from = now;
      end else if (low_from >= 0) begin
        if (now - low_from < 2 && settled)
          misuse.push_back($sformatf("rst_n low for %0d cycle at cycle %0d", now - low_from, low_from));
        hold_from = low_from + RESET_LEAD;
        hold_to = now - 1 + RESET_TAIL;
        low_from = -1;
      end

      for (int j = 0; j < CHANNELS; j++)
        last_fail[j] = observed[3*j +: 3];
      last_settled = settled;
      past[int'(now & longint'(HISTORY - 1))] = in;
      now++;
    endfunction

  endclass

endpackage
