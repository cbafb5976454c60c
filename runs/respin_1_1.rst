=====================================================
Release 1.1: spare cells, balanced chains and decaps
=====================================================

Release 1.0 met every target, but its base layers had no spare cells, its scan chains were uneven, and its free rows held plain fill. Release 1.1 respins the base layers of both levels with the RTL unchanged.

``RECORD=1 make signoff`` on a clean clone of commit c1228b6 with an empty build folder (4 threads) gave SIGNOFF PASS at both levels and renewed ``signoff.csv``, but 3 of its 15 steps failed, each on the new spare cells and not on the layout: the hand-off read-back and the clock plan table counted the spares' open outputs as drivers without parasitics, and the partition budget table stopped on an interface group of constants. Commits ddb115d, 2c713bd and 9b63f14 fix those scripts and change nothing that the layout or sign-off read. The run ended::

    SIGNOFF PASS wcu_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: failed steps: hand-off read-back clock plan table partition budgets table
    signoff: 12 passed, 3 failed

``signoff run --release`` then passed at both levels on that layout. Each fixed step was run again on the same layout from the working tree, and passed.

The closing run is a plain ``make signoff`` on a clean clone of the release commit 3906315 with an empty build folder, 30 minutes at 4 threads. It built the same top DEF and ended with every step passing, the record check within 2% of the figures of c1228b6::

    SIGNOFF PASS wcu_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 15 passed, 0 failed

CI on the same commit (``.ci/run`` on a clean clone with an empty HOME) gave ``ci: 16 passed, 0 failed`` in 21 minutes.

The layout is the same in every build of these sources: the top's routed DEF had one checksum at 8 threads in the working tree and at 4 threads in the clean clone.

Experiments were run from the working tree in the project's build folder at 8 threads. Rows top-7 to top-11 of the run table are the ones that decided something.

Spare cells
===========

Spares are placed after the first global placement and the scan stitching, in islands with the same mix: two ``nand2_2``, one each of ``nor2_2``, ``inv_2``, ``mux2_2``, ``xor2_1``, ``a21oi_2``, ``o21ai_2`` and ``buf_2``, two ``sdfxtp_1`` and a ``conb_1`` tie cell. Inputs are tied low, outputs are open, and the gates, ties and tie nets are marked do-not-touch. The flops hang on the clock root, and the tree builder puts them on the local tree. ``make check-spares`` lists them from each routed database::

    PASS spares wcu_part: 110 spare cells in 10 islands (20 nand2, 10 nor2, 10 inv, 10 mux2, 10 xor2,
      10 aoi21, 10 oai21, 10 buf, 20 flop), farthest of 2245 registers 120.9 um from an island
    PASS spares wcu_top: 440 spare cells in 40 islands (80 nand2, 40 nor2, 40 inv, 40 mux2, 40 xor2,
      40 aoi21, 40 oai21, 40 buf, 80 flop), farthest of 9236 registers 317.2 um from an island
      (gen_band[1].u_band.gen_slice[0].u_slice.gen_port1.word1_q[1])

The first top plan had one island south of each SRAM and one in each band's east strip. Its farthest register was 503 um from an island (an SRAM's second-port register north of the SRAM), and with the islands north of the SRAMs 355 um (a counter bit in the east strip). With two east islands a band it is 317 um, a second-port register at the end of an SRAM's north edge. The three bad-input cases of the check (an island removed, a function cell on a spare's output, a spare's input on a function net) each fail as they must.

Balanced chains
===============

Each partition chain keeps 561 or 562 flops. The top now puts about 99 flops of band *b*'s west strip in front of each of partition *b*'s chains and about 99 behind it, and every top chain holds 759 flops. Three builds on the way each missed one functional port budget:

- With the chain's output buffer beside its last flop, as the top's own chains have it, ``scan_out[5]`` sat at the end of a 2 mm wire (slew 1.2 ns) and missed its output budget by 0.002 ns. The partition chains now end at the port's own buffer, which stays beside the port.
- With the strip's south end given to the partition chains in band 3 too, the top's own chains 16 to 19, which run through the rest of the west strips, ended 350 um up band 3's strip, and ``scan_out[16]`` missed by 0.195 ns. Taking band 3's slabs from the north end instead gave the partition chains 650 um wires, 305 slew misses in the first routing round and ``scan_in[12]`` 0.096 ns short. Band 3 now keeps the lowest 60 um of its strip for the top's own chains.

Decaps
======

The final stage fills the free rows with ``decap_12`` to ``decap_3`` wherever they fit and with ``fill_2`` and ``fill_1`` in the gaps left. The netlists for equivalence and sign-off leave the decaps out as they leave the fill out.

::

    PASS decaps wcu_part: 5816 decap cells of 54116 um2 (33.2% of the 162867 um2 core),
      3156 fill cells of 5186 um2 in the gaps left
    PASS decaps wcu_top: 207433 decap cells of 2514958 um2 (41.1% of the 6126183 um2 core),
      17049 fill cells of 27664 um2 in the gaps left

DRC and LVS pass at both levels with the decaps in the GDS. In the sign-off of c1228b6 the top's DRC ended 965 s and its LVS 605 s into the run, which took 1,009 s in all (157 s for the partition). We did not time the release 1.0 decks apart, so the cost of the decaps there is not known.

Other fixes on the way
======================

- The clock plan stopped at routing: a pad in front of a west-strip gate tap read as adding no delay. The pad takes the long strip net off its global routes until they are mended, so the tap's own arrival fell (2.879 to 2.871 ns) by more than the pad added. Each pad now counts from its own input to the node's.
- Sign-off's extraction read ``u_ram6.u_sram/addr0[6]`` at 0.765 ns against the flow's 0.738 ns (limit 0.75 ns). Counting slews over 0.72 ns as misses inside the extracted rounds made each round buffer the same nets again, and setup fell to -1.233 ns. Instead, after the rounds, the buffer or inverter driving a pin over 0.72 ns is sized up in place and routed again.
- With the partitions' ``scan_in`` pins on top flops, sign-off's equiv and rtl checks failed on those 16 macro inputs, which the RTL connects to the ``scan_in`` ports. The partition does not read ``scan_in`` with ``scan_en`` at 0, which its own level proves, so the functional comparison holds them at 0 in both designs, and ``make equiv-top`` ties them the same way.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (3f02cc3)
     - release 1.1 (c1228b6)
   * - scan chains, flops
     - 4 x 4 through the partitions of 561-562, 8 top chains of 1,154-1,155
     - 24 of 759 (partition chains 561-562 inside them)
   * - shift cycles a load, at 25 MHz
     - 1,155, 46.2 us
     - 759, 30.4 us
   * - spare cells (ties apart)
     - none
     - 110 in 10 islands a partition, 440 in 40 islands at the top
   * - farthest register from an island
     -
     - 121 um (partition), 317 um (top)
   * - decap area
     - none
     - 54,116 um2 (33.2% of the core) a partition, 2,514,958 um2 (41.1%) at the top
   * - utilization at placement (check)
     - 61.1%, 54.9%
     - 61.9%, 54.9%
   * - placer's utilization before / with spares
     -
     - 61.13% / 61.88% (partition), 53.85% / 53.93% (top)
   * - hold cells at the top (with / without spares)
     - 0.95%
     - 1.21% / 1.22%
   * - hold cells in all (with / without spares)
     - 0.47%
     - 0.59% / 0.60%
   * - clock insertion, ss / tt / ff
     - 4.473 / 2.486 / 1.630 ns
     - 4.424 / 2.434 / 1.601 ns
   * - clock spread, ss / tt / ff
     - 0.536 / 0.305 / 0.208 ns
     - 0.509 / 0.255 / 0.177 ns (18,400 sinks, spare flops included)
   * - sign-off setup / hold, partition
     - +1.994 / +0.116 ns
     - +1.977 / +0.113 ns
   * - sign-off setup / hold, top
     - +0.691 / +0.031 ns
     - +0.562 / +0.027 ns
   * - hold at ff, the flow's report / sign-off
     - +0.033 / +0.031 ns
     - +0.034 / +0.027 ns
   * - flat timing setup; hold ss / ff
     - +0.377; +0.261 / +0.032 ns
     - +0.397; +0.265 / +0.035 ns
   * - partition scan inputs, top side (func, ss / ff)
     - -2.570 / -0.007 ns (no top register)
     - +2.114 / +0.044 ns
   * - power, partition / top
     - 24.4 / 368 mW
     - 24.7 / 370.3 mW
   * - IR drop, partition + top
     - 0.032% + 0.539% = 0.571%
     - 0.039% + 0.538% = 0.578%
   * - synthesized cells, partition / top
     - 7,949 / 16,060
     - 7,949 / 15,626

The flow keeps its hold margin of 0.035 ns. On this layout sign-off's fast-corner hold is 0.007 ns below the flow's, against 0.002 ns in release 1.0, so the margin still leaves sign-off positive.

The hold-cell share rose because repair turned more buffers into delay cells (351 of 3,501 um2, against 127 of 1,264 um2), while the hold cells named as such fell from 586 to 302. All 650 hold cells of the check's list still sit in front of band input registers. We have not traced why repair chose more delay cells in this layout. The top synthesizes against the partition's timing views, which changed with the partition's spares and decaps, and gave 434 cells fewer.

Not run or left open
====================

- A spare flop that a fix uses must be put into a chain by that fix. The plan says how; nothing here has tried it.
- No metal-only fix has been made with the spares, so their reach (317 um at the top) is not tested by a routed change.
- The decaps' effect on supply noise is not analysed: the sign-off's IR check is static, and decaps do not change it.
- The scan outputs of the top's own chains in the west strip end up to 60 um above band 3's south edge and reach their ports east of partition 3 through the die's south margin, which has no rows. In the closing layout their functional output budget holds; a later layout change can move it, as the builds on the way showed.
- Sign-off's functional comparison holds the partitions' ``scan_in`` pins at 0; the shift paths through them are checked by the scan shift simulation and by flat timing in shift mode, not by a proof.
