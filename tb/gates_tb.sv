`timescale 1ns/1ps

module gates_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RAMS = 12;
  localparam int GATES = RAMS + 5;
  localparam int CONFIG_GATE = RAMS;
  localparam int RECEIVER_GATE = RAMS + 1;
  localparam int COMMAND_GATE = RAMS + 2;
  localparam int STAGE2_GATE = RAMS + 3;
  localparam int RESPONSE_GATE = RAMS + 4;
  localparam int RANDOM_CYCLES = 3000;
  localparam int MIN_CYCLES = 3;        // of each opening cause and of closed cycles, every gate
  localparam int MAX_REPORTS = 40;

  localparam bit [3:0] OP_WRITE_TIMESET = 4'd1;
  localparam bit [3:0] OP_READ_TIMESET = 4'd2;
  localparam bit [3:0] OP_WRITE_ENABLE = 4'd3;
  localparam bit [3:0] OP_READ_COUNTER = 4'd4;
  localparam bit [3:0] OP_CLEAR_COUNTERS = 4'd5;
  localparam bit [3:0] OP_START = 4'd6;
  localparam bit [3:0] OP_STOP = 4'd7;
  localparam bit [3:0] OP_READ_STATUS = 4'd8;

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
  wire          res_valid;
  wire  [71:0]  res_fail;
  wire          rsp_valid;
  wire          rsp_error;
  wire  [31:0]  rsp_data;
  logic         scan_mode;
  wire  [23:0]  scan_out;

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
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 8.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      if (period_ns <= 0.0)
        period_ns = 8.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // GATED CLOCKS AND THEIR REGISTERS
  // Gate r < 12 is the write gate of SRAM r, slice r mod 3 of band r / 3.
  wire [GATES-1:0] gated_clock;
  logic [63:0]     behind [GATES];
  wire  [RAMS-1:0] rtl_ts_access;
  wire  [RAMS-1:0] rtl_web0;
  wire  [31:0]     rtl_din0 [RAMS];
  string           gate_name [GATES];

  genvar band;
  genvar slice;
  generate
    for (band = 0; band < 4; band = band + 1) begin : gen_band
      for (slice = 0; slice < 3; slice = slice + 1) begin : gen_slice
        assign gated_clock[3*band + slice] = dut.gen_band[band].u_band.gen_slice[slice].u_slice.u_write_gate.gated_clk;
        assign rtl_ts_access[3*band + slice] = dut.gen_band[band].u_band.gen_slice[slice].u_slice.ts_access;
        assign rtl_web0[3*band + slice] = dut.gen_band[band].u_band.gen_slice[slice].u_slice.web0;
        assign rtl_din0[3*band + slice] = dut.gen_band[band].u_band.gen_slice[slice].u_slice.din0;
        assign behind[3*band + slice] = {32'd0, rtl_din0[3*band + slice]};
        initial gate_name[3*band + slice] = $sformatf("gen_band[%0d].u_band.gen_slice[%0d].u_slice.u_write_gate", band, slice);
      end
    end
  endgenerate

  assign gated_clock[CONFIG_GATE] = dut.u_config_gate.gated_clk;
  assign gated_clock[RECEIVER_GATE] = dut.u_config.u_receiver_gate.gated_clk;
  assign gated_clock[COMMAND_GATE] = dut.u_config.u_command_gate.gated_clk;
  assign gated_clock[STAGE2_GATE] = dut.u_config.u_stage2_gate.gated_clk;
  assign gated_clock[RESPONSE_GATE] = dut.u_config.u_response_gate.gated_clk;

  assign behind[CONFIG_GATE] = {32'd0, dut.cfg_data_q};
  assign behind[RECEIVER_GATE] = {28'd0, dut.u_config.first_channel, dut.u_config.first_index, dut.u_config.chan_en};
  assign behind[COMMAND_GATE] = {50'd0, dut.u_config.cmd_ram, dut.u_config.cmd_status, dut.u_config.counter_select};
  assign behind[STAGE2_GATE] = {44'd0, dut.u_config.stage2_ram, dut.u_config.stage2_data};
  assign behind[RESPONSE_GATE] = {32'd0, dut.u_config.rsp_data};

  initial begin
    gate_name[CONFIG_GATE] = "u_config_gate";
    gate_name[RECEIVER_GATE] = "u_config.u_receiver_gate";
    gate_name[COMMAND_GATE] = "u_config.u_command_gate";
    gate_name[STAGE2_GATE] = "u_config.u_stage2_gate";
    gate_name[RESPONSE_GATE] = "u_config.u_response_gate";
  end

  // Rising edges of each gated clock since the last check
  int pulses [GATES];

  genvar gate;
  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : gen_count
      always @(posedge gated_clock[gate])
        pulses[gate]++;
    end
  endgenerate

  // RANDOM NUMBERS
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // REFERENCE OF THE ENABLES
  // The valid flops, receiver and run state rebuilt from the ports, so that no expected
  // enable is read from the design under test.
  class enable_reference;
    // registers, as they stand in the current cycle
    bit            rst_q;
    bit            cfg_valid_q;
    bit [31:0]     cfg_data_q;
    bit            pending;
    bit [4:0]      first_channel;
    bit            cmd_valid;
    bit            stage2_valid;
    bit            stage3_valid;
    bit            rsp_valid;
    bit            running;
    int            drain;
    bit [RAMS-1:0] write_strobe;       // ~web0

    // decode of the current cycle
    bit            first;
    bit            second;
    bit            starts_packet;
    bit            packet;
    bit            idle;
    bit [RAMS-1:0] ts_access;

    function void decode();
      bit [3:0] opcode;
      bit [4:0] channel;
      bit       timeset_packet;
      opcode = cfg_data_q[31:28];
      first = cfg_valid_q & ~pending;
      second = cfg_valid_q & pending;
      starts_packet = first & (opcode == OP_WRITE_TIMESET);
      packet = second | (first & (opcode != OP_WRITE_TIMESET));
      idle = !running && drain == 0;
      channel = pending ? first_channel : cfg_data_q[20:16];
      timeset_packet = second | (first & (opcode == OP_READ_TIMESET));
      for (int ram = 0; ram < RAMS; ram++)
        ts_access[ram] = timeset_packet & idle & (channel < 24) & (int'(channel) / 2 == ram);
    endfunction

    // Enables of the current cycle, without the reset and scan terms
    function bit [GATES-1:0] enables(bit cfg_valid_port);
      bit [GATES-1:0] result;
      for (int ram = 0; ram < RAMS; ram++)
        result[ram] = ts_access[ram] | write_strobe[ram];
      result[CONFIG_GATE] = cfg_valid_port | cfg_valid_q;
      result[RECEIVER_GATE] = cfg_valid_q;
      result[COMMAND_GATE] = cfg_valid_q | cmd_valid;
      result[STAGE2_GATE] = cmd_valid | stage2_valid;
      result[RESPONSE_GATE] = stage3_valid | rsp_valid;
      return result;
    endfunction

    // To the next cycle, on the inputs of the current one
    function void advance(bit rst_n_port, bit cfg_valid_port, bit [31:0] cfg_data_port);
      bit [3:0] opcode;
      opcode = cfg_data_q[31:28];
      if (starts_packet)
        first_channel = cfg_data_q[20:16];
      for (int ram = 0; ram < RAMS; ram++)
        write_strobe[ram] = rst_q & ts_access[ram] & pending;
      if (!rst_q)
        drain = 0;
      else if (running)
        drain = 9;
      else if (drain != 0)
        drain--;
      if (!rst_q)
        running = 0;
      else if (first && opcode == OP_START)
        running = 1;
      else if (first && opcode == OP_STOP)
        running = 0;
      rsp_valid = rst_q & stage3_valid;
      stage3_valid = rst_q & stage2_valid;
      stage2_valid = rst_q & cmd_valid;
      cmd_valid = rst_q & packet;
      if (!rst_q)
        pending = 0;
      else if (cfg_valid_q)
        pending = starts_packet;
      cfg_valid_q = cfg_valid_port & rst_n_port;
      cfg_data_q = cfg_data_port;
      rst_q = rst_n_port;
      decode();
    endfunction
  endclass

  enable_reference expected;

  // Gate state of the current cycle, judged at the edge that ends it
  bit [GATES-1:0] enable;
  bit [GATES-1:0] open;
  bit             rst_q_before;
  bit             scan_before;
  bit [31:0]      cfg_data_before;
  logic [63:0]    behind_before [GATES];

  // CHECKS
  longint cycle;
  int     failures;
  int     reference_failures;
  int     open_by_enable [GATES];
  int     open_by_reset [GATES];
  int     open_by_scan [GATES];
  int     closed [GATES];
  int     responses;

  function automatic void fail(longint at, string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("FAIL cycle %0d %s", at, text);
  endfunction

  function automatic void compare(string name, logic [31:0] actual, bit [31:0] rebuilt);
    if (actual !== rebuilt) begin
      reference_failures++;
      fail(cycle, $sformatf("reference %s: the design has %h, the ports give %h", name, actual, rebuilt));
    end
  endfunction

  // Run a quarter period after each edge: the pulses of that edge against the gate state of
  // the cycle it ended, the registers behind each gate, then the reference state against
  // the design.
  task automatic check_edge();
    for (int g = 0; g < GATES; g++) begin
      if (cycle >= 2 && pulses[g] != int'(open[g]))
        fail(cycle - 1, $sformatf("gate %s: %0d pulses, must be %0d (enable %b, rst_q %b, scan_mode %b)",
                                  gate_name[g], pulses[g], open[g], enable[g], rst_q_before, scan_before));
      if (cycle >= 3 && !open[g] && behind[g] !== behind_before[g])
        fail(cycle - 1, $sformatf("gate %s closed, its registers changed from %h to %h", gate_name[g], behind_before[g], behind[g]));
      pulses[g] = 0;
    end
    if (cycle >= 2 && open[CONFIG_GATE] && dut.cfg_data_q !== cfg_data_before)
      fail(cycle - 1, $sformatf("gate %s open, cfg_data_q has %h, not %h", gate_name[CONFIG_GATE], dut.cfg_data_q, cfg_data_before));
    for (int ram = 0; ram < RAMS; ram++)
      if (cycle >= 3 && open[ram] && rtl_din0[ram] !== behind_before[CONFIG_GATE][31:0])
        fail(cycle - 1, $sformatf("gate %s open, din0 has %h, not cfg_data_q %h", gate_name[ram], rtl_din0[ram],
                       behind_before[CONFIG_GATE][31:0]));

    if (cycle >= 2) begin
      compare("rst_q", 32'(dut.rst_q), 32'(expected.rst_q));
      compare("cfg_valid_q", 32'(dut.cfg_valid_q), 32'(expected.cfg_valid_q));
      if (expected.cfg_valid_q)
        compare("cfg_data_q", dut.cfg_data_q, expected.cfg_data_q);
      compare("u_config.pending", 32'(dut.u_config.pending), 32'(expected.pending));
      compare("u_config.running", 32'(dut.u_config.running), 32'(expected.running));
      compare("u_config.cmd_valid", 32'(dut.u_config.cmd_valid), 32'(expected.cmd_valid));
      compare("u_config.stage2_valid", 32'(dut.u_config.stage2_valid), 32'(expected.stage2_valid));
      compare("u_config.stage3_valid", 32'(dut.u_config.stage3_valid), 32'(expected.stage3_valid));
      compare("rsp_valid", 32'(rsp_valid), 32'(expected.rsp_valid));
      compare("ts_access of the slices", 32'(rtl_ts_access), 32'(expected.ts_access));
      compare("~web0 of the slices", 32'(rtl_web0 ^ {RAMS{1'b1}}), 32'(expected.write_strobe));
    end

    for (int g = 0; g < GATES; g++)
      behind_before[g] = behind[g];
    responses += (rsp_valid === 1'b1);
  endtask

  function automatic void count_causes();
    for (int g = 0; g < GATES; g++) begin
      if (!open[g])
        closed[g]++;
      else if (enable[g] && expected.rst_q && !scan_mode)
        open_by_enable[g]++;
      else if (!enable[g] && !expected.rst_q && !scan_mode)
        open_by_reset[g]++;
      else if (!enable[g] && expected.rst_q && scan_mode)
        open_by_scan[g]++;
    end
  endfunction

  // ONE CYCLE
  // Inputs change a quarter period after the edge, so every gate latch sees them settled
  // through the low half of the clock.
  bit reset_active;
  bit scan_active;
  int vector_percent;

  task automatic step(bit valid, bit [31:0] data);
    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
    expected.advance(rst_n, cfg_valid, cfg_data);
    check_edge();

    rst_n = !reset_active;
    scan_mode = scan_active;
    cfg_valid = valid;
    cfg_data = valid ? data : random32();
    vec_valid = below(100) < vector_percent;
    smp_valid = below(100) < vector_percent + 10;
    vec_expect = {random32(), random32()};
    vec_tsidx = 7'(below(4));

    enable = expected.enables(cfg_valid);
    open = enable | {GATES{!expected.rst_q | scan_mode}};
    count_causes();
    rst_q_before = expected.rst_q;
    scan_before = scan_mode;
    cfg_data_before = cfg_data;
  endtask

  // PACKETS
  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 32'd0);
  endtask

  task automatic word(bit [3:0] opcode, bit [27:0] fields);
    step(1'b1, {opcode, fields});
  endtask

  task automatic status();
    word(OP_READ_STATUS, 28'(random32()));
  endtask

  task automatic write_timeset(int channel, int index, int gap);
    word(OP_WRITE_TIMESET, {7'd0, 5'(channel), 9'(random32()), 7'(index)});
    idle(gap);
    step(1'b1, random32());
  endtask

  task automatic read_timeset(int channel, int index);
    word(OP_READ_TIMESET, {7'd0, 5'(channel), 9'(random32()), 7'(index)});
  endtask

  task automatic read_counter(int channel, int kind);
    word(OP_READ_COUNTER, {7'd0, 5'(channel), 6'd0, 2'(kind), 8'(random32())});
  endtask

  task automatic reset_unit(int cycles);
    reset_active = 1'b1;
    repeat (cycles) step(below(100) < 30, random32());
    reset_active = 1'b0;
  endtask

  // Any packet, including rejected ones: bad opcodes, channels and classes
  task automatic random_packet();
    int choice;
    choice = below(100);
    if (choice < 20)
      write_timeset(below(28), below(8), below(100) < 50 ? 0 : below(4));
    else if (choice < 35)
      read_timeset(below(28), below(8));
    else if (choice < 50)
      read_counter(below(26), below(4));
    else if (choice < 65)
      status();
    else if (choice < 72)
      word(OP_START, 28'(random32()));
    else if (choice < 79)
      word(OP_STOP, 28'(random32()));
    else if (choice < 84)
      word(OP_WRITE_ENABLE, 28'(random32()));
    else if (choice < 88)
      word(OP_CLEAR_COUNTERS, 28'(random32()));
    else
      step(1'b1, {4'(below(2) == 0 ? 0 : 9 + below(7)), 28'(random32())});
  endtask

  // RUNS
  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h3c6e_f372_fe94_f82b ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    cycle = 0;
    failures = 0;
    reference_failures = 0;
    responses = 0;
    reset_active = 1'b1;
    scan_active = 1'b0;
    vector_percent = 0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    smp_valid = 1'b0;
    smp_hi = '0;
    smp_lo = '0;
    vec_valid = 1'b0;
    vec_expect = '0;
    vec_tsidx = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    expected = new();
    expected.decode();
    for (int g = 0; g < GATES; g++) begin
      pulses[g] = 0;
      open_by_enable[g] = 0;
      open_by_reset[g] = 0;
      open_by_scan[g] = 0;
      closed[g] = 0;
    end

    // Reset, first quiet, then with words that it must not accept
    repeat (RESET_CYCLES) step(1'b0, 32'd0);
    reset_unit(RESET_CYCLES);
    idle(4);

    // Lone READ_STATUS: the response stage must load the idle word after the response
    status();
    idle(10);

    // Timesets of every channel, with gaps inside some pairs, read back
    for (int channel = 0; channel < 24; channel++)
      write_timeset(channel, channel % 4, channel % 3);
    idle(3);
    for (int channel = 0; channel < 24; channel++) begin
      read_timeset(channel, channel % 4);
      idle(channel % 2);
    end
    for (int i = 0; i < 8; i++)
      read_counter(below(24), below(3));
    idle(8);

    // Packets on every cycle, rejected ones among them
    for (int i = 0; i < 40; i++)
      random_packet();
    word(OP_STOP, 28'd0);
    idle(12);

    // Run, then STOP with timeset writes and status reads until idle
    vector_percent = 80;
    word(OP_START, 28'd0);
    idle(20);
    write_timeset(5, 1, 0);
    read_counter(5, 0);
    idle(5);
    word(OP_STOP, 28'd0);
    for (int i = 0; i < 12; i++) begin
      write_timeset(2 * i, 2, 0);
      status();
    end
    vector_percent = 0;
    idle(10);

    // Scan mode: idle, with packets, and across a reset
    scan_active = 1'b1;
    idle(6);
    status();
    write_timeset(7, 3, 1);
    idle(6);
    reset_unit(RESET_CYCLES);
    idle(2);
    scan_active = 1'b0;
    reset_unit(RESET_CYCLES);
    idle(4);

    // A reset with a WRITE_TIMESET half received and responses in flight, then a packet in
    // the first cycle after it
    status();
    read_counter(1, 1);
    word(OP_WRITE_TIMESET, {7'd0, 5'd9, 9'd0, 7'd3});
    reset_unit(RESET_CYCLES);
    status();
    word(OP_START, 28'd0);
    idle(6);
    word(OP_STOP, 28'd0);
    idle(12);

    // Random traffic with scan windows and resets
    while (cycle < RANDOM_CYCLES) begin
      if (below(100) < 2) begin
        reset_unit(RESET_CYCLES + below(3));
      end else if (below(100) < 3) begin
        scan_active = 1'b1;
        repeat (1 + below(8)) begin
          if (below(100) < 40)
            random_packet();
          else
            idle(1);
        end
        scan_active = 1'b0;
      end else if (below(100) < 45) begin
        random_packet();
      end else begin
        idle(1 + (below(100) < 30 ? below(12) : 0));
      end
      vector_percent = expected.running ? 80 : 20;
    end
    idle(12);

    // SUMMARY
    $display(" enable  reset   scan  closed  gate");
    for (int g = 0; g < GATES; g++) begin
      $display("%7d %6d %6d %7d  %s", open_by_enable[g], open_by_reset[g], open_by_scan[g], closed[g], gate_name[g]);
      if (open_by_enable[g] < MIN_CYCLES || open_by_reset[g] < MIN_CYCLES || open_by_scan[g] < MIN_CYCLES
          || closed[g] < MIN_CYCLES)
        fail(cycle, $sformatf("gate %s: fewer than %0d cycles of some case above", gate_name[g], MIN_CYCLES));
    end
    if (failures > 0) begin
      $display("GATES FAIL: %0d failures (%0d of the reference) in %0d cycles", failures, reference_failures, cycle);
      $fatal(1, "gated clocks");
    end
    $display("GATES PASS: %0d gated clocks pulsed as their gates must open in %0d cycles, %0d responses",
             GATES, cycle, responses);
    $finish;
  end

endmodule
