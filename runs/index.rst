==========
Run table
==========

Each row is one run of a level's flow or sign-off that decided something. Slack is in ns at ss_100C_1v60 (setup) and at the worse of ss and ff (hold); area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - part-1
     - 449ce35
     - wcu_part
     - final, abstract
     - +1.765
     - 0
     - +0.102 (flow)
     - 0
     - 0
     - 96,191 placed
   * - part-signoff-1
     - 9df6082
     - wcu_part
     - whole sign-off
     - +1.765
     - 0
     - +0.111
     - 0
     - 0
     - 96,191 placed
   * - top-1
     - 9c60b07
     - wcu_top
     - final
     - +0.379 (sign-off)
     - 0
     - -0.511 (sign-off)
     - 0
     - 0
     - 400,380 routed
   * - top-2
     - 5fbd122
     - wcu_top
     - final, sign-off timing
     - +0.375 (sign-off)
     - 0
     - +0.018 (sign-off)
     - 0
     - 0
     - 386,763 routed
   * - part-2
     - efa19ea
     - wcu_part
     - whole sign-off, OPEN
     - +1.994
     - 0
     - +0.116
     - 0
     - 0
     - 99,604 routed
   * - top-3
     - efa19ea
     - wcu_top
     - whole sign-off, OPEN
     - +0.705
     - 0
     - +0.003
     - 0 (after the counter guide moved)
     - 0
     - 386,621 routed
   * - top-3a
     - working tree after f56c263
     - wcu_top
     - final, own checks; the scan guard alone
     - +0.902 (flow)
     - 0
     - +0.034 (flow)
     - 0
     - 0
     - routed; clock spread 0.910 ns at ss, FAIL
   * - top-4
     - working tree after 7436928
     - wcu_top
     - final, own checks; clock gates at their registers
     - +0.817 (flow)
     - 0
     - +0.034 (flow)
     - 0
     - 0
     - 395,353 routed
   * - top-5
     - working tree, committed as ba3e471
     - wcu_top
     - final, sign-off timing; a group for each west gate
     - +0.691 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0
     - 395,353 routed
   * - part-3
     - 3f02cc3
     - wcu_part
     - whole sign-off, PASS (closing run)
     - +1.994
     - 0
     - +0.116
     - 0
     - 0
     - 99,604 routed
   * - top-6
     - 3f02cc3
     - wcu_top
     - whole sign-off, PASS (closing run)
     - +0.691
     - 0
     - +0.031
     - 0
     - 0
     - 395,353 routed
   * - top-7
     - working tree
     - wcu_top
     - final; balanced chains, a partition chain's output buffer beside its last flop
     - -0.002 (flow, ``scan_out[5]``)
     - -0.002
     - +0.035 (flow)
     - 0
     - 0
     - not taken
   * - top-8
     - working tree
     - wcu_top
     - final, sign-off slack and electrical; the port's own buffer kept at the port
     - +0.766 (flow), +0.805 (sign-off)
     - 0
     - +0.038 (flow), +0.033 (sign-off)
     - 0
     - 0
     - 392,770 routed; sign-off electrical failed on one SRAM address pin (0.765 ns, limit 0.75 ns)
   * - top-9
     - working tree
     - wcu_top
     - final; slews over 0.72 ns counted as misses in the extracted rounds
     - -1.233 (flow)
     - -1.233
     - +0.042 (flow)
     - 0
     - 0
     - not taken; rejected
   * - top-10
     - working tree
     - wcu_top
     - final; slew margin stage after the rounds, band 3's strip bottom in the partition slabs
     - -0.195 (flow, ``scan_out[16]``)
     - -0.195
     - +0.042 (flow)
     - 0
     - 0
     - not taken; with band 3's slabs from the strip's north end -0.096 (``scan_in[12]``)
   * - top-11
     - working tree, committed as a3c9304 to bfcb0aa
     - wcu_top
     - final, sign-off slack, electrical, equiv and rtl; band 3 keeps its strip's lowest 60 um
     - +0.397 (flow)
     - 0
     - +0.034 (flow)
     - 0
     - 0
     - 391,723 routed; equiv and rtl failed on the partitions' ``scan_in`` pins, held at 0 from c1228b6
   * - part-4
     - c1228b6
     - wcu_part
     - whole sign-off, PASS (release 1.1, record)
     - +1.977
     - 0
     - +0.113
     - 0
     - 0
     - 100,918 routed
   * - top-12
     - c1228b6
     - wcu_top
     - whole sign-off, PASS (release 1.1, record)
     - +0.562
     - 0
     - +0.027
     - 0
     - 0
     - 391,723 routed
   * - eco-1
     - working tree before d787f75
     - wcu_top (release 1.2 patch)
     - ECO stage; islands ``ram3s`` and ``ram6n``, rejection tapped at the next state of ``cmd_error``
     - +0.398 (flow)
     - 0
     - +0.035 (flow)
     - 0
     - 0
     - no cell changed; slew 1.20 ns on the tapped ``a21oi_2`` net, against 0.75 ns
   * - eco-2
     - working tree before d787f75
     - wcu_top (release 1.2 patch)
     - ECO stage; rejection tapped at the next state of ``stage2_error`` into ``ram3s``
     - +0.399 (flow)
     - 0
     - +0.035 (flow)
     - 0
     - 0
     - slew 0.78 ns, and 0.75 ns with a buffer as the only load in the island
   * - eco-3
     - d787f75
     - wcu_top (release 1.2 patch)
     - ECO stage; islands ``ram4s`` and ``ram7n``, merge at the inverter pair to stage 3
     - +0.396 (flow)
     - 0
     - +0.035 (flow)
     - 0
     - 0
     - worst slew on a touched net 0.63 ns; equivalence proved; frozen passed
   * - eco-signoff-1
     - ae8f88d
     - wcu_top_eco
     - whole sign-off in the working tree, without the partition's own run
     - +0.565
     - 0
     - +0.027
     - 0
     - 0
     - 29 passed; lvs, levels and record failed for want of the partition's run and a record row
   * - eco-signoff-2
     - c58ad3c
     - wcu_top_eco (with wcu_part, wcu_top)
     - whole sign-off at all three levels, PASS (release 1.2, record); ``--release`` passed
     - +0.565
     - 0
     - +0.027
     - 0
     - 0
     - 391,723 routed; no cell added, removed, resized or moved; 33 nets rerouted
   * - respin-2.0-trial-1
     - 22b8c4a
     - wcu_top (at 125 MHz)
     - routed; sign-off slack, clocks and electrical of ``wcu_top_125``: setup failed on one endpoint (``scan_in[1]`` to chain 1's first flop, 2.5 mm away)
     - -0.086
     - -0.086
     - +0.001
     - 0
     - 0 (router)
     - not measured
   * - respin-2.0-trial-3
     - 0ec642e
     - wcu_top (at 125 MHz)
     - routed; chains 0 to 15 end by their pins, port buffers held in the tree stage: ``wcu_top_125`` slack PASS; flat +0.267 ns at 8.000 ns
     - +0.321
     - 0
     - +0.004
     - 0
     - 0 (router)
     - 403,343; hold cells 1.62%
   * - respin-2.0-before
     - 0ec642e without the held port buffers
     - wcu_top
     - routed, for the hold-cell comparison: hold cells 2.04%, over the 2% limit
     - +0.081 (flow)
     - 0
     - +0.038 (flow)
     - 0
     - 0 (router)
     - 404,168; 732 hold and 345 delay cells
   * - respin-2.0-trial-4
     - d95a6a4
     - wcu_part, wcu_top (at 125 MHz)
     - routed with a ``buf_8`` and pin diodes in every island: the partition placed at 62.3%, over its band
     - +0.205 top, +0.854 partition
     - 0
     - +0.014 / +0.114
     - 0
     - 0 (router)
     - 403,062 and 101,714
   * - respin-2.0-record
     - 0392220
     - all four configurations
     - whole sign-off, PASS at ``wcu_part_125``, ``wcu_part``, ``wcu_top``, ``wcu_top_125`` (release 2.0, record); 23 own-check steps passed
     - +1.373 / +0.283 top, +2.002 / +0.912 partition
     - 0
     - +0.014 top, +0.112 partition
     - 0
     - 0
     - 402,226 and 101,019
   * - respin-2.0-signoff
     - 5c9fd70
     - all four configurations
     - closing run, ``RELEASE=1 make signoff`` on a clean clone: PASS at all four with the release bars and the record compared; 23 own-check steps passed
     - +1.373 / +0.283 top, +2.002 / +0.912 partition
     - 0
     - +0.014 top, +0.112 partition
     - 0
     - 0
     - 402,226 and 101,019; same DEFs as respin-2.0-record
   * - hold-2.1
     - 9e4c3a4
     - wcu_top (both grades)
     - routed; sign-off slack of ``wcu_top_125`` and ``wcu_top``: PASS, port ends of the east tree brought to 0.065 ns after the rounds (one cell)
     - +1.373 / +0.283
     - 0
     - +0.027
     - 0
     - 0 (router)
     - 402,230; hold cells 1.26%
   * - power-2.1-leaves
     - 240f452 (trial)
     - wcu_part, wcu_top
     - routed; power-only sign-off runs: partition 27.10 mW, top cells 114.42 mW; leaves of up to 64 registers, later found over the 150 ps clock slew limit (158 ps at tt)
     - +0.888 (flow, partition)
     - 0
     - +0.102 (flow, partition)
     - 0
     - 0 (router)
     - 100,221 (partition)
   * - power-2.1-spacing
     - trial on 240f452
     - wcu_top
     - routed; timeset words at double spacing: top cells 114.54 mW, no gain; not kept
     - +0.109 (flow)
     - 0
     - +0.036 (flow)
     - 0
     - 0 (router)
     - --
   * - power-2.1-recover
     - trial on 240f452
     - wcu_top
     - routed; power recovery after the tree's setup repair: top cells 114.20 mW, setup missed; not kept
     - -0.012 (flow)
     - -0.012
     - +0.035 (flow)
     - 0
     - 0 (router)
     - --
   * - power-2.1-pricing
     - trial on 240f452
     - wcu_part, wcu_top
     - partition 26.89 to 27.00 mW; the top's detailed routes left 954 shorts; not kept
     - --
     - --
     - --
     - --
     - 954 shorts
     - --
   * - power-2.1-gates
     - f0b7cb2 (trial)
     - wcu_top
     - routed with the new gates' groups beside the band nodes: clock network 33.41 mW, 812 pad cells; plan changed
     - +0.068 (flow, func)
     - 0
     - +0.037 (flow)
     - 0
     - 0 (router)
     - --
   * - power-2.1-slew
     - 63b6ddd
     - wcu_part_125
     - whole sign-off (first attempt, record and release together refused); partition FAIL clocks: 158 ps slew at tt
     - +0.903
     - 0
     - +0.104
     - 0
     - 0
     - 100,221
   * - power-2.1-record
     - e6b4665
     - wcu_part_125, wcu_part, wcu_top, wcu_top_125
     - whole sign-off, PASS at all four (release 2.1, record); 25 own-check steps passed
     - +1.493 / +0.403 top, +2.002 / +0.912 partition
     - 0
     - +0.027 top, +0.112 partition
     - 0
     - 0
     - 408,151 and 101,019
   * - power-2.1-signoff
     - d322591
     - wcu_part_125, wcu_part, wcu_top, wcu_top_125
     - whole sign-off, PASS at all four with ``--release`` and the record compared (release 2.1, closing run); 25 own-check steps passed
     - +1.493 / +0.403 top, +2.002 / +0.912 partition
     - 0
     - +0.027 top, +0.112 partition
     - 0
     - 0
     - 408,151 and 101,019; same layout as power-2.1-record
   * - eco-2.2-part
     - 729e545
     - wcu_part_eco, wcu_part_eco_125
     - ECO stage and sign-off groups one at a time (no whole run); 11 spares, 41 nets rerouted, power and IR wait for the patched bench
     - +2.001 / +0.911
     - 0
     - +0.112
     - 0
     - 0
     - 101,019; no cell added or moved
   * - eco-2.2-top-route-1
     - working tree on bb756d3
     - wcu_top_eco
     - ECO routing with the kept contacts whole in the scratch layout: 295 router faults left after 16 rounds (194 li1 areas, 78 shorts, 23 spacing), all at kept contacts against scratch pins; not kept
     - --
     - --
     - --
     - 0
     - 295 (router)
     - --
   * - eco-2.2-top
     - bb756d3
     - wcu_top_eco
     - ECO stage, kept contacts as met1 landings: router clean, li1 and mcon unchanged, frozen check PASS (12 of 12), ECO netlist equivalent
     - +0.003 (flow, layout mode)
     - 0
     - +0.037 (flow)
     - 0
     - 0
     - 408,151; no cell added or moved
   * - eco-2.2-trial
     - c998bb9 (working tree)
     - wcu_part_eco, wcu_top_eco
     - whole sign-off runs, 8 threads: partition 29 passed, record failed (no row); top 29 passed, record, levels and lvs failed because the partition's run had not passed
     - +2.001; +1.492
     - 0
     - +0.112; +0.027
     - 0
     - 0
     - 101,019 and 408,151
   * - ci-2.2-dry
     - adc6097
     - CI
     - clean clone, empty HOME, 4 threads: 30 passed, eco-bench-old failed (the equivalence case's ECO_OLD took the bench's folder name; fixed in 7501c70); 35 minutes beside the record run
     - --
     - --
     - --
     - --
     - --
     - --
   * - eco-2.2-record
     - fa8be05
     - all eight
     - ``RECORD=1 make signoff``, clean clone, 8 threads: SIGNOFF PASS at wcu_part, wcu_top, wcu_part_125, wcu_top_125, wcu_part_eco, wcu_top_eco, wcu_part_eco_125, wcu_top_eco_125; own step eco-bench-old failed (fixed in 7501c70)
     - +2.001 / +0.911 partition, +1.492 / +0.402 top
     - 0
     - +0.112 partition, +0.027 top
     - 0
     - 0
     - 101,019 and 408,151; no cell added, removed, resized or moved
   * - eco-2.2-release
     - f9bed79
     - all eight
     - ``RELEASE=1 make signoff``, clean clone, 14 threads, 100 min: SIGNOFF PASS at all eight with the release bars and the record compared; 40 own steps passed; same ECO DEFs as eco-2.2-record
     - +2.001 / +0.911 partition, +1.492 / +0.402 top
     - 0
     - +0.112 partition, +0.027 top
     - 0
     - 0
     - 101,019 and 408,151; no cell added, removed, resized or moved
   * - sram-2.3-extract
     - 28f23f3
     - SRAM macro
     - ``signoff extract``: C-only in 12 min (127,368 devices); RC stopped at its 60 min time-out with 1,499 of 20,912 nets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sram-2.3-views-1
     - 3aec949 and the working tree
     - SRAM macro
     - first views at ss, tt and ff on the reduced C-only netlists: read 8.86 to 9.94 / 5.04 to 5.60 / 3.47 to 3.83 ns after the falling edge; the half-cycle read does not fit at ss or tt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sram-2.3-views-signoff
     - b596c8c with patience 8 (8091800)
     - SRAM macro
     - ``signoff run signoff/sram_1kbyte.toml -j 10`` on the committed views: lock, liberty, logic (192 items, 1,501 s) and rebuilt pass; arcs not ended at landing (ss and ff arc decks took about 3 h 30 min; tt's started after them)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sram-2.3-constraints
     - 0242518
     - SRAM macro
     - ``make sram-constraints``, 35.5 min: 187 items pass, 5 fail at ss (port 0 rising inputs still capture 30% short of the -0.3 ns setup); case fails as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sram-2.3-top-timing
     - ecc842d
     - all four tops
     - ``signoff run ... --only timing`` with the characterized views: OPEN, every miss on SRAM pins and listed
     - -6.231 / -6.776 (SRAM read, ss)
     - n/a
     - -0.171 (SRAM input, ff)
     - n/a
     - n/a
     - n/a
   * - sram-2.3-flat
     - ecc842d
     - both levels, flat
     - ``make check-flat-timing`` with the views: SRAM paths judged apart and open; other paths as release 2.2
     - -6.235 / -6.780 (SRAM read, ss); others +1.344 / +0.254
     - n/a
     - -0.166 (SRAM input, ff); others +0.037
     - n/a
     - n/a
     - n/a
   * - sram-2.3-top-record
     - ecc842d to a980d5b
     - all four tops
     - ``signoff run ... --only power,ir,slack --record`` (with lvs for ``wcu_top`` and ``wcu_top_125``): record of the tops renewed with the views; top 414.50 / 471.35 mW, IR 0.643 / 0.731%
     - -6.231 / -6.776
     - n/a
     - -0.171
     - n/a
     - n/a
     - n/a
   * - flat-2.3-checks
     - c2bead3
     - both levels, flat, base and ECO layouts rebuilt
     - ``make check-flat-timing eco-flat-timing check-flat-cases``: ss, tt and ff, func, shift and scan, transition, capacitance and pulse width; SRAM misses open, every other item met, each case fails
     - others +1.343 / +0.253 (ss), +2.877 / +1.787 (tt); ``scan_en`` +12.685
     - n/a
     - others +0.097 (tt), +0.037 (ff); ``scan_en`` +0.247 (ff)
     - n/a
     - n/a
     - n/a
   * - signoff-2.3-flat
     - c2bead3 (budgets at 4363dba)
     - all eight configurations
     - ``make signoff`` without the SRAM steps, clean clone: partitions SIGNOFF PASS, tops SIGNOFF OPEN on the listed SRAM items alone; 38 own steps passed, the two budget steps failed and passed at 4363dba
     - -6.231 / -6.776 (SRAM read, ss)
     - n/a
     - -0.171 (SRAM input, ff)
     - 0
     - 0
     - n/a
   * - flat-2.3-groups
     - 82e59f7
     - both levels, flat, base and ECO layouts
     - ``make check-flat-timing eco-flat-timing check-flat-cases`` with SRAM output, high-phase and low-phase groups apart and SRAM input and clock pins judged: SRAM inputs within 0.75 ns (worst 0.705 at ss), 110 MHz SRAM low phase met by 0.018, the two new cases fail
     - others +1.343 / +0.253 (ss)
     - n/a
     - others +0.037 (ff)
     - n/a
     - n/a
     - n/a
   * - signoff-2.3-groups
     - 82e59f7
     - all eight configurations
     - ``make signoff`` without the SRAM steps, clean clone: partitions SIGNOFF PASS, tops SIGNOFF OPEN on the listed SRAM items alone; all 40 own steps passed
     - -6.231 / -6.776 (SRAM read, ss)
     - n/a
     - -0.171 (SRAM input, ff)
     - 0
     - 0
     - n/a

Records: `part_first_pass.rst`, `top_first_pass.rst`, `freeze_pass.rst`, `closure_pass.rst`, `respin_1_1.rst`, `eco_1_2.rst`, `respin_2_0.rst`, `hold_2_1.rst`, `power_2_1.rst`, `eco_2_2.rst`, `sram_2_3.rst`, `flat_2_3.rst`. `signoff.csv` holds the figures of the release 2.2 record run of all eight configurations (eco-2.2-record, recorded by ``RECORD=1 make signoff`` at fa8be05), with the power, IR and slack figures of the four tops renewed on the SRAM's characterized views (sram-2.3-top-record), which the sign-off's record check compares. WNS with two figures gives 110 MHz / 125 MHz.
