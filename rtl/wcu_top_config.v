// Configuration receiver and decode, run state, channel enables and the response pipeline.
module wcu_top_config #(
  parameter CHANNELS_PER_PART = 6,
  parameter CHANNELS = 4 * CHANNELS_PER_PART,
  parameter RAMS_PER_PART = (CHANNELS_PER_PART + 1) / 2,
  parameter RAMS = 4 * RAMS_PER_PART
) (
  input  wire                 clk,
  input  wire                 rst_n,          // registered reset
  input  wire                 scan_mode,
  input  wire                 cfg_valid,      // input register
  input  wire [31:0]          cfg_data,       // input register

  // run state and enables
  output reg                  running,
  output reg  [CHANNELS-1:0]  chan_en,

  // timeset access on SRAM port 0, registered beside each SRAM
  output wire [RAMS-1:0]      ts_access,
  output wire                 ts_write,
  output wire [7:0]           ts_addr,
  output wire [31:0]          ts_wdata,
  input  wire [32*RAMS-1:0]   ts_read_word,

  // fail counters
  output reg                  counter_clear,  // also held during reset
  output reg  [6:0]           counter_select,
  input  wire [15:0]          counter_value,

  // response
  output reg                  rsp_valid,
  output reg                  rsp_error,
  output reg  [31:0]          rsp_data
);

  localparam [3:0] OP_WRITE_TIMESET        = 4'd1;
  localparam [3:0] OP_READ_TIMESET         = 4'd2;
  localparam [3:0] OP_WRITE_CHANNEL_ENABLE = 4'd3;
  localparam [3:0] OP_READ_COUNTER         = 4'd4;
  localparam [3:0] OP_CLEAR_COUNTERS       = 4'd5;
  localparam [3:0] OP_START                = 4'd6;
  localparam [3:0] OP_STOP                 = 4'd7;
  localparam [3:0] OP_READ_STATUS          = 4'd8;

  // The drain count is loaded while running and counts down once stopped, so that after a
  // STOP word in cycle t the unit reports idle to packets from cycle t+10 on. That is the
  // cycle in which the last compared vector stands on the result ports.
  localparam [3:0] DRAIN_CYCLES = 4'd9;

  // RECEIVER
  // A WRITE_TIMESET first word is held until its second word, whatever comes between.
  // Only its channel and index are kept, since its opcode is known. Every other packet is
  // one word, so the opcodes below are decoded from the word itself.
  reg        pending;
  reg [4:0]  first_channel;
  reg [6:0]  first_index;

  wire first = cfg_valid & ~pending;
  wire second = cfg_valid & pending;
  wire [3:0] opcode = cfg_data[31:28];
  wire starts_packet = first & (opcode == OP_WRITE_TIMESET);
  wire packet = second | (first & (opcode != OP_WRITE_TIMESET));

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (cfg_valid) begin
      pending <= starts_packet;
    end
  end

  // RECEIVER CLOCK GATE
  wire receiver_clk;  // also clocks the channel enables

  wcu_clock_gate u_receiver_gate (
    .clk         (clk),
    .enable      (cfg_valid | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (receiver_clk)
  );

  always @(posedge receiver_clk) begin
    if (starts_packet) begin
      first_channel <= cfg_data[20:16];
      first_index <= cfg_data[6:0];
    end
  end

  // DECODE
  wire [4:0] channel = pending ? first_channel : cfg_data[20:16];
  wire [6:0] index = pending ? first_index : cfg_data[6:0];
  wire [1:0] fail_class = cfg_data[9:8];

  wire read_timeset = first & (opcode == OP_READ_TIMESET);
  wire write_enable = first & (opcode == OP_WRITE_CHANNEL_ENABLE);
  wire read_counter = first & (opcode == OP_READ_COUNTER);
  wire clear_counters = first & (opcode == OP_CLEAR_COUNTERS);
  wire start = first & (opcode == OP_START);
  wire stop = first & (opcode == OP_STOP);
  wire read_status = first & (opcode == OP_READ_STATUS);

  // ACCEPTANCE
  reg  [3:0] drain;
  wire idle = ~running & (drain == 4'd0);

  wire channel_ok = {27'd0, channel} < CHANNELS;
  wire class_ok = fail_class != 2'd3;

  wire accept_write_timeset = second & idle & channel_ok;
  wire accept_read_timeset = read_timeset & idle & channel_ok;
  wire accept_write_enable = write_enable & idle;
  wire accept_read_counter = read_counter & channel_ok & class_ok;
  wire accepted = accept_write_timeset | accept_read_timeset | accept_write_enable | accept_read_counter | clear_counters | start | stop | read_status;
  wire rejected = packet & ~accepted;

  // RUN STATE AND DRAIN
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (stop) begin
      running <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      drain <= 4'd0;
    end else if (running) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  // CHANNEL ENABLES
  always @(posedge receiver_clk) begin
    if (!rst_n) begin
      chan_en <= {CHANNELS{1'b1}};
    end else if (accept_write_enable) begin
      chan_en <= cfg_data[CHANNELS-1:0];
    end
  end

  // TIMESET ACCESS
  // SRAM k holds local channels 2k and 2k+1 of its partition, the second one in the upper
  // half of the words.
  wire [RAMS-1:0] ram_first;
  wire [RAMS-1:0] ram_second;
  wire [4*RAMS-1:0] ram_number;

  genvar ram;
  generate
    for (ram = 0; ram < RAMS; ram = ram + 1) begin : gen_ram_map
      localparam integer FIRST = (ram / RAMS_PER_PART) * CHANNELS_PER_PART + 2 * (ram % RAMS_PER_PART);
      localparam [3:0] NUMBER = ram;
      assign ram_first[ram] = {27'd0, channel} == FIRST;
      if (2 * (ram % RAMS_PER_PART) + 1 < CHANNELS_PER_PART) begin : gen_second
        assign ram_second[ram] = {27'd0, channel} == FIRST + 1;
      end else begin : gen_no_second
        assign ram_second[ram] = 1'b0;
      end
      assign ram_number[4*ram +: 4] = (ram_first[ram] | ram_second[ram]) ? NUMBER : 4'd0;
    end
  endgenerate

  // A hit on a SRAM implies a channel in range.
  wire timeset_access = (second | read_timeset) & idle;

  assign ts_access = (ram_first | ram_second) & {RAMS{timeset_access}};
  assign ts_write = pending;
  assign ts_addr = {|ram_second, index};
  assign ts_wdata = cfg_data;

  // selected SRAM, for the response multiplexer
  reg [3:0] ram_select;
  integer number;

  always @(*) begin
    ram_select = 4'd0;
    for (number = 0; number < RAMS; number = number + 1) begin
      ram_select = ram_select | ram_number[4*number +: 4];
    end
  end

  // REJECTION FLAG
  // Collects every rejected packet (cmd_error) and is cleared by the READ_STATUS that
  // reports it. That READ_STATUS reports cmd_error too, which holds the rejection of the
  // packet just before it, so no rejection falls between two reads. Bit 2 of READ_STATUS.
  reg rejected_seen;

  // COMMAND REGISTER
  wire [6:0] counter_index = {2'b00, cfg_data[20:16]} * 7'd3 + {5'b00000, fail_class};

  reg       cmd_valid;
  reg       cmd_error;
  reg       cmd_read_timeset;
  reg       cmd_read_counter;
  reg [3:0] cmd_ram;
  reg [2:0] cmd_status;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_error <= 1'b0;
      cmd_read_timeset <= 1'b0;
      cmd_read_counter <= 1'b0;
    end else begin
      cmd_valid <= packet;
      cmd_error <= rejected;
      cmd_read_timeset <= accept_read_timeset;
      cmd_read_counter <= accept_read_counter;
    end
  end

  // COMMAND CLOCK GATE
  wire command_clk;

  wcu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cfg_valid | cmd_valid | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    if (!rst_n) begin
      cmd_ram <= 4'd0;
      cmd_status <= 3'b000;
      counter_select <= 7'd0;
    end else begin
      cmd_ram <= ram_select;
      cmd_status <= read_status ? {rejected_seen | cmd_error, idle, running} : 3'b000;
      counter_select <= counter_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rejected_seen <= 1'b0;
    end else begin
      rejected_seen <= ~read_status & (rejected_seen | cmd_error);
    end
  end

  // COUNTER CLEAR
  // Reset reaches the 1,152 counter bits through this register alone, to spare the reset
  // tree that load. They clear one cycle after the rest of the top, still inside the
  // shortest reset, and no result stands on the ports in the cycle that this skips.
  always @(posedge clk) begin
    counter_clear <= ~rst_n | clear_counters;
  end

  // RESPONSE STAGE 2: COUNTER READ
  // The counter is read before this edge's increment, and a clear lands at the same edge.
  reg        stage2_valid;
  reg        stage2_error;
  reg        stage2_read_timeset;
  reg [3:0]  stage2_ram;
  reg [15:0] stage2_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_error <= 1'b0;
      stage2_read_timeset <= 1'b0;
    end else begin
      stage2_valid <= cmd_valid;
      stage2_error <= cmd_error;
      stage2_read_timeset <= cmd_read_timeset;
    end
  end

  // STAGE 2 CLOCK GATE
  wire stage2_clk;

  wcu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (cmd_valid | stage2_valid | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    if (!rst_n) begin
      stage2_ram <= 4'd0;
      stage2_data <= 16'd0;
    end else begin
      stage2_ram <= cmd_ram;
      stage2_data <= cmd_read_counter ? counter_value : {13'd0, cmd_status};
    end
  end

  // RESPONSE STAGE 3: SRAM READ
  // The timeset registers beside the SRAMs take the word at this edge. The stage stays on
  // the free clock, because stage3_data[3] is the reference register of the port budgets.
  reg        stage3_valid;
  reg        stage3_error;
  reg        stage3_read_timeset;
  reg [3:0]  stage3_ram;
  reg [15:0] stage3_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_error <= 1'b0;
      stage3_read_timeset <= 1'b0;
      stage3_ram <= 4'd0;
      stage3_data <= 16'd0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_error <= stage2_error;
      stage3_read_timeset <= stage2_read_timeset;
      stage3_ram <= stage2_ram;
      stage3_data <= stage2_data;
    end
  end

  // RESPONSE REGISTER
  reg [31:0] timeset_word;
  integer slice;

  always @(*) begin
    timeset_word = 32'd0;
    for (slice = 0; slice < RAMS; slice = slice + 1) begin
      timeset_word = timeset_word | (ts_read_word[32*slice +: 32] & {32{stage3_ram == slice[3:0]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= stage3_valid;
      rsp_error <= stage3_error;
    end
  end

  // RESPONSE CLOCK GATE
  // The gate also opens on rsp_valid, because the data must load the idle word in the cycle
  // after a response. Otherwise the port would hold the response for a second cycle. The
  // command and stage 2 gates open on their own valid for the same reason.
  wire response_clk;

  wcu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (stage3_valid | rsp_valid | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (!rst_n) begin
      rsp_data <= 32'd0;
    end else begin
      rsp_data <= stage3_read_timeset ? timeset_word : {16'd0, stage3_data};
    end
  end

endmodule
