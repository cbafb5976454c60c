kind = "models"
kit = "sky130"
# Each arcs deck runs seven transients of about 400 ns on the reduced netlist, 20 to 30 minutes
# each with ten decks side by side, so a deck takes up to three hours against the 30 minutes
# that a simulation is given by default.
patience = 8

# CORNERS
# The partition abstract's corner names, with the kit's device models of each process corner.
# The wires of the extraction are scaled to the kit's maximum RC rules at ss and its minimum
# ones at ff when the netlists are written.
[[corner]]
name = "ss_100C_1v60"
process = "ss"
vdd = 1.60
temp = 100
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
process = "tt"
vdd = 1.80
temp = 25
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib"]
unlike_kit = "the kit's tt tables are not from a circuit simulation: every clock slew and load gives one read delay of 0.339 to 0.484 ns with 2 to 16 ps output transitions, and setup and hold are 0.103 and -0.056 ns at every point, where ngspice on the extracted netlist reads in about 5 ns with transitions near 1 ns"

[[corner]]
name = "ff_n40C_1v95"
process = "ff"
vdd = 1.95
temp = -40
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib"]

# THE MACRO
# The schematic is the kit's, less the dummy devices that its layout draws once and its netlist
# twice. The netlist of each corner is the reduced extraction that the views were
# characterized on.
[library]
cells = ["sky130_sram_1kbyte_1rw1r_32x256_8"]
schematic = "build/sram/schematic/sky130_sram_1kbyte_1rw1r_32x256_8.spice"
layout = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
# The RC extraction of the whole macro does not finish within sign-off's time-out.
parasitics = "c"
netlist = "build/sram/netlist/{corner}/sky130_sram_1kbyte_1rw1r_32x256_8.sp"
verilog = "sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"
# A read at ss takes about 10 ns from the falling edge, so each vector lasts 16 ns.
step_ns = 16
# Written by sram/vectors.py.
vectors = [
  "? csb1=1 wmask0[0]=1 wmask0[1]=1 wmask0[2]=1 wmask0[3]=1 addr0[0]=1 addr0[1]=1 addr0[2]=1 addr0[3]=1 addr0[4]=1 addr0[5]=1 addr0[6]=1 addr0[7]=1 din0[0]=1 din0[1]=1 din0[2]=1 din0[3]=1 din0[4]=1 din0[5]=1 din0[6]=1 din0[7]=1 din0[8]=1 din0[9]=1 din0[10]=1 din0[11]=1 din0[12]=1 din0[13]=1 din0[14]=1 din0[15]=1 din0[16]=1 din0[17]=1 din0[18]=1 din0[19]=1 din0[20]=1 din0[21]=1 din0[22]=1 din0[23]=1 din0[24]=1 din0[25]=1 din0[26]=1 din0[27]=1 din0[28]=1 din0[29]=1 din0[30]=1 din0[31]=1",
  "? clk0=1 clk1=1",
  "? clk0=0 clk1=0",
  "? addr0[0]=0 addr0[1]=1 addr0[2]=1 addr0[3]=1 addr0[4]=1 addr0[5]=1 addr0[6]=1 addr0[7]=1 din0[0]=0 din0[1]=0 din0[2]=0 din0[3]=0 din0[4]=0 din0[5]=0 din0[6]=0 din0[7]=0 din0[8]=0 din0[9]=0 din0[10]=0 din0[11]=0 din0[12]=0 din0[13]=0 din0[14]=0 din0[15]=0 din0[16]=0 din0[17]=0 din0[18]=0 din0[19]=0 din0[20]=0 din0[21]=0 din0[22]=0 din0[23]=0 din0[24]=0 din0[25]=0 din0[26]=0 din0[27]=0 din0[28]=0 din0[29]=0 din0[30]=0 din0[31]=0",
  "? clk0=1 clk1=1",
  "? clk0=0 clk1=0",
  "web0=1 csb1=0 addr1[0]=0 addr1[1]=1 addr1[2]=1 addr1[3]=1 addr1[4]=1 addr1[5]=1 addr1[6]=1 addr1[7]=1",
  "clk0=1 clk1=1",
  "clk0=0 clk1=0",
  "addr0[0]=1 addr0[1]=1 addr0[2]=1 addr0[3]=1 addr0[4]=1 addr0[5]=1 addr0[6]=1 addr0[7]=1 addr1[0]=1 addr1[1]=1 addr1[2]=1 addr1[3]=1 addr1[4]=1 addr1[5]=1 addr1[6]=1 addr1[7]=1",
  "clk0=1 clk1=1",
  "clk0=0 clk1=0",
  "addr0[0]=0 addr0[1]=1 addr0[2]=1 addr0[3]=1 addr0[4]=1 addr0[5]=1 addr0[6]=1 addr0[7]=1 addr1[0]=0 addr1[1]=1 addr1[2]=1 addr1[3]=1 addr1[4]=1 addr1[5]=1 addr1[6]=1 addr1[7]=1",
  "clk0=1 clk1=1",
  "clk0=0 clk1=0",
  "csb0=1 csb1=1",
  "clk0=1 clk1=1",
]

[spice]
options = "klu"

[[rebuilt]]
committed = "sram/views/*.lib"
built = "build/sram/views/*.lib"
