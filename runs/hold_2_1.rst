============================
Release 2.1: hold at the top
============================

Release 2.0 signs off with +0.014 ns of hold at the top at ff, in both modes and at both grades, since hold does not depend on the period. The routing stage repairs hold to a margin of 0.035 ns, so sign-off kept less than half of it. Before changing any margin we compared the flow's hold and sign-off's end by end on the release 2.0 layout (the plan, section "Release 2.1: power recovery at 125 MHz", and design review DR-2.1-6).

Comparison
==========

``make hold-compare`` (commit 8906a7d) times one top build at ff_n40C_1v95 in three views:

- route: the routing stage's database and extraction, both corners loaded, layout mode, which is what the repair rounds see once they are done
- final: the final database and extraction in func, as the final report reads it
- sign-off: the final database with the parasitics of a sign-off run, fast corner alone, func

Each end's slack is split into the launch (the clock at the port's reference register plus the input delay, or the clock at the start register), the data path, the capture clock and the check (hold time, uncertainty and pessimism removal). The sign-off view gives sign-off's own slack within 0.0003 ns on every end under 0.15 ns, so the split can be read in our own timer. The release 2.0 figures come from ``make hold-compare HOLD_BUILD=<release 2.0 top build> HOLD_SIGNOFF=<its wcu_top_125 run>``. Our rebuild at dc83004 gave the same DEFs of both levels, byte for byte.

Worst sign-off ends on release 2.0 (ns). The last four columns are what each part adds to the slack from the final view to sign-off's. Func and shift give the same ends and slacks.

.. list-table::
   :header-rows: 1

   * - end
     - start
     - route
     - final
     - sign-off
     - launch
     - data
     - capture
     - check
   * - band 3 slice 0 ``addr0[2]/SCD`` (east)
     - ``scan_in[12]``
     - +0.0368
     - +0.0259
     - +0.0138
     - +0.0376
     - +0.0168
     - -0.0692
     - +0.0027
   * - band 2 channel 0 ``input_hi[16]/D``
     - ``smp_hi[400]``
     - +0.0404
     - +0.0410
     - +0.0274
     - +0.0376
     - -0.0084
     - -0.0425
     - -0.0003
   * - band 1 channel 0 ``input_hi[16]/D``
     - ``smp_hi[208]``
     - +0.0399
     - +0.0413
     - +0.0287
     - +0.0376
     - -0.0090
     - -0.0401
     - -0.0011
   * - band 2 channel 3 ``input_hi[26]/D``
     - ``smp_hi[506]``
     - +0.0376
     - +0.0372
     - +0.0295
     - +0.0376
     - -0.0073
     - -0.0378
     - -0.0002
   * - band 2 channel 0 ``input_hi[27]/D``
     - ``smp_hi[411]``
     - +0.0388
     - +0.0404
     - +0.0298
     - +0.0376
     - -0.0054
     - -0.0426
     - -0.0002
   * - band 1 channel 2 ``input_lo[10]/D``
     - ``smp_lo[266]``
     - +0.0378
     - +0.0368
     - +0.0299
     - +0.0376
     - -0.0047
     - -0.0392
     - -0.0006
   * - band 3 slice 0 ``addr0[5]/SCD`` (east)
     - ``scan_in[15]``
     - +0.0750
     - +0.0648
     - +0.0307
     - +0.0376
     - -0.0022
     - -0.0692
     - -0.0003
   * - band 1 channel 5 ``input_lo[11]/D``
     - ``smp_lo[363]``
     - +0.0375
     - +0.0396
     - +0.0310
     - +0.0376
     - -0.0059
     - -0.0396
     - -0.0007
   * - band 2 channel 0 ``input_lo[30]/D``
     - ``smp_lo[414]``
     - +0.0403
     - +0.0422
     - +0.0318
     - +0.0376
     - -0.0054
     - -0.0426
     - +0.0000
   * - band 0 channel 5 ``input_lo[13]/D``
     - ``smp_lo[173]``
     - +0.0377
     - +0.0390
     - +0.0322
     - +0.0376
     - -0.0065
     - -0.0378
     - -0.0001
   * - band 2 channel 0 ``input_hi[18]/D``
     - ``smp_hi[402]``
     - +0.0443
     - +0.0445
     - +0.0322
     - +0.0376
     - -0.0078
     - -0.0420
     - -0.0001
   * - band 2 channel 5 ``input_hi[0]/D``
     - ``smp_hi[544]``
     - +0.0410
     - +0.0441
     - +0.0323
     - +0.0376
     - -0.0090
     - -0.0404
     - +0.0000
   * - band 3 channel 0 ``input_hi[14]/D``
     - ``smp_hi[590]``
     - +0.0374
     - +0.0384
     - +0.0324
     - +0.0376
     - -0.0067
     - -0.0368
     - -0.0001
   * - band 1 channel 5 ``input_lo[7]/D``
     - ``smp_lo[359]``
     - +0.0392
     - +0.0416
     - +0.0326
     - +0.0376
     - -0.0060
     - -0.0397
     - -0.0009
   * - band 2 channel 2 ``input_hi[13]/D``
     - ``smp_hi[461]``
     - +0.0389
     - +0.0383
     - +0.0328
     - +0.0376
     - -0.0038
     - -0.0389
     - -0.0004
   * - band 0 channel 1 ``input_lo[31]/D``
     - ``smp_lo[63]``
     - +0.0355
     - +0.0346
     - +0.0329
     - +0.0376
     - -0.0036
     - -0.0357
     - +0.0000
   * - band 1 channel 4 ``input_lo[10]/D``
     - ``smp_lo[330]``
     - +0.0391
     - +0.0381
     - +0.0333
     - +0.0376
     - -0.0032
     - -0.0387
     - -0.0005
   * - band 1 channel 0 ``input_hi[21]/D``
     - ``smp_hi[213]``
     - +0.0428
     - +0.0440
     - +0.0334
     - +0.0376
     - -0.0072
     - -0.0400
     - -0.0010
   * - band 2 channel 0 ``input_lo[20]/D``
     - ``smp_lo[404]``
     - +0.0431
     - +0.0446
     - +0.0335
     - +0.0376
     - -0.0059
     - -0.0425
     - -0.0003
   * - band 1 channel 0 ``input_hi[5]/D``
     - ``smp_hi[197]``
     - +0.0405
     - +0.0397
     - +0.0337
     - +0.0376
     - -0.0041
     - -0.0394
     - -0.0001

Over every end under 0.1 ns in sign-off's view, by the side of the clock plan that captures it (sign-off slack less the flow's, ns):

.. list-table::
   :header-rows: 1

   * - capture side, start
     - ends
     - from route, worst / median
     - from final, worst / median
   * - east, port
     - 8
     - -0.045 / -0.041
     - -0.040 / -0.032
   * - east, register
     - 19
     - -0.032 / -0.004
     - -0.033 / -0.006
   * - west, port (band inputs)
     - 1,306
     - -0.014 / -0.004
     - -0.015 / -0.004
   * - west, register
     - 84
     - -0.013 / -0.002
     - -0.013 / -0.003

Cause
=====

The gap is in the extraction of the clock trunks. Every port path counts from the clock at the register nearest the mean arrival, and sign-off's extraction puts that reference 0.038 ns later than the flow's. It puts the west strip's capture clocks 0.035 to 0.043 ns later as well, while the data path of a band input (port buffer and one hold cell) reads up to 0.010 ns faster. The band input bits therefore lose 0.002 to 0.015 ns, which the margin of 0.035 ns covers with 0.02 ns to spare.

The east trunk is read much slower. At the capture clock of band 3's SRAM slice registers sign-off is 0.069 ns later. On the east root net alone sign-off extracts 0.237 pF against the flow's 0.195 pF, most of the difference in coupling. The fill and decaps placed after routing add 0.011 ns on the same trunk (route against final). Port paths captured by the east tree, the heads of chains 12 to 15 and the configuration inputs, lose up to 0.045 ns. Chain 12's head read +0.037 ns in the rounds, above the margin, so it got no cell, and sign-off read +0.014 ns. Register paths across east branches lose up to 0.033 ns, but none of them is under 0.036 ns in sign-off.

These were looked at and do not explain the gap:

- Ports skipped by the repair. They are outputs only, and the worst output hold in sign-off is +0.269 ns (``res_fail[9]``).
- The rounds' stop at 0.025 ns. Release 2.0 ran all three rounds (round 3 started at -0.361 ns of setup), and the routing stage ended at +0.036 ns.
- Corners. Both read ff_n40C_1v95 and the minimum RC rules. With the fast corner alone the flow's port reference moves and the worst end reads 0.001 ns higher.
- Via resistance. The flow takes the kit's values (via3 0.377 ohm, via4 0.006 ohm), sign-off 3.41 and 0.38 ohm. Extracted with sign-off's values in a scratch session on the final database, the worst end read +0.025 ns against +0.026 ns.
- The clock tree after the rounds. The slew step resizes one driver and the tree stays as routed. The fill is the only later change.
- The partition's timing views. Each corner's view is written in a session of its own (``flow/wcu_part/abstract.tcl``). The fast view's clock-to-output starts at 0.86 ns against 2.50 ns in the slow one, flow and sign-off read the same view, and none of the worst ends crosses a partition.

Fix
===

The margin of 0.035 ns stays for every end. Once the rounds are done, the ends that a port launches and the east tree captures are brought to 0.065 ns on the last extraction (0.045 ns of loss, leaving the same 0.02 ns as the band inputs). Only the new cells are legalized and only their own nets are routed again, without an antenna repair. ``top_fix_hold`` takes the raised ends as a dict of pin and margin (commit 9e4c3a4, ``flow/wcu_top/route.tcl`` section "EAST PORT ENDS" and ``flow/wcu_top/top.tcl`` section "HOLD"). The band input bits get no new cell, so the switching of the 1,584 band input bits is unchanged.

Two earlier trials in the working tree were not kept. With the higher margin inside the rounds, each later round repaired other cells, and the routing stage ended 0.346 ns short of setup on ``scan_out[7]`` (978 hold cells, 1.29%). With the fix after the rounds but through the rounds' own unrouting, which also takes the clock plan's nets, one cell had 123 nets routed again, and the antenna repair gave a net of the ``scan_out[7]`` path 14 more diodes, which cost it 0.042 ns (-0.037 ns). That path is the flow's worst setup at +0.005 ns, and sign-off reads it at +0.431 ns.

Results
=======

``make flow THREADS=4`` at commit 9e4c3a4 rebuilt the top. The rounds gave the same notes as release 2.0, and the new step put one ``clkbuf_1`` in front of chain 12's head. Hold at ff moved only at the east port ends, and sign-off's worst end is now a band input::

    PASS  slack        36 of 36 items passed, 112 s
    figures: period_ns=8 setup_slack_ns=0.28277 hold_slack_ns=0.02742

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - commit 9e4c3a4
   * - sign-off hold at ff, func and shift, ``wcu_top_125`` and ``wcu_top`` (ns)
     - +0.0137
     - +0.0274
   * - sign-off hold at tt / ss (ns)
     - +0.039 / +0.228
     - +0.094 / +0.262
   * - sign-off setup, 125 / 110 MHz (ns)
     - +0.283 / +1.373
     - +0.283 / +1.373
   * - chain 12's head, route / final / sign-off (ns)
     - +0.037 / +0.026 / +0.014
     - +0.086 / +0.076 / +0.058
   * - flow hold at ff, route / final (ns)
     - +0.036 / +0.026
     - +0.036 / +0.035
   * - flow setup at ss, route (ns)
     - +0.005
     - +0.005
   * - hold cells of the top (``make check-hold-buffers``)
     - 945 of 5,004 um2, 1.26%
     - 946 of 5,007 um2, 1.26%
   * - flat hold at ff (``make check-flat-timing``, ns)
     - +0.027
     - +0.036

The sign-off figures are from ``signoff run signoff/wcu_top_125.toml -j 4 --only slack`` and the same for ``signoff/wcu_top.toml`` on the rebuilt layout, and for release 2.0 from its record run. The comparison of the rebuilt layout (``make hold-compare HOLD_SIGNOFF=build/signoff/hold``) gives the same losses by side as above, with +0.031 ns as the least east port end (``scan_in[15]``, +0.075 ns in the rounds).

Not run or left open
====================

- Only the slack group of sign-off was run on the rebuilt layout, beside the flat timing and hold-cell checks. The whole sign-off, equivalence, DRC, LVS, power and the scan shift simulation were not run on it. The new buffer sits on chain 12's scan input.
- The higher margin rests on losses measured on the release 2.0 layout. A change of the clock tree can change them, so ``make hold-compare`` should be run again on the power recovery's layout.
- ``scan_in[15]`` at +0.075 ns in the rounds lands at +0.031 ns in sign-off, just above the 0.02 ns aimed for, because its loss (0.044 ns) is close to the worst.
- The rounds end after round 3 without checking its repairs on routed wires. In release 2.0 that round started at -0.361 ns of setup and happened to end at +0.005 ns, and the trials above show how little it takes to end below zero in the flow's own timing. This belongs to the repair settings and was left alone.
