`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 9.09;
  localparam int RESET_CYCLES = 4;
  localparam int INDICES = 4;           // timesets written and used by the vectors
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
  wire  [23:0]  scan_out;

  // Every register and SRAM bit starts at X; only the inputs are known from time 0.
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
    .scan_mode  (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h6a09_e667_f3bc_c908;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // PACKETS
  bit [31:0] words [$];

  function automatic void send(bit [3:0] opcode, bit [27:0] fields);
    words.push_back({opcode, fields});
  endfunction

  function automatic void send_channel(bit [3:0] opcode, int channel, int index);
    send(opcode, {7'd0, 5'(channel), 9'd0, 7'(index)});
  endfunction

  function automatic void write_timeset(int channel, int index);
    bit [31:0] word;
    word = random32();
    send_channel(OP_WRITE_TIMESET, channel, index);
    words.push_back(word);
  endfunction

  function automatic void read_counter(int channel, int kind);
    send(OP_READ_COUNTER, {7'd0, 5'(channel), 6'd0, 2'(kind), 8'd0});
  endfunction

  // CHECK
  // Outputs are read a quarter period after each edge, from the third cycle of reset on,
  // when the registered reset has cleared every valid bit.
  longint cycle;
  int     results;
  int     responses;
  bit     checking;

  task automatic check_outputs();
    string port;
    port = "";
    if ($isunknown(res_valid)) port = "res_valid";
    else if ($isunknown(res_fail)) port = "res_fail";
    else if ($isunknown(rsp_valid)) port = "rsp_valid";
    else if ($isunknown(rsp_error)) port = "rsp_error";
    else if ($isunknown(rsp_data)) port = "rsp_data";
    if (port != "") begin
      $display("XCHECK FAIL cycle %0d port %s: res_valid %b res_fail %h rsp_valid %b rsp_error %b rsp_data %h",
               cycle, port, res_valid, res_fail, rsp_valid, rsp_error, rsp_data);
      $fatal(1, "X or Z on %s", port);
    end
    results += res_valid;
    responses += rsp_valid;
  endtask

  // ONE CYCLE
  task automatic step(bit reset, int vec_percent, int smp_percent, int cfg_percent);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    if (checking)
      check_outputs();
    rst_n = !reset;
    smp_valid = (random32() % 100) < smp_percent;
    vec_valid = (random32() % 100) < vec_percent;
    for (int i = 0; i < 24; i++) begin
      smp_hi[32*i +: 32] = random32();
      smp_lo[32*i +: 32] = random32();
    end
    vec_expect = {random32(), random32()};
    vec_tsidx = 7'(random32() % INDICES);
    if (words.size() > 0 && (random32() % 100) < cfg_percent) begin
      cfg_valid = 1'b1;
      cfg_data = words.pop_front();
    end else begin
      cfg_valid = 1'b0;
      cfg_data = random32();
    end
    cycle++;
    if (cycle == 2)
      checking = 1'b1;
  endtask

  task automatic run(int cycles, int vec_percent, int smp_percent);
    repeat (cycles) step(1'b0, vec_percent, smp_percent, 100);
  endtask

  task automatic drain_words(int vec_percent, int smp_percent);
    while (words.size() > 0)
      step(1'b0, vec_percent, smp_percent, 70);
  endtask

  task automatic reset_unit(int cycles);
    repeat (cycles) step(1'b1, 50, 50, 50);
  endtask

  // The first edge already sees rst_n high, so the reset below is exactly four cycles.
  initial begin
    rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_hi = '0;
    smp_lo = '0;
    vec_valid = 1'b0;
    vec_expect = '0;
    vec_tsidx = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    cycle = 0;
    results = 0;
    responses = 0;
    checking = 1'b0;

    // Reset of the minimum length, with traffic on every input
    words.push_back({OP_READ_STATUS, 28'd0});
    words.push_back({OP_START, 28'd0});
    reset_unit(RESET_CYCLES);
    words.delete();

    // Timesets of the indices in use, with status and reads between
    send(OP_READ_STATUS, 28'd0);
    for (int index = 0; index < INDICES; index++)
      for (int channel = 0; channel < 24; channel++)
        write_timeset(channel, index);
    for (int i = 0; i < 6; i++)
      send_channel(OP_READ_TIMESET, random32() % 24, random32() % INDICES);
    send(OP_WRITE_ENABLE, 28'(random32() | 32'h0000_0f0f));
    send(OP_READ_STATUS, 28'd0);
    drain_words(50, 80);

    // Run with counter reads, a clear, rejected packets and a STOP
    send(OP_START, 28'd0);
    drain_words(0, 100);
    run(40, 90, 90);
    for (int i = 0; i < 20; i++)
      read_counter(random32() % 26, random32() % 4);
    send(OP_CLEAR_COUNTERS, 28'd0);
    send_channel(OP_READ_TIMESET, 3, 1);
    send(4'd12, 28'd0);
    send(OP_READ_STATUS, 28'd0);
    drain_words(90, 90);
    send(OP_STOP, 28'd0);
    for (int i = 0; i < 12; i++)
      send(OP_READ_STATUS, 28'd0);
    drain_words(90, 90);

    // Enables back on, a second run cut by a reset, and a last run after it
    send(OP_WRITE_ENABLE, 28'h0ff_ffff);
    send(OP_START, 28'd0);
    drain_words(0, 100);
    run(30, 100, 100);
    reset_unit(RESET_CYCLES);
    send(OP_START, 28'd0);
    drain_words(100, 100);
    run(30, 80, 90);
    for (int i = 0; i < 6; i++)
      read_counter(random32() % 24, random32() % 3);
    send(OP_STOP, 28'd0);
    drain_words(80, 90);
    run(20, 50, 50);

    // Too little traffic would prove nothing.
    if (results < 50 || responses < 100) begin
      $display("XCHECK FAIL: only %0d results and %0d responses seen", results, responses);
      $fatal(1, "thin traffic");
    end
    $display("XCHECK PASS: %0d cycles from cycle 2 of reset, %0d results, %0d responses, no X or Z on res_valid, res_fail, rsp_valid, rsp_error or rsp_data",
             cycle - 2, results, responses);
    $finish;
  end

endmodule
