`timescale 1ns/1ps

import wcu_part_model_pkg::*;

// Levels of a sample pair as {hi, lo}
localparam bit [1:0] PAIR_LOW = 2'b01;
localparam bit [1:0] PAIR_HIGH = 2'b10;
localparam bit [1:0] PAIR_MID = 2'b00;
localparam bit [1:0] PAIR_BOTH = 2'b11;

// Check fields of a timeset word
localparam bit [3:0] CHECK_STROBE = 4'b0001;
localparam bit [3:0] CHECK_WINDOW = 4'b0010;
localparam bit [3:0] CHECK_GLITCH = 4'b0100;
localparam bit [3:0] CHECK_CONFLICT = 4'b1000;
localparam bit [3:0] CHECK_ALL = 4'b1111;

// RANDOM NUMBERS
// Own generator, so the stimulus is the same in every simulator and for every start state.
class part_random;

  bit [63:0] state;

  function new(int seed);
    state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (state == 64'd0)
      state = 64'd1;
  endfunction

  function bit [31:0] word();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function int below(int limit);
    return int'(word() % limit);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

endclass

module wcu_part_tb;

  // DESIGN
  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic [191:0] smp_hi;
  logic [191:0] smp_lo;
  logic [11:0]  vec_expect;
  logic         cmp_valid;
  logic [5:0]   chan_en;
  logic [191:0] ts_data;
  wire  [17:0]  res_fail;
  wire          res_valid;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  wcu_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_hi    (smp_hi),
    .smp_lo    (smp_lo),
    .vec_expect(vec_expect),
    .cmp_valid (cmp_valid),
    .chan_en   (chan_en),
    .ts_data   (ts_data),
    .res_fail  (res_fail),
    .res_valid (res_valid),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 9.09;
    if ($value$plusargs("period_ns=%f", period_ns))
      if (period_ns <= 0.0)
        period_ns = 9.09;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // BENCH STATE
  localparam int CYCLE_LIMIT = 12000;
  localparam int MISMATCH_LIMIT = 20;

  wcu_part_model model;
  part_random    gen;
  part_in_t      drive;
  longint        cycle;
  int            mismatches;
  int            bench_errors;
  string         test_name;
  int            seed;
  longint        results_seen;
  longint        first_result;

  function void bench_error(string text);
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    bench_errors++;
  endfunction

  function void mismatch(string text);
    $display("MISMATCH cycle %0d: %s", cycle, text);
    mismatches++;
  endfunction

  // ONE CYCLE
  // Inputs change and outputs are read a quarter period after the rising edge, away from
  // both clock edges, so the clock gates' latches see chan_en settled.
  task automatic step();
    bit [17:0] observed;

    @(posedge clk);
    #(period_ns / 4.0);

    observed = res_fail;
    model.predict();
    if (model.settled && res_valid === 1'b1) begin
      if (results_seen == 0)
        first_result = cycle;
      results_seen++;
    end
    if ($isunknown({res_valid, res_fail}) && model.settled)
      mismatch($sformatf("unknown outputs res_valid %b res_fail %b", res_valid, res_fail));
    if (model.valid_known && res_valid !== model.valid)
      mismatch($sformatf("res_valid %b, expected %b", res_valid, model.valid));
    for (int j = 0; j < CHANNELS; j++)
      if (model.fail_known[j] && res_fail[3*j +: 3] !== model.fail[j])
        mismatch($sformatf("channel %0d res_fail %b, expected %b%s", j, res_fail[3*j +: 3], model.fail[j],
                           model.holding ? " (reset)" : ""));
    if (mismatches >= MISMATCH_LIMIT) begin
      $display("BENCH FAIL test=%s: %0d mismatches, stopped", test_name, mismatches);
      $fatal(1, "bench failed");
    end

    rst_n = drive.rst_n;
    smp_valid = drive.smp_valid;
    smp_hi = drive.smp_hi;
    smp_lo = drive.smp_lo;
    vec_expect = drive.vec_expect;
    cmp_valid = drive.cmp_valid;
    chan_en = drive.chan_en;
    ts_data = drive.ts_data;
    model.push(drive, observed);
    cycle++;
  endtask

  task automatic run_cycles(int count);
    for (int k = 0; k < count; k++)
      step();
  endtask

  // STIMULUS HELPERS
  // A timeset word from window positions 0 to 63, checks and strobe phases.
  function automatic bit [31:0] timeset(int open, int close, bit [3:0] checks,
                                        int strobe_a = 8, int strobe_b = 9, int strobe_c = 10);
    bit [31:0] word;
    word = '0;
    word[5:0] = 6'(open);
    word[11:6] = {close >= 32, 5'(close % 32)};
    word[16:12] = 5'(strobe_a);
    word[21:17] = 5'(strobe_b);
    word[26:22] = 5'(strobe_c);
    word[30:27] = checks;
    word[31] = gen.chance(50);
    return word;
  endfunction

  function automatic bit [1:0] code_pair(bit [1:0] code);
    case (code)
      2'd0: return PAIR_LOW;
      2'd1: return PAIR_HIGH;
      2'd2: return PAIR_MID;
      default: return gen.chance(50) ? PAIR_HIGH : PAIR_LOW;
    endcase
  endfunction

  function automatic bit [1:0] random_pair();
    case (gen.below(4))
      0: return PAIR_LOW;
      1: return PAIR_HIGH;
      2: return PAIR_MID;
      default: return PAIR_BOTH;
    endcase
  endfunction

  function automatic void set_pair(int channel, int phase, bit [1:0] pair);
    drive.smp_hi[32*channel + phase] = pair[1];
    drive.smp_lo[32*channel + phase] = pair[0];
  endfunction

  function automatic void fill_channel(int channel, bit [1:0] pair);
    drive.smp_hi[32*channel +: 32] = {32{pair[1]}};
    drive.smp_lo[32*channel +: 32] = {32{pair[0]}};
  endfunction

  // A channel that mostly holds its expected pair, with a few other pairs
  function automatic void near_clean(int channel, bit [1:0] code, int faults);
    fill_channel(channel, code_pair(code));
    for (int f = 0; f < faults; f++)
      set_pair(channel, gen.below(32), random_pair());
  endfunction

  function automatic void quiet();
    drive.smp_valid = 1'b0;
    drive.cmp_valid = 1'b0;
  endfunction

  function automatic bit [31:0] random_timeset();
    int open;
    int close;
    bit [31:0] word;
    case (gen.below(6))
      0: open = 0;
      1: open = 31;
      2: open = 32 + gen.below(32);
      default: open = gen.below(32);
    endcase
    case (gen.below(6))
      0: close = 31;
      1: close = 63;
      2: close = gen.below(64);
      default: close = open + gen.below(40);
    endcase
    if (close > 63)
      close = 63;
    word = timeset(open, close, 4'(gen.below(16)), gen.below(32), gen.below(32), gen.below(32));
    if (gen.chance(30))
      word[16:12] = word[21:17];
    return word;
  endfunction

  // Random traffic with timesets from a pool and mostly clean samples
  bit [31:0] pool [CHANNELS][8];

  function automatic void fill_pool();
    for (int j = 0; j < CHANNELS; j++)
      for (int i = 0; i < 8; i++)
        pool[j][i] = random_timeset();
  endfunction

  function automatic void random_vector(int vec_percent, int smp_percent);
    bit [1:0] code;
    drive.cmp_valid = gen.chance(vec_percent);
    drive.smp_valid = drive.cmp_valid || gen.chance(smp_percent);
    for (int j = 0; j < CHANNELS; j++) begin
      code = 2'(gen.below(4));
      drive.vec_expect[2*j +: 2] = code;
      drive.ts_data[32*j +: 32] = pool[j][gen.below(8)];
      if (gen.chance(15)) begin
        drive.smp_hi[32*j +: 32] = gen.word();
        drive.smp_lo[32*j +: 32] = gen.word();
      end else begin
        near_clean(j, code, gen.below(3));
      end
    end
  endfunction

  // Vectors that fail in every channel, each with its own nonzero set of classes
  function automatic void failing_vector();
    bit [2:0] classes;
    drive.cmp_valid = 1'b1;
    drive.smp_valid = 1'b1;
    for (int j = 0; j < CHANNELS; j++) begin
      classes = 3'(1 + gen.below(7));
      drive.vec_expect[2*j +: 2] = 2'd0;
      drive.ts_data[32*j +: 32] = timeset(0, 31, {classes[2], classes[1], classes[0], 1'b0});
      fill_channel(j, PAIR_LOW);
      set_pair(j, 20, PAIR_BOTH);
    end
  endfunction

  function automatic void reset_inputs();
    drive = '0;
    drive.rst_n = 1'b1;
    drive.chan_en = '1;
  endfunction

  // RESET
  task automatic reset_partition(int cycles, bit traffic);
    drive.rst_n = 1'b0;
    for (int k = 0; k < cycles; k++) begin
      if (traffic)
        random_vector(80, 50);
      step();
    end
    drive.rst_n = 1'b1;
  endtask

  // TEST: RESET
  // A failing result is frozen in the disabled channels, reset acts with them still
  // disabled, and their res_fail bits must be 0 from the third cycle of reset on.
  task automatic test_reset();
    bit [5:0] masks [10];
    bit [5:0] disabled;
    longint   cleared;

    masks = '{6'b111111, 6'b010101, 6'b101010, 6'b000001, 6'b000010, 6'b000100,
              6'b001000, 6'b010000, 6'b100000, 6'b000000};
    fill_pool();
    foreach (masks[i]) begin
      disabled = masks[i];
      failing_vector();
      step();
      for (int k = 0; k < LATENCY - 1; k++) begin
        random_vector(60, 50);
        step();
      end

      // The result stands now, so the disabled channels hold it while traffic goes on
      drive.chan_en = ~disabled;
      for (int k = 0; k < 6; k++) begin
        random_vector(80, 60);
        step();
      end

      cleared = model.cleared_disabled;
      reset_partition(2 + (i % 3) * 2, i % 2 == 0);
      for (int k = 0; k < 10; k++) begin
        random_vector(80, 60);
        step();
      end
      if (disabled != 6'b000000 && model.cleared_disabled == cleared)
        bench_error($sformatf("reset with channels %b disabled cleared no frozen fail", disabled));

      drive.chan_en = '1;
      for (int k = 0; k < 8; k++) begin
        random_vector(80, 60);
        step();
      end
    end

    // Minimum reset under a full stream, and enables toggled while it acts
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 12; k++) begin
        random_vector(100, 100);
        step();
      end
      drive.rst_n = 1'b0;
      for (int k = 0; k < 2 + i; k++) begin
        random_vector(100, 100);
        drive.chan_en = 6'(gen.word());
        step();
      end
      drive.rst_n = 1'b1;
      drive.chan_en = '1;
      for (int k = 0; k < 10; k++) begin
        random_vector(100, 100);
        step();
      end
    end

    if (model.frozen_nonzero == 0)
      bench_error("no nonzero res_fail was held by a disabled channel");
  endtask

  // TEST: WINDOWS
  // Every window position in turn carries the only wrong pair, against windows of all
  // four kinds, each channel with its own checks.
  task automatic sweep_positions(int open, int close, bit [1:0] base_code);
    bit [3:0] checks [CHANNELS];
    bit [1:0] codes [CHANNELS];
    bit [1:0] fault;

    checks = '{CHECK_WINDOW, CHECK_CONFLICT, CHECK_GLITCH, CHECK_ALL, CHECK_WINDOW | CHECK_GLITCH, CHECK_ALL};
    codes = '{base_code, base_code, base_code, base_code, 2'd2, 2'd3};
    for (int p = 0; p < 64; p++) begin
      fault = (p % 3 == 0) ? PAIR_BOTH : ((base_code == 2'd1) ? PAIR_LOW : PAIR_HIGH);

      // Vector with the fault in its own cycle
      drive.cmp_valid = 1'b1;
      drive.smp_valid = 1'b1;
      for (int j = 0; j < CHANNELS; j++) begin
        drive.vec_expect[2*j +: 2] = codes[j];
        drive.ts_data[32*j +: 32] = timeset(open, close, checks[j], 0, 0, 0);
        fill_channel(j, code_pair(codes[j] == 2'd3 ? base_code : codes[j]));
        if (p < 32)
          set_pair(j, p, (j == 4) ? PAIR_HIGH : fault);
      end
      step();

      // The cycle after, for the carried part, which is dropped now and then
      drive.cmp_valid = 1'b0;
      drive.smp_valid = (p % 7 != 5);
      for (int j = 0; j < CHANNELS; j++) begin
        fill_channel(j, code_pair(codes[j] == 2'd3 ? base_code : codes[j]));
        if (p >= 32)
          set_pair(j, p - 32, (j == 4) ? PAIR_HIGH : fault);
      end
      step();
    end
  endtask

  // The pair changes once, at position q, under a glitch check
  task automatic sweep_edges(int open, int close);
    for (int q = 1; q < 64; q++) begin
      drive.cmp_valid = 1'b1;
      drive.smp_valid = 1'b1;
      for (int j = 0; j < CHANNELS; j++) begin
        drive.vec_expect[2*j +: 2] = 2'(j % 3);
        drive.ts_data[32*j +: 32] = timeset(open, close, CHECK_GLITCH | (j >= 3 ? CHECK_WINDOW : 4'b0000));
        fill_channel(j, code_pair(2'(j % 3)));
        for (int p = q; p < 32; p++)
          set_pair(j, p, (j % 3 == 0) ? PAIR_HIGH : PAIR_LOW);
      end
      step();
      drive.cmp_valid = 1'b0;
      drive.smp_valid = 1'b1;
      for (int j = 0; j < CHANNELS; j++) begin
        fill_channel(j, (q < 32) ? ((j % 3 == 0) ? PAIR_HIGH : PAIR_LOW) : code_pair(2'(j % 3)));
        for (int p = (q > 32) ? q - 32 : 0; p < 32 && q >= 32; p++)
          set_pair(j, p, (j % 3 == 0) ? PAIR_HIGH : PAIR_LOW);
      end
      step();
    end
  endtask

  // Strobe votes: two or three strobes at one phase, and pairs that split the votes
  task automatic strobe_votes(int count);
    int strobe [3];
    bit [1:0] code;
    for (int n = 0; n < count; n++) begin
      drive.cmp_valid = 1'b1;
      drive.smp_valid = 1'b1;
      for (int j = 0; j < CHANNELS; j++) begin
        for (int s = 0; s < 3; s++)
          strobe[s] = gen.below(32);
        if (gen.chance(20))
          strobe[1] = strobe[0];
        code = 2'(gen.below(3));
        drive.vec_expect[2*j +: 2] = code;
        drive.ts_data[32*j +: 32] = timeset(gen.below(32), gen.below(32), CHECK_STROBE | (gen.chance(50) ? CHECK_CONFLICT : 4'b0000),
                                            strobe[0], strobe[1], strobe[2]);
        fill_channel(j, code_pair(code));
        for (int s = 0; s < 3; s++)
          if (gen.chance(40))
            set_pair(j, strobe[s], random_pair());
      end
      step();
    end
  endtask

  task automatic test_windows();
    int opens [16];
    int closes [16];

    // Own, carried, both, empty and single-phase windows
    opens = '{0, 0, 3, 7, 5, 31, 31, 32, 40, 63, 20, 40, 50, 10, 0, 33};
    closes = '{31, 63, 62, 63, 5, 32, 31, 32, 63, 63, 10, 20, 40, 45, 0, 40};
    for (int w = 0; w < 16; w++)
      sweep_positions(opens[w], closes[w], 2'(w % 3));
    sweep_edges(20, 45);
    sweep_edges(0, 31);
    sweep_edges(32, 63);
    strobe_votes(300);

    // Back-to-back vectors whose carried parts overlap the next own windows
    fill_pool();
    for (int n = 0; n < 400; n++) begin
      random_vector(100, 100);
      drive.smp_valid = drive.smp_valid && gen.chance(90);
      step();
    end

    if (model.carried_dropped == 0)
      bench_error("no carried part was dropped by smp_valid");
    if (model.failing_results == 0)
      bench_error("no result failed");
  endtask

  // TEST: ENABLES
  // Each channel is switched off and on at its own times, from one cycle to a dozen.
  task automatic test_enables();
    int off_left [CHANNELS];
    int on_left [CHANNELS];

    fill_pool();
    for (int j = 0; j < CHANNELS; j++) begin
      off_left[j] = 0;
      on_left[j] = 4 + gen.below(12);
    end
    for (int n = 0; n < 1500; n++) begin
      if (gen.chance(20))
        failing_vector();
      else
        random_vector(85, 60);
      for (int j = 0; j < CHANNELS; j++) begin
        if (off_left[j] > 0) begin
          off_left[j]--;
          if (off_left[j] == 0)
            on_left[j] = 1 + gen.below(12);
        end else if (on_left[j] > 0) begin
          on_left[j]--;
          if (on_left[j] == 0)
            off_left[j] = gen.chance(30) ? 1 : 1 + gen.below(12);
        end
        drive.chan_en[j] = (off_left[j] == 0);
      end
      // All off for a stretch now and then
      if (n % 300 >= 280)
        drive.chan_en = '0;
      step();
    end
    drive.chan_en = '1;
    for (int k = 0; k < 8; k++) begin
      random_vector(85, 60);
      step();
    end

    if (model.frozen_nonzero == 0)
      bench_error("no nonzero res_fail was held by a disabled channel");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    int channel;
    fill_pool();
    for (int n = 0; n < 3000; n++) begin
      if (n % 500 == 499)
        fill_pool();
      random_vector(75, 50);
      if (gen.chance(2)) begin
        channel = gen.below(CHANNELS);
        drive.chan_en[channel] = !drive.chan_en[channel];
      end
      if (gen.chance(1))
        drive.chan_en = '1;
      step();
      if (n % 700 == 350)
        reset_partition(2 + gen.below(4), 1'b1);
    end
    drive.chan_en = '1;
    run_cycles(8);
  endtask

  // TEST: WORKLOAD
  // Every channel enabled and a compare in every cycle, with random samples, codes and
  // timesets, for the power figure.
  localparam int WORKLOAD_CYCLES = 4000;

  task automatic test_workload();
    longint first_vector;
    longint results_before;

    drive.chan_en = '1;
    first_vector = cycle;
    results_before = results_seen;
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    for (int n = 0; n < WORKLOAD_CYCLES; n++) begin
      drive.cmp_valid = 1'b1;
      drive.smp_valid = 1'b1;
      for (int j = 0; j < CHANNELS; j++) begin
        drive.smp_hi[32*j +: 32] = gen.word();
        drive.smp_lo[32*j +: 32] = gen.word();
        drive.vec_expect[2*j +: 2] = 2'(gen.below(4));
        drive.ts_data[32*j +: 32] = gen.word();
      end
      step();
    end
    quiet();
    run_cycles(LATENCY);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    run_cycles(4);

    if (results_seen - results_before != WORKLOAD_CYCLES)
      bench_error($sformatf("workload: %0d results for %0d vectors", results_seen - results_before, WORKLOAD_CYCLES));
    $display("FIGURE compares_per_cycle %0.3f", real'((results_seen - results_before) * CHANNELS) / real'(WORKLOAD_CYCLES));
    $display("FIGURE latency_cycles %0d", first_result - first_vector);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_hi = '0;
    smp_lo = '0;
    vec_expect = '0;
    cmp_valid = 1'b0;
    chan_en = '1;
    ts_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    mismatches = 0;
    bench_errors = 0;
    results_seen = 0;
    first_result = -1;

    test_name = "windows";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    gen = new(seed);
    model = new();
    reset_inputs();

    // Power-up reset, long enough for a random start state
    drive.rst_n = 1'b0;
    run_cycles(6);
    drive.rst_n = 1'b1;
    run_cycles(2);

    case (test_name)
      "reset": test_reset();
      "windows": test_windows();
      "enables": test_enables();
      "random": test_random();
      "workload": test_workload();
      default: bench_error($sformatf("no test named %s", test_name));
    endcase
    quiet();
    drive.chan_en = '1;
    run_cycles(8);

    // VERDICT
    foreach (model.misuse[i])
      bench_error($sformatf("model: %s", model.misuse[i]));
    if (model.exact_results == 0)
      bench_error("no result was predicted");
    $display("FIGURE cycles %0d", cycle);
    $display("test=%s seed=%0d: %0d cycles, %0d channel results checked (%0d failing), %0d frozen, %0d cleared while disabled, %0d mismatches, %0d bench errors",
             test_name, seed, cycle, model.exact_results, model.failing_results, model.frozen_nonzero,
             model.cleared_disabled, mismatches, bench_errors);
    if (mismatches > 0 || bench_errors > 0) begin
      $display("BENCH FAIL test=%s: %0d mismatches, %0d bench errors", test_name, mismatches, bench_errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * real'(CYCLE_LIMIT));
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $fatal(1, "watchdog");
  end

endmodule
