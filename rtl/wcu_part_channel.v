// One channel's compare pipeline from the partition pins to its fail classes.
module wcu_part_channel (
  input  wire        clk,            // the channel's gated clock
  input  wire [31:0] smp_hi,
  input  wire [31:0] smp_lo,
  input  wire [1:0]  vec_expect,
  input  wire [30:0] timeset,
  input  wire        carry_valid,    // smp_valid of the cycle after the vector in the flag stage
  input  wire        result_valid,   // next value of res_valid
  output reg  [2:0]  fail            // {conflict, glitch, level}
);

  // INPUT REGISTERS
  reg [31:0] in_hi;
  reg [31:0] in_lo;
  reg [1:0]  in_expect;
  reg [30:0] in_timeset;

  always @(posedge clk) begin
    in_hi <= smp_hi;
    in_lo <= smp_lo;
    in_expect <= vec_expect;
    in_timeset <= timeset;
  end

  // MASK DECODE
  wire [31:0] own_mask;
  wire [31:0] carry_mask;
  wire [31:0] strobe_a_select;
  wire [31:0] strobe_b_select;
  wire [31:0] strobe_c_select;
  wire        expect_hi;
  wire        expect_lo;
  wire        strobe_cmp;
  wire        window_cmp;
  wire        glitch_chk;
  wire        conflict_chk;

  wcu_part_window_decode u_decode (
    .timeset         (in_timeset),
    .expect_code     (in_expect),
    .own_mask        (own_mask),
    .carry_mask      (carry_mask),
    .strobe_a_select (strobe_a_select),
    .strobe_b_select (strobe_b_select),
    .strobe_c_select (strobe_c_select),
    .expect_hi       (expect_hi),
    .expect_lo       (expect_lo),
    .strobe_cmp      (strobe_cmp),
    .window_cmp      (window_cmp),
    .glitch_chk      (glitch_chk),
    .conflict_chk    (conflict_chk)
  );

  reg [31:0] decode_hi;
  reg [31:0] decode_lo;
  reg [31:0] decode_own_mask;
  reg [31:0] decode_carry_mask;
  reg [31:0] decode_strobe_a;
  reg [31:0] decode_strobe_b;
  reg [31:0] decode_strobe_c;
  reg        decode_expect_hi;
  reg        decode_expect_lo;
  reg        decode_strobe_cmp;
  reg        decode_window_cmp;
  reg        decode_glitch_chk;
  reg        decode_conflict_chk;

  always @(posedge clk) begin
    decode_hi <= in_hi;
    decode_lo <= in_lo;
    decode_own_mask <= own_mask;
    decode_carry_mask <= carry_mask;
    decode_strobe_a <= strobe_a_select;
    decode_strobe_b <= strobe_b_select;
    decode_strobe_c <= strobe_c_select;
    decode_expect_hi <= expect_hi;
    decode_expect_lo <= expect_lo;
    decode_strobe_cmp <= strobe_cmp;
    decode_window_cmp <= window_cmp;
    decode_glitch_chk <= glitch_chk;
    decode_conflict_chk <= conflict_chk;
  end

  // OWN-CYCLE WINDOW FLAGS
  wire window_level;
  wire window_glitch;
  wire window_conflict;

  wcu_part_flags u_own_flags (
    .mask         (decode_own_mask),
    .sample_hi    (decode_hi),
    .sample_lo    (decode_lo),
    .expect_hi    (decode_expect_hi),
    .expect_lo    (decode_expect_lo),
    .window_cmp   (decode_window_cmp),
    .glitch_chk   (decode_glitch_chk),
    .conflict_chk (decode_conflict_chk),
    .level        (window_level),
    .glitch       (window_glitch),
    .conflict     (window_conflict)
  );

  // STROBE VOTE
  wire strobe_a_hi = |(decode_strobe_a & decode_hi);
  wire strobe_a_lo = |(decode_strobe_a & decode_lo);
  wire strobe_b_hi = |(decode_strobe_b & decode_hi);
  wire strobe_b_lo = |(decode_strobe_b & decode_lo);
  wire strobe_c_hi = |(decode_strobe_c & decode_hi);
  wire strobe_c_lo = |(decode_strobe_c & decode_lo);

  wire vote_hi = (strobe_a_hi & strobe_b_hi) | (strobe_a_hi & strobe_c_hi) | (strobe_b_hi & strobe_c_hi);
  wire vote_lo = (strobe_a_lo & strobe_b_lo) | (strobe_a_lo & strobe_c_lo) | (strobe_b_lo & strobe_c_lo);

  wire strobe_level = decode_strobe_cmp & ((vote_hi ^ decode_expect_hi) | (vote_lo ^ decode_expect_lo));
  wire strobe_both = (strobe_a_hi & strobe_a_lo) | (strobe_b_hi & strobe_b_lo) | (strobe_c_hi & strobe_c_lo);
  wire strobe_conflict = decode_conflict_chk & strobe_both;

  // FLAG REGISTERS
  reg        flag_level;
  reg        flag_glitch;
  reg        flag_conflict;
  reg [31:0] flag_carry_mask;
  reg        flag_expect_hi;
  reg        flag_expect_lo;
  reg        flag_window_cmp;
  reg        flag_glitch_chk;
  reg        flag_conflict_chk;
  reg        flag_boundary_chk;  // window covers positions 31 and 32
  reg        flag_last_hi;       // phase 31 of the vector's own cycle
  reg        flag_last_lo;

  always @(posedge clk) begin
    flag_level <= window_level | strobe_level;
    flag_glitch <= window_glitch;
    flag_conflict <= window_conflict | strobe_conflict;
    flag_carry_mask <= decode_carry_mask;
    flag_expect_hi <= decode_expect_hi;
    flag_expect_lo <= decode_expect_lo;
    flag_window_cmp <= decode_window_cmp;
    flag_glitch_chk <= decode_glitch_chk;
    flag_conflict_chk <= decode_conflict_chk;
    flag_boundary_chk <= decode_glitch_chk & decode_own_mask[31] & decode_carry_mask[0];
    flag_last_hi <= decode_hi[31];
    flag_last_lo <= decode_lo[31];
  end

  // CARRIED PART
  // The decode stage now holds the samples of the cycle after the vector, which are the
  // ones the carried window is evaluated on.
  wire carry_level;
  wire carry_glitch;
  wire carry_conflict;

  wcu_part_flags u_carry_flags (
    .mask         (flag_carry_mask),
    .sample_hi    (decode_hi),
    .sample_lo    (decode_lo),
    .expect_hi    (flag_expect_hi),
    .expect_lo    (flag_expect_lo),
    .window_cmp   (flag_window_cmp),
    .glitch_chk   (flag_glitch_chk),
    .conflict_chk (flag_conflict_chk),
    .level        (carry_level),
    .glitch       (carry_glitch),
    .conflict     (carry_conflict)
  );

  wire boundary_glitch = flag_boundary_chk & ((flag_last_hi ^ decode_hi[0]) | (flag_last_lo ^ decode_lo[0]));

  wire [2:0] own_fail = {flag_conflict, flag_glitch, flag_level};
  wire [2:0] carry_fail = {carry_conflict, carry_glitch | boundary_glitch, carry_level} & {3{carry_valid}};

  // FAIL CLASS
  always @(posedge clk) begin
    fail <= (own_fail | carry_fail) & {3{result_valid}};
  end

endmodule
