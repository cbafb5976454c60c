=====================================================
Release 2.2: strobe conflict follows strobe_cmp
=====================================================

Release 2.2 gates each channel's strobe conflict term with ``decode_strobe_cmp`` (``eco/rtl.patch``, first hunk), made as an ECO in metal alone on the release 2.1 partition. ``make eco-part`` edits the rebuilt release 2.1 routed database, routes the touched nets, and writes the ECO partition with its parasitics, GDS and views to ``build/eco/wcu_part``. All figures below are from the working tree at commit 729e545, with 4 threads. The rebuilt release 2.1 DEF had the checksum of the copy it replaced (``822e3ae10db2``).

Mapping
=======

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

Routing and masks
=================

Nets that only gain pins keep their wires, and the router extends them from their landings: the six ``decode_strobe_cmp`` nets and four window nets. Nets that lose a pin are routed again in full (19, the tie LO nets among them), and 12 nets are new. ``eco/part/route.tcl`` holds the other 9,447 nets as special wiring and routes the 41 touched nets on met1 to met3 (0 violations, 0 antenna violations, 2,403 um of wire). ``make eco-part-nets`` compares the shapes of every touched net with release 2.1::

    _04777_  rerouted  met1 1.4, met2 21.8, met3 19.3, met4 2.0, mcon x2, via x2, via2 x4, via3 x2
                       ->  met1 5.1, met2 23.6, met3 3.9, mcon x2, via x2, via2 x4
    g_channel\[0\].u_channel.decode_strobe_cmp  extended, old wires kept
                       met1 36.5, met2 14.3, met3 64.2, met4 1.4, ...  ->  met1 40.5, met2 59.5, met3 64.2, met4 1.4, ...
    # layers with changed shapes: li1 mcon met1 via met2 via2 met3 via3 met4
    # layers as before: via4 met5
    # every other net of the 9487 is as before

The masks that change are li1 and mcon (new contacts on the spare outputs and the HI pin of ``r3c1``), met1, via, met2, via2 and met3, and via3 and met4 at one place: ``_04777_`` moves from ``_10481_/B1`` to ``_10482_/D``, and its new route has no met4 jumper. Sign-off's frozen check finds the same (``layer/via3: 1 changes: _04777_ (M3M4_PR gone from 157.78 427.38)``, in a trial with via3 and met4 listed). The [frozen] tables therefore keep via4 and met5 only, besides the base layers.

Checks
======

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

Sign-off
========

Each group ran on its own (``--only``) on build copies of ``signoff/wcu_part_eco*.toml`` whose design files point at the patched sources in ``build/eco/src``::

    PASS  frozen       9 of 9 items passed
    PASS  goals        4 of 4 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=41

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 record
     - ECO, 110 MHz
     - ECO, 125 MHz
   * - setup slack, ss (ns)
     - +2.002 / +0.912
     - +2.001
     - +0.911
   * - hold slack, ff (ns)
     - +0.112
     - +0.112
     - +0.112
   * - wire length (um)
     - 327,894
     - 329,072
     - 329,072

At 110 MHz frozen, goals, equiv, rtl, slack, electrical, routing, antenna, parasitics, placement, grid, corners, clocks, sdc, constrained, exceptions, structure, size, crossings, drc and lvs pass. At 125 MHz the first nine and the timing group pass. Power and IR fail at 110 MHz because the workload bench runs the release 2.1 model, which still counts strobe conflicts with ``strobe_cmp`` at 0 (``MISMATCH cycle 12: channel 0 res_fail 000, expected 100``).

Run time
========

At 4 threads: edit 1 s, routing session 1 s, splice under 1 s, final session with three extractions 3 s, GDS merge 3 to 4 s, three view sessions 1 s each. The groups of sign-off above took 44, 41, 32, 47, 116 and 8 s.

Not checked
===========

- Power, IR, bench, gatesim, coverage and mutants wait for the patched model and bench.
- Drc, lvs and the layout group were not run at 125 MHz, which signs off the same GDS and DEF.
- The top has not been timed with the ECO partition's views and parasitics.
