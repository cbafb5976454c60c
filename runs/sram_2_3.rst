=================================================================
Release 2.3: the timeset SRAM at its own corners (first record)
=================================================================

Release 2.3 characterizes the timeset SRAM ``sky130_sram_1kbyte_1rw1r_32x256_8`` at the three sign-off corners, to replace the kit's typical Liberty, whose tables are flat and come from no circuit simulation (Falster-WCU plan, section "Release 2.3: the timeset SRAM at its own corners"). This record covers the first stage: the circuit's behaviour at each clock edge, the extraction and its reduction, and the views of the C-only extraction. The layouts of release 2.2 are not touched. The views are not yet signed off, and the top level is not yet timed with them, so no target of the README changes with this record.

Figures come from the working tree at commit 28f23f3 plus the ``sram/`` scripts, run with ngspice 45 on this machine, unless a line names another run.

The circuit at each edge
========================

We read port 0's control logic (``control_logic_rw``) and the sense amplifier in the kit's netlist, and ran a read of ones from row 127 on the reduced extraction at each corner (``sram/events.py``). The address, data, select and write-enable registers take their inputs at the rising edge of the buffered clock ``clk_buf``.

- **High phase.** With the cycle selected, ``p_en_bar`` falls and the bitlines and the replica bitline are precharged. A deselected cycle has no precharge.
- **Falling edge.** ``wl_en`` rises, the word line of the addressed row and the replica word line follow, and the replica bitline discharges. Its delay chain then raises the sense enable ``s_en``, gated by the clock's low phase. The sense amplifier's pass devices, which tie its latch to the bitlines while ``s_en`` is low, open, its latch resolves, and ``dout`` of a bit that reads 1 rises. A bit that reads 0 stays low. Without the sense enable, a bitline that the word line pulls far enough down still raises ``dout`` through the closed pass devices, later.
- **Next rising edge.** ``wl_en`` and ``s_en`` fall. ``dout`` returns to 0 only when the precharge pulls the bitlines back up, that is, when the new cycle is selected. In a deselected cycle after a read, ``dout`` keeps the word read. During a write on port 0, its sense amplifiers follow the bitlines that the write drivers pull, so ``dout0`` shows the data written.

This confirms the plan's reading for a selected next cycle, with two corrections: the return to zero is not a few gate delays but the precharge of the bitlines (2.4 to 3.5 ns at tt), and it does not happen at all in a deselected cycle. The timeset registers capture ``dout`` in every cycle, including deselected ones (``rtl/wcu_top_ram_slice.v``), so they see the last word read until the next selected cycle.

Event times after the edge that starts them, for bit 0 of port 0 at row 127, with phases long enough that nothing is cut short (high 8 ns and low 16 ns at ss, 4 and 14 ns at tt, and the 110 MHz clock at ff, whose phases are long enough there):

.. list-table::
   :header-rows: 1

   * - event
     - ss
     - tt
     - ff
   * - ``clk_buf`` after either clock edge
     - 0.58 to 0.60 ns
     - 0.40 ns
     - see note
   * - word line rises after the falling edge
     - 2.12 ns
     - 1.40 ns
     - 1.03 ns
   * - replica bitline at half supply
     - 4.02 ns
     - 2.26 ns
     - see note
   * - ``s_en`` rises after the falling edge
     - 8.68 ns
     - 5.00 ns
     - 3.46 ns
   * - ``dout`` rises after the falling edge (read of ones after a read of zeros)
     - 8.27 ns
     - 5.07 ns
     - 3.49 ns
   * - ``dout`` returns to 0 after the next rising edge (selected)
     - 6.45 ns
     - 3.40 ns
     - 2.05 ns

The ff column is from the run with the 110 MHz clock, in which the ff read ends within the low phase. The rows marked "see note" were not probed in that run. The read delay depends on what the sense amplifier held before: after a read of ones it was 7.14 ns at ss and 3.17 ns at ff, against 8.27 and 3.49 ns after a read of zeros, so the views take the slower case and their sign-off vectors read zeros before ones.

The same reads with the grades' own clocks (``sram/events.py --high --low``):

- **tt, 110 MHz.** ``s_en`` rises 0.45 ns after the next rising edge, because ``clk_buf`` lags the pin by 0.40 ns, and ``dout`` rises 0.52 ns after that edge and falls again 3.28 ns after it. The word read is valid from 0.52 to 3.28 ns after the edge at which the timeset registers capture it, so they capture the previous value.
- **ss, 110 MHz and 125 MHz.** The replica path needs 8.7 ns, and the low phase is 4.545 or 4.0 ns, so ``wl_en`` falls before ``s_en`` fires and no read completes in its cycle. At 110 MHz ``dout0`` stands below 0.11 V at the end of every read cycle, and the ones appear only during the deselected cycle after them, through the pass devices. The 4.545 ns and 4.0 ns high phases do not finish the precharge either: before the falling edge the replica bitline stands at 1.34 V and 0.90 V, and the bitlines at 1.40 to 1.53 V, of 1.60 V.
- **ff, 110 MHz.** ``dout`` rises 3.49 ns after the falling edge, 1.06 ns before the capture edge, and returns 2.05 ns after that edge.

So the half-cycle read fails at ss at both grades, and at tt at 110 MHz (and, with less low phase, at 125 MHz), on the C-only reduced extraction. The failing paths are the 768 timeset register inputs behind ``dout0`` and ``dout1`` of all 12 SRAMs.

Extraction and reduction
========================

Sign-off's own extraction (``signoff extract``) matched the kit's GDS against its schematic only after two dummy devices under each port-1 bitline (``X14`` and ``X15``, "drainOnly NMOS", and ``X11`` and ``X12`` in the dummy cell) were taken out of the schematic: the kit's netlist lists each twice, once as "tap under poly", while its layout draws them once, and the match failed on their merged width (54.6 um against 27.3 um). ``sram/schematic.py`` writes that schematic at build time from the installed netlist, and stops unless it removes exactly six device lines.

- C-only extraction: 12 minutes, 127,368 devices and 256,134 capacitors, with the schematic's net names.
- RC extraction (``parasitics = "rc"``): sign-off stopped Magic's resistance step at its time-out of 60 minutes, after 74 minutes in all, with 1,499 of the 20,912 nets done (``signoff extract``: "magic had not finished after 60 minutes"). At that rate a patience of 3 would not finish either. The views therefore rest on the C-only extraction, and the plan's 9 to 15% that RC adds to the read is not checked here.

``sram/reduce.py`` writes the characterization netlist of each corner from the extraction. It keeps rows 0 and 127 whole: their cells, word-line drivers and decoder gates, and the replica cells on their word lines and on the replica word lines. Every other cell, driver and decoder gate is taken out, and each of its devices that touches a kept net leaves its load there: a device of the same model and size, off, with its drain on the kept net, or with its gate on it, joined into one device with a multiplier for each net. Capacitors to a removed net go to ground. Devices with equal terminals, model and sizes are joined with a multiplier, and capacitors between the same two nets are summed, which changes nothing electrically. Wire capacitance is scaled by 1.10 at ss and 0.92 at ff, the largest and least ratio of the kit's maximum and minimum RC rules to the nominal ones over li1 to met5. (Their resistance ratios, 1.36 and 0.74, are applied too, but the C-only extraction has only three resistors.)

.. list-table::
   :header-rows: 1

   * - netlist
     - devices
     - capacitors
   * - extraction
     - 127,368
     - 256,134
   * - whole, parallel devices joined (reference)
     - 109,786
     - 256,134
   * - reduced
     - 5,902 and 334 load devices
     - 19,804

ngspice needs 3.0 to 3.2 GB for the reduced netlist and about a minute to read it. With the KLU solver and Gear integration a 67 ns read of both ports takes about 4 minutes at tt and 7 at ff.

Run times
=========

All runs at one thread each, several side by side (``sram/characterize.py --jobs``), on the reduced netlist of each corner. One ngspice run reads the netlist in about a minute and takes 3.0 to 3.2 GB, so the machine's 47 GB bound the runs to about a dozen at once, and once a run was ended by the kernel for memory.

.. list-table::
   :header-rows: 1

   * - part of the characterization
     - transients
     - ss
     - tt
     - ff
   * - reads, each clock transition (four loads, 57 to 66 ns each)
     - 4
     - 15 min
     - 15 to 16 min
     - 27 to 28 min
   * - register setup and hold, each of 16 runs
     - 9 or 19
     - 6 to 18 min
     - 7 to 11 min
     - 13 to 19 min
   * - least low and high phase (bisection)
     - 8
     - 17 and 28 min
     - 17 and 26 min
     - 37 and 45 min
   * - pin capacitance
     - 1
     - 11 min
     - 12 min
     - 15 min
   * - leakage and energy
     - 2 operating points and 1
     - 6 min
     - 6 min
     - 11 min

The ff runs took the longest for the same simulated time, which we have not looked into. A corner's characterization is about 4 hours of one thread at ss and tt and 7 at ff, and took 2 to 2.5 hours of wall time with the corners side by side. Sign-off extraction took 12 minutes (C-only) and stopped at 74 minutes (RC).

First views
===========

``sram/characterize.py`` measured the views on the reduced C-only netlists, with the KLU solver and Gear integration as in sign-off's own decks. Reads use row 127, the slower row of both ports, after a read of zeros: zeros, ones and zeros, one cycle each, with phases of 8 and 16 ns. Every ``dout`` bit is measured in the same run, at clock transitions of 0.05, 0.2 and 0.5 ns and loads of 2, 10, 30 and 60 fF. On SRAM 0 of the routed top (release 2.2 ECO layout, ss) the clock pins have 0.06 to 0.09 ns of transition and ``dout`` 3 to 4 fF before its first buffer, so the tables reach well past both.

Slowest bit of each port over the table, from the falling edge to ``dout`` at half supply, and fastest return to zero after the next rising edge:

.. list-table::
   :header-rows: 1

   * - corner
     - read, port 0
     - read, port 1
     - return, port 0
     - return, port 1
     - ``dout`` transition of the read
   * - ss
     - 8.86 to 9.33 ns
     - 8.97 to 9.94 ns
     - 4.91 to 7.31 ns
     - 4.59 to 6.98 ns
     - 0.21 to 1.35 ns
   * - tt
     - 5.04 to 5.38 ns
     - 5.27 to 5.60 ns
     - 2.57 to 3.55 ns
     - 2.35 to 3.32 ns
     - 0.87 to 1.21 ns
   * - ff
     - 3.47 to 3.75 ns
     - 3.57 to 3.83 ns
     - 1.66 to 2.12 ns
     - 1.56 to 2.00 ns
     - 0.86 to 1.11 ns

At tt the 32 bits of a port lie within 0.02 ns of each other at each table point, and at ss within 0.03 ns, but for port 1 at 2 fF, where they spread over 0.12 ns. Port 1 is the slower port at every corner. The output stage is weak: the read grows by 0.04 ns (tt) to 0.06 ns (ss) and the return by 0.14 ns (tt) to 0.36 ns (ss) for each 10 fF. At ss the return's transition reaches 4.9 ns at 60 fF.

Inputs and clock, all measured at the macro's own input registers and on the word of row 127:

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
     - kit (tt)
   * - setup, all inputs
     - -0.30 to -0.10 ns
     - -0.30 to 0.00 ns
     - -0.20 to 0.00 ns
     - 0.103 ns
   * - hold, all inputs
     - 0.20 to 0.70 ns
     - 0.10 to 0.50 ns
     - 0.10 to 0.30 ns
     - -0.056 ns
   * - least high phase (precharge)
     - 9.32 ns
     - 2.51 ns
     - 1.66 ns
     - none
   * - least low phase (read and write)
     - 4.88 ns
     - 2.50 ns
     - 2.63 ns
     - none
   * - pin capacitance
     - 5.2 to 17.7 fF
     - 4.9 to 16.6 fF
     - 4.8 to 15.7 fF
     - 6.89 fF

Setup and hold were tried at offsets 0.1 ns apart, from -0.3 ns (setup) and up to 1.5 ns (hold), at clock and data transitions of 0.05 and 0.75 ns. Every setup limit that reads -0.30 ns is the least offset tried, so the true setup may be smaller. Hold grows with the clock transition, and at ss with a 0.75 ns clock it passes 0.5 ns, which the first run's offsets did not reach, so those four runs were made again with offsets to 1.5 ns. The largest capacitances are on port 1's upper address bits (``addr1[4]`` to ``addr1[7]``, 14.5 to 16.6 fF at tt), and the clock pins have 4.8 to 6.3 fF.

The least high phase is the precharge after a read that left the bitlines fully discharged, as a write does: the next read of zeros must give zeros. At ss the precharge enable falls 1.5 ns after the rising edge, and the phase needs 9.32 ns in all. The least low phase is the shortest for which port 1's read of ones from row 0 comes no more than 2% later than with a 16.5 ns low phase, while port 0 writes zeros over ones in row 127. With a shorter low phase the sense enable never fires, but the output still follows the bitline through the sense amplifier's open pass devices, so the data arrives late rather than not at all. At tt the near row's data came through that path within the 2% with a 2.5 ns low phase, so this limit says less about the far row's read than the read arc does. One cycle at ss so needs at least 9.32 ns high and the read's 8.9 to 9.9 ns low, more than 18 ns, against the slower grade's 9.09 ns period.

Against the kit's view
======================

At tt, with 0.05 ns of clock transition and 10 fF, the slowest read is 5.31 ns and its output transition 1.0 ns, where the kit's table gives 0.368 ns and 6.9 ps (its value at 6.89 fF and 0.005 ns). The kit's own Verilog model puts the data 3 ns after the falling edge and marks that as arbitrary: the characterized read is 1.8 times that at tt. The plan's scenario of 5.5 ns at ss, built on that 3 ns (DR-2.3-6), is replaced by 8.9 to 9.9 ns. The kit's tables also have no return to zero, so the old views timed hold at the timeset registers at edge 2 only.

Budgets
=======

The half-cycle read must fit in the SRAM clock's low phase at its pin, 4.545 ns at 110 MHz and 4.0 ns at 125 MHz, less the wire and the setup of the timeset registers and the uncertainty. The SRAM clock pins' lead over the timeset registers is not read time (DR-2.3-2). With the slowest bit at 0.05 ns of clock transition and 10 fF:

.. list-table::
   :header-rows: 1

   * - corner
     - read
     - low phase less read, 110 MHz
     - low phase less read, 125 MHz
   * - ss
     - 9.54 ns
     - -4.99 ns
     - -5.54 ns
   * - tt
     - 5.31 ns
     - -0.77 ns
     - -1.31 ns
   * - ff
     - 3.60 ns
     - +0.95 ns
     - +0.40 ns

At ss and tt the read does not fit at either grade, before wire, setup and uncertainty. At ff it fits, with 0.95 and 0.40 ns left for them. Hold at edge 3 rests on the return to zero: at ff it comes at least 1.56 ns after the SRAM's rising edge, against a lead of 0.09 to 0.13 ns, the register's hold and the 0.05 ns uncertainty, which leaves more than 1.2 ns *(est.)* until it is timed.

A shaped SRAM clock (DR-2.3-1) cannot save ss. The macro cannot complete one cycle in 9.09 ns there at all: its least high phase is 9.32 ns and its least low phase 4.88 ns, and the read arc needs 8.9 to 9.9 ns of low phase. Neither a shaped clock, a later capture nor one more stage therefore makes the read work at ss at either grade, while the macro is read in every cycle. It needs a faster macro, or a timeset store that reads each SRAM in every other cycle. At tt a shaped clock could work: a high phase of 2.51 ns leaves 6.58 ns of low phase at 110 MHz and 5.49 ns at 125 MHz for the 5.3 to 5.6 ns read, before wire, setup and uncertainty. Each of these is a base-layer change for a later release, with its own review, and none is made here.

Power of the SRAM
=================

The energy of one cycle is the charge from the supply over the cycle, less the resting current over the same time, with 5 fF on every output. The resting current is taken at the end of the phases of an idle cycle, in the transient. The operating points that the deck also computes settle with a latch fighting its driver and are not used.

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - read of ones on both ports
     - 44.1 pJ
     - 77.7 pJ
     - 34.6 pJ
   * - write on port 0, port 1 idle
     - 50.4 pJ
     - 59.2 pJ
     - 24.2 pJ
   * - idle cycle (both ports deselected)
     - 12.0 pJ
     - 17.4 pJ
     - 49.3 pJ
   * - resting power, clock low and high
     - 0.006 and 0.004 mW
     - 0.015 and 0.056 mW
     - 2.02 and 2.03 mW

At ff the reduced netlist draws 2.0 mW at rest, which is no leakage at -40 C but a current path that we have not found; the ff energy figures are therefore not trusted. The ss resting power is lower than the tt one, against what leakage does at 100 C, which points the same way. The sign-off's workload compares on every channel in every cycle, so both ports read in every cycle. At tt that is 77.7 pJ a cycle, 8.6 mW at 110 MHz and 9.7 mW at 125 MHz with the resting power, against the 10 mW and 11.4 mW that the IR analysis assumes for each SRAM. The reads of the workload are of mixed words, not all ones, so these are upper figures for the reads.

What failed or was not checked
==============================

- **The read at ss and tt.** On these views the half-cycle read does not fit at ss or tt at either grade (section "Budgets"). The failing paths are the inputs of the 768 timeset registers. They are not yet listed in ``tb/pending``, because the top is not yet timed with the views.
- **RC extraction.** Sign-off's RC extraction of the macro did not finish (section "Extraction and reduction"), so every figure here is from the C-only extraction. The read path's wire resistance is left out, which the plan puts at 9 to 15% of the read.
- **The reduction's error.** The whole extracted netlist was run twice at tt and did not finish either time: once the kernel ended it for memory while ten reduced runs shared the machine, and once it was stopped to give the characterization room. The reduction's error is therefore not measured yet. ``make sram-error`` runs it.
- **The views' sign-off.** ``signoff/sram_1kbyte.toml`` was checked for its lock rows and its Liberty check was tried on a test view, which also showed that sign-off wants a ``specify`` block in the macro's model. Its logic and arcs checks were not run on these views. A trial on an earlier netlist with the kit's Liberty showed that sign-off's logic deck, with its own tighter integration settings, did not finish a 40 ns sequence in 30 minutes on one thread with the default solver, and took more than 20 minutes with KLU, so a run of the views' sign-off takes hours.
- **The top level.** The top configurations, flat timing, the clock table, the power split and the hand-off still read the kit's typical view.
- **Near row.** Only row 127 is characterized. Row 0 read 0.08 ns (port 0) to 0.55 ns (port 1) faster at tt in an earlier bench, which mixed the row with the history of the sense amplifier.
- **Least low phase.** It is judged on port 1's read of row 0, not of the slower row 127, because port 0 writes row 127 in the same run, and the output's path through the open pass devices lets a short phase pass (section "First views").
- **Setup below -0.3 ns.** Setup limits that read -0.30 ns are the least offset tried.
- **Resting power and energy at ff.** The reduced netlist draws 2.0 mW at rest at ff, and its cause is not found, so the ff energy and resting power are not trusted. The resting power of the reduced netlist also leaves out the removed cells' own leakage, which only the whole netlist has.
- **Rebuilding the views.** The committed views were put together from runs made while the scripts changed: the read window at ss was run again with the longer stop, the hold runs at ss with a 0.75 ns clock again with wider offsets, the least low phase again with the present criterion, and the resting current taken again from the stored transients. Each such part is what the present scripts give. The high-phase search at tt and ff ran with a range up to 4.1 ns, where the scripts now search up to 10.1 ns, so a rebuild can move those two limits within the search's resolution. ``make sram-views`` has not yet run from a clean build, and the views' ``[[rebuilt]]`` comparison has not run.
- **Own checks of the views.** Sign-off does not simulate constraints or pulse widths of a cell whose Liberty function it cannot read, so they need checks of our own: a register trial at the characterized setup and hold that passes, and one 30% short of it that fails. None is written yet.
