===================================
Both levels: outline at RTL freeze
===================================

The top's clock plan (west spine, east trunk, partition and SRAM clock pins early by their measured insertion, own hold repair on extracted wires) was landed first, on the nominal 2,310 x 3,003 um outline. Its sign-off timing gave setup +0.375 ns and hold +0.245 ns (ss) and +0.018 ns (ff), against -0.511 ns before. That outline placed at 49.9%, so the outline was then set from the measured areas at 55% (see "Outline at RTL freeze" in the Falster-WCU plan): partitions of 247.94 x 677.28 um and a top of 2,190 x 2,847 um. The RTL did not change.

Partition
=========

The partition in 247 rows of 527 sites placed at 61.1% and routed with no router violation. The only fix was in the pin script, whose lowest slice edge came out as -0.00 um and was refused by the pin placer. Its whole sign-off is OPEN on the control mutants alone, as before:

    SIGNOFF OPEN wcu_part (not signed off): 27 passed; open: mutants
    setup_slack_ns=1.9937 hold_slack_ns=0.11585 power_mw=21.335

Top
===

The east strip between the SRAM column and the die edge shrank from 253 um to about 122 um. With the counter block held between the centres of partitions 1 and 2, as on the first outline, global routing stopped with congestion:

    [WARNING GRT-1285] 1367 nets must cross the edge of the area from (2049.3, 1166.1)
      to (2190.0, 1669.8) um, but at these settings the router counts 1225 tracks across it

Held instead to the corridor between the SRAM rows of bands 1 and 2 (602 x 253 um), the counters split into two clumps at the corridor's ends, and global routing overflowed again at its mouths (2,349 nets over 1,135 tracks). Two runs were then made side by side from the same placement inputs, each to the end of routing:

.. list-table::
   :header-rows: 1

   * - counters
     - ss setup (flow)
     - ff hold (flow)
     - router violations
   * - free
     - +0.375
     - -0.039
     - 0
   * - east strip, partition 0 to partition 3 centres
     - +0.404
     - +0.034
     - 0

We kept the second, which spreads the block over 2,145 um of the strip. With the partitions' gate areas taken off their layer (met4) in the abstract, the top's antenna repair now counts the gate at the pin's own layer, as sign-off's check does; it inserted 2,476 diodes at global route, and sign-off's antenna check passed. On the first outline three nets at partition ``ts_data`` pins had failed it (worst ratio 946.6 against 400) while the router's own check passed them.

The whole sign-off of the top then passed every check but the stale antenna pending row (removed), the level check, which read the partition's report before its record was renewed, and the record, which had no top row yet:

    SIGNOFF FAIL wcu_top (not signed off): 28 passed; failed: antenna, levels, record
    setup_slack_ns=0.70547 hold_slack_ns=0.003319 power_mw=355.96 ir_drop_pct=0.528
    drc 0 violations, lvs 11 of 11, mutants 100% (control 95%), coverage 3 of 3

The run with ``--record`` that followed, once the partition's record was renewed and the row removed, ended OPEN on the level check alone, which reads the partition's OPEN verdict:

    SIGNOFF OPEN wcu_top (not signed off): 29 passed; open: levels

The IR shares are 0.031% in the partition and 0.528% at the top, 0.559% in all (``make check-ir-share``).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan targets
     - top 54.8% (55% +/- 2), partition 61.1% (60% +/- 2), channels 38.08 um, 24 chains of at most 1,155 flops
   * - flat timing, both modes
     - setup +0.403 ns (ss), hold +0.239 ns (ss) and +0.036 ns (ff); partition inputs hold +0.154 ns (ff)
   * - clock tree
     - latest sink 4.809 ns (limit 6.0); spread **0.808 ns** at ss (limit 0.8), 0.291 ns at ff
   * - hold buffers
     - top 1.92%, partition 0%, all levels 0.95% (limit 2%)
   * - equivalence
     - both routed netlists, exit 0

The clock spread misses by 8 ps at the slow corner. The top's registers alone spread from 3.783 to 4.580 ns, the latest being the band 0 alignment registers at the west edge, whose group has a mean of 4.146 ns but a tail of 0.43 ns inside the tree builder's subtree. The SRAM clock pins, which the plan clocks early, end the range at 3.772 ns. The miss is listed in ``signoff/pending``. A fix needs the west input groups' subtrees balanced within themselves, not a further offset of the SRAMs.

Fast-corner hold at the top is +0.003 ns in sign-off against +0.034 ns in the flow's last report, so the flow's own hold margin (0.035 ns) leaves little in hand.
