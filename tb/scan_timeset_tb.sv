`timescale 1ns/1ps

module scan_timeset_tb;

  localparam real PERIOD_NS = 9.09;
  localparam int CHANNELS = 24;
  localparam int RAMS = 12;
  localparam int CHAINS = 24;
  localparam int INDICES = 128;
  localparam int SHIFT_MARGIN = 256;    // shifts beyond the longest chain
  localparam int LOADS = 4;
  localparam int CAPTURES = 4;          // capture cycles between two loads
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 12;     // beyond the 5-cycle response latency
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int SHOWN = 8;             // mismatches printed
  localparam bit [3:0] OP_WRITE_TIMESET = 4'd1;
  localparam bit [3:0] OP_READ_TIMESET = 4'd2;

  logic          clk;
  logic          rst_n;
  logic          smp_valid;
  logic [767:0]  smp_hi;
  logic [767:0]  smp_lo;
  logic          vec_valid;
  logic [47:0]   vec_expect;
  logic [6:0]    vec_tsidx;
  logic          cfg_valid;
  logic [31:0]   cfg_data;
  logic          scan_en;
  logic          scan_mode;
  logic [23:0]   scan_in;
  wire           res_valid;
  wire  [71:0]   res_fail;
  wire           rsp_valid;
  wire           rsp_error;
  wire  [31:0]   rsp_data;
  wire  [23:0]   scan_out;

  wcu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_hi     (smp_hi),
    .smp_lo     (smp_lo),
    .vec_valid  (vec_valid),
    .vec_expect (vec_expect),
    .vec_tsidx  (vec_tsidx),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .res_valid  (res_valid),
    .res_fail   (res_fail),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK AND WATCHDOG
  int cycle;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(TIMEOUT_CYCLES * PERIOD_NS);
    $display("SCAN TIMESET FAIL: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  // RANDOM NUMBERS
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // INPUTS
  // Inputs change on the falling edge and are sampled by the next rising edge.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  task automatic quiet_inputs();
    smp_valid = 1'b0;
    smp_hi = '0;
    smp_lo = '0;
    vec_valid = 1'b0;
    vec_expect = '0;
    vec_tsidx = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
  endtask

  task automatic random_inputs();
    for (int w = 0; w < 24; w++) begin
      smp_hi[32 * w +: 32] = random32();
      smp_lo[32 * w +: 32] = random32();
    end
    smp_valid = random32() % 2;
    vec_valid = random32() % 2;
    vec_expect = {random32(), random32()};
    vec_tsidx = random32();
    cfg_valid = 1'b0;
    cfg_data = random32();
  endtask

  task automatic reset_unit();
    next_cycle();
    quiet_inputs();
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      next_cycle();
    rst_n = 1'b1;
  endtask

  // RESPONSES
  bit         listen;
  logic [33:0] responses [$];

  always @(negedge clk)
    if (listen && rsp_valid !== 1'b0)
      responses.push_back({rsp_valid, rsp_error, rsp_data});

  // TIMESETS
  // Every word of every SRAM is loaded, so that a write anywhere in the store is seen.
  int         word_channel [$];
  int         word_index [$];
  bit [31:0]  word_value [$];
  int         failures;

  function automatic bit [31:0] header(bit [3:0] opcode, int channel, int index);
    return {opcode, 7'd0, 5'(channel), 9'd0, 7'(index)};
  endfunction

  function automatic string word_name(int number);
    int channel = word_channel[number];
    return $sformatf("u_ram%0d word %0d (channel %0d index %0d)", channel / 2,
                     128 * (channel % 2) + word_index[number], channel, word_index[number]);
  endfunction

  task automatic send(bit [31:0] word);
    next_cycle();
    cfg_valid = 1'b1;
    cfg_data = word;
  endtask

  task automatic drain();
    next_cycle();
    cfg_valid = 1'b0;
    repeat (DRAIN_CYCLES)
      next_cycle();
  endtask

  // Reads every word back and compares it with the loaded value.
  task automatic read_back(string phase, output int bad);
    int changed [RAMS];
    int shown = 0;
    logic [33:0] response;

    bad = 0;
    responses.delete();
    listen = 1'b1;
    foreach (word_value[number])
      send(header(OP_READ_TIMESET, word_channel[number], word_index[number]));
    drain();
    listen = 1'b0;

    foreach (changed[ram])
      changed[ram] = 0;
    foreach (word_value[number]) begin
      if (responses.size() == 0) begin
        $display("FAIL %s: %0d of %0d read responses missing", phase, word_value.size() - number,
                 word_value.size());
        bad += word_value.size() - number;
        break;
      end
      response = responses.pop_front();
      if (response !== {2'b10, word_value[number]}) begin
        bad++;
        changed[word_channel[number] / 2]++;
        if (shown++ < SHOWN)
          $display("FAIL %s: %s wrote %h, read %h (valid %b, error %b)", phase, word_name(number),
                   word_value[number], response[31:0], response[33], response[32]);
      end
    end
    if (responses.size() > 0) begin
      bad++;
      $display("FAIL %s: %0d responses beyond the packets", phase, responses.size());
    end

    if (bad > 0) begin
      for (int ram = 0; ram < RAMS; ram++)
        if (changed[ram] > 0)
          $display("FAIL %s: u_ram%0d, %0d of %0d words differ", phase, ram, changed[ram], 2 * INDICES);
    end else begin
      $display("read %s: %0d words match", phase, word_value.size());
    end
  endtask

  // SCAN
  // The functional inputs take random values in every scan cycle, as a pattern may set
  // them. Each capture cycle also carries one word of a stream of WRITE_TIMESET packets
  // aimed at loaded words, because in the RTL, whose registers do not shift, only such
  // packets can reach the SRAM selects.
  int   exit_reset;
  int   longest_chain;
  bit   rtl;
  int   hostile;
  bit   hostile_second;
  bit   chain_zero [CHAINS];
  bit   chain_one [CHAINS];
  int   chain_unknown [CHAINS];

  task automatic shift_load();
    for (int t = 0; t < longest_chain + SHIFT_MARGIN; t++) begin
      next_cycle();
      if (t >= longest_chain)
        for (int k = 0; k < CHAINS; k++) begin
          if (scan_out[k] === 1'b0) chain_zero[k] = 1'b1;
          else if (scan_out[k] === 1'b1) chain_one[k] = 1'b1;
          else chain_unknown[k]++;
        end
      random_inputs();
      scan_en = 1'b1;
      scan_in = random32();
    end
  endtask

  task automatic capture();
    for (int t = 0; t < CAPTURES; t++) begin
      next_cycle();
      random_inputs();
      scan_en = 1'b0;
      cfg_valid = 1'b1;
      if (hostile_second) begin
        cfg_data = ~word_value[hostile];
      end else begin
        hostile = random32() % word_value.size();
        cfg_data = header(OP_WRITE_TIMESET, word_channel[hostile], word_index[hostile]);
      end
      hostile_second = !hostile_second;
    end
  endtask

  // STEPS
  int seed;
  int start_cycle;
  int changed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h6a09_e667_f3bc_c908 ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    // A metal fix that puts spare flops into the chains makes them longer.
    if (!$value$plusargs("longest_chain=%d", longest_chain))
      longest_chain = 759;
    if (!$value$plusargs("exit_reset=%d", exit_reset))
      exit_reset = 2;
    rtl = $test$plusargs("rtl");
    cycle = 0;
    failures = 0;
    hostile_second = 1'b0;
    listen = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    quiet_inputs();
    rst_n = 1'b0;

    // Load
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < INDICES; index++) begin
        word_channel.push_back(channel);
        word_index.push_back(index);
        word_value.push_back(random32());
      end

    reset_unit();
    listen = 1'b1;
    foreach (word_value[number]) begin
      send(header(OP_WRITE_TIMESET, word_channel[number], word_index[number]));
      send(word_value[number]);
    end
    drain();
    listen = 1'b0;
    foreach (word_value[number])
      if (responses.size() == 0 || responses.pop_front() !== 34'h2_0000_0000) begin
        failures++;
        $display("FAIL load: no clean response to the write of %s", word_name(number));
        break;
      end
    read_back("before scan", changed);
    failures += changed;

    // Shift and capture
    start_cycle = cycle;
    for (int k = 0; k < CHAINS; k++) begin
      chain_zero[k] = 1'b0;
      chain_one[k] = 1'b0;
      chain_unknown[k] = 0;
    end
    next_cycle();
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int load = 0; load < LOADS; load++) begin
      shift_load();
      if (load < LOADS - 1)
        capture();
    end

    // Reset is applied in capture cycles while scan_mode is still 1. The select and
    // write-enable registers keep shifted values until the second edge with rst_n low, and
    // the SRAMs would take those on the first edge after scan_mode falls. +exit_reset=0
    // leaves scan mode first and resets after.
    next_cycle();
    quiet_inputs();
    scan_en = 1'b0;
    if (exit_reset > 0) begin
      rst_n = 1'b0;
      repeat (exit_reset)
        next_cycle();
    end
    scan_mode = 1'b0;
    $display("scan: %0d loads of %0d shifts, %0d capture cycles, %0d cycles in scan mode", LOADS, longest_chain + SHIFT_MARGIN,
             (LOADS - 1) * CAPTURES, cycle - start_cycle);

    // The RTL has no chains yet (+rtl).
    if (!rtl)
      for (int k = 0; k < CHAINS; k++)
        if (chain_unknown[k] > 0 || !chain_zero[k] || !chain_one[k]) begin
          failures++;
          $display("FAIL scan_out[%0d]: %0d unknown, zeros %b, ones %b after the first %0d shifts of a load",
                   k, chain_unknown[k], chain_zero[k], chain_one[k], longest_chain);
        end

    // Read back
    reset_unit();
    read_back("after scan", changed);

    if (changed > 0 || failures > 0) begin
      $display("SCAN TIMESET FAIL: %0d of %0d timesets changed, %0d other failures, exit reset %0d, seed %0d",
               changed, word_value.size(), failures, exit_reset, seed);
      $fatal(1, "scan timeset failed");
    end
    $display("SCAN TIMESET PASS: %0d timesets in %0d SRAMs kept through %0d loads of %0d shifts, exit reset %0d, seed %0d",
             word_value.size(), RAMS, LOADS, longest_chain + SHIFT_MARGIN, exit_reset, seed);
    $finish;
  end

endmodule
