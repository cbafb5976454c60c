// Window fail flags over one cycle's 32 phases.
module wcu_part_flags (
  input  wire [31:0] mask,
  input  wire [31:0] sample_hi,
  input  wire [31:0] sample_lo,
  input  wire        expect_hi,
  input  wire        expect_lo,
  input  wire        window_cmp,
  input  wire        glitch_chk,
  input  wire        conflict_chk,
  output wire        level,
  output wire        glitch,
  output wire        conflict
);

  // LEVEL
  wire [31:0] differs = (sample_hi ^ {32{expect_hi}}) | (sample_lo ^ {32{expect_lo}});

  assign level = window_cmp & (|(mask & differs));

  // GLITCH BETWEEN NEIGHBOURS
  wire [30:0] pair_in_window = mask[31:1] & mask[30:0];
  wire [30:0] pair_changes = (sample_hi[31:1] ^ sample_hi[30:0]) | (sample_lo[31:1] ^ sample_lo[30:0]);

  assign glitch = glitch_chk & (|(pair_in_window & pair_changes));

  // CONFLICT
  assign conflict = conflict_chk & (|(mask & sample_hi & sample_lo));

endmodule
