`timescale 1ns/1ps

import wcu_model_pkg::*;

// STIMULUS ITEMS
typedef struct {
  bit        valid;
  bit [31:0] data;
} cfg_item_t;

typedef struct {
  bit         vec_valid;
  bit [47:0]  codes;
  bit [6:0]   index;
  bit         smp_valid;
  bit [767:0] hi;
  bit [767:0] lo;
  int         tag;
} vec_item_t;

// Sample styles
localparam int STYLE_CLEAN = 0;
localparam int STYLE_MIXED = 1;
localparam int STYLE_WAVE = 2;
localparam int STYLE_FAIL_ALL = 3;

// Levels of a sample pair
localparam bit [1:0] PAIR_LOW = 2'b01;
localparam bit [1:0] PAIR_HIGH = 2'b10;
localparam bit [1:0] PAIR_MID = 2'b00;

// STIMULUS
// Kept in a class so that its wide loops are compiled once rather than at every call.
class wcu_stimulus;

  bit [63:0] random_state;
  bit [1:0]  wave_level [24];

  function new(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (random_state == 64'd0)
      random_state = 64'd1;
    for (int c = 0; c < 24; c++)
      wave_level[c] = PAIR_LOW;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so the stimulus is the same in every simulator and for every seed of theirs.
  function bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function int below(int limit);
    return int'(random32() % limit);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  // SAMPLES
  function bit [1:0] code_pair(bit [1:0] code);
    case (code)
      2'd0: return PAIR_LOW;
      2'd1: return PAIR_HIGH;
      2'd2: return PAIR_MID;
      default: return chance(50) ? PAIR_HIGH : PAIR_LOW;
    endcase
  endfunction

  function bit [1:0] other_pair(bit [1:0] pair);
    bit [1:0] result;
    result = pair;
    while (result == pair)
      result = chance(15) ? PAIR_MID : (chance(50) ? PAIR_HIGH : PAIR_LOW);
    return result;
  endfunction

  // One channel's 32 phases as {hi, lo}
  function bit [63:0] channel_samples(bit [1:0] code, int style, int channel);
    bit [31:0] hi;
    bit [31:0] lo;
    bit [1:0]  base;
    bit [1:0]  pair;
    bit [1:0]  alt;
    int        kind;
    int        at;
    int        width;

    base = code_pair(code);
    pair = base;
    hi = {32{pair[1]}};
    lo = {32{pair[0]}};

    case (style)
      STYLE_CLEAN: ;
      STYLE_FAIL_ALL: begin
        // Conflict in the middle of a low level: differs, conflicts and glitches
        hi = 32'h0000_0020;
        lo = 32'hffff_ffff;
      end
      STYLE_WAVE: begin
        pair = wave_level[channel];
        hi = {32{pair[1]}};
        lo = {32{pair[0]}};
        if (chance(35)) begin
          alt = (pair == PAIR_HIGH) ? PAIR_LOW : (pair == PAIR_LOW ? PAIR_HIGH : (chance(50) ? PAIR_HIGH : PAIR_LOW));
          if (chance(8)) alt = PAIR_MID;
          at = 1 + below(30);
          for (int p = at; p < 32; p++) begin
            hi[p] = alt[1];
            lo[p] = alt[0];
          end
          // The edge passes through the band for one phase
          if (alt != PAIR_MID && pair != PAIR_MID) begin
            hi[at] = 1'b0;
            lo[at] = 1'b0;
          end
          wave_level[channel] = alt;
        end
        if (chance(3)) begin
          at = below(32);
          hi[at] = ~hi[at];
          lo[at] = ~lo[at];
        end
        if (chance(1)) begin
          at = below(32);
          hi[at] = 1'b1;
          lo[at] = 1'b1;
        end
      end
      default: begin
        kind = below(100);
        at = below(32);
        width = 1 + below(3);
        alt = other_pair(base);
        if (kind < 40) begin
          // clean
        end else if (kind < 55) begin
          for (int p = at; p < 32; p++) begin
            hi[p] = alt[1];
            lo[p] = alt[0];
          end
          if (at < 31 && chance(50)) begin
            hi[at] = 1'b0;
            lo[at] = 1'b0;
          end
        end else if (kind < 70) begin
          for (int p = at; p < at + width && p < 32; p++) begin
            hi[p] = alt[1];
            lo[p] = alt[0];
          end
        end else if (kind < 80) begin
          for (int p = at; p < at + width && p < 32; p++) begin
            hi[p] = 1'b1;
            lo[p] = 1'b1;
          end
        end else if (kind < 90) begin
          hi = {32{alt[1]}};
          lo = {32{alt[0]}};
        end else begin
          hi = random32();
          lo = random32();
        end
      end
    endcase
    return {hi, lo};
  endfunction

  function vec_item_t make_vector(bit [6:0] index, bit [47:0] codes, int style);
    vec_item_t item;
    bit [63:0] pair;
    item.vec_valid = 1'b1;
    item.codes = codes;
    item.index = index;
    item.smp_valid = 1'b1;
    item.tag = 0;
    for (int c = 0; c < 24; c++) begin
      pair = channel_samples(codes[2*c +: 2], style, c);
      item.hi[32*c +: 32] = pair[63:32];
      item.lo[32*c +: 32] = pair[31:0];
    end
    return item;
  endfunction

  function bit [47:0] random_codes();
    bit [31:0] low_half;
    bit [31:0] high_half;
    low_half = random32();
    high_half = random32();
    return {high_half[15:0], low_half};
  endfunction

  // Two draws in a fixed order, since the order of arguments is free in the language
  function void pair(int first_limit, int second_limit, output int first, output int second);
    first = below(first_limit);
    second = below(second_limit);
  endfunction

  function bit [47:0] all_codes(bit [1:0] code);
    return {24{code}};
  endfunction

  // Realistic expect codes for the wave style: mostly the level the pin ends on
  function bit [47:0] wave_codes();
    bit [47:0] codes;
    for (int c = 0; c < 24; c++) begin
      if (chance(80))
        codes[2*c +: 2] = (wave_level[c] == PAIR_HIGH) ? 2'd1 : (wave_level[c] == PAIR_LOW ? 2'd0 : 2'd2);
      else
        codes[2*c +: 2] = random32();
    end
    return codes;
  endfunction

  // Bits that a packet does not name are filled at random.
  function bit [31:0] fill(bit [31:0] named, bit [31:0] fields);
    return (random32() & ~named) | (fields & named);
  endfunction

  // TIMESETS
  function bit [31:0] timeset(int open, bit open_next, int close, bit close_next,
                                        int strobe_a, int strobe_b, int strobe_c, bit [3:0] modes);
    return {random32() & 32'h8000_0000} | {1'b0, modes, 5'(strobe_c), 5'(strobe_b), 5'(strobe_a),
                                            close_next, 5'(close), open_next, 5'(open)};
  endfunction

  // modes bits: {conflict_chk, glitch_chk, window_cmp, strobe_cmp}
  function bit [31:0] random_timeset();
    bit [31:0] word;
    word = random32();
    case (below(4))
      0: word[11] = 1'b0;
      1: begin word[5] = 1'b0; word[11] = 1'b1; end
      2: begin word[5] = 1'b1; word[11] = 1'b1; end
      default: ;
    endcase
    if (word[30:27] == 4'd0)
      word[28] = 1'b1;
    return word;
  endfunction

endclass

// PORTS OF THE UNIT
interface wcu_ports;
  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic [767:0] smp_hi;
  logic [767:0] smp_lo;
  logic         vec_valid;
  logic [47:0]  vec_expect;
  logic [6:0]   vec_tsidx;
  logic         cfg_valid;
  logic [31:0]  cfg_data;
  logic         res_valid;
  logic [71:0]  res_fail;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_data;
endinterface

// BENCH
class wcu_bench;

  localparam int WORKLOAD_VECTORS = 3000;

  virtual wcu_ports ports;
  real          period_ns;
  wcu_model     model;
  wcu_stimulus  gen;
  cfg_item_t    cfg_queue [$];
  vec_item_t    vec_queue [$];
  longint       tag_cycle [int];

  string        test_name;
  int           seed;
  longint       cycle;
  longint       cycle_limit;
  int           mismatches;
  int           bench_errors;
  bit           drive_rst_n;
  bit           cfg_noise;
  int           idle_style;
  int           auto_count;
  int           auto_style;
  int           auto_vec_percent;
  int           auto_smp_percent;
  bit [6:0]     auto_indices [$];
  cover_e       required [$];

  // Workload record
  bit           recording;
  bit [72:0]    observed [longint];
  longint       first_vector_cycle;
  longint       last_vector_cycle;

  // REPORTING
  function void bench_error(string text);
    bench_errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function string fail_channels(bit [71:0] want, bit [71:0] seen);
    string text;
    text = "";
    for (int c = 0; c < 24; c++)
      if (want[3*c +: 3] !== seen[3*c +: 3])
        text = {text, $sformatf(" ch%0d %03b/%03b", c, want[3*c +: 3], seen[3*c +: 3])};
    return text;
  endfunction

  function void mismatch(string port, string text);
    mismatches++;
    if (mismatches <= 40)
      $display("MISMATCH test=%s cycle %0d port %s: %s", test_name, cycle, port, text);
  endfunction

  function void judge(port_out_t seen, port_out_t want, check_e how, bit data_known);
    bit res_exact;
    bit res_zero;
    bit rsp_exact;
    bit rsp_zero;

    if (how == CHECK_NONE)
      return;

    res_exact = (seen.res_valid === want.res_valid) && (seen.res_fail === want.res_fail);
    res_zero = (seen.res_valid === 1'b0) && (seen.res_fail === 72'd0);
    rsp_exact = (seen.rsp_valid === want.rsp_valid) && (seen.rsp_error === want.rsp_error) &&
                (data_known ? (seen.rsp_data === want.rsp_data) : (^seen.rsp_data !== 1'bx));
    rsp_zero = (seen.rsp_valid === 1'b0) && (seen.rsp_error === 1'b0) && (seen.rsp_data === 32'd0);

    if (!(res_exact || (how == CHECK_ZERO_OR_EXACT && res_zero))) begin
      if (seen.res_valid !== want.res_valid)
        mismatch("res_valid", $sformatf("expected %b seen %b", want.res_valid, seen.res_valid));
      if (seen.res_fail !== want.res_fail)
        mismatch("res_fail", $sformatf("expected %h seen %h, expected/seen:%s", want.res_fail, seen.res_fail,
                                        fail_channels(want.res_fail, seen.res_fail)));
    end
    if (!(rsp_exact || (how == CHECK_ZERO_OR_EXACT && rsp_zero))) begin
      if (seen.rsp_valid !== want.rsp_valid)
        mismatch("rsp_valid", $sformatf("expected %b seen %b", want.rsp_valid, seen.rsp_valid));
      if (seen.rsp_error !== want.rsp_error)
        mismatch("rsp_error", $sformatf("expected %b seen %b", want.rsp_error, seen.rsp_error));
      if (data_known && seen.rsp_data !== want.rsp_data)
        mismatch("rsp_data", $sformatf("expected %h seen %h", want.rsp_data, seen.rsp_data));
      if (!data_known && ^seen.rsp_data === 1'bx)
        mismatch("rsp_data", $sformatf("unknown bits in %h", seen.rsp_data));
    end
  endfunction

  function vec_item_t idle_vector();
    vec_item_t item;
    bit [6:0]  index;
    if (auto_count > 0) begin
      auto_count--;
      index = auto_indices.size() > 0 ? auto_indices[gen.below(auto_indices.size())] : 7'd0;
      if (auto_style == STYLE_WAVE)
        item = gen.make_vector(index, gen.wave_codes(), STYLE_WAVE);
      else if (auto_style == STYLE_FAIL_ALL)
        item = gen.make_vector(index, gen.all_codes(2'd0), STYLE_FAIL_ALL);
      else
        item = gen.make_vector(index, gen.random_codes(), auto_style);
      item.vec_valid = gen.chance(auto_vec_percent);
      item.smp_valid = gen.chance(auto_smp_percent);
      return item;
    end
    index = 7'(gen.random32());
    item = gen.make_vector(index, gen.random_codes(), idle_style);
    item.vec_valid = 1'b0;
    item.smp_valid = 1'b1;
    return item;
  endfunction

  // ONE CYCLE
  // Outputs are read a quarter period after the edge, then the cycle's inputs are applied.
  task step();
    port_out_t seen;
    port_in_t  applied;
    vec_item_t item;
    cfg_item_t word;

    @(posedge ports.clk);
    #(period_ns / 4.0);
    seen = {ports.res_valid, ports.res_fail, ports.rsp_valid, ports.rsp_error, ports.rsp_data};

    if (vec_queue.size() > 0)
      item = vec_queue.pop_front();
    else
      item = idle_vector();
    if (cfg_queue.size() > 0) begin
      word = cfg_queue.pop_front();
    end else begin
      word.valid = 1'b0;
      word.data = cfg_noise ? gen.random32() : 32'd0;
    end

    ports.rst_n = drive_rst_n;
    ports.smp_valid = item.smp_valid;
    ports.smp_hi = item.hi;
    ports.smp_lo = item.lo;
    ports.vec_valid = item.vec_valid;
    ports.vec_expect = item.codes;
    ports.vec_tsidx = item.index;
    ports.cfg_valid = word.valid;
    ports.cfg_data = word.data;
    applied = {drive_rst_n, item.smp_valid, item.hi, item.lo, item.vec_valid, item.codes, item.index,
               word.valid, word.data};
    if (item.tag != 0)
      tag_cycle[item.tag] = cycle;

    if (model.now != cycle)
      bench_error($sformatf("model at cycle %0d", model.now));
    model.step(applied);
    judge(seen, model.expected(cycle), model.check_mode(cycle), model.expected_data_known(cycle));

    if (recording)
      observed[cycle] = {seen.res_valid, seen.res_fail};

    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL test=%s: watchdog at cycle %0d", test_name, cycle);
      $fatal(1, "watchdog");
    end
  endtask

  task run(int cycles);
    repeat (cycles) step();
  endtask

  task flush();
    while (cfg_queue.size() > 0 || vec_queue.size() > 0 || auto_count > 0)
      step();
  endtask

  task send_all();
    while (cfg_queue.size() > 0)
      step();
  endtask

  task settle();
    flush();
    run(RESULT_CYCLES + 6);
  endtask

  task reset_unit(int cycles);
    drive_rst_n = 1'b0;
    run(cycles);
    drive_rst_n = 1'b1;
  endtask

  function void send(bit [31:0] word);
    cfg_item_t item;
    item.valid = 1'b1;
    item.data = word;
    cfg_queue.push_back(item);
  endfunction

  function void pause(int cycles);
    cfg_item_t item;
    for (int i = 0; i < cycles; i++) begin
      item.valid = 1'b0;
      item.data = cfg_noise ? gen.random32() : 32'd0;
      cfg_queue.push_back(item);
    end
  endfunction

  // A cycle with cfg_valid low and a chosen word on cfg_data
  function void idle_word(bit [31:0] word);
    cfg_item_t item;
    item.valid = 1'b0;
    item.data = word;
    cfg_queue.push_back(item);
  endfunction

  function bit [31:0] channel_word(bit [3:0] opcode, int channel, int index);
    return gen.fill(32'hf01f_007f, {opcode, 7'd0, 5'(channel), 9'd0, 7'(index)});
  endfunction

  function void write_timeset(int channel, int index, bit [31:0] word, int gap = 0);
    send(channel_word(OP_WRITE_TIMESET, channel, index));
    pause(gap);
    send(word);
  endfunction

  function void read_timeset(int channel, int index);
    send(channel_word(OP_READ_TIMESET, channel, index));
  endfunction

  function void write_enable(bit [23:0] mask);
    send(gen.fill(32'hf0ff_ffff, {OP_WRITE_ENABLE, 4'd0, mask}));
  endfunction

  function void read_counter(int channel, int kind);
    send(gen.fill(32'hf01f_0300, {OP_READ_COUNTER, 7'd0, 5'(channel), 6'd0, 2'(kind), 8'd0}));
  endfunction

  function void simple_packet(bit [3:0] opcode);
    send(gen.fill(32'hf000_0000, {opcode, 28'd0}));
  endfunction

  function void clear_counters();
    simple_packet(OP_CLEAR_COUNTERS);
  endfunction

  function void start_run();
    simple_packet(OP_START);
  endfunction

  function void stop_run();
    simple_packet(OP_STOP);
  endfunction

  function void read_status();
    simple_packet(OP_READ_STATUS);
  endfunction

  function void bad_opcode();
    send(gen.fill(32'hf000_0000, {4'(9 + gen.below(7)), 28'd0}));
  endfunction

  task program_index(int index, bit [31:0] words [24]);
    for (int c = 0; c < 24; c++)
      write_timeset(c, index, words[c]);
  endtask

  task program_random(int first, int count);
    bit [31:0] words [24];
    for (int i = first; i < first + count; i++) begin
      for (int c = 0; c < 24; c++)
        words[c] = gen.random_timeset();
      program_index(i, words);
    end
    flush();
  endtask

  // DIRECTED CHECKS OF THE MODEL
  // The model's own result for a tagged vector, held against a value worked out by hand.
  function void expect_model(int tag, int channel, bit [2:0] want, string label);
    longint   vector_cycle;
    bit       found;
    bit [2:0] got;
    if (!tag_cycle.exists(tag)) begin
      bench_error($sformatf("%s: vector %0d never applied", label, tag));
      return;
    end
    vector_cycle = tag_cycle[tag];
    found = 1'b0;
    got = 3'b000;
    for (int i = model.result_vector.size() - 1; i >= 0; i--)
      if (model.result_vector[i] == vector_cycle) begin
        found = 1'b1;
        got = model.result_fail[i][3*channel +: 3];
        break;
      end
    if (!found)
      bench_error($sformatf("%s: vector of cycle %0d was not compared", label, vector_cycle));
    else if (got != want)
      bench_error($sformatf("%s: model gives %03b, worked out %03b", label, got, want));
  endfunction

  function void expect_count(int channel, int kind, int want, string label);
    if (model.count(channel, kind) != 16'(want))
      bench_error($sformatf("%s: model counter %0d/%0d is %0d, worked out %0d", label, channel, kind,
                            model.count(channel, kind), want));
  endfunction

  function void expect_hits(cover_e point, int unsigned earlier, int want, string label);
    if (model.hits[point] - earlier != want)
      bench_error($sformatf("%s: %s reached %0d times, worked out %0d", label, point.name(),
                            model.hits[point] - earlier, want));
  endfunction

  function void push_tagged(vec_item_t item, int tag);
    item.tag = tag;
    vec_queue.push_back(item);
  endfunction

  function void set_channel(ref vec_item_t item, input int channel, input bit [31:0] hi, input bit [31:0] lo);
    item.hi[32*channel +: 32] = hi;
    item.lo[32*channel +: 32] = lo;
  endfunction

  function void need(cover_e point);
    required.push_back(point);
  endfunction

  // READ_STATUS with its data worked out by hand, checked against the model in packet order
  bit [2:0]  status_wanted [$];
  string     status_labels [$];

  function void expect_status(bit rejected, bit idle, bit running, string label);
    read_status();
    status_wanted.push_back({rejected, idle, running});
    status_labels.push_back(label);
  endfunction

  function void check_status_reports();
    if (model.status_report.size() != status_wanted.size())
      bench_error($sformatf("status: model answered %0d reads, %0d were sent", model.status_report.size(),
                            status_wanted.size()));
    foreach (status_wanted[i])
      if (i < model.status_report.size() && model.status_report[i] != status_wanted[i])
        bench_error($sformatf("%s: model reports %03b in cycle %0d, worked out %03b", status_labels[i],
                              model.status_report[i], model.status_cycle[i], status_wanted[i]));
    $display("status: %0d reads checked against worked-out values", status_wanted.size());
  endfunction

  // TEST: WINDOWS
  task test_windows();
    bit [31:0] cases [16];
    bit [31:0] words [24];
    vec_item_t item;
    vec_item_t next;
    bit [6:0]  carry_indices [$];

    cases[0] = gen.timeset(0, 0, 31, 0, 1, 2, 3, 4'b0010);
    cases[1] = gen.timeset(31, 0, 31, 0, 30, 31, 0, 4'b0010);
    cases[2] = gen.timeset(20, 0, 5, 1, 2, 4, 6, 4'b0010);
    cases[3] = gen.timeset(3, 1, 9, 1, 7, 8, 9, 4'b0010);
    cases[4] = gen.timeset(5, 1, 20, 0, 1, 1, 1, 4'b0010);
    cases[5] = gen.timeset(20, 0, 10, 0, 0, 16, 31, 4'b0010);
    cases[6] = gen.timeset(28, 0, 0, 1, 29, 30, 31, 4'b0110);
    cases[7] = gen.timeset(0, 0, 0, 0, 5, 6, 7, 4'b0010);
    cases[8] = gen.timeset(0, 0, 31, 0, 3, 9, 27, 4'b0001);
    cases[9] = gen.timeset(10, 0, 15, 0, 11, 12, 13, 4'b0011);
    cases[10] = gen.timeset(4, 0, 20, 0, 8, 10, 12, 4'b1001);
    cases[11] = gen.timeset(4, 0, 20, 0, 25, 26, 27, 4'b1000);
    cases[12] = gen.timeset(24, 0, 8, 1, 0, 12, 24, 4'b1110);
    cases[13] = gen.timeset(0, 1, 31, 1, 15, 16, 17, 4'b1111);
    cases[14] = gen.timeset(12, 0, 30, 1, 14, 20, 26, 4'b1111);
    cases[15] = gen.timeset(31, 1, 31, 1, 0, 31, 15, 4'b0110);

    // Index i gives channel c the case (i + c) mod 16, so every channel meets every case
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 24; c++)
        words[c] = cases[(i + c) % 16] ^ (gen.random32() & 32'h8000_0000);
      program_index(i, words);
    end
    flush();
    start_run();
    flush();

    // Random traffic over every case
    for (int i = 0; i < 16; i++)
      auto_indices.push_back(7'(i));
    auto_style = STYLE_MIXED;
    auto_vec_percent = 90;
    auto_smp_percent = 90;
    auto_count = 900;
    flush();

    // DR-11: conflict at phase 6 only, inside the window, with the vote clean
    item = gen.make_vector(7'd10, gen.all_codes(2'd0), STYLE_CLEAN);
    set_channel(item, 0, 32'h0000_0040, 32'hffff_ffff);
    push_tagged(item, 1);
    // Conflict check alone: at a window phase, at a strobe phase, and clean
    item = gen.make_vector(7'd11, gen.all_codes(2'd0), STYLE_CLEAN);
    set_channel(item, 0, 32'h0000_0040, 32'hffff_ffff);
    push_tagged(item, 2);
    item = gen.make_vector(7'd11, gen.all_codes(2'd1), STYLE_CLEAN);
    set_channel(item, 0, 32'hffff_ffff, 32'h0400_0000);
    push_tagged(item, 3);
    item = gen.make_vector(7'd11, gen.all_codes(2'd1), STYLE_CLEAN);
    set_channel(item, 0, 32'hffff_ffff, 32'h0000_0008);
    push_tagged(item, 4);
    flush();
    run(2);

    // Glitch across phase 31 to 0: carried part evaluated, then dropped
    item = gen.make_vector(7'd6, gen.all_codes(2'd1), STYLE_CLEAN);
    push_tagged(item, 5);
    next = gen.make_vector(7'd0, gen.all_codes(2'd1), STYLE_CLEAN);
    next.vec_valid = 1'b0;
    set_channel(next, 0, 32'hffff_fffe, 32'h0000_0000);
    vec_queue.push_back(next);
    item = gen.make_vector(7'd6, gen.all_codes(2'd1), STYLE_CLEAN);
    push_tagged(item, 6);
    next.smp_valid = 1'b0;
    vec_queue.push_back(next);
    flush();
    run(2);

    // Strobe vote, hi and lo apart (strobes at 3, 9 and 27, expect high)
    item = gen.make_vector(7'd8, gen.all_codes(2'd1), STYLE_CLEAN);
    set_channel(item, 0, 32'hffff_fdff & 32'hf7ff_ffff, 32'h0000_0000);
    push_tagged(item, 7);
    item = gen.make_vector(7'd8, gen.all_codes(2'd1), STYLE_CLEAN);
    set_channel(item, 0, 32'hf7ff_ffff, 32'h0000_0000);
    push_tagged(item, 8);
    item = gen.make_vector(7'd8, gen.all_codes(2'd1), STYLE_CLEAN);
    set_channel(item, 0, 32'hffff_ffff, 32'h0000_0208);
    push_tagged(item, 9);
    item = gen.make_vector(7'd8, gen.all_codes(2'd1), STYLE_CLEAN);
    set_channel(item, 0, 32'hffff_ffff, 32'h0000_0008);
    push_tagged(item, 10);
    flush();
    run(2);

    // Carry into a cycle with smp_valid low, and the same with it high (case 2 on channel 0)
    item = gen.make_vector(7'd2, gen.all_codes(2'd0), STYLE_CLEAN);
    push_tagged(item, 11);
    next = gen.make_vector(7'd2, gen.all_codes(2'd1), STYLE_CLEAN);
    next.smp_valid = 1'b0;
    next.vec_valid = 1'b1;
    vec_queue.push_back(next);
    item = gen.make_vector(7'd2, gen.all_codes(2'd0), STYLE_CLEAN);
    push_tagged(item, 12);
    next.smp_valid = 1'b1;
    next.vec_valid = 1'b0;
    vec_queue.push_back(next);
    flush();
    run(2);

    // Mid-band and don't care on window case 0
    item = gen.make_vector(7'd0, gen.all_codes(2'd2), STYLE_CLEAN);
    push_tagged(item, 13);
    item = gen.make_vector(7'd0, gen.all_codes(2'd2), STYLE_CLEAN);
    set_channel(item, 0, 32'h8000_0000, 32'h0000_0000);
    push_tagged(item, 14);
    item = gen.make_vector(7'd0, gen.all_codes(2'd3), STYLE_MIXED);
    set_channel(item, 0, 32'h1234_5678, 32'h0f0f_f0f0);
    push_tagged(item, 15);
    flush();
    run(2);

    // Back-to-back carried windows overlapping the next vector's own window
    carry_indices = '{7'd2, 7'd6, 7'd12, 7'd13, 7'd14};
    auto_indices = carry_indices;
    auto_style = STYLE_MIXED;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    auto_count = 500;
    flush();

    // Gaps in vectors and samples after carried windows
    auto_vec_percent = 70;
    auto_smp_percent = 70;
    auto_count = 300;
    flush();
    stop_run();
    settle();

    expect_model(1, 0, 3'b100, "DR-11 conflict at window phase 6");
    expect_model(2, 0, 3'b100, "conflict check alone, window phase");
    expect_model(3, 0, 3'b100, "conflict check alone, strobe phase 26");
    expect_model(4, 0, 3'b000, "conflict check alone, conflict outside window and strobes");
    expect_model(5, 0, 3'b011, "glitch from phase 31 to 0");
    expect_model(6, 0, 3'b000, "glitch across the boundary dropped with smp_valid low");
    expect_model(7, 0, 3'b001, "hi vote 1 of 3");
    expect_model(8, 0, 3'b000, "hi vote 2 of 3");
    expect_model(9, 0, 3'b001, "lo vote 2 of 3");
    expect_model(10, 0, 3'b000, "lo vote 1 of 3");
    expect_model(11, 0, 3'b000, "carry dropped");
    expect_model(12, 0, 3'b001, "carry evaluated");
    expect_model(13, 0, 3'b000, "mid-band clean");
    expect_model(14, 0, 3'b001, "mid-band with a high phase");
    expect_model(15, 0, 3'b000, "don't care");

    need(COV_WIN_00); need(COV_WIN_01); need(COV_WIN_11); need(COV_WIN_10);
    need(COV_OPEN_0); need(COV_CLOSE_31); need(COV_OPEN_31); need(COV_CLOSE_NEXT_0);
    need(COV_OPEN_EQ_CLOSE); need(COV_CLOSE_BEFORE_OPEN); need(COV_LEVEL_WINDOW); need(COV_LEVEL_STROBE);
    need(COV_CARRY_EVAL); need(COV_CARRY_ONLY_FAIL); need(COV_CARRY_DROP); need(COV_CARRY_DROP_HID_FAIL);
    need(COV_CARRY_NOT_COMPARED); need(COV_CARRY_OVERLAP);
    need(COV_STROBE_HI_ONLY); need(COV_STROBE_LO_ONLY); need(COV_VOTE_HI_SPLIT); need(COV_VOTE_LO_SPLIT);
    need(COV_CONFLICT_WINDOW); need(COV_CONFLICT_STROBE); need(COV_CONFLICT_CARRY); need(COV_CONFLICT_ALONE);
    need(COV_DR11); need(COV_GLITCH); need(COV_GLITCH_WRAP);
    need(COV_DONT_CARE); need(COV_MID_BAND_FAIL); need(COV_MID_BAND_PASS);
  endtask

  // TEST: CONFIGURATION
  task test_config();
    bit [31:0] word;
    int        channel;
    int        index;

    // Writes and reads back, both SRAM halves, first and last index
    for (int c = 0; c < 24; c++) begin
      write_timeset(c, (c * 37) % 128, gen.random32());
      read_timeset(c, (c * 37) % 128);
    end
    write_timeset(0, 0, gen.random32());
    write_timeset(23, 127, gen.random32());
    read_timeset(0, 0);
    read_timeset(23, 127);
    flush();

    // The later of two writes stays
    write_timeset(5, 9, 32'h1111_1111);
    write_timeset(5, 9, 32'h2222_2222);
    read_timeset(5, 9);
    pause(3);
    read_timeset(5, 9);

    // Second word after idle cycles
    write_timeset(6, 10, gen.random32(), 1);
    read_timeset(6, 10);
    write_timeset(7, 11, gen.random32(), 4);
    pause(2);
    read_timeset(7, 11);
    write_timeset(8, 12, gen.random32(), 9);
    read_timeset(8, 12);

    // The word after a first word is data, whatever its opcode field says
    write_timeset(9, 13, {OP_STOP, 28'h0abcdef});
    read_timeset(9, 13);
    write_timeset(10, 14, {OP_WRITE_TIMESET, 28'h1234567});
    read_timeset(10, 14);
    flush();

    // Unknown opcodes, channels 24 to 31, class 3
    send(gen.fill(32'hf000_0000, 32'h0000_0000));
    for (int op = 9; op < 16; op++)
      send(gen.fill(32'hf000_0000, {4'(op), 28'd0}));
    for (int c = 24; c < 32; c++) begin
      write_timeset(c, c, gen.random32());
      read_timeset(c, c + 1);
      read_counter(c, c % 3);
    end
    read_counter(3, 3);
    read_counter(17, 3);
    read_status();
    clear_counters();
    read_counter(0, 0);
    read_counter(23, 2);
    stop_run();
    read_status();
    flush();

    // Vectors need all 24 channels' timesets at the indices they use
    program_random(0, 4);
    for (int i = 0; i < 4; i++)
      auto_indices.push_back(7'(i));

    // Writes and reads while running (DR-6: the compares around a rejected read are unchanged)
    start_run();
    read_status();
    start_run();
    flush();
    auto_style = STYLE_MIXED;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    auto_count = 80;
    pause(10);
    read_timeset(1, 1);
    write_timeset(1, 1, 32'hdead_beef);
    write_enable(24'h00ff00);
    read_timeset(2, 2);
    read_status();
    pause(20);
    read_timeset(3, 3);
    flush();

    // STOP, then each write and read during the drain, and accepted at cycle t+10
    stop_run();
    read_status();
    read_timeset(1, 1);
    write_timeset(1, 1, 32'hdead_beef);
    write_enable(24'h00ff00);
    read_timeset(2, 2);
    read_status();
    write_timeset(2, 2, 32'h1357_9bdf);
    read_timeset(1, 1);
    read_timeset(2, 2);
    read_status();
    stop_run();
    read_status();
    flush();

    // A first word during the drain and its second word after it
    start_run();
    pause(3);
    stop_run();
    send(channel_word(OP_WRITE_TIMESET, 4, 3));
    pause(12);
    send(32'h0246_8ace);
    read_timeset(4, 3);
    flush();

    write_enable(24'hffffff);

    // Write, then read the same word in the next cycle
    for (int i = 0; i < 6; i++) begin
      word = gen.random32();
      gen.pair(24, 128, channel, index);
      write_timeset(channel, index, word);
    end
    write_timeset(11, 100, 32'h5555_aaaa);
    read_timeset(11, 100);
    write_timeset(12, 101, 32'haaaa_5555);
    read_timeset(12, 101);
    flush();

    need(COV_ACCEPT_WRITE_TIMESET); need(COV_ACCEPT_READ_TIMESET); need(COV_ACCEPT_WRITE_ENABLE);
    need(COV_ACCEPT_READ_COUNTER); need(COV_ACCEPT_CLEAR); need(COV_ACCEPT_START); need(COV_ACCEPT_STOP);
    need(COV_ACCEPT_READ_STATUS);
    need(COV_REJECT_OPCODE); need(COV_REJECT_CHANNEL_WRITE); need(COV_REJECT_CHANNEL_READ);
    need(COV_REJECT_CHANNEL_COUNTER); need(COV_REJECT_CLASS);
    need(COV_REJECT_RUN_WRITE); need(COV_REJECT_RUN_READ); need(COV_REJECT_RUN_ENABLE);
    need(COV_REJECT_DRAIN_WRITE); need(COV_REJECT_DRAIN_READ); need(COV_REJECT_DRAIN_ENABLE);
    need(COV_ACCEPT_AT_IDLE_EDGE); need(COV_SECOND_WORD_GAP); need(COV_WRITE_THEN_READ); need(COV_WRITE_TWICE);
    need(COV_START_RUNNING); need(COV_STOP_STOPPED);
    need(COV_STATUS_RUNNING); need(COV_STATUS_DRAIN); need(COV_STATUS_IDLE);
    need(COV_STATUS_REJECTED); need(COV_STATUS_REJECT_BEFORE); need(COV_STATUS_KEPT);
  endtask

  // TEST: STATUS
  // Bit 2 of READ_STATUS, worked out by hand for every read. No vector is compared, so idle
  // follows from the packets alone (after STOP in cycle t the unit is idle from cycle t+10).
  task test_status();
    // First packet after reset rejected, then reads in a row
    send(gen.fill(32'hf000_0000, {4'd12, 28'd0}));
    expect_status(1, 1, 0, "rejected first packet after reset, read in the next cycle");
    expect_status(0, 1, 0, "second of two reads in a row");
    expect_status(0, 1, 0, "third read in a row");

    // Opcodes outside the table, each read just before the next rejection
    send(gen.fill(32'hf000_0000, 32'h0000_0000));
    expect_status(1, 1, 0, "opcode 0 in the cycle before");
    for (int op = 9; op < 16; op++) begin
      send(gen.fill(32'hf000_0000, {4'(op), 28'd0}));
      pause(op % 3);
      expect_status(1, 1, 0, $sformatf("opcode %0d, %0d idle cycles before the read", op, op % 3));
    end

    // Channels above 23 and class 3
    write_timeset(24, 0, gen.random32());
    expect_status(1, 1, 0, "timeset write to channel 24");
    read_timeset(31, 127);
    expect_status(1, 1, 0, "timeset read of channel 31");
    read_counter(25, 1);
    pause(2);
    expect_status(1, 1, 0, "counter read of channel 25, two idle cycles");
    read_counter(7, 3);
    expect_status(1, 1, 0, "counter read of class 3");
    read_counter(29, 3);
    expect_status(1, 1, 0, "counter read of channel 29 and class 3");
    expect_status(0, 1, 0, "read after the class 3 read");

    // Accepted packets alone leave the bit clear
    write_timeset(4, 7, 32'h8123_4567);
    read_timeset(4, 7);
    write_enable(24'hffffff);
    read_counter(4, 0);
    read_counter(23, 2);
    clear_counters();
    stop_run();
    start_run();
    stop_run();
    expect_status(0, 0, 0, "accepted packets only, read in the drain");
    pause(8);
    expect_status(0, 1, 0, "accepted packets only, read at t+10 after STOP");

    // A rejection, then every accepted packet, then the read
    bad_opcode();
    write_timeset(4, 8, 32'h1111_2222);
    read_timeset(4, 8);
    write_enable(24'hfffffe);
    read_counter(4, 0);
    clear_counters();
    stop_run();
    write_enable(24'hffffff);
    expect_status(1, 1, 0, "every accepted packet after a rejection");
    expect_status(0, 1, 0, "read after that");

    // Rejections while running and in the drain
    start_run();
    expect_status(0, 0, 1, "running, nothing rejected");
    write_enable(24'h00ffff);
    expect_status(1, 0, 1, "enable write while running");
    read_timeset(4, 7);
    pause(1);
    expect_status(1, 0, 1, "timeset read while running, one idle cycle");
    write_timeset(4, 7, gen.random32());
    expect_status(1, 0, 1, "timeset write while running");
    write_timeset(5, 7, gen.random32(), 4);
    start_run();
    expect_status(1, 0, 1, "second word after a gap while running, START after it");
    stop_run();
    write_enable(24'h0000ff);
    expect_status(1, 0, 0, "enable write in cycle t+1 after STOP");
    read_timeset(4, 7);
    expect_status(1, 0, 0, "timeset read in cycle t+3 after STOP");
    write_timeset(4, 7, gen.random32());
    expect_status(1, 0, 0, "timeset write ending in cycle t+6 after STOP");
    pause(2);
    expect_status(0, 1, 0, "read at t+10 after STOP");
    read_timeset(4, 7);
    expect_status(0, 1, 0, "rejected writes left the timeset");

    // Second word after a gap, rejected for its channel, with the READ_STATUS opcode in it
    send(channel_word(OP_WRITE_TIMESET, 29, 3));
    pause(5);
    send({OP_READ_STATUS, 28'h000_0006});
    expect_status(1, 1, 0, "second word after a gap, channel 29");
    send(channel_word(OP_WRITE_TIMESET, 30, 3));
    pause(2);
    send(gen.random32());
    pause(3);
    expect_status(1, 1, 0, "second word after a gap, channel 30, three idle cycles");

    // Second word after a gap, accepted after a rejection, with the READ_STATUS opcode
    bad_opcode();
    send(channel_word(OP_WRITE_TIMESET, 6, 9));
    pause(6);
    send({OP_READ_STATUS, 28'h000_0000});
    expect_status(1, 1, 0, "accepted second word after a gap");
    read_timeset(6, 9);
    expect_status(0, 1, 0, "accepted timeset read");

    // Words with cfg_valid low are not packets, whatever they hold
    read_counter(30, 0);
    idle_word({OP_READ_STATUS, 28'h000_0000});
    idle_word({OP_READ_STATUS, 28'h5a5_a5a5});
    send(channel_word(OP_WRITE_TIMESET, 7, 9));
    idle_word({OP_READ_STATUS, 28'h000_0000});
    send(32'h2468_ace0);
    idle_word({OP_READ_STATUS, 28'h000_0000});
    expect_status(1, 1, 0, "READ_STATUS words with cfg_valid low");

    // Reset clears the bit: a rejection in the cycle before reset, read first after it
    bad_opcode();
    send_all();
    reset_unit(RESET_MIN_CYCLES);
    expect_status(0, 1, 0, "first packet after reset, rejection in the cycle before reset");

    // Rejected first packet after a reset, read after a gap
    send_all();
    reset_unit(RESET_MIN_CYCLES);
    read_counter(2, 3);
    pause(4);
    expect_status(1, 1, 0, "rejected first packet after reset, read after a gap");

    // Words during reset are not packets, and a half packet is discarded
    bad_opcode();
    send(channel_word(OP_WRITE_TIMESET, 31, 0));
    send_all();
    bad_opcode();
    read_status();
    send(channel_word(OP_WRITE_TIMESET, 31, 0));
    reset_unit(RESET_MIN_CYCLES + 2);
    clear_counters();
    write_enable(24'hffffff);
    expect_status(0, 1, 0, "rejection before reset, packets during it, accepted after it");

    // Reset while running after a rejection
    start_run();
    write_enable(24'h000000);
    send_all();
    run(3);
    reset_unit(RESET_MIN_CYCLES);
    start_run();
    expect_status(0, 0, 1, "START first after reset, rejection before reset");
    write_timeset(0, 0, gen.random32());
    stop_run();
    pause(9);
    expect_status(1, 1, 0, "rejection while running, read at t+10 after STOP");
    expect_status(0, 1, 0, "last read");
    flush();
    check_status_reports();

    need(COV_STATUS_REJECTED); need(COV_STATUS_REJECT_BEFORE); need(COV_STATUS_TWICE); need(COV_STATUS_KEPT);
    need(COV_STATUS_RESET_CLEARED); need(COV_REJECT_SECOND_GAP); need(COV_SECOND_WORD_AS_STATUS);
    need(COV_FIRST_REJECT); need(COV_FIRST_PACKET); need(COV_RESET_HALF_PACKET); need(COV_SECOND_WORD_GAP);
    need(COV_REJECT_OPCODE); need(COV_REJECT_CHANNEL_WRITE); need(COV_REJECT_CHANNEL_READ);
    need(COV_REJECT_CHANNEL_COUNTER); need(COV_REJECT_CLASS);
    need(COV_REJECT_RUN_WRITE); need(COV_REJECT_RUN_READ); need(COV_REJECT_RUN_ENABLE);
    need(COV_REJECT_DRAIN_WRITE); need(COV_REJECT_DRAIN_READ); need(COV_REJECT_DRAIN_ENABLE);
    need(COV_STATUS_RUNNING); need(COV_STATUS_DRAIN); need(COV_STATUS_IDLE);
  endtask

  // TEST: RUN AND STOP
  task test_runstop();
    bit [31:0]   words [24];
    vec_item_t   item;
    vec_item_t   next;
    int unsigned drain_before;
    int unsigned idle_before;

    // Index 0 carries every channel's window into the next cycle, index 1 does not
    for (int c = 0; c < 24; c++)
      words[c] = gen.timeset(16 + c % 8, 0, c % 8, 1, 4, 12, 20, 4'b1110);
    program_index(0, words);
    for (int c = 0; c < 24; c++)
      words[c] = gen.timeset(c, 0, 31 - c % 4, 0, c, c + 1, c + 2, 4'b1111);
    program_index(1, words);
    program_random(2, 2);
    for (int i = 0; i < 4; i++)
      auto_indices.push_back(7'(i));

    // START against a vector in the same cycle: that vector is not compared
    repeat (3) begin
      vec_queue.push_back(gen.make_vector(7'd1, gen.random_codes(), STYLE_MIXED));
      start_run();
      auto_style = STYLE_MIXED;
      auto_vec_percent = 100;
      auto_smp_percent = 100;
      auto_count = 20 + gen.below(10);
      flush();

      // STOP against a vector: it is compared, the next is not; its carry is still evaluated
      item = gen.make_vector(7'd0, gen.random_codes(), STYLE_MIXED);
      vec_queue.push_back(item);
      stop_run();
      next = gen.make_vector(7'd0, gen.random_codes(), STYLE_MIXED);
      vec_queue.push_back(next);
      for (int i = 0; i < 12; i++)
        read_status();
      drain_before = model.hits[COV_STATUS_DRAIN];
      idle_before = model.hits[COV_STATUS_IDLE];
      auto_count = 15;
      flush();
      run(4);
      expect_hits(COV_STATUS_DRAIN, drain_before, 9, "status in cycles t+1 to t+9 after STOP");
      expect_hits(COV_STATUS_IDLE, idle_before, 3, "status in cycles t+10 to t+12 after STOP");
    end

    // Drain restarted: START during the drain, STOP again
    start_run();
    auto_count = 30;
    pause(10);
    stop_run();
    pause(4);
    start_run();
    pause(5);
    stop_run();
    for (int i = 0; i < 12; i++)
      read_status();
    stop_run();
    flush();

    // Vector gaps inside a run, carries dropped on smp_valid low
    start_run();
    auto_vec_percent = 60;
    auto_smp_percent = 75;
    auto_count = 300;
    for (int i = 0; i < 30; i++) begin
      pause(gen.below(8));
      read_status();
    end
    start_run();
    flush();
    stop_run();
    flush();

    // One-vector runs with the carry after STOP, on valid and on invalid samples
    for (int i = 0; i < 4; i++) begin
      item = gen.make_vector(7'd0, gen.random_codes(), STYLE_MIXED);
      next = gen.make_vector(7'd0, gen.random_codes(), STYLE_MIXED);
      next.vec_valid = gen.chance(50);
      next.smp_valid = i % 2;
      start_run();
      vec_queue.push_back(gen.make_vector(7'd0, gen.random_codes(), STYLE_MIXED));
      stop_run();
      vec_queue.push_back(item);
      vec_queue.push_back(next);
      pause(1);
      settle();
    end
    stop_run();
    settle();

    need(COV_START_WITH_VECTOR); need(COV_STOP_WITH_VECTOR); need(COV_CARRY_NOT_COMPARED);
    need(COV_CARRY_DROP); need(COV_CARRY_EVAL); need(COV_START_RUNNING); need(COV_STOP_STOPPED);
    need(COV_STATUS_RUNNING); need(COV_STATUS_DRAIN); need(COV_STATUS_IDLE);
  endtask

  // TEST: RESET
  task test_reset();
    bit [31:0] words [24];

    for (int c = 0; c < 24; c++)
      words[c] = gen.timeset(0, 0, 31, 0, 4, 12, 20, 4'b1111);
    program_index(0, words);
    program_random(1, 3);
    for (int i = 0; i < 4; i++)
      auto_indices.push_back(7'(i));
    write_enable(24'hfff0ff);
    flush();

    // DR-1: reset of exactly 4 cycles with the pipeline full and counters counting
    start_run();
    flush();
    auto_style = STYLE_MIXED;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    auto_count = 10000;
    run(30);
    for (int i = 0; i < 6; i++)
      read_counter(i, i % 3);
    send(channel_word(OP_WRITE_TIMESET, 3, 3));
    send_all();
    run(2);
    reset_unit(RESET_MIN_CYCLES);

    // First cycle after reset: a vector and START, then vectors compared
    vec_queue.push_back(gen.make_vector(7'd0, gen.random_codes(), STYLE_MIXED));
    start_run();
    for (int c = 0; c < 8; c++)
      read_counter(c, c % 3);
    run(40);
    stop_run();
    auto_count = 0;
    settle();

    // Counters read 0 after a reset; enables are all ones again
    write_enable(24'h000fff);
    start_run();
    auto_count = 40;
    flush();
    stop_run();
    run(3);
    reset_unit(RESET_MIN_CYCLES);
    read_counter(12, 1);
    for (int c = 0; c < 24; c++)
      for (int k = 0; k < 3; k++)
        read_counter(c, k);
    read_status();
    flush();
    start_run();
    auto_count = 60;
    flush();
    stop_run();
    settle();
    for (int c = 0; c < 24; c++)
      read_counter(c, 0);
    flush();

    // Reset in the drain, then a status read in the first cycle after it
    start_run();
    auto_count = 30;
    flush();
    stop_run();
    run(3);
    reset_unit(5);
    read_status();
    flush();

    // Longer reset with packets and vectors arriving during it
    start_run();
    auto_count = 200;
    run(20);
    for (int i = 0; i < 10; i++) begin
      read_status();
      read_counter(i, 0);
    end
    start_run();
    send(channel_word(OP_WRITE_TIMESET, 1, 1));
    reset_unit(7);
    send(32'h1000_0000);
    read_status();
    run(20);
    start_run();
    run(40);
    reset_unit(RESET_MIN_CYCLES);
    simple_packet(OP_START);
    run(30);
    stop_run();
    auto_count = 0;
    settle();

    need(COV_RESET_FULL); need(COV_RESET_MIN); need(COV_RESET_HALF_PACKET);
    need(COV_FIRST_PACKET); need(COV_FIRST_START); need(COV_FIRST_VECTOR);
  endtask

  // TEST: COUNTERS
  task test_counters();
    bit [31:0] words [24];
    int        channel7 [3];
    int        channel6;
    int        channel;
    int        kind;

    // Every class fails on every channel with the fail-all samples
    for (int c = 0; c < 24; c++)
      words[c] = gen.timeset(0, 0, 31, 0, 3, 5, 7, 4'b1110);
    program_index(0, words);
    for (int c = 0; c < 24; c++)
      words[c] = gen.timeset(2, 0, 9, 1, 1, 5, 7, 4'b1111);
    program_index(1, words);
    flush();
    auto_indices.push_back(7'd0);
    auto_indices.push_back(7'd1);

    // Reads and a CLEAR against increments in the same cycles
    start_run();
    flush();
    auto_style = STYLE_FAIL_ALL;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    auto_count = 200;
    pause(20);
    for (int i = 0; i < 8; i++)
      read_counter(i, i % 3);
    clear_counters();
    for (int i = 0; i < 6; i++)
      read_counter(i, i % 3);
    pause(30);
    read_counter(7, 0);
    clear_counters();
    read_counter(7, 0);
    read_counter(7, 0);
    read_counter(7, 0);
    pause(5);
    clear_counters();
    clear_counters();
    read_counter(7, 1);
    flush();
    auto_style = STYLE_MIXED;
    auto_vec_percent = 80;
    auto_smp_percent = 90;
    auto_count = 100;
    for (int i = 0; i < 40; i++) begin
      gen.pair(24, 3, channel, kind);
      read_counter(channel, kind);
      pause(gen.below(3));
    end
    flush();
    stop_run();
    settle();

    // DR-3: count, disable, CLEAR, read 0, enable, count again from 0
    for (int k = 0; k < 3; k++)
      channel7[k] = int'(model.count(7, k));
    channel6 = int'(model.count(6, 0));
    if (channel7[0] == 0)
      bench_error("DR-3 channel 7 counted nothing before it was disabled");
    read_counter(7, 0);
    write_enable(24'hffff7f);
    start_run();
    send_all();
    auto_style = STYLE_FAIL_ALL;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    auto_count = 50;
    flush();
    stop_run();
    settle();
    for (int k = 0; k < 3; k++)
      expect_count(7, k, channel7[k], "DR-3 disabled channel counts none");
    expect_count(6, 0, channel6 + 50, "DR-3 enabled neighbour counts every fail");
    read_counter(7, 0);
    read_counter(7, 1);
    read_counter(7, 2);
    clear_counters();
    pause(3);
    read_counter(7, 0);
    read_counter(6, 0);
    write_enable(24'hffffff);
    start_run();
    send_all();
    auto_count = 25;
    flush();
    stop_run();
    settle();
    read_counter(7, 0);
    read_counter(7, 1);
    read_counter(7, 2);
    read_counter(6, 0);
    flush();
    for (int k = 0; k < 3; k++)
      expect_count(7, k, 25, "DR-3 count again from 0");

    // Saturation at 65,535 on all 72 counters
    clear_counters();
    pause(3);
    start_run();
    send_all();
    auto_indices.delete();
    auto_indices.push_back(7'd0);
    auto_count = 65560;
    run(65490);
    for (int i = 0; i < 40; i++)
      read_counter(i % 24, i % 3);
    flush();
    stop_run();
    settle();
    for (int c = 0; c < 24; c++)
      for (int k = 0; k < 3; k++) begin
        expect_count(c, k, 65535, "saturation");
        read_counter(c, k);
      end
    clear_counters();
    read_counter(0, 0);
    read_counter(23, 2);
    flush();
    run(4);
    expect_count(0, 0, 0, "CLEAR after saturation");
    read_counter(0, 0);
    read_counter(23, 2);
    flush();

    need(COV_COUNTER_SATURATE); need(COV_READ_AT_INCREMENT); need(COV_CLEAR_AT_INCREMENT);
    need(COV_READ_AFTER_CLEAR); need(COV_DISABLED_NOT_COUNTED); need(COV_DISABLED);
  endtask

  // TEST: CHANNEL ENABLES
  task test_enables();
    bit [23:0]   mask;
    int unsigned rejected_before;
    int unsigned accepted_before;

    program_random(0, 4);
    for (int i = 0; i < 4; i++)
      auto_indices.push_back(7'(i));

    // DR-2: STOP, then an enable write in each of the next 11 cycles
    start_run();
    auto_style = STYLE_MIXED;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    auto_count = 40;
    pause(30);
    stop_run();
    for (int i = 0; i < 11; i++)
      write_enable(24'(gen.random32()));
    write_enable(24'h5a5a5a);
    clear_counters();
    rejected_before = model.hits[COV_REJECT_DRAIN_ENABLE];
    accepted_before = model.hits[COV_ACCEPT_WRITE_ENABLE];
    flush();
    settle();
    expect_hits(COV_REJECT_DRAIN_ENABLE, rejected_before, 9, "DR-2 enable writes in cycles t+1 to t+9");
    expect_hits(COV_ACCEPT_WRITE_ENABLE, accepted_before, 3, "DR-2 enable writes in cycles t+10 to t+12");

    // A run with channels off: no fail and no count on them
    start_run();
    auto_count = 300;
    pause(50);
    write_enable(24'h000000);
    flush();
    stop_run();
    settle();
    for (int c = 0; c < 24; c++)
      for (int k = 0; k < 3; k++)
        read_counter(c, k);
    flush();

    // Random masks; the first vector after the write runs with the new mask
    for (int round = 0; round < 6; round++) begin
      mask = 24'(gen.random32());
      if (round == 0) mask = 24'h000000;
      if (round == 1) mask = 24'h800001;
      write_enable(mask);
      start_run();
      auto_count = 60;
      flush();
      stop_run();
      pause(9);
      write_enable(24'hffffff);
      settle();
    end

    // Timesets of a disabled channel can be written and read
    write_enable(24'hfffffe);
    write_timeset(0, 50, 32'h0f0f_0f0f);
    read_timeset(0, 50);
    write_enable(24'hffffff);
    flush();

    need(COV_DISABLED); need(COV_DISABLED_NOT_COUNTED); need(COV_REJECT_DRAIN_ENABLE);
    need(COV_ACCEPT_AT_IDLE_EDGE); need(COV_ACCEPT_WRITE_ENABLE);
  endtask

  // TEST: RANDOM
  task test_random();
    int        action;
    int        indices;
    int        writes;
    int        channel;
    int        index;
    bit [31:0] word;
    longint    last_write;

    indices = 4 + gen.below(5);
    program_random(0, indices);
    last_write = cycle;
    for (int i = 0; i < indices; i++)
      auto_indices.push_back(7'(i));
    auto_style = STYLE_MIXED;

    for (int round = 0; round < 12; round++) begin
      // Run phase: random vectors and any packet, resets now and then
      start_run();
      auto_vec_percent = 50 + gen.below(51);
      auto_smp_percent = 60 + gen.below(41);
      auto_count = 150 + gen.below(200);
      while (auto_count > 0) begin
        action = gen.below(100);
        if (action < 30) begin
          pause(gen.below(6));
        end else if (action < 40) begin
          gen.pair(26, 4, channel, index);
          read_counter(channel, index);
        end else if (action < 45) begin
          clear_counters();
        end else if (action < 52) begin
          read_status();
        end else if (action < 58) begin
          start_run();
        end else if (action < 62) begin
          stop_run();
        end else if (action < 68) begin
          send(gen.fill(32'hf000_0000, {4'(9 + gen.below(7)), 28'd0}));
        end else if (action < 74) begin
          write_enable(24'(gen.random32()));
        end else if (action < 80) begin
          gen.pair(26, indices, channel, index);
          read_timeset(channel, index);
        end else if (action < 84) begin
          gen.pair(24, indices, channel, index);
          send(channel_word(OP_WRITE_TIMESET, channel, index));
          pause(gen.below(3));
          send(gen.random_timeset());
          last_write = cycle + cfg_queue.size();
        end else if (action < 86) begin
          // A timeset write just before reset may or may not land, so keep them apart
          send_all();
          if (cycle - last_write > 12) begin
            reset_unit(RESET_MIN_CYCLES + gen.below(4));
            if (gen.chance(50)) start_run();
          end
        end else begin
          pause(1);
        end
        send_all();
        run(gen.below(4));
      end
      stop_run();
      flush();

      // Idle phase: new timesets, enables and reads
      run(gen.below(14));
      writes = 1 + gen.below(8);
      for (int i = 0; i < writes; i++) begin
        gen.pair(24, indices, channel, index);
        word = gen.random_timeset();
        write_timeset(channel, index, word, gen.below(3));
        if (gen.chance(40)) begin
          gen.pair(24, indices, channel, index);
          read_timeset(channel, index);
        end
      end
      write_enable(gen.chance(50) ? 24'hffffff : 24'(gen.random32()));
      read_status();
      flush();
      last_write = cycle;
    end
    settle();

    need(COV_LEVEL_WINDOW); need(COV_GLITCH); need(COV_CONFLICT_WINDOW); need(COV_CARRY_EVAL);
    need(COV_STATUS_REJECTED); need(COV_STATUS_REJECT_BEFORE); need(COV_STATUS_KEPT);
  endtask

  // TEST: SWEEP
  // Channel c takes phase (step + c) mod 32 at each step, through one timeset index for
  // all channels, so every channel meets every phase and the channels run side by side.
  localparam int SWEEP_STROBE = 0;
  localparam int SWEEP_OWN = 1;
  localparam int SWEEP_CARRY = 2;
  localparam int SWEEP_GLITCH_OWN = 3;
  localparam int SWEEP_GLITCH_CARRY = 4;

  int        sweep_tags [$];
  bit [71:0] sweep_wanted [$];
  string     sweep_labels [$];

  function bit [1:0] expected_pair(bit [1:0] code);
    case (code)
      2'd0: return PAIR_LOW;
      2'd1: return PAIR_HIGH;
      default: return PAIR_MID;
    endcase
  endfunction

  // Carried glitch pairs run from 32 + phase to 33 + phase, so that set has 31 phases.
  function int sweep_phase(int set, int step, int channel);
    return (set == SWEEP_GLITCH_CARRY) ? (step + channel) % 31 : (step + channel) % 32;
  endfunction

  // modes bits: {conflict_chk, glitch_chk, window_cmp, strobe_cmp}
  function bit [31:0] sweep_timeset(int set, int step, int channel);
    int phase;
    int away;
    phase = sweep_phase(set, step, channel);
    away = (phase + 16) % 32;
    case (set)
      SWEEP_STROBE: return gen.timeset(0, 1, 0, 0, phase, (phase + 1) % 32, (phase + 2) % 32, 4'b1001);
      SWEEP_OWN: return gen.timeset(phase, 0, phase, 0, away, away, away, 4'b1010);
      SWEEP_CARRY: return gen.timeset(phase, 1, phase, 1, away, away, away, 4'b1010);
      SWEEP_GLITCH_OWN: return gen.timeset(phase, 0, (phase + 1) % 32, phase == 31, away, away, away, 4'b0100);
      default: return gen.timeset(phase, 1, phase + 1, 1, away, away, away, 4'b0100);
    endcase
  endfunction

  task sweep_program(int set, int base, int steps);
    bit [31:0] words [24];
    for (int step = 0; step < steps; step++) begin
      for (int c = 0; c < 24; c++)
        words[c] = sweep_timeset(set, step, c);
      program_index(base + step, words);
    end
  endtask

  // One channel's samples for one pattern, in the vector's cycle and the next, and the
  // class that they give, worked out from the construction.
  function void sweep_channel(int set, int pattern, int phase, int turn, output bit [1:0] code,
                              output bit [63:0] hi, output bit [63:0] lo, output bit [2:0] want);
    bit [1:0]  pair;
    bit [31:0] window_hi;
    bit [31:0] window_lo;
    int        strobe [3];
    int        decider;
    int        other;
    bit        value;
    bit        split;
    bit        hi_flip;
    bit        lo_flip;
    int        away;
    int        first;
    int        last;
    int        at;

    hi = {gen.random32(), gen.random32()};
    lo = {gen.random32(), gen.random32()};
    away = (phase + 16) % 32;
    want = 3'b000;
    code = 2'(turn % 3);

    case (set)
      SWEEP_STROBE: begin
        for (int s = 0; s < 3; s++)
          strobe[s] = (phase + s) % 32;
        if (pattern < 12) begin
          // One strobe decides the vote: the other two split on the side under test
          decider = pattern % 3;
          value = pattern >= 6;
          split = gen.chance(50);
          other = 0;
          code = ((pattern / 3) % 2 == 0) ? (turn % 2 ? 2'd1 : 2'd2) : (turn % 2 ? 2'd0 : 2'd2);
          pair = expected_pair(code);
          for (int s = 0; s < 3; s++) begin
            if (s == decider) begin
              at = int'(value);
            end else begin
              at = int'(split ^ (other == 1));
              other++;
            end
            if ((pattern / 3) % 2 == 0) begin
              hi[strobe[s]] = at[0];
              lo[strobe[s]] = 1'b0;
            end else begin
              hi[strobe[s]] = 1'b0;
              lo[strobe[s]] = at[0];
            end
          end
          if ((pattern / 3) % 2 == 0)
            want = {2'b00, value != pair[1]};
          else
            want = {2'b00, value != pair[0]};
        end else if (pattern < 15) begin
          // Conflict at one strobe, the vote still clean
          pair = expected_pair(code);
          for (int s = 0; s < 3; s++)
            {hi[strobe[s]], lo[strobe[s]]} = (s == pattern - 12) ? 2'b11 : pair;
          want = 3'b100;
        end else begin
          // Conflict everywhere but at the strobes
          pair = expected_pair(code);
          hi[31:0] = '1;
          lo[31:0] = '1;
          for (int s = 0; s < 3; s++)
            {hi[strobe[s]], lo[strobe[s]]} = pair;
        end
      end

      SWEEP_OWN, SWEEP_CARRY: begin
        code = 2'((turn + pattern) % 3);
        pair = expected_pair(code);
        window_hi = gen.random32();
        window_lo = gen.random32();
        case (pattern)
          0: begin
            {window_hi[phase], window_lo[phase]} = {~pair[1], pair[0]};
            want = {~pair[1] & pair[0], 2'b01};
          end
          1: begin
            {window_hi[phase], window_lo[phase]} = {pair[1], ~pair[0]};
            want = {pair[1] & ~pair[0], 2'b01};
          end
          3: begin
            window_hi = '1;
            window_lo = '1;
            {window_hi[phase], window_lo[phase]} = pair;
          end
          default: begin
            {window_hi[phase], window_lo[phase]} = 2'b11;
            want = 3'b101;
          end
        endcase
        if (set == SWEEP_OWN) begin
          hi[31:0] = window_hi;
          lo[31:0] = window_lo;
        end else begin
          hi[63:32] = window_hi;
          lo[63:32] = window_lo;
          hi[31:0] = '1;
          lo[31:0] = '1;
        end
        // The strobes sit on a clean phase, since conflict_chk also reads them.
        {hi[away], lo[away]} = pair;
        if (pattern == 4)
          want = 3'b000;
      end

      default: begin
        // Glitch pair at positions 'at' and 'at' + 1; the cycles that hold them get a step
        // or a pattern that changes at every other pair, and any other cycle alternates.
        at = (set == SWEEP_GLITCH_OWN) ? phase : 32 + phase;
        first = 32 * (at / 32);
        last = 32 * ((at + 1) / 32) + 31;
        hi_flip = gen.chance(50);
        lo_flip = gen.chance(50);
        for (int p = 0; p < 64; p++) begin
          if (p < first || p > last) begin
            hi[p] = hi_flip ^ p[0];
            lo[p] = lo_flip ^ ~p[0];
          end else if (pattern == 1) begin
            hi[p] = hi_flip;
            lo[p] = lo_flip ^ (p > at);
          end else if (pattern == 2) begin
            hi[p] = hi_flip ^ (p > at ? ~p[0] : p[0]);
            lo[p] = lo_flip ^ (p > at ? ~p[0] : p[0]);
          end else begin
            hi[p] = hi_flip ^ (p > at);
            lo[p] = lo_flip;
          end
        end
        want = (pattern < 2) ? 3'b010 : 3'b000;
      end
    endcase
  endfunction

  // Each vector is followed by a cycle that holds its carried samples. That cycle brings
  // a don't-care vector every other time, and drops the carry for the last pattern of a
  // carried set.
  task sweep_step(int set, int base, int step, int patterns);
    vec_item_t item;
    vec_item_t next;
    bit [71:0] want;
    bit [1:0]  code;
    bit [63:0] hi;
    bit [63:0] lo;
    bit [2:0]  fail;
    bit        dropped;

    for (int pattern = 0; pattern < patterns; pattern++) begin
      dropped = (set == SWEEP_CARRY && pattern == 4) || (set == SWEEP_GLITCH_CARRY && pattern == 3);
      item.vec_valid = 1'b1;
      item.smp_valid = 1'b1;
      item.index = 7'(base + step);
      item.tag = 0;
      next.vec_valid = !dropped && pattern % 2 == 1;
      next.smp_valid = !dropped;
      next.index = 7'(base + step);
      next.codes = gen.all_codes(2'd3);
      next.tag = 0;
      for (int c = 0; c < 24; c++) begin
        sweep_channel(set, pattern, sweep_phase(set, step, c), step + c, code, hi, lo, fail);
        item.codes[2*c +: 2] = code;
        item.hi[32*c +: 32] = hi[31:0];
        item.lo[32*c +: 32] = lo[31:0];
        next.hi[32*c +: 32] = hi[63:32];
        next.lo[32*c +: 32] = lo[63:32];
        want[3*c +: 3] = fail;
      end
      push_tagged(item, sweep_tags.size() + 1);
      sweep_tags.push_back(sweep_tags.size() + 1);
      sweep_wanted.push_back(want);
      sweep_labels.push_back($sformatf("sweep set %0d step %0d pattern %0d", set, step, pattern));
      vec_queue.push_back(next);
    end
  endtask

  task test_sweep();
    int result_at [longint];
    int found;

    // Strobes and one-phase windows in the own cycle and in the next
    sweep_program(SWEEP_STROBE, 0, 32);
    sweep_program(SWEEP_OWN, 32, 32);
    sweep_program(SWEEP_CARRY, 64, 32);
    flush();
    start_run();
    flush();
    for (int step = 0; step < 32; step++) begin
      sweep_step(SWEEP_STROBE, 0, step, 16);
      sweep_step(SWEEP_OWN, 32, step, 4);
      sweep_step(SWEEP_CARRY, 64, step, 5);
    end
    flush();
    stop_run();
    settle();

    // Glitch pairs in the own cycle, across the boundary and in the next cycle
    sweep_program(SWEEP_GLITCH_OWN, 0, 32);
    sweep_program(SWEEP_GLITCH_CARRY, 32, 31);
    flush();
    start_run();
    flush();
    for (int step = 0; step < 32; step++) begin
      sweep_step(SWEEP_GLITCH_OWN, 0, step, 3);
      if (step < 31)
        sweep_step(SWEEP_GLITCH_CARRY, 32, step, 4);
    end
    flush();
    stop_run();
    settle();

    // The model against the classes worked out above
    foreach (model.result_vector[i])
      result_at[model.result_vector[i]] = i;
    foreach (sweep_tags[i]) begin
      if (!tag_cycle.exists(sweep_tags[i]) || !result_at.exists(tag_cycle[sweep_tags[i]])) begin
        bench_error($sformatf("%s: vector not compared", sweep_labels[i]));
        continue;
      end
      found = result_at[tag_cycle[sweep_tags[i]]];
      if (model.result_fail[found] != sweep_wanted[i])
        bench_error($sformatf("%s: model gives %h, worked out %h, worked out/model:%s", sweep_labels[i],
                              model.result_fail[found], sweep_wanted[i],
                              fail_channels(sweep_wanted[i], model.result_fail[found])));
    end
    $display("sweep: %0d vectors checked against worked-out classes", sweep_tags.size());

    need(COV_LEVEL_STROBE); need(COV_STROBE_HI_ONLY); need(COV_STROBE_LO_ONLY);
    need(COV_VOTE_HI_SPLIT); need(COV_VOTE_LO_SPLIT); need(COV_LEVEL_WINDOW);
    need(COV_CONFLICT_STROBE); need(COV_CONFLICT_WINDOW); need(COV_CONFLICT_CARRY);
    need(COV_GLITCH); need(COV_GLITCH_WRAP); need(COV_CARRY_EVAL); need(COV_CARRY_ONLY_FAIL);
    need(COV_CARRY_DROP); need(COV_CARRY_DROP_HID_FAIL);
  endtask

  // TEST: WORKLOAD
  task test_workload();
    bit [31:0] words [24];
    bit        group_ok [24][8][21];
    longint    first_result;
    longint    last_result;
    longint    results;
    int        latency;
    int        measured;
    int        hits_found;
    int        groups;
    int        open;
    int        close;
    real       per_cycle;

    cfg_noise = 1'b0;

    // Eight timesets a channel, each with a window that is never empty
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 24; c++) begin
        open = gen.chance(25) ? 32 + gen.below(24) : gen.below(32);
        close = open + gen.below(40);
        if (close > 63)
          close = 63;
        words[c] = gen.random_timeset();
        words[c][11:0] = {close >= 32, 5'(close), open >= 32, 5'(open)};
        words[c][28] = 1'b1;
        if (i % 2 == 1) words[c][27] = 1'b1;
      end
      program_index(i, words);
    end
    flush();
    for (int i = 0; i < 8; i++)
      auto_indices.push_back(7'(i));
    for (int c = 0; c < 24; c++)
      gen.wave_level[c] = gen.chance(50) ? PAIR_HIGH : PAIR_LOW;
    idle_style = STYLE_WAVE;

    start_run();
    flush();
    recording = 1'b1;
    first_vector_cycle = cycle;
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    auto_style = STYLE_WAVE;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    auto_count = WORKLOAD_VECTORS;
    pause(WORKLOAD_VECTORS / 2);
    read_status();
    read_counter(5, 0);
    read_counter(17, 1);
    flush();
    last_vector_cycle = cycle - 1;
    stop_run();
    settle();
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    recording = 1'b0;
    for (int c = 0; c < 24; c++)
      for (int k = 0; k < 3; k++)
        read_counter(c, k);
    flush();

    // Throughput from the results seen on the ports
    first_result = -1;
    last_result = -1;
    results = 0;
    foreach (observed[t]) begin
      if (observed[t][72] === 1'b1) begin
        if (first_result < 0) first_result = t;
        last_result = t;
        results++;
      end
    end
    if (results != WORKLOAD_VECTORS)
      bench_error($sformatf("workload: %0d results for %0d vectors", results, WORKLOAD_VECTORS));
    if (results > 0) begin
      per_cycle = 24.0 * real'(results) / real'(last_result - first_result + 1);
      $display("FIGURE compares_per_cycle %0.3f", per_cycle);
    end

    // Latency: for every channel and timeset, the offsets at which the seen fails match
    for (int c = 0; c < 24; c++)
      for (int i = 0; i < 8; i++)
        for (int offset = 0; offset <= 20; offset++)
          group_ok[c][i][offset] = (offset > 0);
    for (int r = 0; r < model.result_vector.size(); r++) begin
      longint n;
      longint at;
      int     index;
      n = model.result_vector[r];
      index = int'(model.result_index[r]);
      if (n < first_vector_cycle || n > last_vector_cycle || index >= 8)
        continue;
      for (int offset = 1; offset <= 20; offset++) begin
        at = n + 1 + offset;
        for (int c = 0; c < 24; c++) begin
          if (!observed.exists(at))
            group_ok[c][index][offset] = 1'b0;
          else if (observed[at][72] !== 1'b1 || observed[at][3*c +: 3] !== model.result_fail[r][3*c +: 3])
            group_ok[c][index][offset] = 1'b0;
        end
      end
    end
    measured = -1;
    groups = 0;
    for (int c = 0; c < 24; c++) begin
      for (int i = 0; i < 8; i++) begin
        hits_found = 0;
        latency = -1;
        for (int offset = 1; offset <= 20; offset++)
          if (group_ok[c][i][offset]) begin
            hits_found++;
            latency = offset;
          end
        groups++;
        if (hits_found != 1)
          bench_error($sformatf("workload: channel %0d timeset %0d hits_found at %0d latencies", c, i, hits_found));
        else if (measured < 0)
          measured = latency;
        else if (latency != measured)
          bench_error($sformatf("workload: channel %0d timeset %0d latency %0d, others %0d", c, i, latency, measured));
      end
    end
    if (measured > 0)
      $display("FIGURE latency_cycles %0d", measured);
    $display("workload: %0d vectors, %0d results, latency found in %0d channel and timeset groups",
             WORKLOAD_VECTORS, results, groups);
    need(COV_LEVEL_WINDOW); need(COV_LEVEL_STROBE);
  endtask

  // MAIN
  task main();
    cycle = 0;
    mismatches = 0;
    bench_errors = 0;
    drive_rst_n = 1'b0;
    cfg_noise = 1'b1;
    idle_style = STYLE_MIXED;
    auto_count = 0;
    auto_style = STYLE_MIXED;
    auto_vec_percent = 100;
    auto_smp_percent = 100;
    recording = 1'b0;
    first_vector_cycle = 0;
    last_vector_cycle = 0;

    test_name = "windows";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    gen = new(seed);
    cycle_limit = (test_name == "counters") ? 72000 : (test_name == "sweep") ? 16000 : 12000;
    model = new();

    // Power-up reset, long enough for a random start state
    reset_unit(RESET_MIN_CYCLES + 2);

    case (test_name)
      "windows": test_windows();
      "config": test_config();
      "runstop": test_runstop();
      "reset": test_reset();
      "counters": test_counters();
      "enables": test_enables();
      "random": test_random();
      "workload": test_workload();
      "sweep": test_sweep();
      "status": test_status();
      default: bench_error($sformatf("no test named %s", test_name));
    endcase
    settle();

    // VERDICT
    foreach (model.misuse[i])
      bench_error($sformatf("model: %s", model.misuse[i]));
    foreach (required[i])
      if (model.hits[required[i]] == 0)
        bench_error($sformatf("coverage point %s not reached", required[i].name()));
    $display("FIGURE cycles %0d", cycle);
    $display("test=%s seed=%0d: %0d cycles, %0d mismatches, %0d bench errors, %0d coverage points required",
             test_name, seed, cycle, mismatches, bench_errors, required.size());
    if (mismatches > 0 || bench_errors > 0) begin
      $display("BENCH FAIL test=%s: %0d mismatches, %0d bench errors", test_name, mismatches, bench_errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function new(virtual wcu_ports bus, real period);
    ports = bus;
    period_ns = period;
  endfunction

endclass

module wcu_tb;

  wcu_ports ports ();
  logic         scan_en;
  logic         scan_mode;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;
  wcu_bench     bench;

  wcu_top dut (
    .clk        (ports.clk),
    .rst_n      (ports.rst_n),
    .smp_valid  (ports.smp_valid),
    .smp_hi     (ports.smp_hi),
    .smp_lo     (ports.smp_lo),
    .vec_valid  (ports.vec_valid),
    .vec_expect (ports.vec_expect),
    .vec_tsidx  (ports.vec_tsidx),
    .cfg_valid  (ports.cfg_valid),
    .cfg_data   (ports.cfg_data),
    .res_valid  (ports.res_valid),
    .res_fail   (ports.res_fail),
    .rsp_valid  (ports.rsp_valid),
    .rsp_error  (ports.rsp_error),
    .rsp_data   (ports.rsp_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  function automatic real clock_period();
    real period;
    period = 9.09;
    if ($value$plusargs("period_ns=%f", period))
      if (period <= 0.0)
        period = 9.09;
    return period;
  endfunction

  real period_ns;

  initial begin
    period_ns = clock_period();
    ports.clk = 1'b0;
    forever begin
      #(period_ns / 2.0) ports.clk = 1'b1;
      #(period_ns / 2.0) ports.clk = 1'b0;
    end
  end

  // MAIN
  real bench_period_ns;

  initial begin
    ports.rst_n = 1'b0;
    ports.smp_valid = 1'b0;
    ports.smp_hi = '0;
    ports.smp_lo = '0;
    ports.vec_valid = 1'b0;
    ports.vec_expect = '0;
    ports.vec_tsidx = '0;
    ports.cfg_valid = 1'b0;
    ports.cfg_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bench_period_ns = clock_period();
    bench = new(ports, bench_period_ns);
    bench.main();
  end

  // WATCHDOG
  initial begin
    #1;
    #(bench_period_ns * 80000.0);
    $display("BENCH FAIL: watchdog after %0d cycles", bench.cycle);
    $fatal(1, "watchdog");
  end

endmodule
