==========================
Both levels: closure pass
==========================

At RTL freeze (commit 160c447) the partition's sign-off was OPEN on its control mutants, the top's on the level check, and the clock spread missed at the slow corner. This pass fixed each item at its cause. The closing run is ``RECORD=1 make signoff`` on a clean clone of commit 3f02cc3 with an empty build folder, 37 minutes at 4 threads. It ended with every step passing::

    SIGNOFF PASS wcu_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: 15 passed, 0 failed

The same commit gave the same top DEF, byte for byte, in the experiment folder, in this run and in a CI run on another clone. Experiments were run in their own build folders from the working tree; the two that decided something are rows top-4 and top-5 of the run table.

Function: partition control mutants
===================================

The partition used the top's bench through ``dut.u_part0``. The 8 surviving control mutants all sat in the reset term of the channel gate enable (``chan_en | ~rst_n_q``). Through the top no run can tell them apart, because the top holds every enable at one during reset.

The partition now has a bench of its own, written from the specification's section on the partition's ports. Its reset run drives traffic that leaves fail classes in the channels, then resets with some enables at zero and compares ``res_fail`` with the rule, which the specification now states: a channel's gate is held open while the reset acts, so reset clears the fail class of a disabled channel too. Its workload run is sustained (all channels enabled, a compare every cycle) and gives the partition's power, which the top's IR analysis draws.

.. list-table::
   :header-rows: 1

   * - partition
     - at RTL freeze
     - closing run
   * - control mutants caught
     - 12 of 20 (60%)
     - 20 of 20
   * - all mutants caught
     - 30 of 30
     - 30 of 30
   * - lines, branches covered
     - 100%, 100% (top bench)
     - 100%, 100%
   * - power at the workload
     - 21.3 mW (top bench)
     - 24.4 mW

The new workload drives random samples, expect codes and timesets into every channel each cycle, more switching than the top bench's tester waveforms, so the power figure is higher and on the safe side for the IR analysis.

Clock tree: spread
==================

The miss was 0.808 ns at ss, from ``u_ram6`` clk0 at 3.772 ns to a band 0 alignment register at 4.580 ns. Reading the sinks of each plan group on the routed top showed that the skew inside each gated tree was under 0.03 ns, while the six gated trees of one band differed by up to 0.36 ns (band 1 in a rebuild with the scan guard: 4.118 to 4.477 ns). The six channel gates sat within 30 um of the band's tap, and their 198 registers each spread over up to 600 um of the west strip::

    GATE gen_band[1].u_band.gen_channel[5].u_align.u_gate.u_cell  (133.4, 1471.5) um
      clkbuf_1_0__f__00928_  (135.7, 1890.4) um  in 3.584 ns
      clkbuf_leaf_5__00928_  (89.2, 1729.9) um   in 4.073 ns   sinks 4.475 to 4.477 ns
    GATE gen_band[1].u_band.gen_channel[4].u_align.u_gate.u_cell  sinks 4.118 to 4.125 ns

Each gated tree grew its own trunk to its registers, and the trunks differed in length. The counters' gated trees did the same (3.78 to 4.25 ns). The plan balanced the six trees of a band as one group, on their mean.

The fix has two parts, both in the clock stage: every clock gate is placed at the middle of the registers that it drives before the taps are built, and each west-strip gate is a group of its own, with its own tap and pads. The SRAM lead and the other offsets are unchanged.

.. list-table::
   :header-rows: 1

   * - spread of all 18,240 sinks, ns
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - at RTL freeze
     - 0.808
     - 0.415
     - 0.291
   * - rebuilt with the scan guard, nothing else changed
     - 0.910
     -
     -
   * - gates at their registers (top-4)
     - 0.651
     - 0.334
     - 0.233
   * - and a group for each west gate (top-5, closing run)
     - 0.536
     - 0.305
     - 0.208

The spread now runs from an SRAM clock pin, which the plan leads by 0.3 ns, to a timeset register, and the latest sink is 4.473 ns (limit 6.0 ns). The check now runs at the typical corner as well.

Timing: hold margin
===================

At RTL freeze sign-off's fast-corner hold at the top was +0.003 ns against the flow's +0.034 ns. A timing session on the same database and endpoint (``gen_band[2]...u_align.hi_1[21]``) with each extraction read in turn gave:

.. list-table::
   :header-rows: 1

   * - extraction, same database
     - required
     - arrival
     - slack
   * - the flow's, with the slow corner also loaded
     - 1.6237
     - 1.6610
     - +0.0373
   * - the flow's, fast corner alone
     - 1.6237
     - 1.6610
     - +0.0373
   * - sign-off's
     - 1.6973
     - 1.7006
     - +0.0033

The data arrival is equal. Sign-off's extraction puts the capture clock 0.074 ns later, on the long trunk of a gated tree. Loading one corner or two makes no difference. With the gates at their registers the trunks are gone, and on the closing layout the flow reports +0.033 ns and sign-off +0.031 ns. The flow's hold margin stays at 0.035 ns, with the measured gap written beside it.

Own targets: hold cells
=======================

The hold-cell check now lists the cells by the pin that they delay and the pin that drives them. On the closing layout::

    note hold_buffers wcu_top: 711 hold cells in front of port to register
    note hold_buffers wcu_top: 2 hold cells in front of scan chain
    PASS hold_buffers wcu_top: 0.95% of the cell area (limit 2.0%), 586 hold cells of 2480 um2
      and 127 delay cells of 1264 um2 in 395353 um2

Every remaining hold cell is in front of a band input register, at a port whose minimum input delay is 0. Those delays count from the mean clock at the port registers, and the input registers make up most of them, so the input lead of 0.06 ns (fast) cannot give these ports margin. What it gives is margin from the input registers into the alignment registers, which the gated-tree fix restored: the misses there are gone, and the share fell from 1.92% to 0.95%. The plan's sentence that the lead spares the ports hold cells is corrected.

IR: partitions at their pins
============================

The top's IR run draws each partition's power (24.4 mW) at its supply pins. The sign-off's current report for VPWR has current on each partition's four met4 straps (partition x 52.76 to 232.76 um, top x 202.72 to 382.72 um), 26 or 27 segments each, for example at ``u_part0``::

    Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
    met4,202.7200,2486.0800,met4,202.7200,2495.6000,1.816e-03
    met4,202.7200,2812.4800,met4,202.7200,2834.0900,1.616e-03
    met4,202.7200,2495.6000,met4,202.7200,2513.2800,1.518e-03

The peaks on the four straps are 1.82, 0.97, 0.65 and 0.53 mA at ``u_part0``, and alike at the others (VGND: x 172.72 to 352.72 um). The drops are 0.032% in the partition and 0.539% at the top, 0.571% in all against 3% (``make check-ir-share``).

Other items
===========

- The SRAM ports are held deselected in scan mode (RTL change after freeze). ``make sim-scan-timeset`` loads all 3,072 timeset words, runs four loads of 1,411 shifts with captures on the final netlist, and reads them back: it passes, and on the netlist without the guard it reports 2,934 of 3,072 words changed. With ``scan_mode`` falling before reset it changed 1 to 5 words on the guarded netlist, so the specification requires the reset exit. Equivalence of both routed netlists passes.
- The top's constraints have the ``SDC_PORT_DRIVERS`` switch, and the views are written with it. The hand-off read-back reads every view and times both levels from the handed-off files.

Release
=======

``signoff run --release`` on the closing layout, each level in its own folder, compared the record as well::

    SIGNOFF PASS wcu_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutant check, which draws from the partition's RTL too, catches 19 of 20 control mutants there; its survivor is the reset term of a partition gate enable, which only the partition's own bench can tell apart (bar 14 of 20).

A plain ``make signoff`` on a clean clone of the release commit 9d35816 gave the same verdicts, its record check comparing every figure with ``signoff.csv``::

    SIGNOFF PASS wcu_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 15 passed, 0 failed

A CI run on another clean clone of that commit with an empty HOME ended ``ci: 15 passed, 0 failed``.

Not checked
===========

- The SRAM has a typical view only, so every SRAM path figure is an estimate at ss and ff.
- The partition's scan ports connect straight to the top's scan ports. The partition's own scan budget therefore cannot be split at its pins, and the whole path is held by flat timing (partition scan outputs +26.358 ns setup in shift at ss, scan inputs +0.185 ns hold at ff).
