// Window mask, strobe selects and active checks of one channel's timeset word.
module wcu_part_window_decode (
  input  wire [30:0] timeset,
  input  wire [1:0]  expect_code,
  output wire [31:0] own_mask,       // positions 0 to 31, cycle n
  output wire [31:0] carry_mask,     // positions 32 to 63, cycle n+1
  output wire [31:0] strobe_a_select,
  output wire [31:0] strobe_b_select,
  output wire [31:0] strobe_c_select,
  output wire        expect_hi,
  output wire        expect_lo,
  output wire        strobe_cmp,
  output wire        window_cmp,
  output wire        glitch_chk,
  output wire        conflict_chk
);

  // TIMESET FIELDS
  wire [5:0] open_position = {timeset[5], timeset[4:0]};
  wire [5:0] close_position = {timeset[11], timeset[10:6]};
  wire [4:0] strobe_a = timeset[16:12];
  wire [4:0] strobe_b = timeset[21:17];
  wire [4:0] strobe_c = timeset[26:22];

  // WINDOW MASK
  // The close thermometer shifts by 63 - close, which is the inverted 6-bit close position.
  // A close position below the open position leaves every bit clear, which covers the
  // empty windows and open_next without close_next.
  wire [63:0] from_open = {64{1'b1}} << open_position;
  wire [63:0] up_to_close = {64{1'b1}} >> (~close_position);
  wire [63:0] window_mask = from_open & up_to_close;

  assign own_mask = window_mask[31:0];
  assign carry_mask = window_mask[63:32];

  // STROBE SELECTS
  assign strobe_a_select = 32'd1 << strobe_a;
  assign strobe_b_select = 32'd1 << strobe_b;
  assign strobe_c_select = 32'd1 << strobe_c;

  // EXPECTED PAIR
  assign expect_hi = (expect_code == 2'd1);
  assign expect_lo = (expect_code == 2'd0);

  // ACTIVE CHECKS
  // Don't care clears every check here, so no later stage needs the code.
  wire care = (expect_code != 2'd3);

  assign strobe_cmp = care & timeset[27];
  assign window_cmp = care & timeset[28];
  assign glitch_chk = care & timeset[29];
  assign conflict_chk = care & timeset[30];

endmodule
