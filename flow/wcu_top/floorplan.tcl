source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] top.tcl]
set ::sdc_mode layout
flow_start floorplan [flow_path 1_synth.v]

# PLAN
# The outline follows from its width alone (H = 1.3 W), fixed at RTL freeze from the
# measured areas at 55% utilization (instance area over core, taps included). The first
# placement on a 2,310 um die (core 2,289.9 x 2,953.92 um) held 3,375,437 um2: 2,961,271 of
# SRAMs and partitions, 60,138 of taps (1.58% of the core not under a macro) and 354,028
# of the top's own cells. With 247.94 x 677.28 um partitions the macros take 2,960,247 um2,
# and the partition column is 2,823.36 um tall, which with 10 um at the north and south
# die edges sets the least height, 2,843.4 um, and so the least width, 2,187.2 um. At
# 2,190 um the core is 2,169.9 x 2,823.36 um (6.126 mm2) and the instance area about
# 2,960,247 + 354,028 + 0.0158 x 3,166,400 = 3,364,300 um2, 54.9%. The die is 2,190 x
# 2,847 um, 6.235 mm2, under the 7.0 mm2 limit.
set die_width 2190.0
set aspect 1.3                  ;# height over width
set margin_x 10.0               ;# die edge to core, room for the pins on the west and east
set west_strip 140.0            ;# input and alignment registers, beside the partitions' west pins
set channel_limit 40.0          ;# widest channel allowed between partitions
set sram_gap 60.0               ;# between the SRAMs of a row
set sram_lead 100.0             ;# partition to the first SRAM, for the timeset wires
set halo 5.0                    ;# rows kept clear around every macro

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set site [top_site [flow_setting KIT_SITE]]
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]

set parts [top_partitions]
set srams [top_srams]
set part_master [[lindex $parts 0] getMaster]
set part_width [expr {double([$part_master getWidth]) / $unit}]
set part_height [expr {double([$part_master getHeight]) / $unit}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $unit}]
set sram_height [expr {double([$sram_master getHeight]) / $unit}]

# OUTLINE
# Rows lie on a 2.72 um grid from the die's lower edge. Channels are a whole number of
# rows, so that no partition edge cuts a row: 14 rows of 2.72 um give 38.08 um, the most
# under 40 um. The four partitions (677.28 um, 249 rows, each) and three channels make the
# partition column of 2,823.36 um, and the core is exactly as tall as the column, so the
# end partitions lie flush with the core and no short row lies beside them without a tap.
# The 11.8 um left at the north and south die edges has no rows, and carries wires only.
set channel [expr {floor($channel_limit / $row_height) * $row_height}]
set column [expr {4 * $part_height + 3 * $channel}]
set die_height [top_grid [expr {$aspect * $die_width}]]
set core_y0 [expr {floor(($die_height - $column) / 2 / $row_height) * $row_height}]
set core_y1 [expr {$core_y0 + $column}]
if {$core_y0 < 10.0} {
    error "floorplan: the partition column ($column um) leaves under 10 um at the die edges"
}
set core_x0 [expr {ceil($margin_x / $site_width) * $site_width}]
set core_x1 [expr {floor(($die_width - $margin_x) / $site_width) * $site_width}]
initialize_floorplan -site [flow_setting KIT_SITE] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
if {abs([$core yMax] - [top_dbu $core_y1]) > 1 || abs([$core yMin] - [top_dbu $core_y0]) > 1} {
    error "floorplan: the core rows do not match the partition column"
}
puts "floorplan: die $die_width x $die_height um, core [expr {$core_x1 - $core_x0}] x $column um, channels $channel um"

# TRACKS
# Signals use met1 to met4. met5 carries only the grid, so it gets no tracks.
foreach name {li1 met1 met2 met3 met4} {
    make_tracks $name
}
set_routing_layers -signal met1-met4 -clock met3-met4

# PARTITIONS
# Bands of equal height run north to south, one per partition. Partition b fills band b
# but for half a channel at each inner edge. It sits east of the west strip, so that its
# west pins face the input and alignment registers.
set part_x [expr {$core_x0 + floor($west_strip / $site_width) * $site_width}]
foreach inst $parts {
    set band [top_index $inst]
    set y [expr {$core_y1 - ($band + 1) * $part_height - $band * $channel}]
    top_place $inst $part_x $y
}

# SRAMS
# SRAM k serves channels 2k and 2k+1, so SRAMs 3b to 3b+2 serve partition b and stand in
# its band, west to east by k, centred on the partition. A top edge 0.8 um above a multiple
# of 6.9 um (the router's cell) kept the pins along it routable, so each row is moved down
# to the nearest such place. Macros stand on the site grid, so rows are cut cleanly.
set sram_x0 [expr {$part_x + ceil(($part_width + $sram_lead) / $site_width) * $site_width}]
foreach inst $srams {
    set k [top_index $inst]
    set band [expr {$k / 3}]
    set x [expr {$sram_x0 + ceil(($k % 3) * ($sram_width + $sram_gap) / $site_width) * $site_width}]
    set centre [expr {$core_y1 - $band * ($part_height + $channel) - $part_height / 2}]
    set top [expr {$centre + $sram_height / 2}]
    set top [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
    top_place $inst $x [expr {$top - $sram_height}]
}

# The east strip holds the result registers, counters and responses, which also spread
# into the bands above and below the SRAMs. With the 247.94 um partition it is about
# 2,169.9 - 140 - 247.9 - 100 - 3 x 479.78 - 2 x 60 = 122.5 um. A lead of
# 40 um to the first SRAM overflowed global routing (247%) where the timeset wires turn
# into the partition's east pins beside the SRAM's west pins. Rows under 14 um beside a
# macro get no taps, so a strip that narrow would be an error here.
set east_strip [expr {$core_x1 - ($sram_x0 + 3 * $sram_width + 2 * $sram_gap)}]
puts "floorplan: west strip $west_strip um, east strip [format %.2f $east_strip] um"
if {$east_strip < 14.0 + $halo} {
    error "floorplan: the east strip of $east_strip um is too narrow for tapped rows"
}

# KEEP-OUTS
# The top routes nothing over a partition. Each gets a hard placement blockage, and
# routing blockages on met1 to met4 that keep clear of its pins along the edges and of
# its met4 supply straps, where met5 comes down onto them.
foreach inst $parts {
    lassign [top_box $inst] x0 y0 x1 y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
    top_block_routing $inst {met1 met2 met3 met4}
}

# Every wire from the west strip to the east, but for the samples, crosses the column in
# the channels or the margins, which have room for about 340 of them. The channels hold
# no cells, so that no net ends in them and crosses twice.
set channel_boxes {}
for {set band 1} {$band < 4} {incr band} {
    lassign [top_box [lindex $parts $band]] x0 y0 x1 y1
    set box [list $x0 $y1 $x1 [expr {$y1 + $channel}]]
    create_blockage -region $box
    lappend channel_boxes $box
}

# The placer fills the channels between SRAMs with logic, and global routing then
# overflows at their mouths, so the channels beside each SRAM get soft blockages.
foreach inst $srams {
    lassign [top_box $inst] x0 y0 x1 y1
    set west [expr {$x0 - ([top_index $inst] % 3 ? $sram_gap : $sram_lead)}]
    create_blockage -region [list [expr {$west + $halo}] $y0 [expr {$x0 - $halo}] $y1] -soft
}

# SCAN FLOPS
# Every flop becomes its scan twin now, so that placement and timing see the scan mux.
# Clock gates stay as synthesis kept them. The swap makes new instances, so it comes
# before any flop joins a group.
top_swap_flops

# SRAM PORT REGISTERS
# The registers on each SRAM's pins go to the side of the SRAM where their pins lie: the
# timeset registers next to dout0 (south) and dout1 (north), and the input registers next
# to the address, select and data pins. A read has half a cycle from the falling edge, so
# the timeset registers must stand close to dout.
top_guide_port_registers $srams $halo

# WEST STRIP
top_guide_west_strip $parts $core_x0 [expr {$part_x - $halo}] $channel

# EAST STRIP
set east_x0 [expr {$core_x1 - $east_strip + [top_port_box_spread] + $halo}]
top_guide_counters $parts $east_x0 $core_x1

# PINS
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance 14 -tapcell_master [flow_setting KIT_TAP_CELL] \
    -halo_width_x $halo -halo_width_y $halo

# No cell can stand in the channels of the partition column, so their taps go again.
top_remove_taps [flow_setting KIT_TAP_CELL] $channel_boxes

# POWER GRID
source [file join [file dirname [info script]] grid.tcl]

# SCAN CONTROL BRANCHES
# The scan controls enter at the south edge under the partition column and reach flops
# and clock gates on both sides of it, so the west strip gets its own branch. The branch
# buffers stand on sites of the third row from the south, 40 and 60 um west of the column.
# They are placed after the grid, which would otherwise lengthen their rows' rails into
# the partition beside them.
set branch_y [expr {$core_y0 + 2 * $row_height}]
foreach port {scan_en scan_mode} back {40 60} {
    set branch_x [expr {$part_x - ceil($back / $site_width) * $site_width}]
    top_split_west_loads $port sky130_fd_sc_hd__buf_8 $branch_x $branch_y
}

flow_hook floorplan
flow_report 2_floorplan
flow_save 2_floorplan
