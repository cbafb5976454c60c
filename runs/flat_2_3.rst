====================================================
Release 2.3: flat timing behind the SRAM rows
====================================================

A row of ``tb/pending`` is keyed by sign-off item, and an item covers every pin of its kind. The release 2.3 rows for the SRAM misses therefore matched far more than their reasons named. ``wcu_top*:electrical:slew/*`` matched every transition of the four top configurations at every corner, ``wcu_top*:slack:pulse_width/func/ss_100C_1v60`` every pulse width at ss, and the setup and hold rows at tt every path at tt. The flat timing check stood behind the setup and hold rows at ss and ff only, judged neither slew nor pulse width, and did not run in CI. A new miss away from the SRAMs in any of these items would have left the tops at SIGNOFF OPEN, as they already were, and no step would have failed.

``scan_en`` had the same gap. Both sign-off modes hold it constant by case analysis, so its change between shift and capture was timed only in the flow's layout mode, whose reports fail nothing.

Fix
===

- The flat timing check reads the timer's violators of transition, capacitance and pulse width at every pin of both levels, matches their count against the timer's own, and stops on any report line that it cannot read. Misses at an SRAM pin or at a load on an SRAM output's net are judged apart and are open only under rows ``flat:SRAM_slew:...`` and ``flat:SRAM_pulse_width:...``. Any other miss fails.
- It runs at ss, tt and ff (tt was missing), in func, shift and a new mode ``scan``, at both grades: 18 sessions a layout, about one minute in all at 4 threads.
- The top's constraints gained the mode ``scan``: ``scan_mode`` at 1, ``scan_en`` free, 8.000 ns at both grades, with the layout mode's multicycle of 3 for setup and hold at the launch edge. In that mode the flat check judges the paths from ``scan_en`` alone, since func and shift time every other path.
- CI runs the flat check on the rebuilt base layout and on the ECO layout, and its bad-input cases. ``make signoff`` already ran it on both.
- Each sign-off row of the SRAM misses now says that the flat check judges the rest of its item. The constraint trials' row matched every pin's setup case at ss, where its reason names port 0's; its key now matches port 0's pins alone.

The top's 0.75 ns transition limit (``set_max_transition`` on the design) reaches into the partitions when both levels are read flat. The partition's own constraints set no transition limit, so its sign-off holds its pins to the kit's 1.5 ns. The check holds partition pins to the top's limit only on nets across a partition port, as the top's sign-off does at the partition's pins, and counts the rest in a note.

Results
=======

Run flat-2.3-checks: ``make check-flat-timing``, ``make eco-flat-timing`` and ``make check-flat-cases`` at commit c2bead3 on the rebuilt release 2.2 layouts, whose DEFs had the release checksums (``822e3ae10db2`` and ``74e86adac28f`` base, ``0f2de6ddcf77`` and ``15f016e1f98f`` ECO). Figures of the ECO layout, in ns. The base layout differs by 5 ps at most, at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - item
     - ss
     - tt
     - ff
   * - setup away from the SRAM pins, func, 110 / 125 MHz
     - +1.343 / +0.253
     - +2.877 / +1.787
     - +3.366 / +2.276
   * - hold away from the SRAM pins, func and shift
     - +0.284
     - +0.097
     - +0.037
   * - ``scan_en`` setup (18,221 flops), both grades
     - +12.685
     - +15.885
     - +17.384
   * - ``scan_en`` hold
     - +0.724
     - +0.387
     - +0.247
   * - transition, capacitance and pulse width away from the SRAM pins, every mode
     - met
     - met
     - met
   * - SRAM ``dout`` pins and their loads over 0.75 ns (open)
     - 1,568, worst 2.605
     - 1,152, worst 1.148
     - 960, worst 1.003
   * - SRAM clock pulse width, func (open)
     - 24 high phases, worst -5.282; at 125 MHz also 24 low phases, worst -0.527
     - met
     - met

The slowest transition away from the SRAM pins is 0.680 ns at ss, at the output port ``rsp_data[18]`` (a trial of the check with the limit lowered to 0.60 ns, which 52 pins of the ECO layout exceed at ss and none at tt or ff).

The check found one miss that its row matched without naming it. At 125 MHz and ss the SRAM clock's low phase reaches the pins at 4.348 ns, against the 4.875 ns that the ss view needs, on all 24 clock pins. The row's reason now states it. At 110 MHz the low phase meets the view.

The ``scan_en`` tree meets its 20.4 ns with 12.7 ns to spare at ss, so the window of the interface specification (section "Scan") stands. Its slowest path crosses 26 buffers and inverters from the port to ``u_result.res_fail[39]``.

The check's own extraction differs slightly from sign-off's: at ff 960 ``dout`` pins and loads are over the limit where sign-off counted 972, and at tt 392 SRAM inputs miss hold (worst -0.159 ns on the base layout) where sign-off counted 391 (-0.166 ns).

Sign-off
========

Run signoff-2.3-flat: the steps of ``make signoff`` without the SRAM's characterization, the views' sign-off and the constraint trials, on a clean clone of c2bead3 with an empty build folder, 14 threads, 106 minutes. The layouts came out with the release checksums.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``wcu_part``, ``wcu_part_125``
     - SIGNOFF PASS (27 passed)
   * - ``wcu_part_eco``, ``wcu_part_eco_125``
     - SIGNOFF PASS (29 passed)
   * - ``wcu_top``, ``wcu_top_125``
     - SIGNOFF OPEN (28 passed; open: slack, electrical)
   * - ``wcu_top_eco``, ``wcu_top_eco_125``
     - SIGNOFF OPEN (29 passed; open: slack, electrical)

Every failing item of the tops is one that a row of ``tb/pending`` names, with the figures of the release 2.3 record (read -6.231 / -6.776 ns at ss, high phase -5.324 / -5.869 ns, SRAM input hold -0.166 ns at tt and -0.171 ns at ff, ``dout`` transitions of 1,568, 1,152 and 972 pins), and the record check passed. The lock check read N/A there, since the clone stood outside the checkout that holds the locked files; ``signoff lock`` passes in the checkout.

Of the own steps 38 passed and 2 failed: ``make partition-budgets-case`` and ``make partition-budgets`` stopped at once, because the budget sessions had not set the SRAM views' constraints that flat timing reads since ecc842d. With that fixed (4363dba) both passed on the same clone, and the budgets table came out unchanged.

The constraint trials ran again with the narrowed row (``make sram-constraints sram-constraints-case`` at 3311a83, on reduced netlists rebuilt from sign-off's extraction, 6 jobs, 30 minutes): 187 passed, 0 failed and 5 open, the five rising setups of port 0 at ss that the row names, with the results of ``runs/sram_constraints.txt``, and the case failed as it must.

Bad inputs
==========

``make check-flat-cases``, each of which must fail at the named result:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``res_valid`` loaded with 0.5 pF
     - ``FAIL flat func ss_100C_1v60 slew: 2 pins over their limit, worst res_valid at 1.116 ns against 0.750 ns``
   * - a high phase of at least 5 ns on ``clk``
     - ``FAIL flat func ff_n40C_1v95 pulse width: 18548 pins over their limit``
   * - ``scan_en`` changing up to 23 ns after the edge
     - ``FAIL flat scan ss_100C_1v60 scan_en setup: worst slack -6.715 ns, 18218 of 18218 endpoints failing``
   * - ``scan_en`` changing 3 ns before the edge
     - ``FAIL flat scan ff_n40C_1v95 scan_en hold: worst slack -2.753 ns, 18218 of 18218 endpoints failing``

Not checked
===========

- Pulse widths are not judged in mode ``scan``, whose 8.000 ns clock stands for the ``scan_en`` budget and not for a clock that the tester runs.
- 3,708 partition pins away from the partition ports switch more slowly than the top's 0.75 ns at ss (worst 1.006 ns, ``u_part0/_07728_/B1``). They meet the partition's own limit, and the flat check only counts them.
- The flat check reads the flow's extraction, not sign-off's, so a pin within a few picoseconds of a limit can read differently in the two. The SRAM ``dout`` counts at ff show the size of the difference.
- The hand-off carries no constraints of mode ``scan``. Its read-back times func and shift at ss and ff, with the electrical limits now judged there too.

SRAM groups
===========

The check of run flat-2.3-checks put every pin of every SRAM instance in its SRAM group before it looked at the pin's direction. A transition miss at an SRAM address, data, mask, select or clock pin therefore opened under ``flat:SRAM_slew``, whose row names the ``dout`` pins and the loads on their nets alone. Every SRAM pulse-width miss in func at ss opened under ``flat:SRAM_pulse_width`` at both grades and in either phase, where the row names the high phase, and the low phase at 125 MHz only. A slowed SRAM address net, or an SRAM clock low phase under the ss view's 4.875 ns at 110 MHz, would have read OPEN and failed no step.

Fix, at 82e59f7:

- Transition and capacitance: only the SRAM output pins and the loads on their nets are judged apart, as ``SRAM output slew`` (row ``flat:SRAM_output_slew``) and ``SRAM output capacitance`` (no row). The SRAM input and clock pins are held to the top's limits like any other pin.
- Pulse width: the check reads the phase of each violator. An SRAM pin's miss is judged as ``SRAM high pulse width`` or ``SRAM low pulse width``, open only under ``flat:SRAM_high_pulse_width`` (func, ss, both grades) and ``flat:SRAM_low_pulse_width`` (func, ss, 125 MHz). A miss reported without a phase falls in a group that no row names.
- The path groups were compared with their rows on this run: the read group holds the 768 timeset register inputs behind ``dout`` that the read rows name, and the input group the 600 SRAM input endpoints (564 in shift) whose hold the hold rows name.

Run flat-2.3-groups: ``make check-flat-timing eco-flat-timing check-flat-cases check-case-flat-sram check-case-flat-hold check-case-flat-period`` at 82e59f7 on the release 2.2 layouts (DEF MD5 ``822e3ae10db2`` and ``74e86adac28f`` base, ``0f2de6ddcf77`` and ``15f016e1f98f`` ECO), 2 minutes 21 seconds in all. Every result passed or was open under its row, and every case failed as it must. The path and ``scan_en`` figures are those of run flat-2.3-checks. The SRAM groups, on the ECO layout, in ns:

.. list-table::
   :header-rows: 1

   * - item
     - ss
     - tt
     - ff
   * - SRAM input and clock pins over 0.75 ns, every mode and grade
     - none; slowest 0.705 in func (``u_ram4`` ``addr1[6]``)
     - none
     - none
   * - SRAM ``dout`` pins and their loads over 0.75 ns (open)
     - 1,568, worst 2.605
     - 1,152, worst 1.148
     - 960, worst 1.003
   * - SRAM clock high phase, func, 110 / 125 MHz (open)
     - 24 pins, worst -5.282 / -5.828
     - met
     - met
   * - SRAM clock low phase, func, 110 MHz
     - met, 4.893 at the pins against 4.875
     - met
     - met
   * - SRAM clock low phase, func, 125 MHz (open)
     - 24 pins, worst -0.527
     - met
     - met

The slowest SRAM input and the 110 MHz low phase pass, so they have no violator line. They were read in the same sessions' setup by two probes that were not committed: the largest ``slew_max`` of the 684 SRAM input and clock pins, and the report of pulse-width violators with the SRAM clock pins' low-phase requirement raised to 6.0 ns (``set_min_pulse_width -low``), whose 125 MHz run gave the 4.348 ns that the check reports. The base layout gave the same figures (0.704 ns). The 110 MHz low phase meets the view by 0.018 ns, on the flow's extraction.

New bad inputs, both passed (status 0) by the check at 904d97f and failed by the check at 82e59f7:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``addr0[0]`` of ``u_ram0`` behind 30 kohm, with 0.015 pF at the pin, in the top's ss SPEF (``tests/cases/slow_sram_pin.awk``); its driver stays within the limit
     - ``FAIL flat 110MHz func ss_100C_1v60 slew: 1 pins over their limit, worst u_ram0.u_sram/addr0[0] at 1.962 ns against 0.750 ns``
   * - the 110 MHz clock with a high phase of 5.6 ns (``tests/cases/short_low_phase.sdc``)
     - ``FAIL flat 110MHz func ss_100C_1v60 SRAM low pulse width: 24 pins over their limit, worst u_ram5.u_sram/clk1 (low) at 3.838 ns against 4.875 ns``

No miss was found at an SRAM input or clock pin, so no layout change was made.

Run signoff-2.3-groups: the steps of ``make signoff`` without the SRAM's characterization, the views' sign-off and the constraint trials, on a clean clone of 82e59f7 with an empty build folder, 14 threads, 108 minutes. The rebuilt DEFs had the release checksums (MD5 above).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``wcu_part``, ``wcu_part_125``
     - SIGNOFF PASS (27 passed)
   * - ``wcu_part_eco``, ``wcu_part_eco_125``
     - SIGNOFF PASS (29 passed)
   * - ``wcu_top``, ``wcu_top_125``
     - SIGNOFF OPEN (28 passed; open: slack, electrical)
   * - ``wcu_top_eco``, ``wcu_top_eco_125``
     - SIGNOFF OPEN (29 passed; open: slack, electrical)

All 40 own steps passed, the flat timing of both layouts and the new cases among them. Sign-off's own reports of this run agree with the check: none of its transition violators at any corner and mode of the four tops is an SRAM input or clock pin, and its pulse-width report at ss lists the 24 high phases at both grades and low phases at 125 MHz alone (worst 4.366 ns at ``u_ram5`` ``clk1``, 0.018 ns longer than in flat timing), none at 110 MHz.
