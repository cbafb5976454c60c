==============================
Falster-WCU integration notes
==============================

Falster-WCU is the window and edge strobe compare unit of the 24-channel tester pin ASIC. It sits between the comparators and sampler in the west and the sequencer's fail capture in the east, and runs on one clock on sky130hd, at 110 MHz or 125 MHz by grade. The block handed to chip integration is ``wcu_top``, which holds four hardened ``wcu_part`` partitions and 12 timeset SRAMs. Its outline, fixed at RTL freeze, is 2,190 x 2,847 um (6.235 mm2). What the block does at its ports is given in the Falster-WCU interface specification, and its floorplan, clocking and budgets in the Falster-WCU plan.

Figures in the text name the run they come from. Most are from the release 1.0 closing run, a ``make signoff`` of commit 3f02cc3 from a clean checkout, or from the release 1.1 layout (commit c1228b6), and none of them is a measurement of the release 2.0 layout. The tables under ``doc/tables/`` give the figures of the run that wrote them. ``make handoff-tables`` writes them from the views in ``HANDOFF_DIR`` (``build/handoff/`` by default), and each table names the commit that the views' ``MANIFEST`` gives. Running it again after ``make handoff`` brings them to the layout at hand.

Grades
======

From release 2.0 one layout, built at 8.000 ns, is signed off at two grades. The two parts have the same pins, outline, function and latency, so they are interchangeable in the chip. The sequencer sees nothing new at 125 MHz but the faster clock.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - sign-off configurations
     - result latency
     - compares a second
   * - 110 MHz
     - 9.090 ns
     - ``wcu_top``, ``wcu_part``
     - 9 cycles, 81.8 ns
     - 2.64 billion
   * - 125 MHz
     - 8.000 ns
     - ``wcu_top_125``, ``wcu_part_125``
     - 9 cycles, 72 ns
     - 3.0 billion

The clock plan is the same at both grades. The port budgets are the same in ns and count from the same reference register (see "Clock"), so the sampler and the sequencer keep their timing and only the period shortens. Inside the block the top's side of every partition port keeps 4.5 ns at both grades, and the partition keeps 9.090 - 4.5 - 0.27 = 4.32 ns at 110 MHz and 8.000 - 4.5 - 0.27 = 3.23 ns at 125 MHz. Each top's sign-off takes the partitions' power and verdict from the partition run of its own grade.

Hand-off views
==============

``make handoff``, which the default ``make`` also runs, collects the views of both levels in ``build/handoff/``. One set of views serves both grades, because the layout is the same. The timing models and parasitics do not depend on the period. The constraints are written for each grade: ``wcu_*_func.sdc`` and ``wcu_*_shift.sdc`` at 110 MHz (``func`` at 9.090 ns), and the same names with ``_125`` at 125 MHz (``func`` at 8.000 ns). The two differ only in the clock period and, for the partition, the budgets that follow from it. The outline and pins of the top are those of release 1.1. The top is placed and routed in the chip on its own. The partition's views are needed for flat timing across both levels and for timing the top with the partitions as cells. In the file names, *corner* is one of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, and *mode* one of ``func`` (9.090 ns, or 8.000 ns in the ``_125`` files) and ``shift`` (40.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents and use
   * - ``wcu_top.gds``
     - layout of the top with the partitions and SRAMs merged in, for chip assembly, DRC and LVS
   * - ``wcu_top.lef``
     - abstract for chip placement and routing (size, pins, obstructions)
   * - ``wcu_top_``\ *corner*\ ``.lib``
     - timing model of the top at each corner
   * - ``wcu_top.v``
     - routed netlist without fill and tap cells, for timing and simulation
   * - ``wcu_top_pg.v``
     - the same netlist with the supply pins of every cell and macro connected, for LVS and power analysis
   * - ``wcu_top_``\ *corner*\ ``.spef``
     - parasitics of the top
   * - ``wcu_top_``\ *mode*\ ``.sdc``, ``wcu_top_``\ *mode*\ ``_125.sdc``
     - constraints of the top in each mode, at 110 MHz (9.090 ns) and at 125 MHz (8.000 ns)
   * - ``wcu_part.v``, ``wcu_part_``\ *corner*\ ``.spef``
     - netlist and parasitics of the partition, for flat timing
   * - ``wcu_part.lef``, ``wcu_part_``\ *corner*\ ``.lib``
     - abstract and timing model of the partition, for timing the top's netlist with the partitions as cells
   * - ``wcu_part_``\ *mode*\ ``.sdc``, ``wcu_part_``\ *mode*\ ``_125.sdc``
     - constraints of the partition alone in each mode, at each grade, with the partition budgets of that grade
   * - ``wcu_part.gds``
     - layout of the partition alone, which ``wcu_top.gds`` already contains
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8_``\ *corner*\ ``.lib``
     - characterized timing and power view of the timeset SRAM at each corner, with which the hand-off is timed
   * - ``MANIFEST``
     - commit of the sources, any source files changed since, and the size and SHA-256 of every other file

The SRAM's LEF, GDS and netlist (``sky130_sram_1kbyte_1rw1r_32x256_8``) are the kit's own and are not repeated in the hand-off. Its Liberty views are ours: the kit gives a typical Liberty only, whose tables come from no circuit simulation, so the SRAM was characterized at each corner on the kit's layout (Falster-WCU plan, section "Release 2.3: the timeset SRAM at its own corners"). The hand-off's timing figures and constraints are those of these views. The constraints give the SRAM the design's derates of 0.95 early and 1.05 late, like any cell.

Notes on the views:

- The abstract blocks every layer up to met5 over the whole outline, so chip wiring must not cross the block.
- The parasitics were extracted with the kit's maximum, nominal and minimum RC rules for the slow, typical and fast corner. For flat timing, each partition instance (``u_part0`` to ``u_part3``) reads the same partition SPEF, for example with ``read_spef -path u_part0``.
- Each timing model was written with its own corner alone and without input drivers. The test pins were left free, so every model holds the arcs of both modes, and the chip's constraints must hold ``scan_en`` and ``scan_mode`` as the mode needs.
- The ``area`` of each timing model is the sum of its cells and macros (3,082,321 um2 for the top and 99,604 um2 for the partition at commit 3f02cc3), not its outline. The size must be taken from the LEF.
- The constraints are written out flat for each mode. We do not ship the source files in ``constraints/``, because they select their mode and period from variables and take the reference register from a script of the sign-off setup. The written files hold plain SDC commands, without variables or sourced scripts. The input drivers and output loads are those that the budgets assume.
- The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns transition, which no kit cell can drive. The characterized views hold these pins to 0.75 ns, as the constraints do, so a tool that reads the kit's view unchanged will report them.
- The GDS merge keeps the partition's own copies of the kit cells and vias, and gives those whose names clash with the top's a suffix (``sky130_fd_sc_hd__inv_1$1``, ``VIA_L1M1_PR$1``). ``wcu_top.gds`` holds 87 such cells at commit 3f02cc3. A flow that matches cells by name, for example to take kit cells as black boxes in LVS, must accept the suffix.

Release 2.2 views
-----------------

``make eco-handoff`` collects the views of release 2.2 in ``build/eco/handoff/`` under the same names, from the ECO databases of both levels: the GDS, LEF, timing models of each corner, netlists, parasitics and the constraints of both modes at both grades. The top's outline, pins and pin order, and the partition's, are those of release 2.1, and the base layers are the same, so a chip that takes release 2.2 changes only the block's interconnect masks: li1, mcon and met1 to met4 with their vias inside the partitions, and met1 to met3 with their vias at the top. ``make eco-check-handoff`` reads them back as below.

Reading the views back
======================

``make check-handoff`` reads every view of ``HANDOFF_DIR`` as chip integration would, and fails on any problem. It only reads the folder, so ``make check-handoff HANDOFF_DIR=<folder>`` checks a copy elsewhere without building anything. It checks that:

- the router reads the kit's LEFs, the SRAM LEF and both abstracts, links ``wcu_part.v`` and ``wcu_top.v`` with 4 partitions and 12 SRAMs, and finds the pins of each abstract equal to the ports of its netlist by name and direction, every pin with a shape and every signal pin on the outline;
- ``wcu_top_pg.v`` links against the abstracts with the supply ports of the LEF, and every power and ground pin of every cell and macro is on ``VPWR`` or ``VGND``;
- each corner's timing models carry the corner's temperature and voltage and the pins of their LEF, and the top's model, linked as a cell, times every data pin from ``clk``;
- each mode's SDC of each level, read against its netlist and parasitics at every corner, names no object that is missing, and defines ``clk`` as one propagated clock. The top is read with the partitions as Liberty cells;
- flat timing on the handed-off netlists, SPEF and SDC (the project's flat timing check with its inputs taken from the hand-off, at both grades) meets setup and hold, and the transition, capacitance and pulse-width limits, at ss and ff in both modes, with the SRAM misses apart (section "SRAM read"), and the typical SPEF annotates every driver but the tie cell outputs;
- every file matches its ``MANIFEST`` entry, and each GDS has its own top cell, the outline of its LEF, a label on every LEF pin, and the partitions and SRAMs of the LEF sizes, equal to their own layouts.

On the hand-off views of the release 1.0 closing run (commit 3f02cc3, at 9.090 ns) every check passed, the partition constraints of both modes included. Flat timing of the handed-off files gave setup +0.377 ns (ss, func) and hold +0.260 ns (ss) and +0.033 ns (ff). The top's netlist timed with the partitions' Liberty models and the top's SPEF gave the same worst slacks. ``make check-case-handoff`` runs the checks on a copy of the folder with one LEF pin renamed and one SDC line on a missing port, and passes only when each of them fails.

Clock
=====

- ``clk`` enters at the middle of the west edge. It is the only clock. In functional mode it runs at 9.090 ns in the 110 MHz grade and at 8.000 ns in the 125 MHz grade, and in scan shift at 40.0 ns in both.
- The clock insertion delay is at most 6.0 ns to every sink, and the skew at most 0.8 ns, at every corner.
- The port budgets count from the sign-off's reference, the clock pin of the top register whose arrival lies nearest the mean arrival of all the top's registers at that corner. They do not count from the ``clk`` pin, nor from the port registers. The handed-off SDCs carry that register as ``-reference_pin``, chosen at the slow and fast corners when the SDCs were written. In release 2.1 it is ``gen_band[1].u_band.gen_channel[0].u_align.lo_1[28]``, a register behind a channel gate of the west strip. In release 2.0 it was ``u_config.stage3_data[3]``, which stays on the free clock. The sampler's and sequencer's clocks must be balanced to the arrival at this register, at both grades.

.. include:: tables/top_timing.rst

The port registers are the top's registers that take a data input or drive a data output, scan ports left out. The arrivals come from the project's clock tree check (``checks/clock_tree.tcl``) on the handed-off netlists and parasitics. The reference trails the port registers, by 0.14 ns at ss in the table's layout, so an input has that much less inside the block than its budget suggests and an output that much more (Falster-WCU plan, section "Top port budgets"). In the release 1.0 closing run the spread of all sinks is 0.536 ns at ss, 0.305 ns at tt and 0.208 ns at ff, against 0.8 ns. At ss it runs from ``u_ram1.u_sram/clk0``, which the clock plan leads, to a timeset register.

The budgets themselves are listed in the Falster-WCU plan, section "Top port budgets", and are the same in ns at both grades. They assume that a ``sky130_fd_sc_hd__buf_4`` drives each input and that each output drives 20 fF. All ports have a minimum delay of 0.

Pins
====

The samples, expect codes and results of each partition's six channels sit within the partition's band of the west and east edge. The clock, reset and control pins sit at the middle of the west edge, the result valid and response pins at the middle of the east edge, and the scan pins on the south edge. The west and east pins are on met3, the south pins on met2. The table is taken from ``wcu_top.lef``, which gives the coordinates of every pin.

.. include:: tables/top_pins.rst

Supply
======

The top's grid uses met4 vertical and met5 horizontal straps. The supply pins ``VPWR`` and ``VGND`` are on met5, at both ends of every met5 strap on the west and east edge. The chip grid must feed every strap at both of its ends.

.. include:: tables/top_supply.rst

The feed points of sign-off's IR analysis are the strap ends, listed in ``signoff/wcu_top.power.toml``. ``make power-sources`` writes that list from the routed layout (``scripts/power_sources.py``), and ``make check-power-sources`` fails when it no longer matches. The analysis takes the supply as ideal at these points, so the chip grid's own drop up to the strap ends comes on top of the figures above.

The static IR-drop limit of 3% per rail is shared out as 2.0% in the top's grid and 1.0% in each partition, because a partition's cells see the top's drop at the partition's pins and their own drop on top of it. ``make check-ir-share`` (``checks/ir_share.py``) holds each level's sign-off figure to its share and their sum to the limit. The shares are the same at both grades. In the top's analysis each SRAM draws an assumed 10 mW at 110 MHz and 11.4 mW at 125 MHz (Falster-WCU plan, sections "Power" and "Release 2.0: the 125 MHz grade"), and in the table's layout the worst drop of both rails is at an SRAM.

Power
=====

At the sign-off's workload the block draws 373.1 mW at 110 MHz and 424.4 mW at 125 MHz (release 2.1 record run at commit e6b4665, typical corner). Of that, the 12 SRAMs take 171.4 and 195.2 mW: the fixed 10 mW and 11.4 mW a macro that the IR analysis assumes, and the SRAM Liberty's own power, most of it on its two clock pins. The four partitions take 24.9 and 28.3 mW each, from the partition's own workload, which compares on every channel in every cycle. The top's own cells take 102.2 and 116.1 mW. ``doc/tables/power_split.rst`` splits these figures by group, unit and bus. The SRAM figures are estimates, since the kit gives the SRAM a typical Liberty only and no power of its array.

Rejected packets
================

Bit 2 of the READ_STATUS response is set when at least one packet was rejected since the previous READ_STATUS, or since reset, and the READ_STATUS that reports it clears it. A packet rejected in the cycle just before the READ_STATUS counts in it. The rule, with its cycle relation, is in the Falster-WCU interface specification, section "Configuration packets". The sequencer can therefore poll READ_STATUS for errors, and match responses with ``rsp_error`` only when the bit is set. The bit is part of the block from release 1.2 on, at both grades.

Missed vectors
==============

Bit 3 of the READ_STATUS response is set when at least one vector was missed since the previous READ_STATUS, or since reset: presented with ``vec_valid`` while the unit was running, but with ``smp_valid`` at 0, so that it was not compared and left no result. A vector missed in the cycle of a READ_STATUS is reported by the next one, and reset clears the bit. A carried part that is dropped because ``smp_valid`` is 0 in the next cycle is not reported. The rule is in the Falster-WCU interface specification, section "Configuration packets". The bit is part of the block from release 2.2 on, at both grades, and releases 2.1 and earlier return 0 in it.

Strobe conflict
===============

From release 2.2 a channel flags a comparator conflict at its three strobe phases only when its timeset has ``strobe_cmp`` at 1. The window's conflict check is unchanged. A timeset that judges by window alone no longer gives conflict fails, or conflict counts, at strobe phases that it does not judge, and every timeset with ``strobe_cmp`` at 1 gives the results of release 2.1 (interface specification, section "Fail classes").

Reset
=====

``rst_n`` is synchronous and active low, and must stay low for at least 4 cycles of ``clk``. No port accepts a transfer while it is low. It is timed as a sequencer input, with the sequencer's 4.5 ns budget, so the chip must deliver it synchronous to ``clk``. The Falster-WCU interface specification, section "Reset", gives what reset clears and which outputs can still be valid in its first two cycles.

Result latency
==============

The result of each vector leaves 9 cycles after the edge that loads its samples into the west input registers, for every channel and timeset, as the Falster-WCU interface specification gives in section "Results". That is 81.8 ns at 110 MHz and 72 ns at 125 MHz. The result of the vector presented in cycle *n* thus stands on the ports in cycle *n+10*. The fail capture can align fails with vectors by this fixed figure. The timing of configuration responses is in section "Configuration packets" of the same document.

Scan
====

- Ports ``scan_en``, ``scan_mode``, ``scan_in[23:0]`` and ``scan_out[23:0]``, on the south edge.
- Shift runs at 25 MHz (mode ``shift``) at both grades, with input and output budgets of 25% of the 40 ns period.
- ``scan_mode`` opens all clock gates. ``scan_en`` and ``scan_mode`` must be held at 0 in functional mode.
- In scan mode ``scan_en`` may change only in the window after a rising edge that the interface specification gives in section "Scan", because its tree is timed over three cycles of 8.000 ns and not within one. The flat timing check times it in the constraints' ``scan`` mode at ss, tt and ff: +12.685 ns of setup at ss and +0.247 ns of hold at ff on the release 2.2 layout (run flat-2.3-checks).
- Chains 4b to 4b+3 pass through partition ``u_part<b>``, with top flops of band *b*'s west strip in front of and behind the partition's chain, and chains 16 to 23 hold the rest of the top's flops. The chains are stitched by location after the first global placement and balanced. A scan load takes as many shift cycles as the longest chain holds flops, which ``make sim-scan-shift`` measures on each build. In release 2.0 each partition chain holds 561 or 562 flops and the top chains 759 or 760 (``make check-floorplan``, ``make sim-scan-shift``), so a load takes 760 shift cycles, 30.4 us at 25 MHz (759 in release 1.1). Chains 0 to 15 start and end at a top flop beside their scan pins.
- No spare flop is on a chain until a fix uses it. Release 1.2 put the three spare flops of its patch into chain 21 (762 flops), and release 2.0 has them off the chains again. Release 2.2 puts its three into chains 21 and 22: the top's chains then hold 759 to 761 flops (chain 21 of 761, chain 22 of 760), 18,221 in all, and a load takes 761 shift cycles, 30.44 us at 25 MHz (``make eco-top-scan``). The partition's chains are unchanged.
- The timeset SRAMs are not on the chains. An OR gate with ``scan_mode`` on each SRAM's ``csb0``, ``web0`` and ``csb1`` pins holds both ports deselected in scan mode, so the timesets loaded before scan are kept through shift and capture. Scan mode must be left through reset: ``rst_n`` low, with ``scan_en`` at 0, for at least two cycles before ``scan_mode`` falls and at least four after. With ``scan_mode`` falling first, the shifted select and write-enable registers can write some words at the next edges.
- The SRAM outputs cannot be set by scan. In the SRAM's simulation model they are unknown after every clock edge without a read, so the 768 timeset registers beside the SRAMs (``ts_word0``, ``ts_word1``) capture unknown values, and later capture cycles carry them into the partitions. Pattern generation must treat the SRAM outputs as unknown. The SRAM pins and the OR gates in front of them are observed by no flop.
- ``make sim-scan-timeset`` loads all 3,072 timeset words, shifts and captures on the final netlist, and reads them back after the reset exit.

Spare cells
===========

Both levels hold spare cells for a fix in metal alone. Each island has two ``nand2_2``, one each of ``nor2_2``, ``inv_2``, ``mux2_2``, ``xor2_1``, ``a21oi_2``, ``o21ai_2`` and ``buf_2``, two scan flops (``sdfxtp_1``) and a tie cell. The cells are named ``spare_<island>_<kind>_<n>`` and the tie cell ``spare_<island>_tie``.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - where
   * - ``wcu_part``
     - 10 (``r0c0`` to ``r4c1``)
     - a grid of 2 columns and 5 rows over the compare logic
   * - ``wcu_top``
     - 40
     - ``west<b>n``, ``west<b>s`` in each band's west strip; ``ram<k>s``, ``ram<k>n`` south and north of each SRAM, beside its port registers; ``east<b>n``, ``east<b>s`` in each band's east strip, beside the result registers and counters

Every spare input is tied low by its island's tie cell, and no output is connected. A fix breaks the tie net at the spare's pins, and joins them to the function nets in metal. The spare flops take the clock from the tree of their neighbours. A spare flop that a fix uses joins the nearest chain: its ``SCE`` goes to ``scan_en``, its ``SCD`` to the ``Q`` of one chain flop, and its ``Q`` to the ``SCD`` of that flop's successor. Each such chain is then longer, and the test program must shift as many cycles as its longest chain holds flops. ``make check-spares`` lists the spares by island and kind from the routed database, with the farthest register from an island (121 um in the partition and 317 um at the top in the release 1.1 layout (commit c1228b6)). A metal fix names the spares that it uses (``SPARES_USED``), and the check then reports used and free spares by island and fails on any other spare that is connected.

Release 1.2 made READ_STATUS bit 2 on 15 of the 440 top spares, all in islands ``ram4s`` and ``ram7n``. It left one ``nand2``, ``inv`` and ``xor2`` in ``ram4s`` and one ``nand2``, ``xor2``, ``a21oi`` and scan flop in ``ram7n``, and did not touch the other 38 islands or any partition island. That patch, its mapping onto the spares and its sign-off configuration stay at commit 031531c. From release 2.0 the bit is in the RTL, and the base layers use no spare. A next fix is written and mapped the same way: a patch to the RTL, mapped onto the islands nearest both its inputs and the register it changes, and tapped from nets with a strong driver. A net from a ``_2`` spare reaches about 280 um within the slew limit, less than the 540 um between islands of a row, so a fix of one channel uses the islands on either side of it. The release 1.2 run record gives the cases that did not reach.

Release 2.2 uses 11 spare gates in partition islands ``r0c1`` to ``r4c1`` (no flop), and 11 gates and 3 flops in top islands ``ram3s``, ``ram4s`` and ``ram5s``. Its run record lists them by name, and ``make eco-part-spares eco-top-spares`` reports the used and free spares of each island.

The free rows hold decap cells wherever three sites or more are free, and fill in the gaps of one or two sites. The netlists leave both out, as they leave the taps out. In release 1.1 the decaps cover 33.2% of the partition's core and 41.1% of the top's.

SRAM read
=========

The SRAM's read data must reach the timeset registers in half a cycle (Falster-WCU plan, section "SRAM read"). The SRAM clock pins lead the timeset registers by 0.1 to 0.4 ns, and that lead is hold debt, not read time. On the characterized views the read takes 8.9 to 9.9 ns at ss, 5.0 to 5.6 ns at tt and 3.5 to 3.8 ns at ff after the falling edge, against a low phase of 4.545 ns at 110 MHz and 4.0 ns at 125 MHz. Timed at the top with these views (release 2.3 run record at commit ecc842d, sign-off timing of the release 2.2 layouts):

.. list-table::
   :header-rows: 1

   * - SRAM path, worst slack
     - ss
     - tt
     - ff
   * - read into the timeset registers, 110 MHz
     - -6.231 ns
     - -1.636 ns
     - +0.329 ns
   * - read into the timeset registers, 125 MHz
     - -6.776 ns
     - -2.181 ns
     - -0.216 ns
   * - hold at the timeset registers (edge 3), both grades
     - +4.652 ns
     - +2.262 ns
     - +1.437 ns
   * - hold at the SRAM inputs, both grades
     - +0.021 ns
     - -0.166 ns
     - -0.171 ns
   * - SRAM clock high phase against the precharge, 110 / 125 MHz
     - -5.324 / -5.869 ns
     - met
     - met
   * - SRAM clock low phase against the view's 4.875 ns, 110 / 125 MHz (flat timing, run flat-2.3-groups)
     - +0.018 / -0.527 ns
     - met
     - met

So the timeset store does not meet its timing at any corner of either grade, and a compare may use the timeset of an earlier read (Falster-WCU interface specification, section "SRAM timing"). ``dout`` also switches more slowly than the 0.75 ns transition limit, up to 2.7 ns at ss, while the SRAM input and clock pins switch within it (worst 0.705 ns at ss, ``addr1[6]`` of ``u_ram4``, run flat-2.3-groups). Every failing path ends or starts at an SRAM pin, and each miss is listed in ``tb/pending``. ``make check-flat-timing`` and ``make handoff-tables`` time the same paths flat, with the views of each corner.

The characterized views also correct the behaviour of ``dout`` between reads. It returns to 0 only when the next cycle selects the port, 1.6 to 2.1 ns after the rising edge at ff and 4.6 to 7.3 ns at ss, and keeps the word read through deselected cycles. During a write on port 0, ``dout0`` shows the bits written.

Estimates
=========

The SRAM views come from a reduced netlist of sign-off's C-only extraction of the macro, so the read's wire resistance is left out, and their error against the whole netlist is not measured (release 2.3 run record, section "What failed or was not checked"). The SRAM's power in the views is measured on the reduced netlist. At ff it draws about 2 mW at rest after a clock cycle, through the output inverters of port 0, whose input the sense amplifier leaves between the rails; that was not confirmed on the whole netlist.

No data port reaches an SRAM without a register between, so the arcs of the top's timing models do not pass through an SRAM. The 10 mW (110 MHz) and 11.4 mW (125 MHz) per SRAM of the IR analysis are assumed figures, which the sign-off's power adds to the views' own power of the SRAM.

Open items
==========

- Open items stand in ``tb/pending``, one row each with its figure. Releases 1.0 to 1.2 were signed off with nothing open. Release 2.1 lists its missed power recovery there. The verdicts of release 2.0 at all four configurations are those of its closing run (``respin-2.0-signoff`` in the run table).
- ``make handoff-tables`` writes the tables again from any later hand-off; the IR table needs sign-off reports of the handed-off layouts (``HANDOFF_IR_REPORTS``), and refuses reports of any other GDS. Figures typed in the text are refreshed by hand.
