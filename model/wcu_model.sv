package wcu_model_pkg;

  // SIZES AND LATENCIES
  localparam int CHANNELS = 24;
  localparam int INDICES = 128;
  localparam int RESULT_CYCLES = 10;     // vector in cycle n, result in cycle n+10
  localparam int RESPONSE_CYCLES = 5;    // last word in cycle t, response in cycle t+5
  localparam int DRAIN_CYCLES = 10;      // idle from cycle t+10 after STOP in cycle t
  localparam int CLEAR_CYCLES = 2;       // counters zero at the end of cycle t+2
  localparam int RESET_MIN_CYCLES = 4;
  localparam int RING = 32;

  // OPCODES
  localparam bit [3:0] OP_WRITE_TIMESET = 4'd1;
  localparam bit [3:0] OP_READ_TIMESET = 4'd2;
  localparam bit [3:0] OP_WRITE_ENABLE = 4'd3;
  localparam bit [3:0] OP_READ_COUNTER = 4'd4;
  localparam bit [3:0] OP_CLEAR_COUNTERS = 4'd5;
  localparam bit [3:0] OP_START = 4'd6;
  localparam bit [3:0] OP_STOP = 4'd7;
  localparam bit [3:0] OP_READ_STATUS = 4'd8;

  typedef struct packed {
    logic         rst_n;
    logic         smp_valid;
    logic [767:0] smp_hi;
    logic [767:0] smp_lo;
    logic         vec_valid;
    logic [47:0]  vec_expect;
    logic [6:0]   vec_tsidx;
    logic         cfg_valid;
    logic [31:0]  cfg_data;
  } port_in_t;

  typedef struct packed {
    logic         res_valid;
    logic [71:0]  res_fail;
    logic         rsp_valid;
    logic         rsp_error;
    logic [31:0]  rsp_data;
  } port_out_t;

  // How a cycle's outputs are judged
  typedef enum int {
    CHECK_EXACT,
    CHECK_ZERO_OR_EXACT,   // first two cycles of a reset: the prediction, or all valid bits low
    CHECK_NONE             // before the first reset has acted
  } check_e;

  typedef struct {
    longint eval_cycle;
    int     channel;
    int     kind;
  } counter_read_t;

  // COVERAGE POINTS
  typedef enum int {
    COV_WIN_00, COV_WIN_01, COV_WIN_11, COV_WIN_10,
    COV_OPEN_0, COV_CLOSE_31, COV_OPEN_31, COV_CLOSE_NEXT_0,
    COV_OPEN_EQ_CLOSE, COV_CLOSE_BEFORE_OPEN,
    COV_LEVEL_WINDOW, COV_LEVEL_STROBE,
    COV_CARRY_EVAL, COV_CARRY_ONLY_FAIL, COV_CARRY_DROP, COV_CARRY_DROP_HID_FAIL,
    COV_CARRY_NOT_COMPARED, COV_CARRY_OVERLAP,
    COV_STROBE_HI_ONLY, COV_STROBE_LO_ONLY, COV_VOTE_HI_SPLIT, COV_VOTE_LO_SPLIT,
    COV_CONFLICT_WINDOW, COV_CONFLICT_STROBE, COV_CONFLICT_CARRY, COV_CONFLICT_ALONE,
    COV_DR11,
    COV_GLITCH, COV_GLITCH_WRAP,
    COV_DONT_CARE, COV_MID_BAND_FAIL, COV_MID_BAND_PASS, COV_DISABLED,
    COV_ACCEPT_WRITE_TIMESET, COV_ACCEPT_READ_TIMESET, COV_ACCEPT_WRITE_ENABLE,
    COV_ACCEPT_READ_COUNTER, COV_ACCEPT_CLEAR, COV_ACCEPT_START, COV_ACCEPT_STOP,
    COV_ACCEPT_READ_STATUS,
    COV_REJECT_OPCODE, COV_REJECT_CHANNEL_WRITE, COV_REJECT_CHANNEL_READ,
    COV_REJECT_CHANNEL_COUNTER, COV_REJECT_CLASS,
    COV_REJECT_RUN_WRITE, COV_REJECT_RUN_READ, COV_REJECT_RUN_ENABLE,
    COV_REJECT_DRAIN_WRITE, COV_REJECT_DRAIN_READ, COV_REJECT_DRAIN_ENABLE,
    COV_ACCEPT_AT_IDLE_EDGE, COV_SECOND_WORD_GAP, COV_WRITE_THEN_READ, COV_WRITE_TWICE,
    COV_START_WITH_VECTOR, COV_STOP_WITH_VECTOR, COV_START_RUNNING, COV_STOP_STOPPED,
    COV_STATUS_RUNNING, COV_STATUS_DRAIN, COV_STATUS_IDLE,
    COV_STATUS_REJECTED, COV_STATUS_REJECT_BEFORE, COV_STATUS_TWICE, COV_STATUS_KEPT,
    COV_STATUS_RESET_CLEARED, COV_REJECT_SECOND_GAP, COV_SECOND_WORD_AS_STATUS,
    COV_COUNTER_SATURATE, COV_READ_AT_INCREMENT, COV_CLEAR_AT_INCREMENT, COV_READ_AFTER_CLEAR,
    COV_DISABLED_NOT_COUNTED,
    COV_RESET_FULL, COV_RESET_MIN, COV_RESET_HALF_PACKET,
    COV_FIRST_PACKET, COV_FIRST_START, COV_FIRST_VECTOR, COV_FIRST_REJECT,
    COV_COUNT
  } cover_e;

  class wcu_model;

    longint      now;

    // Expected outputs by cycle
    check_e      mode [RING];
    port_out_t   predicted [RING];
    bit          data_known [RING];

    // Run state and configuration
    bit          running;
    longint      idle_from;
    bit [23:0]   enable;
    bit          half;
    bit [31:0]   first_word;
    longint      first_word_cycle;
    bit          in_reset;
    longint      reset_start;
    longint      reset_end;

    // Rejections since the last READ_STATUS
    bit          rejected_since_status;
    longint      last_reject_cycle;
    bit          accepted_since_reject;
    bit          cleared_by_reset;
    bit          last_status_rejected;
    longint      last_status_cycle;

    // Timeset store
    bit [31:0]   store [CHANNELS][INDICES];
    bit          store_known [CHANNELS][INDICES];
    longint      store_cycle [CHANNELS][INDICES];
    longint      last_write_cycle;
    int          last_write_channel;
    int          last_write_index;

    // Fail counters
    bit [15:0]   counter [CHANNELS][3];
    bit          clear_at [RING];
    longint      last_clear_cycle;
    counter_read_t reads [$];

    // Vector waiting for its carried part
    bit          carry_wait;
    longint      carry_cycle;
    bit [31:0]   carry_ts [CHANNELS];
    bit [47:0]   carry_expect;
    bit [6:0]    carry_index;
    bit [23:0]   carry_enable;
    bit [767:0]  carry_hi;
    bit [767:0]  carry_lo;

    // Vector results and status reports, for the bench's own measures
    longint      result_vector [$];
    bit [71:0]   result_fail [$];
    bit [6:0]    result_index [$];
    longint      status_cycle [$];
    bit [2:0]    status_report [$];

    int unsigned hits [COV_COUNT];
    string       misuse [$];

    function new();
      now = 0;
      for (int i = 0; i < RING; i++) begin
        mode[i] = CHECK_NONE;
        predicted[i] = '0;
        data_known[i] = 1'b1;
        clear_at[i] = 1'b0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < INDICES; i++) begin
          store[c][i] = '0;
          store_known[c][i] = 1'b0;
          store_cycle[c][i] = -1000;
        end
        for (int k = 0; k < 3; k++)
          counter[c][k] = '0;
        carry_ts[c] = '0;
      end
      for (int i = 0; i < COV_COUNT; i++)
        hits[i] = 0;
      running = 1'b0;
      idle_from = 0;
      enable = '1;
      half = 1'b0;
      first_word = '0;
      first_word_cycle = -1000;
      in_reset = 1'b0;
      reset_start = -1000;
      reset_end = -1000;
      rejected_since_status = 1'b0;
      last_reject_cycle = -1000;
      accepted_since_reject = 1'b0;
      cleared_by_reset = 1'b0;
      last_status_rejected = 1'b0;
      last_status_cycle = -1000;
      last_write_cycle = -1000;
      last_write_channel = -1;
      last_write_index = -1;
      last_clear_cycle = -1000;
      carry_wait = 1'b0;
      carry_cycle = -1000;
      carry_expect = '0;
      carry_index = '0;
      carry_enable = '0;
      carry_hi = '0;
      carry_lo = '0;
    endfunction

    function void hit(cover_e point);
      hits[point]++;
    endfunction

    function int slot(longint cycle);
      return int'(cycle % RING);
    endfunction

    function bit is_idle();
      return !running && now >= idle_from;
    endfunction

    function check_e check_mode(longint cycle);
      return mode[slot(cycle)];
    endfunction

    function port_out_t expected(longint cycle);
      return predicted[slot(cycle)];
    endfunction

    function bit expected_data_known(longint cycle);
      return data_known[slot(cycle)];
    endfunction

    function bit [1:0] wanted_pair(bit [1:0] code);
      case (code)
        2'd0: return 2'b01;
        2'd1: return 2'b10;
        default: return 2'b00;
      endcase
    endfunction

    function bit majority(bit a, bit b, bit c);
      return (a & b) | (a & c) | (b & c);
    endfunction

    // COMPARE OF ONE CHANNEL
    // Returns {conflict, glitch, level}. The flags in 'use_carry' say whether the
    // positions 32 to 63 are taken; coverage is gathered only when 'record' is set.
    function bit [2:0] evaluate(bit [31:0] ts, bit [1:0] code, bit [31:0] hi0, bit [31:0] lo0,
                                bit use_carry, bit [31:0] hi1, bit [31:0] lo1, bit record);
      bit [63:0] hi;
      bit [63:0] lo;
      bit [1:0]  want;
      int        open_pos;
      int        close_pos;
      bit        covered [64];
      bit        window_differs;
      bit        window_conflict;
      bit        own_conflict;
      bit        carry_conflict;
      bit        glitch_any;
      bit        glitch_wrap;
      bit        glitch_inner;
      bit        strobe_conflict;
      bit        vote_hi;
      bit        vote_lo;
      bit        strobe_differs;
      bit        level;
      bit        glitch;
      bit        conflict;
      bit [4:0]  strobe_a;
      bit [4:0]  strobe_b;
      bit [4:0]  strobe_c;

      hi = {hi1, hi0};
      lo = {lo1, lo0};
      want = wanted_pair(code);
      open_pos = int'(ts[4:0]) + 32 * int'(ts[5]);
      close_pos = int'(ts[10:6]) + 32 * int'(ts[11]);
      window_differs = 1'b0;
      window_conflict = 1'b0;
      own_conflict = 1'b0;
      carry_conflict = 1'b0;
      glitch_wrap = 1'b0;
      glitch_inner = 1'b0;

      // Window positions
      for (int p = 0; p < 64; p++)
        covered[p] = (p >= open_pos) && (p <= close_pos) && (p < 32 || use_carry);

      for (int p = 0; p < 64; p++) begin
        if (covered[p]) begin
          if ({hi[p], lo[p]} != want)
            window_differs = 1'b1;
          if (hi[p] && lo[p]) begin
            window_conflict = 1'b1;
            if (p >= 32)
              carry_conflict = 1'b1;
            else
              own_conflict = 1'b1;
          end
          if (p > 0 && covered[p-1] && {hi[p], lo[p]} != {hi[p-1], lo[p-1]}) begin
            if (p == 32)
              glitch_wrap = 1'b1;
            else
              glitch_inner = 1'b1;
          end
        end
      end
      glitch_any = glitch_wrap | glitch_inner;

      // Strobes in the vector's own cycle
      strobe_a = ts[16:12];
      strobe_b = ts[21:17];
      strobe_c = ts[26:22];
      vote_hi = majority(hi0[strobe_a], hi0[strobe_b], hi0[strobe_c]);
      vote_lo = majority(lo0[strobe_a], lo0[strobe_b], lo0[strobe_c]);
      strobe_differs = {vote_hi, vote_lo} != want;
      strobe_conflict = (hi0[strobe_a] & lo0[strobe_a]) | (hi0[strobe_b] & lo0[strobe_b]) |
                        (hi0[strobe_c] & lo0[strobe_c]);

      level = (ts[27] && strobe_differs) || (ts[28] && window_differs);
      glitch = ts[29] && glitch_any;
      conflict = ts[30] && (window_conflict || strobe_conflict);

      if (record && code != 2'd3) begin
        if (ts[28]) begin
          case (int'(ts[5]) * 2 + int'(ts[11]))
            0: hit(COV_WIN_00);
            1: hit(COV_WIN_01);
            3: hit(COV_WIN_11);
            2: hit(COV_WIN_10);
            default: ;
          endcase
          if (open_pos <= close_pos) begin
            if (window_differs) begin
              if (ts[5] == 1'b0 && ts[4:0] == 5'd0) hit(COV_OPEN_0);
              if (ts[11] == 1'b0 && ts[10:6] == 5'd31) hit(COV_CLOSE_31);
              if (ts[5] == 1'b0 && ts[4:0] == 5'd31) hit(COV_OPEN_31);
              if (ts[11] == 1'b1 && ts[10:6] == 5'd0 && use_carry) hit(COV_CLOSE_NEXT_0);
              if (open_pos == close_pos && (open_pos < 32 || use_carry)) hit(COV_OPEN_EQ_CLOSE);
              hit(COV_LEVEL_WINDOW);
            end
          end else if (hi0 != 32'h0 || lo0 != 32'h0) begin
            hit(COV_CLOSE_BEFORE_OPEN);
          end
        end
        if (ts[27]) begin
          if (strobe_differs) begin
            hit(COV_LEVEL_STROBE);
            if (vote_hi != want[1] && vote_lo == want[0]) hit(COV_STROBE_HI_ONLY);
            if (vote_hi == want[1] && vote_lo != want[0]) hit(COV_STROBE_LO_ONLY);
          end
          if (!(hi0[strobe_a] == hi0[strobe_b] && hi0[strobe_b] == hi0[strobe_c])) hit(COV_VOTE_HI_SPLIT);
          if (!(lo0[strobe_a] == lo0[strobe_b] && lo0[strobe_b] == lo0[strobe_c])) hit(COV_VOTE_LO_SPLIT);
        end
        if (ts[30]) begin
          if (window_conflict && !strobe_conflict) hit(COV_CONFLICT_WINDOW);
          if (strobe_conflict && !window_conflict) hit(COV_CONFLICT_STROBE);
          if (carry_conflict && !own_conflict && !strobe_conflict) hit(COV_CONFLICT_CARRY);
          if (conflict && ts[29:27] == 3'b000) hit(COV_CONFLICT_ALONE);
          if (conflict && ts[29:27] == 3'b001 && !strobe_conflict && !strobe_differs &&
              ts[5] == 1'b0 && ts[11] == 1'b0 && ts[4:0] == 5'd4 && ts[10:6] == 5'd20 &&
              strobe_a == 5'd8 && strobe_b == 5'd10 && strobe_c == 5'd12)
            hit(COV_DR11);
        end
        if (glitch) begin
          hit(COV_GLITCH);
          if (glitch_wrap && !glitch_inner) hit(COV_GLITCH_WRAP);
        end
        if (code == 2'd2) begin
          if (level) hit(COV_MID_BAND_FAIL);
          else if (ts[28] || ts[27]) hit(COV_MID_BAND_PASS);
        end
      end

      if (code == 2'd3)
        return 3'b000;
      return {conflict, glitch, level};
    endfunction

    // RESULT OF THE WAITING VECTOR
    function void finish_vector(bit next_valid, bit [767:0] next_hi, bit [767:0] next_lo);
      bit [71:0] fail;
      bit [2:0]  own;
      bit [2:0]  full;
      bit [1:0]  code;

      fail = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        code = carry_expect[2*c +: 2];
        full = evaluate(carry_ts[c], code, carry_hi[32*c +: 32], carry_lo[32*c +: 32],
                        next_valid, next_hi[32*c +: 32], next_lo[32*c +: 32], carry_enable[c]);
        own = evaluate(carry_ts[c], code, carry_hi[32*c +: 32], carry_lo[32*c +: 32],
                       1'b0, 32'h0, 32'h0, 1'b0);
        if (carry_enable[c] && code != 2'd3 && carry_ts[c][11]) begin
          if (next_valid) begin
            hit(COV_CARRY_EVAL);
            if (full != own) hit(COV_CARRY_ONLY_FAIL);
          end else begin
            if (int'(carry_ts[c][10:6]) + 32 >= int'(carry_ts[c][4:0]) + 32 * int'(carry_ts[c][5]))
              hit(COV_CARRY_DROP);
            if (evaluate(carry_ts[c], code, carry_hi[32*c +: 32], carry_lo[32*c +: 32],
                         1'b1, next_hi[32*c +: 32], next_lo[32*c +: 32], 1'b0) != own)
              hit(COV_CARRY_DROP_HID_FAIL);
          end
        end
        if (!carry_enable[c]) begin
          if (full != 3'b000) hit(COV_DISABLED);
          full = 3'b000;
        end
        if (code == 2'd3 && carry_enable[c]) begin
          bit [31:0] as_low;
          as_low = carry_ts[c];
          if (evaluate(as_low, 2'd0, carry_hi[32*c +: 32], carry_lo[32*c +: 32],
                       next_valid, next_hi[32*c +: 32], next_lo[32*c +: 32], 1'b0) != 3'b000 ||
              evaluate(as_low, 2'd1, carry_hi[32*c +: 32], carry_lo[32*c +: 32],
                       next_valid, next_hi[32*c +: 32], next_lo[32*c +: 32], 1'b0) != 3'b000)
            hit(COV_DONT_CARE);
        end
        fail[3*c +: 3] = full;
      end
      predicted[slot(carry_cycle + RESULT_CYCLES)].res_valid = 1'b1;
      predicted[slot(carry_cycle + RESULT_CYCLES)].res_fail = fail;
      result_vector.push_back(carry_cycle);
      result_fail.push_back(fail);
      result_index.push_back(carry_index);
      carry_wait = 1'b0;
    endfunction

    // Positions of the own window in cycle n and of the carried part in n+1
    function bit windows_overlap(bit [31:0] carried, bit [31:0] own_ts);
      int open_a;
      int close_a;
      int open_b;
      int close_b;
      open_a = int'(carried[4:0]) + 32 * int'(carried[5]);
      close_a = int'(carried[10:6]) + 32 * int'(carried[11]);
      if (open_a < 32) open_a = 32;
      open_b = int'(own_ts[4:0]) + 32 * int'(own_ts[5]);
      close_b = int'(own_ts[10:6]) + 32 * int'(own_ts[11]);
      if (close_b > 31) close_b = 31;
      if (open_a > close_a || open_b > close_b) return 1'b0;
      return (open_a - 32 <= close_b) && (open_b <= close_a - 32);
    endfunction

    // CONFIGURATION PACKET
    function void packet(bit [3:0] opcode, bit [31:0] word, bit [31:0] second);
      bit        error;
      bit [31:0] data;
      bit        known;
      int        channel;
      int        index;
      int        kind;
      bit        idle_now;
      int        where;

      error = 1'b0;
      data = '0;
      known = 1'b1;
      channel = int'(word[20:16]);
      index = int'(word[6:0]);
      kind = int'(word[9:8]);
      idle_now = is_idle();
      where = slot(now + RESPONSE_CYCLES);

      case (opcode)
        OP_WRITE_TIMESET: begin
          if (second[31:28] == OP_READ_STATUS && rejected_since_status)
            hit(COV_SECOND_WORD_AS_STATUS);
          if (!idle_now) begin
            error = 1'b1;
            hit(running ? COV_REJECT_RUN_WRITE : COV_REJECT_DRAIN_WRITE);
          end else if (channel >= CHANNELS) begin
            error = 1'b1;
            hit(COV_REJECT_CHANNEL_WRITE);
          end else begin
            if (store_known[channel][index] && store_cycle[channel][index] >= now - 8)
              hit(COV_WRITE_TWICE);
            store[channel][index] = second;
            store_known[channel][index] = 1'b1;
            store_cycle[channel][index] = now;
            last_write_cycle = now;
            last_write_channel = channel;
            last_write_index = index;
            hit(COV_ACCEPT_WRITE_TIMESET);
            if (now - first_word_cycle > 1) hit(COV_SECOND_WORD_GAP);
            if (now == idle_from) hit(COV_ACCEPT_AT_IDLE_EDGE);
          end
          if (error && now - first_word_cycle > 1) hit(COV_REJECT_SECOND_GAP);
        end
        OP_READ_TIMESET: begin
          if (!idle_now) begin
            error = 1'b1;
            hit(running ? COV_REJECT_RUN_READ : COV_REJECT_DRAIN_READ);
          end else if (channel >= CHANNELS) begin
            error = 1'b1;
            hit(COV_REJECT_CHANNEL_READ);
          end else begin
            data = store[channel][index];
            known = store_known[channel][index];
            if (last_write_cycle == now - 1 && last_write_channel == channel && last_write_index == index)
              hit(COV_WRITE_THEN_READ);
            hit(COV_ACCEPT_READ_TIMESET);
            if (now == idle_from) hit(COV_ACCEPT_AT_IDLE_EDGE);
          end
        end
        OP_WRITE_ENABLE: begin
          if (!idle_now) begin
            error = 1'b1;
            hit(running ? COV_REJECT_RUN_ENABLE : COV_REJECT_DRAIN_ENABLE);
          end else begin
            enable = word[23:0];
            hit(COV_ACCEPT_WRITE_ENABLE);
            if (now == idle_from) hit(COV_ACCEPT_AT_IDLE_EDGE);
          end
        end
        OP_READ_COUNTER: begin
          if (channel >= CHANNELS) begin
            error = 1'b1;
            hit(COV_REJECT_CHANNEL_COUNTER);
          end else if (kind == 3) begin
            error = 1'b1;
            hit(COV_REJECT_CLASS);
          end else begin
            counter_read_t request;
            request.eval_cycle = now + 1;
            request.channel = channel;
            request.kind = kind;
            reads.push_back(request);
            hit(COV_ACCEPT_READ_COUNTER);
            if (last_clear_cycle == now - 1) hit(COV_READ_AFTER_CLEAR);
          end
        end
        OP_CLEAR_COUNTERS: begin
          clear_at[slot(now + CLEAR_CYCLES)] = 1'b1;
          last_clear_cycle = now;
          hit(COV_ACCEPT_CLEAR);
        end
        OP_START: begin
          if (running) hit(COV_START_RUNNING);
          running = 1'b1;
          hit(COV_ACCEPT_START);
          if (now == reset_end) hit(COV_FIRST_START);
        end
        OP_STOP: begin
          if (running) begin
            running = 1'b0;
            idle_from = now + DRAIN_CYCLES;
          end else begin
            hit(COV_STOP_STOPPED);
          end
          hit(COV_ACCEPT_STOP);
        end
        OP_READ_STATUS: begin
          data = {29'd0, rejected_since_status, idle_now, running};
          hit(COV_ACCEPT_READ_STATUS);
          if (running) hit(COV_STATUS_RUNNING);
          else if (idle_now) hit(COV_STATUS_IDLE);
          else hit(COV_STATUS_DRAIN);
          if (rejected_since_status) begin
            hit(COV_STATUS_REJECTED);
            if (last_reject_cycle == now - 1) hit(COV_STATUS_REJECT_BEFORE);
            if (accepted_since_reject) hit(COV_STATUS_KEPT);
          end else begin
            if (last_status_rejected && last_status_cycle == now - 1) hit(COV_STATUS_TWICE);
            if (cleared_by_reset) hit(COV_STATUS_RESET_CLEARED);
          end
          status_cycle.push_back(now);
          status_report.push_back(data[2:0]);
          last_status_cycle = now;
          rejected_since_status = 1'b0;
          cleared_by_reset = 1'b0;
        end
        default: begin
          error = 1'b1;
          hit(COV_REJECT_OPCODE);
        end
      endcase

      // A READ_STATUS is never rejected, so setting the flag here cannot undo its clear.
      if (error) begin
        data = '0;
        rejected_since_status = 1'b1;
        last_reject_cycle = now;
        accepted_since_reject = 1'b0;
        cleared_by_reset = 1'b0;
        if (now == reset_end) hit(COV_FIRST_REJECT);
      end else if (opcode != OP_READ_STATUS && rejected_since_status) begin
        accepted_since_reject = 1'b1;
      end
      last_status_rejected = (opcode == OP_READ_STATUS) && data[2];
      if (now == reset_end) hit(COV_FIRST_PACKET);
      predicted[where].rsp_valid = 1'b1;
      predicted[where].rsp_error = error;
      predicted[where].rsp_data = data;
      data_known[where] = known || error;
    endfunction

    // RESET CYCLE
    function void reset_cycle();
      if (!in_reset) begin
        // Outputs of this and the next cycle may still show what was in flight.
        for (int d = 0; d < 2; d++)
          if (mode[slot(now + d)] == CHECK_EXACT)
            mode[slot(now + d)] = CHECK_ZERO_OR_EXACT;
        reset_start = now;
        if (half) hit(COV_RESET_HALF_PACKET);
        if (rejected_since_status) cleared_by_reset = 1'b1;
        begin
          int in_flight;
          bit counting;
          in_flight = 0;
          for (int d = 1; d <= RESULT_CYCLES; d++)
            if (predicted[slot(now + d)].res_valid) in_flight++;
          counting = 1'b0;
          for (int c = 0; c < CHANNELS; c++)
            for (int k = 0; k < 3; k++)
              if (counter[c][k] != 16'd0) counting = 1'b1;
          if (in_flight >= RESULT_CYCLES - 1 && counting) hit(COV_RESET_FULL);
        end
        // A timeset write this close to reset may or may not reach the SRAM.
        for (int c = 0; c < CHANNELS; c++)
          for (int i = 0; i < INDICES; i++)
            if (store_cycle[c][i] >= now - 8)
              store_known[c][i] = 1'b0;
      end
      for (int d = 2; d < RING - 8; d++) begin
        mode[slot(now + d)] = CHECK_EXACT;
        predicted[slot(now + d)] = '0;
        data_known[slot(now + d)] = 1'b1;
      end
      for (int i = 0; i < RING; i++)
        clear_at[i] = 1'b0;
      reads.delete();
      running = 1'b0;
      idle_from = 0;
      enable = '1;
      half = 1'b0;
      carry_wait = 1'b0;
      rejected_since_status = 1'b0;
      last_status_rejected = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 3; k++)
          counter[c][k] = '0;
      in_reset = 1'b1;
    endfunction

    // COUNTERS AT THE END OF A CYCLE
    function void update_counters();
      port_out_t standing;
      standing = predicted[slot(now)];
      if (clear_at[slot(now)]) begin
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < 3; k++) begin
            if (standing.res_valid && standing.res_fail[3*c + k]) hit(COV_CLEAR_AT_INCREMENT);
            counter[c][k] = '0;
          end
        clear_at[slot(now)] = 1'b0;
      end else if (standing.res_valid) begin
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < 3; k++)
            if (standing.res_fail[3*c + k]) begin
              if (counter[c][k] == 16'hffff)
                hit(COV_COUNTER_SATURATE);
              else
                counter[c][k]++;
            end
      end
      while (reads.size() > 0 && reads[0].eval_cycle == now) begin
        counter_read_t request;
        port_out_t next;
        request = reads.pop_front();
        predicted[slot(now + RESPONSE_CYCLES - 1)].rsp_data = {16'd0, counter[request.channel][request.kind]};
        // The increment one cycle later must not be in the read.
        next = predicted[slot(now + 1)];
        if (standing.res_valid && standing.res_fail[3*request.channel + request.kind] &&
            next.res_valid && next.res_fail[3*request.channel + request.kind])
          hit(COV_READ_AT_INCREMENT);
      end
    endfunction

    // ONE CYCLE OF INPUTS
    function void step(port_in_t in);
      bit compared;

      if (!in.rst_n) begin
        reset_cycle();
        now++;
        return;
      end

      if (in_reset) begin
        if (now - reset_start < RESET_MIN_CYCLES)
          misuse.push_back($sformatf("reset of %0d cycles at cycle %0d", now - reset_start, reset_start));
        if (now - reset_start == RESET_MIN_CYCLES)
          hit(COV_RESET_MIN);
        reset_end = now;
        in_reset = 1'b0;
        if (in.vec_valid) hit(COV_FIRST_VECTOR);
      end

      // Outputs ten cycles ahead start empty
      mode[slot(now + RESULT_CYCLES)] = CHECK_EXACT;
      predicted[slot(now + RESULT_CYCLES)] = '0;
      data_known[slot(now + RESULT_CYCLES)] = 1'b1;

      // Carried part of the vector before
      if (carry_wait) begin
        if (in.smp_valid && !(running && in.vec_valid)) begin
          for (int c = 0; c < CHANNELS; c++)
            if (carry_enable[c] && carry_expect[2*c +: 2] != 2'd3 && carry_ts[c][11]) begin
              hit(COV_CARRY_NOT_COMPARED);
              break;
            end
        end
        finish_vector(in.smp_valid, in.smp_hi, in.smp_lo);
      end

      // Own part of this cycle's vector
      compared = running && in.vec_valid && in.smp_valid;
      if (compared) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (!store_known[c][in.vec_tsidx])
            misuse.push_back($sformatf("vector at cycle %0d uses timeset %0d of channel %0d, never written",
                                       now, in.vec_tsidx, c));
          if (in.smp_valid && carry_cycle == now - 1 && carry_enable[c] && enable[c] &&
              carry_expect[2*c +: 2] != 2'd3 && in.vec_expect[2*c +: 2] != 2'd3 &&
              carry_ts[c][28] && store[c][in.vec_tsidx][28] &&
              windows_overlap(carry_ts[c], store[c][in.vec_tsidx]))
            hit(COV_CARRY_OVERLAP);
        end
        for (int c = 0; c < CHANNELS; c++)
          carry_ts[c] = store[c][in.vec_tsidx];
        carry_cycle = now;
        carry_expect = in.vec_expect;
        carry_index = in.vec_tsidx;
        carry_enable = enable;
        carry_hi = in.smp_hi;
        carry_lo = in.smp_lo;
        carry_wait = 1'b1;
        if (enable != 24'hffffff)
          hit(COV_DISABLED_NOT_COUNTED);
      end

      // Configuration word
      if (in.cfg_valid) begin
        if (in.cfg_data[31:28] == OP_START && !running && in.vec_valid && in.smp_valid)
          hit(COV_START_WITH_VECTOR);
        if (in.cfg_data[31:28] == OP_STOP && !half && compared)
          hit(COV_STOP_WITH_VECTOR);
        if (half) begin
          half = 1'b0;
          packet(OP_WRITE_TIMESET, first_word, in.cfg_data);
        end else if (in.cfg_data[31:28] == OP_WRITE_TIMESET) begin
          half = 1'b1;
          first_word = in.cfg_data;
          first_word_cycle = now;
        end else begin
          packet(in.cfg_data[31:28], in.cfg_data, 32'h0);
        end
      end

      update_counters();
      now++;
    endfunction

    function bit [15:0] count(int channel, int kind);
      return counter[channel][kind];
    endfunction

  endclass

endpackage
