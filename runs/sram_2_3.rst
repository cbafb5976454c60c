================================================
Release 2.3: the timeset SRAM at its own corners
================================================

Release 2.3 characterizes the timeset SRAM ``sky130_sram_1kbyte_1rw1r_32x256_8`` at the three sign-off corners, to replace the kit's typical Liberty, whose tables are flat and come from no circuit simulation (Falster-WCU plan, section "Release 2.3: the timeset SRAM at its own corners"). This record covers the circuit's behaviour at each clock edge, the extraction and its reduction, the views of the C-only extraction and their sign-off, the own trials of their constraints, and the release 2.2 layouts timed with them. The layouts of release 2.2 are not touched.

The characterization figures come from the working tree at commit 28f23f3 plus the ``sram/`` scripts, run with ngspice 45 on this machine. The sign-off runs of the views and of the top level, the flat timing and the constraint trials were made at commits ecc842d to 21b931a on the build of the release 2.2 closing run; each section names its run.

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

At ff the reduced netlist draws 2.0 mW at rest, which is no leakage at -40 C but a current path, found later in the output inverters of port 0 (section "What failed or was not checked"). The ss resting power is lower than the tt one, against what leakage does at 100 C, which points the same way. The sign-off's workload compares on every channel in every cycle, so both ports read in every cycle. At tt that is 77.7 pJ a cycle, 8.6 mW at 110 MHz and 9.7 mW at 125 MHz with the resting power, against the 10 mW and 11.4 mW that the IR analysis assumes for each SRAM. The reads of the workload are of mixed words, not all ones, so these are upper figures for the reads.

Sign-off of the views
=====================

``signoff/sram_1kbyte.toml`` signs the three views off as a library of one cell, on the reduced netlist of each corner that they were characterized on, with the schematic of the layout match, the macro's model (``sram/sky130_sram_1kbyte_1rw1r_32x256_8.v``) and the vectors of ``sram/vectors.py``: a write of ones and one of zeros on port 0, reads of both on both ports, and a deselected cycle. Sign-off stretches each vector to 43 ns at every corner, which it derives from the views. Its decks use Gear integration with a tight truncation error, and took about 2 minutes a simulated 100 ns on one thread.

Run ``sram-2.3-views-signoff`` (``signoff run signoff/sram_1kbyte.toml -j 10`` at b596c8c with ``patience = 8`` added, as committed in 8091800, and the committed views copied to ``build/sram/views/``; started at 17:09):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run time
   * - lock
     - 2 of 2 pass (the configuration includes no locked limits, so its limits are its own)
     - 3 s
   * - liberty
     - 19 of 19 pass; senses and missing arcs not checked, since the Liberty states no function
     - 14 s
   * - logic
     - 192 of 192 pass, against the model alone (the Liberty states no function), on the configured vectors; steps marked ``?`` or x in the model are not compared
     - 1,501 s, three corners side by side
   * - rebuilt
     - 3 of 3 pass (on copies, see below)
     - 1 s
   * - reference
     - not applicable at any corner
     -
   * - arcs
     - not ended: the ss and ff arc decks took about 3 h 30 min (17:34 to about 21:05), after which sign-off went on to leakage decks and a further set of at least nine arc decks a corner (``arcs3``), and tt's first five arc decks only started at 21:00, when ss and ff freed their slots; at 21:33 tt had done 6 of their 35 transients
     - more than 7 hours for the whole check *(est.)*


The logic check drove the 16 vectors through the transistors at each corner, 731 ns each, with the three corners side by side. The arcs check runs five decks a corner, each of seven transients of about 400 ns, of which 340 to 390 ns only bring the macro to the state of the arc; with ten decks side by side each transient took 20 to 25 minutes, so the ss and ff decks, which took the ten slots, hold back tt's. A whole run of this configuration therefore takes more than 7 hours *(est.)*, the longest part of ``make signoff``. ``patience = 8`` gives each simulation up to 4 hours, against the 30 minutes of the default. The ``rebuilt`` items compare the committed views with ``build/sram/views/``, which here held copies of the same files, not views rebuilt from a clean build (section "What failed or was not checked").

The reference check is not applicable at any corner. The kit ships no cell at ss 1.6 V 100 C or at ff 1.95 V -40 C, and the tt corner sets ``unlike_kit`` with the reason of design review row DR-2.3-5. With ``vectors``, sign-off does not simulate setup, hold or pulse widths for this cell, so those are the next section's.

Constraint trials
=================

``make sram-constraints`` (``sram/constraints.py``) tries each corner's committed setup, hold and pulse widths on its reduced netlist, at the first grid point of the constraint tables (0.05 ns clock and data transition). Each register figure is tried with every input at its own table value, in the trials of the characterization: at the figure every bit must capture, and 30% short of it at least one bit must be disturbed, since the table holds the worst bit. "30% short" moves the figure by 30% of its magnitude, and by at least the characterization's 0.1 ns step, towards less margin, so -0.3 ns becomes -0.4 ns and 0.0 ns becomes -0.1 ns. A pulse width is tried at the figure and at 0.7 times it, with the characterization's criteria (section "First views"). ``make sram-constraints-case`` takes 30% off the tt view's least high phase, and the check fails on it as it must.

Run ``sram-2.3-constraints`` (commit 0242518, two simulations at a time, 35.5 minutes; ``runs/sram_constraints.txt`` holds every line):

.. list-table::
   :header-rows: 1

   * - corner
     - run time
     - items
     - result
   * - ss
     - 8.8 min
     - 56
     - 51 pass; setup of port 0's rising inputs (``din0``, ``addr0``, ``wmask0``, ``csb0``, ``web0``) still captures at -0.4 ns, 30% short of -0.3 ns
   * - tt
     - 9.0 min
     - 64
     - all pass
   * - ff
     - 17.7 min
     - 64
     - all pass

The ss misses show that -0.3 ns, the least setup offset that the characterization tried, is a bound and not the limit of those pins. They are listed in ``tb/pending``. At ss the least low phase passes by a hair: the read came 7.85871 ns after the falling edge, against the 2% bound of 7.85875 ns, because the bisection converged onto that bound. Every high phase gave zeros at the figure and showed a one 30% short of it.

SRAM paths
==========

The four top configurations name the views under the SRAM's ``[[macro]]`` as slow, typical and fast, and read ``constraints/wcu_top_sram_views.sdc`` after ``constraints/wcu_top.sdc``. That file gives the SRAM the design's derates of 0.95 and 1.05, in place of the doubled 0.90 and 1.10 that stood for the kit's typical-only view, which the flow still repairs with. Before, sign-off read the kit's view at every corner; with its doubled derate the read was 0.34 to 0.48 ns.

Worst slacks in ns of sign-off timing on the release 2.2 ECO layout, before (kit's view, release 2.2 closing run at f9bed79, ``wcu_top_eco`` and ``wcu_top_eco_125``) and after (characterized views, ``signoff run ... --only timing`` at ecc842d). The hold of the read is timed at edge 3 through the rising-edge arc, with the SRAM clock pins' lead over the timeset registers as hold debt.

.. list-table::
   :header-rows: 1

   * - SRAM path
     - grade
     - ss before / after
     - tt before / after
     - ff before / after
   * - read setup, 768 timeset register inputs
     - 110 MHz
     - +3.570 / -6.231
     - +3.751 / -1.636
     - +3.790 / +0.329
   * -
     - 125 MHz
     - +3.025 / -6.776
     - +3.206 / -2.181
     - +3.245 / -0.216
   * - read hold (edge 2 before, edge 3 after)
     - 110 MHz
     - +3.854 / +4.652
     - +4.303 / +2.262
     - +4.511 / +1.437
   * -
     - 125 MHz
     - +3.309 / +4.652
     - +3.758 / +2.262
     - +3.966 / +1.437
   * - SRAM input setup, 600 pins
     - 110 MHz
     - +5.671 / +6.033
     - +7.086 / +7.365
     - +7.658 / +7.855
   * -
     - 125 MHz
     - +4.581 / +4.943
     - +5.996 / +6.275
     - +6.568 / +6.765
   * - SRAM input hold
     - both
     - +0.554 / +0.026
     - +0.275 / -0.166
     - +0.177 / -0.171
   * - SRAM clock pulse width, 24 pins
     - 110 / 125 MHz
     - met / -5.324, -5.869 (high phase); at 125 MHz the low phase -0.527 in flat timing
     - met / met
     - met / met
   * - ``dout`` transition, limit 0.75 ns
     - both
     - met / 2.672 ns
     - met / 1.149 ns
     - met / 1.003 ns

Every failing endpoint is an SRAM pin or a timeset register behind one: 768 read endpoints at ss and tt (337 at ff at 125 MHz), 391 SRAM inputs at tt and 395 at ff for hold (``din0``, ``addr``, ``wmask0``, ``csb`` and ``web0``), the 24 SRAM clock pins at ss (high phase, and at 125 MHz also low phase), and at each corner the ``dout`` pins and the loads on their nets (1,568, 1,152 and 972). Every other path of the top keeps its release 2.2 worst slack at each corner and grade (setup +1.492 / +0.402 ns at ss, hold +0.027 ns at ff, from the same runs' endpoint tables), and the mean clock arrival at the SRAM pins moves by 3 ps with the views' pin capacitance (``doc/tables/clock_plan.rst``). The base layout of release 2.1 (``wcu_top``, ``wcu_top_125``) gives the same SRAM figures, with +0.021 ns of input hold at ss. Each miss is listed in ``tb/pending``, so the top configurations read OPEN.

The worst read is ``u_ram6`` ``dout1[2]`` into ``word1_q[2]`` of band 2's slice 0, and the worst input hold ``u_ram1`` ``din0[8]``, where the view's hold is 0.298 ns at ff against the kit's -0.056 ns. At ss the read needs the whole 9.9 ns of the view and the high phase 9.32 ns, so no SRAM clock shape meets both within 9.09 ns (section "Budgets").

Flat timing (``make check-flat-timing`` at ecc842d, both levels' routed netlists, views of each corner) agrees: the SRAM read at ss has -6.235 ns at 110 MHz and -6.780 ns at 125 MHz, at ff +0.330 ns and -0.215 ns (397 endpoints), the SRAM input hold at ff -0.166 ns (397 endpoints), and the read hold at edge 3 at ff +1.444 ns. Flat timing judges these paths apart from the rest, which keep their release 2.2 figures (setup +1.344 / +0.254 ns at ss, hold +0.285 ns at ss and +0.037 ns at ff), and reads its own rows of ``tb/pending`` for them. ``make check-case-flat-sram`` runs it without those rows, and it fails on the read at ss as it must.

The hand-off now carries the three views, and its constraints leave out the doubled SRAM derate, so a chip team that times the block with them gets the figures above. ``make check-handoff`` reads every view back with them (190 items pass).

SRAM power at the workloads
===========================

Sign-off's power adds each SRAM's fixed allowance (10 mW at 110 MHz, 11.4 mW at 125 MHz) to what the SRAM's Liberty gives at the workload. Run ``sram-2.3-top-record`` (``signoff run ... --only power,ir,slack --record`` on the four tops, at ecc842d to a980d5b):

.. list-table::
   :header-rows: 1

   * - figure
     - 110 MHz
     - 125 MHz
   * - SRAM power from the views, 12 SRAMs
     - 92.77 mW (7.73 mW each)
     - 105.33 mW (8.78 mW each)
   * - the same from the kit's view (release 2.1 record)
     - 51.39 mW
     - 58.37 mW
   * - allowance of the IR analysis, each SRAM
     - 10 mW
     - 11.4 mW
   * - top with partitions and SRAMs
     - 414.50 mW (373.12 before)
     - 471.35 mW (424.40 before)
   * - static IR drop of the top, limit 2.0%
     - 0.643% (0.539% before)
     - 0.731% (0.614% before)

Each SRAM's own power on the views, 7.7 mW at 110 MHz and 8.8 mW at 125 MHz, stays under the 10 mW and 11.4 mW that the IR analysis allows for it, so the allowance covers the SRAM. With allowance and view both counted, the top's figures are upper ones, and the IR drop stays within the top's share. The cell power of both levels, 229.22 mW at 125 MHz, does not count the SRAMs and is unchanged.

The read at ss against the kit's model
======================================

The kit's Verilog model puts the data 3 ns after the falling edge, and the plan built a 5.5 ns scenario at ss on it (DR-2.3-6). The characterized read at ss is 8.9 to 9.9 ns, 3.0 to 3.3 times the model's figure, and the read at tt (5.0 to 5.6 ns) already exceeds the scenario's ss figure.

What failed or was not checked
==============================

- **The SRAM paths.** With the characterized views the release 2.2 layouts miss the read at ss and tt at both grades and at ff at 125 MHz, the SRAM clock's high phase at ss, the SRAM input hold at tt and ff, and the ``dout`` transition limit at every corner (section "SRAM paths"). Each is listed in ``tb/pending``, and neither grade is signed off on the SRAM. No fix is made in this release; the fixes are weighed in section "Budgets".
- **RC extraction.** Sign-off's RC extraction of the macro stopped at its 60-minute time-out with 1,499 of 20,912 nets (section "Extraction and reduction"), which puts a whole run near 14 hours. Every figure here is from the C-only extraction, scaled to the kit's wire capacitance corners. The read path's wire resistance is left out, which design review row DR-2.3-3 puts at 9 to 15% of the read, and no margin for it is set. 15% more read delay would leave the read at ss and tt failing as it is, and at ff, about 0.55 ns on a 3.7 ns read, would take the 110 MHz read from +0.33 ns to about -0.2 ns *(est.)*.
- **The reduction's error.** Not measured. The whole extracted netlist was run twice at tt in the first stage and did not finish; a third try at 18:00 was still reading the netlist after 17 minutes, at 3.3 GB and growing, and was stopped so that the views' sign-off, which needs about 30 GB, would not be ended for memory. ``make sram-error`` runs it; ``make signoff`` does not, since its run time is not known.
- **Rebuilding the views.** The committed views were put together from runs made while the scripts changed: the read window at ss was run again with the longer stop, the hold runs at ss with a 0.75 ns clock again with wider offsets, the least low phase again with the present criterion, and the resting current taken again from the stored transients. The high-phase search at tt and ff ran with a range up to 4.1 ns, where the scripts now search up to 10.1 ns, so a rebuild can move those two limits within the search's resolution. ``make sram-views`` has not run from a clean build, and the views' ``rebuilt`` items passed on copies of the committed views. ``make signoff`` now rebuilds them, and its ``rebuilt`` comparison allows 1% on Liberty figures.
- **Setup below -0.3 ns.** Setup limits that read -0.30 ns are the least offset tried. At ss the constraint trials show that port 0's rising inputs still capture 30% short of it (section "Constraint trials", listed in ``tb/pending``).
- **Constraint trials at one grid point.** Only the 0.05 ns clock and data transition is tried, ``clk0`` and ``clk1`` take each width together, and the views have no recovery or removal.
- **Near row.** Only row 127 is characterized. Row 0 read 0.08 ns (port 0) to 0.55 ns (port 1) faster at tt in an earlier bench, which mixed the row with the history of the sense amplifier.
- **Least low phase.** It is judged on port 1's read of row 0, not of the slower row 127, because port 0 writes row 127 in the same run, and the output's path through the open pass devices lets a short phase pass (section "First views").
- **Resting power and energy at ff.** The reduced netlist draws 2.0 mW at rest at ff. A diagnostic run after this record's first stage (deselected ports, ff, one clock cycle, then ``show m : id``) found the cause: after a clock cycle, the node ``dint_bar`` of port 0's sense amplifiers is left between the rails, and the 64 devices of the 32 ``dout0`` output inverters each conduct about 33 uA (2.13 mA in all). Before any clock edge the same netlist draws 2 uA. So the resting power is the circuit's own, on this netlist, and not an artefact that we know of, but it was not confirmed on the whole netlist, and the ff energy figures include it. The resting power of the reduced netlist also leaves out the removed cells' own leakage, which only the whole netlist has.
- **Integration tables.** ``make handoff-tables`` stops at the IR table until the top's sign-off reports come from a run that reads the handed-off GDS, as a whole run does; ``doc/tables/top_timing.rst`` and ``top_supply.rst`` are written again by ``make signoff``.
