===============================
Falster-WCU design review
===============================

Falster-WCU is the window and edge strobe compare unit of the tester pin ASIC, a top level with 12 timeset SRAMs and four hardened compare partitions on sky130hd at 110 MHz. Its plan was reviewed before design work, on the customer's requirements and the plan alone, by working concrete cases through it. Only faults that could be shown with a failing case were kept. The plan was then fixed, and a second review of the fixed plan added DR-9 to DR-11. The plan's section on release 2.0, the 125 MHz grade, was reviewed in the same way against the budgets and limits at 125 MHz, and added DR-2.0-1 to DR-2.0-4. The plan's section on release 2.1, the power recovery at 125 MHz, was reviewed against the release 2.0 record, its tables, RTL and flow scripts, and added DR-2.1-1 to DR-2.1-8. Each row gives the case, its severity, the fix and the run that covers it. The fixes are part of the Falster-WCU plan and the Falster-WCU interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A reset of 4 cycles in mid-traffic that is pipelined with the data stays one stage behind the vectors in flight. All nine vectors in flight leave with ``res_valid`` high up to five cycles after ``rst_n`` rises. The counters are cleared before their last increments land, or too late for a READ_COUNTER in the first cycle after reset.
     - serious
     - The valid bits of the input registers take ``rst_n`` from the port. One registered copy clears all later stages in the same cycle, and each partition registers its pin once more. Outputs can be high only in the first two cycles of a reset, and a transfer in the first cycle after reset is accepted.
     - ``+test=reset``, with the pipeline full and the counters counting, at the minimum length and from a random start state
   * - DR-2
     - STOP in cycle *m*, then WRITE_CHANNEL_ENABLE clearing channel *c* in *m+1*, is accepted because the unit is stopped. The gates close while vectors *m-4* to *m* are in stages 3 to 7. Those vectors leave with the frozen class of *m-5* on channel *c*, and a later run with *c* disabled shows that stale class on each result.
     - serious
     - Enable writes, timeset writes and timeset reads are accepted only while idle (stopped and drained, 10 cycles after STOP, reported by READ_STATUS), and get ``rsp_error`` otherwise. ``res_fail`` is masked with the enable at the result capture registers.
     - ``+test=runstop`` (an enable write in each of the 11 cycles after STOP) and ``+test=enables`` (a disabled channel shows and counts no fail)
   * - DR-3
     - Channel 7 counts 100 fails, is disabled, and then gets CLEAR_COUNTERS. Its counter gate opens only on the enable or in reset, so the counter keeps 100 and goes on from there once the channel is enabled again.
     - serious
     - The counter gates open on their own update (an increment or a clear) and during reset, not on the channel enable.
     - ``+test=counters`` (count, disable, clear, read 0, enable, count from 0)
   * - DR-4
     - The last vector before STOP carries its window into cycle *m+1*, where the samples are valid but nothing is compared. The partition's only valid pin, ``cmp_valid``, is 0 there and also when ``smp_valid`` is low, and cannot tell a carry to evaluate from one to drop.
     - serious
     - ``wcu_part`` gets an ``smp_valid`` pin, pipelined with the samples. It qualifies the carried part, and ``cmp_valid`` the own-cycle compare.
     - ``+test=windows`` and ``+test=runstop`` (carry after the last vector, carry into a cycle with ``smp_valid`` low, a ``vec_valid`` gap in a run)
   * - DR-5
     - The 0.3 ns hold budget at the partition inputs assumed a launch offset of 0.15 ns. Leaf-buffer delay falls about 2.8 times at the fast corner, and the top delivers 0.054 + 0.19 + 0.005 = 0.25 ns. Mending that on the top's side takes a delay cell on each of about 1,600 partition inputs, 1.3% of all cell area and two thirds of the 2% hold-buffer allowance.
     - serious
     - The minimum input budget is 0.15 ns at the fast corner. Offsets are sized for hold at the fast corner, and the 0.8 ns window is checked at the slow one. The partition keeps its input registers within 0.05 ns of its mean clock.
     - The flat timing script (fast-corner hold on each partition input) and the hold-buffer area script
   * - DR-6
     - READ_TIMESET while running was not in the rejection list. It would use SRAM port 0 in a cycle in which a compare reads it, and either the compare or the response would get the wrong word.
     - minor
     - The idle rule of DR-2 covers it. A timeset read before idle gets ``rsp_error``.
     - ``+test=config`` (READ_TIMESET while running is rejected, and the compares around it are unchanged)
   * - DR-7
     - ``CHANNELS_PER_PART`` = 5 gives 20 channels and 10 SRAMs, and SRAM 2 would serve channels of two partitions in two bands.
     - minor
     - An odd count gives each partition ceil(n/2) SRAMs with one port unused. The plan uses 6.
     - Trial synthesis at the chosen value
   * - DR-8
     - The top holds about 9,300 scan flops (about 244,000 um2), more than the 220,000 um2 first budgeted for all its 20,000 cells. All instances come to about 3.98 mm2, and a 55% outline to about 7.25 mm2, over the 7.0 mm2 limit.
     - minor
     - The top is budgeted at 15 um2 a cell. The outline is set at RTL freeze from the measured areas and stays under 7.0 mm2. The top starts near 58%, which is measured and listed. The west strip is 140 um.
     - The utilization script, at placement and at RTL freeze
   * - DR-9
     - The plan left open where port delays count from. Counted from the ``clk`` pin, they leave 9.09 - 0.27 - 4.1 = 4.72 ns for insertion, clock-to-output and the output buffer, against 6.0 ns of allowed insertion. Samples that change at 0 ns meet registers clocked near 3 ns and miss hold by nearly 3 ns.
     - serious
     - Port delays are defined from the mean clock arrival at the port registers at each corner, and the SDC uses that reference. The chip integration notes give that arrival as the one to which the neighbours' clocks must be balanced.
     - The sign-off's clocks and sdc checks (port registers within 2% of the period or 300 ps of the mean), and the clock report of each run
   * - DR-10
     - The top's met5 straps carry the current of all four partitions (about 76,000 of the 96,000 cells), but only the SRAMs have a stated load (12 x 10 mW). The top's IR analysis would leave most of its current out.
     - serious
     - The top's static IR analysis draws each partition's own measured power, from the partition's ``+test=workload`` run, at its met4 supply pins. This is the sign-off's default for a hardened block, and the top's run needs the partition's passing run.
     - The top's sign-off ir check, which takes the partition's power from its own workload run
   * - DR-11
     - With strobe compare (bit 27) and conflict check (bit 30) set, bits 28 and 29 clear, a window from 4 to 20, strobes at 8, 10 and 12, and hi and lo both set at phase 6 only, one reading of the plan gives a conflict and the other none.
     - serious
     - When bit 30 is set, conflict is checked at each phase of the window, its carried part included, and at the three strobe phases, whatever bits 27 to 29 say.
     - ``+test=windows``, including runs with bit 30 alone
   * - DR-12
     - The clock spread was 0.808 ns at ss on the routed top at RTL freeze, against 0.8 ns. The alignment registers of one band sit behind six channel clock gates, which the placer had left beside the band's tap, up to 600 um from their registers. Each gated tree then grew its own trunk, and the six trees of a band differed by up to 0.36 ns, while the plan balanced them as one group. The counters' gated trees differed by 0.46 ns in the same way.
     - serious
     - Each clock gate is placed at the middle of the registers that it drives before the taps are built, and each west-strip gate is a group of its own with its own pads. The SRAM offset is unchanged.
     - ``make check-clock-tree`` at ss, tt and ff, and the closing run's record (closure runs, "Clock spread")
   * - DR-13
     - Hold buffers took 1.92% of the top's cell area, against under 2%, which left no room for an ECO.
     - minor
     - The gated-tree fix of DR-12 removed the hold misses from the input registers into the late alignment registers. What remains sits in front of the input registers, at ports whose minimum input delay is 0 against the port registers' mean clock, which is mostly those registers' own. The hold-buffer check lists the cells by place.
     - ``make check-hold-buffers`` (cells by place) and the closing run's record (closure runs, "Hold cells")
   * - DR-14
     - Sign-off's fast-corner hold at the top was +0.003 ns where the flow reported +0.034 ns. On the same database and endpoint the flow's extraction gives +0.037 ns and sign-off's +0.003 ns, because sign-off's extraction puts the long trunks of the gated trees 0.074 ns later at the capture clock.
     - serious
     - The gated trees lost their trunks (DR-12), and the two extractions then differ by 0.002 ns on the same database. The flow's hold margin stays 0.035 ns, with the measured gap written beside it.
     - A timing session on the same database with each extraction, and sign-off's slack check in the closing run (closure runs, "Hold margin")
   * - DR-15
     - The partition's control mutants stood at 12 of 20. The 8 survivors sit in the reset term of the channel gate enable, which no run through the top can tell apart, because the top holds every enable at one during reset.
     - minor
     - The partition has a bench of its own, from the specification's section on its ports, which resets with enables at zero after traffic and compares. The specification states that reset clears a disabled channel's fail class. Its sustained workload run gives the partition's power and the top's IR load.
     - The partition's sign-off bench, coverage and mutants (``tb/wcu_part_tb.sv``)
   * - DR-16
     - In scan mode the SRAM select and write-enable registers shift arbitrary values, so scan shift and capture write the timeset store, and the SRAM outputs are unknown sources for capture.
     - serious
     - Both ports of every SRAM are held deselected while ``scan_mode`` is 1 (an RTL change after freeze). Scan mode is left through reset, as the specification's section "Scan" requires, because the shifted registers could otherwise write at the next edges.
     - ``make sim-scan-timeset`` on the final netlist (fails on the netlist without the guard) and equivalence of the routed netlists
   * - DR-17
     - The top's IR run must draw each partition's current at the partition's own supply pins, not at one point.
     - minor
     - No change. The sign-off's current report shows each partition's current on its four met4 supply straps, and the drops of both levels are summed against 3%.
     - The top's sign-off ir check and ``make check-ir-share``
   * - DR-18
     - The top's timing views dropped the input drivers by renaming a command in the view session, because the top's constraints set them unconditionally.
     - minor
     - The top's constraints take the same ``SDC_PORT_DRIVERS`` switch as the partition's.
     - The hand-off read-back (``make check-handoff``), which reads every view and times the top from them
   * - DR-19
     - Clock insertion and spread were checked at ss and ff only, while the limits hold at every corner.
     - minor
     - The clock-tree check runs at the typical corner too.
     - ``make check-clock-tree``
   * - DR-20
     - Release 1.0 has no spare cells at either level. Once the base layers are fixed, a functional fix of one gate or one register would need every mask again.
     - serious
     - Spare islands at both levels after the first global placement: 10 in the partition, 40 at the top (west strips, both sides of each SRAM, east strips), each with NAND, NOR, inverter, MUX, XOR, AOI, OAI, buffer, two scan flops and a tie cell. Inputs tied, outputs open, gates do-not-touch, flops on the local clock tree. The plan's "Spare cells" section gives the mix, count, islands and the farthest register.
     - ``make check-spares`` and its bad-input cases; run record "Release 1.1: spare cells, balanced chains and decaps"
   * - DR-21
     - The 16 top chains through the partitions hold 561 or 562 flops and the top's own 8 chains 1,154 or 1,155. A scan load takes 1,155 shift cycles (46.2 us at 25 MHz) where 24 even chains need about 760. The partition's scan pins also connect straight to top ports, so their shift budgets cannot split at the pins.
     - moderate
     - About 99 top flops of the band's west strip stand in front of and behind each partition chain, so every top chain holds 759 flops and a load takes 759 cycles (30.4 us). Each partition scan pin has a top register on its other side.
     - ``make sim-scan-shift`` (24 chains of 759), ``make check-floorplan``, flat timing in shift at ss and ff, ``make partition-budgets``
   * - DR-22
     - The free rows of both levels hold plain fill only, while the 1,734 port registers and the partition registers switch on one edge.
     - moderate
     - The free rows take decap cells wherever three sites or more are free, and plain fill only in the gaps left. The netlists for equivalence and sign-off leave the decaps out as they leave the fill out. In release 1.1 they cover 33.2% of the partition's core and 41.1% of the top's.
     - ``make check-spares`` (decap area of each level); sign-off drc and lvs
   * - DR-23
     - The plan's power section gave the partitions "about 76,000 of the 96,000 cells", an estimate from before synthesis. The release 1.0 closing run counts 4 x 7,949 of 47,856.
     - minor
     - The plan states the measured counts (in release 1.1, 4 x 7,949 of 47,422, with 15,626 at the top), and its other estimates that a run has measured now give the run's figure beside them. The integration notes held no such estimate.
     - the plan's "Power" and "Size" sections
   * - DR-24
     - The top's hold cells rose from 0.95% (release 1.0) to 1.21% (release 1.1) of cell area, with 351 delay cells where 1.0 had 127, and no cause was written down.
     - minor
     - Traced on the 1.1 layout and a rebuild of 1.0: all 351 are port input buffers on ``smp_hi``, ``smp_lo`` and ``vec_expect`` that repair resized for the fast corner, 341 of them in the clock-tree stage, after the same stage had moved the band-end channels' port buffers towards their registers. No spare, scan or SRAM pin has one. Listed for the next base-layer respin: keep the port buffers in place through that repair, and keep the delay cells out of it. Release 1.2 keeps the base layers, so nothing is changed.
     - run record "Release 1.2: READ_STATUS reports rejected packets", section "Findings"
   * - DR-25
     - No fix had used a spare, so neither their reach nor a used flop's way into a chain had been tried. The plan gave the farthest register from an island (317 um) as the reach.
     - moderate
     - Release 1.2 makes READ_STATUS bit 2 on 15 spares of islands ``ram4s`` and ``ram7n`` in metal alone, with via3 to met5 kept. The reach is set by slew: one-strength function nets reach no island, a ``_2`` spare reaches about 280 um, and the islands of a row stand 540 um apart, so a patch is mapped where strong copies of its inputs and its merge point lie. The three flops found only chain 21 within 100 um and made it 762 flops. The plan's section "Spare cells" now says so.
     - ``make eco``, ``make eco-equiv``, ``make eco-scan``, ``make check-spares``; sign-off of ``wcu_top_eco``; run record "Release 1.2: READ_STATUS reports rejected packets"
   * - DR-2.0-1
     - ``wcu_part`` and ``wcu_part_125`` sign off one partition GDS, and a top's sign-off takes the partition's power and verdict from the newest partition run on that GDS. When the 110 MHz partition ran last, the 125 MHz top reads about 13 mW (3%) low, and the record fails at one grade or the other depending on the run order.
     - medium
     - Each top configuration names its own partition run (``report`` under the partition's ``[[macro]]``): ``wcu_top`` the run of ``wcu_part``, and ``wcu_top_125`` that of ``wcu_part_125``.
     - ``make signoff``, which runs the partitions in the order that would have failed (``wcu_part_125`` first, ``wcu_part`` last) and then both tops, and the record at both grades; the release 2.0 closing run (``respin-2.0-signoff``)
   * - DR-2.0-2
     - The port budgets count from the register nearest the mean arrival of all the top's registers, 0.14 ns after the port registers at ss, not from the port registers. At 8.000 ns the vector, configuration and reset inputs have about 3.09 ns inside the block, not 3.23 ns. The port skew bar is 3% of the period or 500 ps, the bar with macros, not 2% or 300 ps.
     - low
     - The plan's section "Top port budgets" states the reference, the windows left inside the block at both grades and the bar with macros.
     - Top sign-off port budgets at 125 MHz (``wcu_top_125``, run ``respin-2.0-signoff``)
   * - DR-2.0-3
     - The scan outputs carry the default functional output budget of 4.1 ns, which leaves about 3.7 ns from a chain's last flop to its south pin. Builds before release 1.1 missed it by up to 0.195 ns at 9.090 ns, and such a build would miss it by about 1.3 ns at 8.000 ns. An RTL change cannot fix it.
     - risk
     - Each chain ends at a flop placed by its south pin.
     - Top sign-off, func output paths of ``scan_out`` at both grades (run ``respin-2.0-signoff``); the run record of release 2.0 gives the worst ``scan_out`` slack in func at both grades
   * - DR-2.0-4
     - The half-cycle SRAM read has about 2.9 ns of slack on the typical Liberty at 8.000 ns, but about 1.0 ns at the typical corner if the data comes 3 ns after the falling edge, as the SRAM's simulation model has it, and nothing is known at ss.
     - risk
     - Stated as a known limit of both grades, with both figures, in the README and the integration notes.
     - Flat timing of the SRAM read at both grades (``make check-flat-timing``, and the SRAM path table of ``make handoff-tables``, run ``respin-2.0-signoff``), the README and the integration notes, section "SRAM read"
   * - DR-2.1-1
     - A response register gated to load on a packet keeps its last value. READ_STATUS in cycle *t* gives ``rsp_valid`` with data 0x2 in *t+5*. In *t+6* the stage's input valid is 0, its gate stays shut, and ``rsp_valid`` and ``rsp_data`` hold, so the sequencer takes a second response and the bench fails in *t+6*. A counter-clear register gated the same way stays at 1 and clears the counters on every cycle.
     - serious
     - A gate opens on its stage's input valid or on its own valid, so the stage that loads a response also loads the idle word after it. Valid flops and registers that clear themselves are not gated, only data fields.
     - The sign-off bench and gate-level runs of both top grades on the gated RTL and routed netlist (release 2.1 record run at e6b4665, bench 14 of 14, gatesim 22 of 22), and ``make sim-gates``, whose runs hold a lone READ_STATUS followed by idle cycles and packets on every cycle
   * - DR-2.1-2
     - The first baseline put the top's own cells at 425.6 - 136.8 - 113.1 = 175.7 mW. Beyond the fixed 11.4 mW of each SRAM, the SRAM Liberty charges each of its two clock pins 9.589 pJ an edge, about 57.5 mW for the 12 SRAMs at 125 MHz. The top's cells then give about 118 mW, and the 28.9 mW cut that the first baseline asked for would be 24% of them.
     - serious
     - The split is taken from the sign-off's macro power and instance table. The target is 10% of the cell power of both levels, from about 231 mW to about 208 mW, so ``wcu_top_125`` reads at most about 402.5 mW. The exact bar follows from the measured split.
     - ``make power-split``: ``doc/tables/power_split_2_0.rst`` (release 2.0) and ``doc/tables/power_split.rst`` (release 2.1 record run), each summed against the sign-off's total within 0.001%
   * - DR-2.1-3
     - The top's figure takes each partition's 28.3 mW from the partition's own workload run, which enables every channel and compares on every cycle. Under the top bench's activity a partition draws about 3 mW less. A partition fix that saves power in the idle cycles of the top's workload does not show in the figure.
     - medium
     - The split and every partition prediction use each level's own workload, and the plan says so.
     - The split by level, and the partition's own power-only runs for each partition trial (28.29 mW before, 27.10 mW with larger leaf clusters, not kept), in the release 2.1 run record
   * - DR-2.1-4
     - In the release 2.0 clock table the clock pin of ``u_part1`` arrives 0.33 ns after the other three at ss (2.886 ns against 2.541 to 2.569 ns). Its registers then trail the top's aligned registers by 0.102 ns at ss and 0.050 ns at ff, where the plan has them lead. The top's side of the 0.15 ns input hold budget reads about -0.10 ns on the west inputs and -0.06 ns on the timesets at ff, and the timesets keep 0.043 ns of flat hold. The clock check judges only insertion and spread, so a tree change that slows the west branch by 0.05 ns at ff could break flat hold unseen.
     - serious
     - The pin driver of partition 1 is corrected first. The clock check also judges the offsets and the hold split at each partition boundary.
     - ``make check-clock-tree`` with offsets and hold split at ss, tt and ff, and its case ``make check-case-clock-offset``; flat hold +0.038 ns at ff (release 2.1 record run)
   * - DR-2.1-5
     - Fewer taps would undo the spread fix. When a band's six west-strip gates shared one group, their gated trees differed by up to 0.36 ns and the spread reached 0.808 ns. New gates beside the SRAMs and in the east strip would share a band zone's group, as the counter gates did before their fix (3.78 to 4.25 ns).
     - medium
     - Each west-strip gate keeps its own tap. Each new gate gets its own group and tap, with the gate at the middle of its registers.
     - ``make check-clock-tree`` in the release 2.1 record run: spread 0.524 / 0.267 / 0.183 ns and every partition offset met
   * - DR-2.1-6
     - The hold item assumed that the sign-off's extraction reads hold lower than the flow. The flow's hold loop stops at 0.025 ns and skips port endpoints, and the flow recorded only 0.002 ns between its hold and the sign-off's on one database. Raising the margin by 0.03 ns puts delay cells in front of about 1,584 band input bits that toggle on every cycle, which costs power.
     - low
     - The flow's and the sign-off's hold slacks are compared path by path on the same worst paths at ff before the margin is changed.
     - ``make hold-compare`` and the run record of the top's hold; sign-off hold at ff +0.014 to +0.027 ns, hold cells 1.26% to 1.63% (release 2.1 record run)
   * - DR-2.1-7
     - The sign-off's port budget reference is ``u_config.stage3_data[3]``, a response register. Gating it moves the reference of the handed-off constraints and the balance point in the integration notes.
     - low
     - The reference register stays ungated, or the new reference is derived and stated in the hand-off.
     - Stage 3 stays on the free clock. The reference follows the mean clock to ``gen_band[1].u_band.gen_channel[0].u_align.lo_1[28]`` and is named in every handed-off SDC, read back by ``make check-handoff`` (release 2.1 record run)
   * - DR-2.1-8
     - Each new gate's reset-force term has the form of the top's one surviving control mutant (19 of 20 caught). A gate stuck open changes no port, and the bar of 14 of 20 leaves room for five more survivors.
     - risk
     - A survivor gets a better test, a bench run of the project's own that checks the enables and clocks of the gated groups, and never a design change. A survivor that remains is listed.
     - Sign-off mutants in the release 2.1 record run: no survivor in a new gate (the one survivor is release 2.0's partition gate term); ``make sim-gates-cases`` catches each new gate's reset force removed
   * - DR-2.2-1
     - The bit 3 flops sit by ``rejected_seen``, where only chain 21 passes within 100 um and the next chain is 850 um away. All three would join chain 21, which grows to 762 or 763 against the 760 of the interface specification, and a scan check that counts used spare flops as off-chain fails by 3. A ``sdfxtp_1`` cannot drive 850 um to a far chain within the 0.75 ns slew limit.
     - medium
     - The specification's load length, the plan's chain table and the scan check follow the ECO netlist, with used spares counted as chain flops.
     - ``make eco-top-scan`` on the ECO netlist: chain 21 of 761 and chain 22 of 760 flops (the stage 2 flop in island ``ram5s`` found chain 22 within 100 um), 18,221 flops, and the scan timeset bench with a load of 761; the spare check with the used list (``make eco-top-spares``)
   * - DR-2.2-2
     - The plan took the west-strip-to-SRAM-island reach as 709 to 718 um, a distance over a partition. Routed in the channel, ``west1s`` to ``ram3s`` is at least 952 um, where a ``buf_8`` reaches about 0.70 ns of slew, and ``vec_valid_q`` and ``smp_valid_q`` have small drivers.
     - medium
     - The crossing is planned as two hops or with a pipeline flop, and timed at ss on extracted wire before the mapping is fixed. If no mapping keeps slew, setup and hold, bit 3 needs a base-layer change.
     - The mapping needs no crossing from the west strip: ``vec_valid_q`` and ``smp_valid_q`` stand in the channel between partitions 1 and 2, and their strong copies (``buf_12``, ``bufinv_8``) run along the configuration channel to the compare qualification at x 960 um. The patch taps them beside island ``ram3s`` and carries the miss and the READ_STATUS copy east in two 540 um hops through ``buf_8`` spares. The ECO stage's extracted timing gives 0.474 ns of slew at most on a touched pin at ss; sign-off timing and slew of ``wcu_top_eco`` and ``wcu_top_eco_125``
   * - DR-2.2-3
     - A vector is missed in cycle *u*, reset is low in *u*+1 to *u*+4 and READ_STATUS comes in *u*+8. The flag was cleared, so bit 3 reads 0, against the plan's "the first READ_STATUS after a missed vector reports it".
     - low
     - "Reported by the first READ_STATUS after it, unless a reset comes between them."
     - The ECO bench's ``missed`` run (``+test=eco`` in the sign-off bench): a miss, reset, then READ_STATUS reads 0, and a READ_STATUS in the first cycle after reset
   * - DR-2.3-1
     - The word line and the sense enable of the timeset SRAM run only while its clock is low, so an inverted SRAM clock, falling-edge timeset registers or one more stage move the capture but leave the read no longer. With an inverted clock at 110 MHz the timeset registers capture zeros, and the compare enables (bits 27 to 30) never report a fail.
     - serious
     - The plan states that a read that misses can only be given a longer low phase at the SRAM pins, by a shaped SRAM clock whose high phase stays at or above the characterized precharge, and names the other three as moving the capture only. Any such fix gets its own review.
     - The measured window of ``dout`` in ``runs/sram_2_3.rst``, section "The circuit at each edge" (``sram/events.py`` at tt, ss and ff)
   * - DR-2.3-2
     - A falling-edge arc with rise and fall tables cannot be measured, because ``dout`` is low before every falling edge. Without a rising-edge arc, hold at the timeset registers is timed at edge 2 and never at edge 3, where the SRAM clock pins lead the registers by 0.25 to 0.36 ns at ss and 0.09 to 0.13 ns at ff, and the plan counted that lead as read time.
     - serious
     - The views give a falling-edge arc to ``dout`` rising, enabled by a read, and a rising-edge arc to ``dout`` falling at its least delay. The lead is hold debt at edge 3, not read time.
     - The views' arcs (``sram/liberty.py``); top sign-off timing on the views times hold at edge 3 through the rising-edge arc: +1.437 ns at ff, +2.262 ns at tt (``runs/sram_2_3.rst``, section "SRAM paths", run sram-2.3-top-timing)
   * - DR-2.3-3
     - At 125 MHz about 3.45 ns are left for the read after wire, setup and OCV. A read from a C-only extraction reads 9 to 15% faster than with RC, and one nominal extraction cannot give the RC corners.
     - serious
     - The read path carries extracted RC, maximum RC at ss and minimum at ff, or a stated wire-corner margin, and the views' sign-off gets the per-corner netlists.
     - Open: sign-off's RC extraction of the macro stops at its time-out, so the views rest on its C-only extraction, scaled to the kit's wire capacitance corners, and no wire-resistance margin is set (``runs/sram_2_3.rst``, section "What failed or was not checked"); the views' sign-off gets the per-corner netlists (run sram-2.3-views-signoff)
   * - DR-2.3-4
     - The views' sign-off simulates every ``dout`` bit at two table points, about 350 transients a corner, and one 12 ns transient of the whole schematic did not finish in 20 minutes. A left-out ``dout`` arc leaves the timeset registers unconstrained, and views built by make would put characterization into CI.
     - serious
     - The netlist is reduced by a script in the tree, each corner's run time is stated, the views are committed with their generator and compared under ``[[rebuilt]]``, and characterization, whole-netlist runs and the views' sign-off stay out of CI.
     - ``sram/reduce.py``, the run times in ``runs/sram_2_3.rst``, and ``make signoff``, which runs characterization and the views' sign-off, CI neither; open: the views' sign-off has not ended a whole run, its logic check took 1,501 s and its arcs check is estimated at more than seven hours (run sram-2.3-views-signoff)
   * - DR-2.3-5
     - The views' reference check holds the tt tables to a median error against the kit's tt tables, whose 16 ps output slew at 27.6 fF no inverter of the macro's size gives.
     - medium
     - tt sets ``unlike_kit``, with the reason that the kit's tables are not from a circuit simulation.
     - ``signoff/sram_1kbyte.toml``; the reference check reads N/A at tt with the reason (run sram-2.3-views-signoff)
   * - DR-2.3-6
     - The 5.5 ns slow-corner read was built on the model's 3 ns data delay, which the kit's model marks as arbitrary.
     - low
     - The figure is called a scenario, not an estimate.
     - The characterized read at ss in ``runs/sram_2_3.rst`` replaces it

The first review also worked these cases through the plan and found them sound:

- the 9-cycle stage map against the SRAM read, with about 3.8 ns of slack at the slow corner (an estimate, from the typical Liberty and derate)
- the channel, SRAM and band mapping at 6 channels, and the SRAM pin sides from its LEF
- the band geometry (4 x 710 + 3 x 40 um in 3,000 um) and the SRAM row in the width
- the pins against the met3 tracks on each edge, and about 100 crossing wires against 174 met3 tracks in the channels
- no configuration access meeting a compare read after STOP
- all four cases of the next-cycle bits, and open equal to close
- the top's port budgets against the mean clock arrival, and the IR split of 2.0% and 1.0%
- 24 scan chains of under 1,200 flops, and 2.64 billion compares a second

The review of release 2.0 recomputed the port windows, the partition split, the SRAM half-cycle read, hold, the port skew bar, power and IR drop, and the shift budgets at 125 MHz, and found them sound apart from the four rows above.

The review of release 2.2 worked bit 3 through a READ_STATUS in the cycle of a miss and the cycle after it, back-to-back READ_STATUS, START and STOP in the cycle of a vector, and reset in mid-traffic and the first cycle after it, and found them sound with three flops, and the partition's change sound as one more input on each channel's strobe conflict term.

The review of release 2.3 worked the SRAM's control logic and sense amplifier through a read, the budget arithmetic, the bitcell devices' corner parameters, the pulse widths at 125 MHz, the SRAM input hold at ff, the ECO's frozen start and scan mode, and found them sound apart from the six rows above.

The review of release 2.1 found these sound: the baseline sums, scan capture through the test enable, a packet in the first cycle after reset, the gate on the SRAM write data against the macro's idle pins, and the reset and four-state behaviour of gates forced open.

Later work that changes the architecture gets the same review, and its findings are added to this table.
