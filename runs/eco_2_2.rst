==============================================================
Release 2.2: strobe conflict and missed vectors in metal
==============================================================

Release 2.2 changes two functions of the release 2.1 layout as an ECO in metal alone, on the spare islands of both levels. In the partition each channel's strobe conflict term follows ``strobe_cmp``, and at the top READ_STATUS bit 3 reports missed vectors (interface specification, sections "Fail classes" and "Configuration packets"). Every cell of release 2.1 keeps its place. The release 2.1 sources are unchanged, so ``make`` rebuilds the release 2.1 databases (the rebuilt DEFs had the release checksums, ``822e3ae10db2`` and ``74e86adac28f``), and ``make eco`` runs both ECO stages on them.

Figures in this record come from the working tree at 4 threads, from commits 20c99c5 to adc6097, unless a line names a sign-off run. The sign-off figures are in section "Before and after".

The patch
=========

``eco/rtl.patch`` makes both changes. ``eco/bench.patch``, written from the changed specification by another author, changes both models and both benches. ``make eco-src`` applies both to a copy of ``rtl/``, ``model/`` and ``tb/`` in ``build/eco/src``, and ``make eco-synth`` synthesizes each level's patched RTL with its own settings. Those netlists are the references for equivalence (7,993 partition and 15,670 top cells) and are never placed.

- Partition: ``strobe_conflict = decode_conflict_chk & decode_strobe_cmp & strobe_both`` in each channel.
- Top: ``missed = running & vec_valid_q & ~smp_valid_q`` enters the configuration unit, which adds three registers and merges bit 3 into response stage 3.

.. list-table::
   :header-rows: 1

   * - register
     - next state
     - reset
   * - ``missed_seen``
     - ``(~read_status & missed_seen) | missed``
     - yes
   * - ``cmd_missed``
     - ``read_status & missed_seen``
     - none (reset lasts 4 cycles, and the two stages empty in 2)
   * - ``stage2_missed``
     - ``cmd_missed``
     - none

and ``stage3_data <= stage2_data | {12'd0, stage2_missed, 3'd0}``. A READ_STATUS decoded in cycle *t+1* reads the flag, which holds the misses of vectors up to cycle *t-1*, so a miss in the cycle of the READ_STATUS stays for the next one.

The bench patch adds the runs ``conflict`` (both levels) and ``missed`` and ``eco`` (top), with worked-out results at every edge that the plan names, and makes the random runs reach a strobe conflict that ``strobe_cmp`` 0 leaves out and a reported miss. ``make eco-bench-old`` runs the patched benches on the release 2.1 RTL: the new runs fail there on the changed behaviour alone (the top's ``conflict`` with 19 mismatches in the conflict bits of ``res_fail``, ``missed`` with 59 in bit 3 of ``rsp_data``, the partition's ``conflict`` with 446 in the conflict bit), and the 18 old runs pass with the models set to release 2.1 rules (``+rules=2.1``).

Partition mapping
=================

In the routed netlist the strobe products meet the window logic at one or two mixed gates in front of each ``flag_conflict`` register. We call the nets that depend on the strobe selects and samples alone, and drive a gate outside that class, the cut. ``eco/part/map.tcl`` finds the cut again by query on the start database and stops if it differs from its table. With ``decode_strobe_cmp`` at 0 every cut net must take its value with all strobe selects at 0, which the check reads from the cells' Liberty functions.

.. list-table::
   :header-rows: 1

   * - channel
     - cut nets (value with no product)
     - spares
     - pins moved
   * - 0
     - ``_04191_`` 0, ``_04192_`` 0
     - ``r4c1`` oai21, inv
     - both OR pins of ``_09896_`` (o31a) to the gated OR
   * - 1
     - ``_04483_`` 0, ``_04484_`` 1
     - ``r3c1`` inv, oai21
     - ``_10188_/A`` to ``~((t1 | ~t2) & strobe_cmp)``, ``_10189_/A1`` to ``_04485_``
   * - 2
     - ``_04655_`` 0, ``_04699_`` 0, ``_04772_`` 0
     - ``r3c1`` mux2 (A0 on the tie's HI)
     - ``_10481_/B1`` to ``_04772_``, ``_10482_/D`` to ``_04777_``, ``_10483_/A1`` to the mux
   * - 3
     - ``_05074_`` 0, ``_05075_`` 1
     - ``r2c1`` inv, oai21
     - ``_10779_/C1`` to the oai21, ``_10780_/A3`` to ``_05076_``
   * - 4
     - ``_05245_`` 0, ``_05310_`` 0, ``_05368_`` 1
     - ``r1c1`` two nand2
     - ``_11073_/A1`` to ``decode_strobe_cmp``, ``/A2`` to the nand2, ``_11075_/A3`` to ``_05367_``
   * - 5
     - ``_05659_`` 0, ``_05660_`` 1
     - ``r0c1`` inv, oai21
     - ``_11365_/B`` to the oai21, ``_11366_/A1`` to ``_05662_``

The fix takes 11 spare gates in 5 islands and no flop. A multiplexer on each cut net would take up to 14 gates, and each island holds one, so most of them would sit in other rows or in the c0 islands, about 120 um further off. In channel 2 the first mapping brought the nand4 outputs ``_04655_`` and ``_04699_`` to island ``r3c0``, and they read 1.11 and 1.14 ns of slew at ss. The a21oi in front of the mux now takes the strobe term of the nor4 in place of its window term, so that its output carries all of the channel's strobe products, and the window term moves to the nor4 pin that was left. A mapping that kept ``_04777_`` on its pin took 13 gates and left ``_04777_`` (o22ai_1) at 1.15 ns and ``_04778_`` at 0.91 ns, so we did not take it.

Partition routing and masks
===========================

Nets that only gain pins keep their wires, and the router extends them from their landings: the six ``decode_strobe_cmp`` nets and four window nets. Nets that lose a pin are routed again in full (19, the tie LO nets among them), and 12 nets are new. ``eco/part/route.tcl`` holds the other 9,447 nets as special wiring and routes the 41 touched nets on met1 to met3 (0 violations, 0 antenna violations, 2,403 um of wire). ``make eco-part-nets`` compares the shapes of every touched net with release 2.1::

    _04777_  rerouted  met1 1.4, met2 21.8, met3 19.3, met4 2.0, mcon x2, via x2, via2 x4, via3 x2
                       ->  met1 5.1, met2 23.6, met3 3.9, mcon x2, via x2, via2 x4
    g_channel\[0\].u_channel.decode_strobe_cmp  extended, old wires kept
                       met1 36.5, met2 14.3, met3 64.2, met4 1.4, ...  ->  met1 40.5, met2 59.5, met3 64.2, met4 1.4, ...
    # layers with changed shapes: li1 mcon met1 via met2 via2 met3 via3 met4
    # layers as before: via4 met5
    # every other net of the 9487 is as before

The masks that change are li1 and mcon (new contacts on the spare outputs and the HI pin of ``r3c1``), met1, via, met2, via2 and met3, and via3 and met4 at one place: ``_04777_`` moves from ``_10481_/B1`` to ``_10482_/D``, and its new route has no met4 jumper. Sign-off's frozen check finds the same (``layer/via3: 1 changes: _04777_ (M3M4_PR gone from 157.78 427.38)``, in a trial with via3 and met4 listed). The [frozen] tables therefore keep via4 and met5 only, besides the base layers.

Partition checks
================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-part-equiv``, ECO netlist against the patched RTL's synthesis
     - equivalent (2 s); the release 2.1 netlist is not
   * - ``make eco-part-scan``
     - ``SCAN SHIFT PASS wcu_part: 4 chains, 2245 flops``
   * - ``make eco-part-spares``
     - 11 used (2 nand2, 4 inv, 1 mux2, 4 oai21), 99 free, every free spare as before
   * - ``make eco-part-cases``
     - each check fails on its bad input
   * - worst slew on a touched net at ss (``reports/eco_slew.rpt``)
     - 0.733 ns (``_04778_``), then 0.718 ns (``_04192_``); ``decode_strobe_cmp`` 0.488 to 0.621 ns (release 2.1: 0.274 to 0.420)
   * - paths through the new nets (flow, 8.000 ns)
     - setup +2.41 ns at ss, hold +0.42 ns at ff


Top mapping
===========

``eco/top/map.tcl`` names the taps, the spares and each connection. ``eco/top/edit.tcl`` makes the connections on the release 2.1 routed database and leaves every wire in place.

.. list-table:: Gates and flops of the top's patch
   :header-rows: 1

   * - spare
     - inputs
     - output carries
   * - ``spare_ram3s_nor2_0``
     - ``net60472`` (``~running``, ``bufinv_16``), ``net63513`` (``smp_valid_q``, ``bufinv_8``)
     - ``running & ~smp_valid_q``
   * - ``spare_ram3s_nand2_0``
     - ``net56896`` (``vec_valid_q``, ``buf_12``), the nor2
     - ``~missed``
   * - ``spare_ram3s_strong_0``
     - the nand2
     - ``~missed`` towards ``ram4s``, 540 um
   * - ``spare_ram4s_nand2_0``
     - ``net58527`` (``~read_status``, ``buf_4``), ``missed_seen``
     - ``~(~read_status & missed_seen)``
   * - ``spare_ram4s_nand2_1``
     - the two above
     - ``(~read_status & missed_seen) | missed``
   * - ``spare_ram4s_mux2_0``
     - S ``net58410`` (reset of the configuration unit, ``buf_12``), A1 the nand2, A0 on LO
     - next ``missed_seen``
   * - ``spare_ram4s_flop_0``
     - D the mux
     - ``u_config.missed_seen``
   * - ``spare_ram4s_inv_0``, ``spare_ram4s_nor2_0``
     - ``missed_seen``, ``net58527``
     - next ``cmd_missed``
   * - ``spare_ram4s_flop_1``
     - D the nor2
     - ``u_config.cmd_missed``
   * - ``spare_ram4s_strong_0``
     - the flop
     - ``cmd_missed`` towards ``ram5s``, 540 um
   * - ``spare_ram5s_flop_0``
     - D the strong buffer
     - ``u_config.stage2_missed``
   * - ``spare_ram5s_mux2_0``
     - S the flop, A0 ``net58208`` (``stage2_data[3]``, ``clkbuf_4``), A1 the tie's HI
     - ``stage2_data[3] | stage2_missed``
   * - ``spare_ram5s_strong_0``
     - the mux
     - into pin B of ``_07809_``, the AND with reset in front of ``stage3_data[3]``

The patch takes 11 gates and 3 flops in islands ``ram3s``, ``ram4s`` and ``ram5s``, which stand in one row 117 to 133 um north of the configuration channel. Every used output already drives its net with its pin diode, and the diode stays. ``make eco-top-equiv`` proves the ECO netlist equal to the patched RTL's synthesis (13 s), and ``make eco-top-equiv-old`` sees the release 2.1 netlist fail against it (``Verdict: NOT-EQUIVALENT``).

Reach and timing of the crossing
================================

The plan expected the miss to cross from a west-strip island to the SRAM islands, about 950 um down a channel between partitions (DR-2.2-2). The registers ``vec_valid_q`` (x 478 um) and ``smp_valid_q`` (x 140 um) stand in the channel between partitions 1 and 2, and the layout already carries strong copies of both, and of ``running``, along the configuration channel to the compare qualification gate at x 959 um. So the mapping taps those copies where they pass ``ram3s``, and no net crosses from the west strip. The two long nets are hops of 540 um from a ``buf_8`` spare, which the plan's reach table puts at about 0.40 ns. No pipeline flop was needed.

The ECO stage's final session times every path through a touched net on the extracted wires (``reports/eco_paths.rpt``, layout mode at 8.000 ns)::

    # slew at ss of every pin on a touched net (ns)
    spare_ram3s_nand2_0/A                                        0.474
    _13441_/B                                                    0.458
    spare_ram4s_strong_0/A                                       0.443

The worst paths through the patch's nets have +2.22 ns of setup at ss and +0.15 ns of hold at ff (from the scan link ``cap_fail[12]`` into ``spare_ram4s_flop_1``), and +0.17 ns of hold on the stage 2 copy. The taps' own paths keep their release 2.1 slack: the flow's worst setup at ss stays +0.003 ns (the layout mode's ``scan_mode`` input, as in release 2.1) and hold at ff +0.037 ns.

Top routing and masks
=====================

Every pin of the top already has its contact (``L1M1_PR``) and met1 landing, as the plan's section "Ties and contacts" provides. ``eco/top/prepare.py`` sorts the 30 touched nets: 21 only gain pins and keep their wires, and 9 lose one and are routed again from their contacts (the islands' LO nets, three scan links and ``net58208``). It writes a scratch layout in which each pin that the router must reach is a met1 shape equal to its contact's landing, on a copy of the cell in a LEF of its own (64 cells), and in which each kept contact stands as its met1 landing alone. ``eco/top/route.tcl`` holds the other 31,607 nets as special wiring and routes the touched nets on met1 to met3 (0 violations at the end). ``eco/top/splice.py`` adds the new wires to each net's kept wiring in the edited DEF.

A first run left each kept contact whole in the scratch layout. Its li1 square then stood apart from the scratch cell's met1 pin, and the router counted 194 li1 area faults and 78 shorts against pins that were off the scratch nets, and stopped after 16 rounds with 295. With the contacts as their landings alone it ended with none.

``make eco-top-route`` and ``eco/top/nets.py`` (``reports/eco_nets.rpt``) compare every shape of the ECO DEF with release 2.1::

    net60472            met1 247.7, met2 55.3, met3 336.1, met4 28.4 -> met1 449.5, met2 168.0, met3 336.1, met4 28.4
    spare_ram3s_strong_0_X  met1 1.4                             -> met1 471.5, met2 46.9, met3 83.2
    spare_ram4s_strong_0_X  met1 1.4                             -> met1 538.1, met2 22.7
    # layer li1: 103750 shapes before, 103750 after, 0 removed, 0 added
    # layer mcon: 103750 shapes before, 103750 after, 0 removed, 0 added
    # layer met1: 388563 shapes before, 388773 after, 132 removed, 342 added
    # layer via3: 30581 shapes before, 30581 after, 0 removed, 0 added
    # layer met4: 57222 shapes before, 57222 after, 0 removed, 0 added
    # layers with changed wires: met1 via met2 via2 met3
    # nets other than the touched ones whose entry differs: 0

The top's fix changes met1, via, met2, via2 and met3, and keeps li1 and ``mcon``, as the plan claims. via3 and met4 keep their shapes too. Sign-off's frozen check of ``wcu_top_eco`` keeps li1, mcon, via3, met4, via4 and met5 with the base layers, pins, pin order and outline (``PASS frozen 12 of 12 items passed``, trial on the working tree).

Scan
====

``eco/top/edit.tcl`` puts each used flop into the chain link that lengthens its chain least, with its ``SCE`` on the successor's scan enable net (``reports/eco_scan.rpt``)::

    spare_ram4s_flop_0 (u_config.missed_seen) in the chain from scan_in[21], between ...u_slice.ts_word0[29] and ...cap_fail[17], 26.4 um more chain wire
    spare_ram4s_flop_1 (u_config.cmd_missed) in the chain from scan_in[21], between ...cap_fail[12] and ...u_slice.din0[15], 85.1 um more chain wire
    spare_ram5s_flop_0 (u_config.stage2_missed) in the chain from scan_in[22], between u_result.res_fail[32] and ...u_slice.din0[26], 68.0 um more chain wire

The plan expected all three in chain 21 (DR-2.2-1). The stage 2 copy in ``ram5s`` found chain 22 within the 100 um of added wire, so chain 21 grows to 761 and chain 22 to 760. ``make eco-top-scan`` measures the chains on the ECO netlist (``SCAN SHIFT PASS wcu_top: 24 chains, 18221 flops``, 20 of 759, 3 of 760 and one of 761) and runs the scan timeset bench with a load of 761 shifts (``SCAN TIMESET PASS: 3072 timesets in 12 SRAMs kept through 4 loads of 1017 shifts``). The bench had the longest chain fixed at 759, so it read chain 22's last captured bit as part of the flush and failed on the ECO netlist. It now takes ``+longest_chain``, which ``make eco-top-scan`` reads from the scan shift run. The partition's fix uses no flop.

Own checks on the ECO layouts
=============================

Both ECO levels hold their layouts under the final stage's names, so the release 2.1 checks run on them with the level folders pointed there (``make eco-targets``, working tree):

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1 record
     - ECO layouts
   * - flat setup, func, ss (110 / 125 MHz)
     - +1.344 / +0.254 ns
     - +1.343 / +0.253 ns
   * - flat hold, func (ss / ff)
     - +0.285 / +0.038 ns
     - +0.285 / +0.038 ns
   * - clock insertion (ss / tt / ff)
     - 4.802 / 2.619 / 1.715 ns
     - 4.802 / 2.619 / 1.715 ns
   * - clock spread, 18,402 sinks
     - 0.524 / 0.267 / 0.183 ns
     - 0.524 / 0.267 / 0.183 ns
   * - partition offsets and hold split
     - met at ss, tt and ff
     - met at ss, tt and ff
   * - hold cells, top / all
     - 1.63% / 0.82%
     - 1.63% / 0.82%
   * - spares used, top / partition
     - 0 / 0
     - 14 (11 gates, 3 flops) / 11

``make eco-handoff`` builds the release 2.2 views from the ECO databases through the release 2.1 hand-off rules, and ``make eco-check-handoff`` reads all 27 back at both grades.

Sign-off runs
=============

``RECORD=1 make signoff`` on a clean clone of commit fa8be05 with an empty build folder (8 threads, beside a CI dry run for its first 35 minutes) rebuilt release 2.1, ran the ECO of both levels and all eight sign-off runs, and wrote the ECO configurations' rows into ``runs/signoff.csv``::

    SIGNOFF PASS wcu_part_125: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS wcu_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS wcu_part_eco_125: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS wcu_part_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS wcu_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS wcu_top_eco_125: 31 passed; not applicable: rebuilt, faults, record

The ECO DEFs of that run had the checksums of the working tree's (``0f2de6ddcf77`` partition, ``15f016e1f98f`` top). In the same run the own step ``make eco-bench-old`` failed, because at fa8be05 the top's equivalence case took the bench's folder variable (fixed in 7501c70, and the step passed on a clean clone after it). A whole trial before it (commit c998bb9, working tree) failed the top's ``levels`` and ``lvs`` checks and both ECO ``record`` checks only because the partition's run could not pass without its record row.

The closing run, ``RELEASE=1 make signoff`` on a clean clone of the release commit f9bed79 with an empty build folder (14 threads, 100 minutes), held every run to the release bars and compared each with the record::

    SIGNOFF PASS wcu_part_125: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS wcu_top_125: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS wcu_part_eco_125: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS wcu_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS wcu_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS wcu_top_eco_125: 32 passed; not applicable: rebuilt, faults
    signoff: 40 passed, 0 failed

It built the same ECO DEFs as the record run.

Before and after
================

Sign-off figures of the release 2.1 configurations and of the ECO configurations, from the record run above:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition, release 2.1
     - partition, ECO
     - top, release 2.1
     - top, ECO
   * - setup, ss, 110 MHz (ns)
     - +2.002
     - +2.001
     - +1.493
     - +1.492
   * - setup, ss, 125 MHz (ns)
     - +0.912
     - +0.911
     - +0.403
     - +0.402
   * - hold, ff (ns)
     - +0.112
     - +0.112
     - +0.027
     - +0.027
   * - cells added, removed, resized, moved
     - --
     - 0, 0, 0, 0
     - --
     - 0, 0, 0, 0
   * - nets routed again
     - --
     - 41
     - --
     - 30
   * - wire length (um)
     - 327,894
     - 329,072
     - 3,742,239
     - 3,745,433
   * - timed endpoints
     - 9,038
     - 9,038
     - 43,364
     - 43,376
   * - static IR drop, 110 / 125 MHz
     - 0.039% / 0.044%
     - 0.039% / 0.044%
     - 0.539% / 0.614%
     - 0.539% / 0.614%
   * - power at the workload, 110 / 125 MHz (mW)
     - 24.9 / 28.3
     - 24.9 / 28.3
     - 373.1 / 424.4
     - 373.2 / 424.5
   * - clock slew, tt (ps)
     - 108.7
     - 108.7
     - 136.1
     - 136.1

The top times 12 more endpoints, at the pins of the three used flops. The mutant runs of the patched RTL keep the bars: the partition catches 30 of 30 and 20 of 20 control mutants, the top 30 of 30 and 19 of 20 (95%). The trial run named its survivor: release 2.0's partition gate term (survivor 104), as in release 2.1.

Not checked
===========

- Dynamic noise of the decaps, as in release 2.1 (IR is static).
- The spare flops are matched to the RTL's registers by function, not by name, in every comparison.
- The scan timeset bench drives ``scan_en`` at the falling edge of its 9.09 ns clock, which the new ``scan_en`` window of the interface specification would not allow on a tester. It is a zero-delay simulation, so the bench's result does not depend on it.
