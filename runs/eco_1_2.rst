=====================================================
Release 1.2: READ_STATUS reports rejected packets
=====================================================

Release 1.2 adds bit 2, *rejected*, to the response of READ_STATUS, as the Falster-WCU interface specification states in section "Configuration packets". It is made as an ECO in metal alone on the release 1.1 base layers: every cell of release 1.1 stays in its place, and only connections change. The release 1.1 RTL, bench, constraints and flow scripts are unchanged, so ``make`` rebuilds the release 1.1 database, and the ECO is a stage that runs on that database.

``RECORD=1 make signoff`` on a clean clone of commit c58ad3c with an empty build folder (4 threads, 55 minutes) rebuilt release 1.1, ran the ECO stage, and gave SIGNOFF PASS at all three levels, with the record renewed::

    SIGNOFF PASS wcu_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS wcu_top_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: 24 passed, 0 failed

``signoff run --release`` then passed at all three levels on that layout. The run before it, on a clean clone of 1ce9fbf, failed ``wcu_top_eco`` on size, equiv and gatesim only, because ``make eco`` did not yet synthesize the patched RTL that sign-off reads as its reference (fixed in c58ad3c); its other 22 steps passed. The top's routed DEF of release 1.1 had the same checksum in the working tree and in the clean clones, and so had the patched DEF.

The closing run is a plain ``make signoff`` on a clean clone of the release commit 031531c with an empty build folder (59 minutes at 4 threads). It built the same patched DEF and ended with every step passing and the record check within 2% of the figures of c58ad3c::

    SIGNOFF PASS wcu_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS wcu_top_eco: 32 passed; not applicable: rebuilt, faults
    signoff: 24 passed, 0 failed

CI on the same commit (``.ci/run`` on a clean clone with an empty HOME) gave ``ci: 22 passed, 0 failed`` in 36 minutes.

Experiments were run from the working tree at 4 and 8 threads. Rows eco-1 to eco-signoff-2 of the run table are the ones that decided something.

The patch
=========

The change stands as ``eco/rtl.patch`` (the RTL) and ``eco/bench.patch`` (the model and the top bench). ``make eco-src`` applies both to a copy of the sources in ``build/eco/src``, and ``make eco-synth`` synthesizes the patched RTL with the top's own settings. That netlist is the reference for equivalence and is never placed.

The RTL adds three registers to ``wcu_top_config``:

.. list-table::
   :header-rows: 1

   * - register
     - next state
     - reset
   * - ``rejected_seen``
     - ``~read_status & (rejected_seen | cmd_error)``
     - yes
   * - ``cmd_rejected``
     - ``read_status & (rejected_seen | cmd_error)``
     - yes
   * - ``stage2_rejected``
     - ``cmd_rejected``
     - none (reset lasts 4 cycles, and it empties in 2)

and response stage 3 takes ``stage3_data <= stage2_data | {13'd0, stage2_rejected, 2'd0}``. The flag collects ``cmd_error``, the registered rejection, so a READ_STATUS reports the flag together with ``cmd_error``, which holds the rejection of the packet just before it. Bit 2 joins the data at stage 3 and not at stage 2, because bit 2 of ``stage2_data`` is placed at the east edge, 1,100 um from the configuration logic, while its path to stage 3 passes an inverter beside island ``ram4s``.

The patch takes 12 gates, two of them buffers that carry nets between the islands, and 3 flops. Synthesis of the patched RTL gives 15,614 cells at the top by sign-off's count (15,626 in release 1.1).

Mapping onto spares
===================

The mapping is written down in ``eco/map.tcl`` and applied by ``eco/edit.tcl``. It uses islands ``ram4s`` (south of SRAM 4) and ``ram7n`` (north of SRAM 7), 279 um apart on either side of the channel that holds the configuration and response registers.

.. list-table:: Gates of the patch
   :header-rows: 1

   * - spare
     - function
     - output
   * - ``spare_ram4s_oai21_0`` (B1 high)
     - ``~(pending | ~cfg_data_q[31])``
     - ``eco_status_pending_op31``
   * - ``spare_ram4s_nor2_0``
     - ``~(cfg_data_q[29] | cfg_data_q[28])``
     - ``eco_status_op29_op28``
   * - ``spare_ram4s_nand2_0``
     - NAND of the two above
     - ``eco_status_high_n``
   * - ``spare_ram7n_nor2_0``
     - ``~(eco_status_high_n | cfg_data_q[30])``
     - ``eco_status_op``
   * - ``spare_ram7n_nand2_0``
     - ``~(eco_status_op & cfg_valid_q)``
     - ``eco_read_status_n``
   * - ``spare_ram7n_inv_0``
     - ``read_status``
     - ``eco_read_status``
   * - ``spare_ram4s_aoi21_0``
     - ``~((rst_n & rejected_seen) | (rst_n & cmd_error))``
     - ``eco_rejected_kept_n``
   * - ``spare_ram4s_buf_0``
     - its copy towards ``ram7n``
     - ``eco_rejected_kept_n_copy``
   * - ``spare_ram7n_oai21_0`` (B1 high)
     - ``~(read_status | eco_rejected_kept_n)``, next ``rejected_seen``
     - ``eco_seen_next``
   * - ``spare_ram7n_mux2_0`` (A1 low)
     - ``read_status & ~eco_rejected_kept_n``, next ``cmd_rejected``
     - ``eco_cmd_rejected_next``
   * - ``spare_ram7n_buf_0``
     - copy of ``rejected_seen`` towards ``ram4s``
     - ``eco_rejected_seen_copy``
   * - ``spare_ram4s_mux2_0``
     - ``stage2_rejected ? rst_n : rst_n & stage2_data[2]``, into the inverter pair to ``stage3_data[2]``
     - ``eco_stage3_data2_next``

.. list-table:: Registers of the patched RTL
   :header-rows: 1

   * - register
     - spare flop
   * - ``u_config.rejected_seen``
     - ``spare_ram7n_flop_0``
   * - ``u_config.cmd_rejected``
     - ``spare_ram4s_flop_0``
   * - ``u_config.stage2_rejected``
     - ``spare_ram4s_flop_1``

The spare flops keep their names. The sign-off equiv and rtl checks and ``make eco-equiv`` match them to the RTL's registers by function.

The taps are existing nets of release 1.1, named in ``eco/map.tcl``: copies of ``pending`` (``clkbuf_8``), ``cfg_data_q[31:28]`` (``inv_4`` to ``inv_6``) and ``cfg_valid_q`` (``buf_6``), ``rst_n & cmd_error`` (the next state of ``stage2_error``, ``inv_2``), a copy of ``rst_n`` (``inv_2``), and ``rst_n & stage2_data[2]`` where it enters the inverter pair to stage 3. Earlier mappings failed on reach, and what they showed decides the mapping:

- The decoder's own ``read_status`` nets are driven by a ``nand3b_1`` and an ``inv_1`` beside the configuration registers. The nearest island, ``ram3s``, is 250 um away, and a branch there read 1.18 ns of slew (placement estimate) against the 0.75 ns limit. The opcode is decoded again from strong copies instead.
- The rejection is on one net only before it is registered, ``_07228_`` (``a21oi_2``, next state of ``cmd_error``). Routed to ``ram6n`` it read 1.20 ns of slew. Its registered form ``rst_n & cmd_error`` (``inv_2``) read 0.78 ns routed to ``ram3s`` and 0.75 ns with a buffer as its only load there, and 0.63 ns to ``ram4s``, which is the mapping.
- The islands of one row stand 540 um apart. No spare drives that far within the limit (by its Liberty table a ``buf_2`` gives about 0.8 ns at ss into the 100 fF of such a wire), so the patch cannot be carried from one column of islands to the next, and it stays where both the taps and the merge point are.

Routing and masks
=================

``eco/edit.tcl`` changes the connections on the rebuilt 1.1 routed database, removes the wires of every touched net and writes a DEF. ``eco/route.tcl`` reads that DEF in a session of its own, makes each of the 28,973 other nets special with its 667,551 wire and via shapes as special wiring, and routes the touched nets alone on met1 to met3: global routing, then detailed routing with metal bridges as the antenna cure, so that no cell can be added. ``eco/splice.py`` puts the routed nets' wires into the edited DEF, and ``eco/final.tcl`` reads it, checks antennas and extracts the parasitics. Fill and decaps stay as they are. The router left no violation (``Number of violations = 0`` in its second iteration) and check_antennas found none.

The patch touches 33 nets: 15 new ones, the high and low tie nets of both islands, and 14 existing nets, each routed again in full. ``reports/eco_nets.rpt`` lists each net's wires by layer before and after (excerpt, um of wire)::

    _07225_        met1 38.2, met2 0.3, met3 198.6    ->  met1 212.5, met2 108.7, met3 147.6
    _01391_        met1 47.4, met2 1.3, met3 259.9    ->  met1 67.3, met2 39.9, met3 273.7
    net48314       met1 234.0, met2 24.5, met3 129.7  ->  met1 220.9, met2 213.5, met3 528.8
    eco_rejected_kept_n_copy     new net              ->  met1 25.3, met2 289.3, met3 6.4
    eco_cmd_rejected_next        new net              ->  met1 3.7, met2 282.5
    # layers with changed wires: li1 met1 met2 met3 mcon via via2
    # every other net of the 29006 is as before

The masks that change are li1 (the landings of new contacts), mcon, met1, via, met2, via2 and met3. via3, met4, via4 and met5 keep their release 1.1 shapes, as do all base layers. Sign-off's frozen check compares the patched DEF with the rebuilt release 1.1 DEF:

    PASS  frozen       10 of 10 items passed
    PASS  goals        7 of 7 items passed
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

Scan
====

Each used flop goes into the chain link that its two flops leave the shortest detour, with its ``SCE`` on that link's scan enable net. A flop takes a chain of its own where one passes within 100 um of added chain wire. Near ``ram4s`` and ``ram7n`` only chain 21 does, and the next chain is 850 um away, so all three flops join chain 21::

    spare_ram7n_flop_0 between gen_band[2].u_band.cap_fail[7] and cap_fail[17], 10.9 um more chain wire
    spare_ram4s_flop_0 between gen_band[1]...gen_slice[1].u_slice.ts_word0[13] and din0[20], 18.4 um
    spare_ram4s_flop_1 between gen_band[1]...gen_slice[1].u_slice.ts_word0[21] and ts_word0[20], 21.1 um

Chain 21 now holds 762 flops and the other 23 chains 759, so a scan load takes 762 shift cycles (30.5 us at 25 MHz) instead of 759. ``make eco-scan`` runs the scan shift bench on the patched netlist (``SCAN SHIFT PASS wcu_top: 24 chains, 18219 flops``, chain 21 of length 762) and the scan timeset bench (``SCAN TIMESET PASS: 3072 timesets in 12 SRAMs kept through 4 loads of 1015 shifts``). ``make eco-flat-timing`` times shift across both levels on the patched netlist: setup +18.921 ns (ss) and +19.219 ns (ff), hold +0.265 ns (ss) and +0.035 ns (ff), the release 1.1 figures.

Timing of the patched paths
===========================

Worst slack of the paths through each new net, from the ECO stage's extracted timing in the layout's mode (``reports/eco_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - through
     - setup, ss (ns)
     - hold, ff (ns)
   * - opcode decode (``eco_status_*``, ``eco_read_status*``)
     - +3.58
     - +0.33
   * - ``eco_rejected_kept_n``, ``eco_seen_next`` to the flops
     - +3.78
     - +0.33
   * - ``eco_cmd_rejected`` (flop to flop, and to its chain successor)
     - +7.56
     - +0.22
   * - ``eco_stage2_rejected``, ``eco_stage3_data2_next`` to ``stage3_data[2]``
     - +3.96
     - +0.24
   * - ``eco_rejected_seen`` to its chain successor
     - +4.83
     - +0.37

At ss every pin of the touched nets is under 0.60 ns of slew, but for those of ``_07225_`` (0.63 ns), which also drives ``stage2_error``. No repair was run, and no spare buffer beyond the two in the mapping was needed.

Run time
========

On 4 threads the ECO stage takes about 20 seconds: edit 1 s, routing session 3 s, splice under 1 s, final session with three extractions 9 s, GDS merge 7 s. The reference synthesis takes 1 s more.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (c1228b6)
     - release 1.2 (c58ad3c)
   * - sign-off setup, top (ss_100C_1v60)
     - +0.562 ns
     - +0.565 ns
   * - sign-off hold, top (ff_n40C_1v95)
     - +0.027 ns
     - +0.027 ns
   * - sign-off setup / hold, partition
     - +1.977 / +0.113 ns
     - the same layout
   * - flat timing in shift, setup / hold (ss, ff)
     - +18.921 ns / +0.265 ns, +0.035 ns
     - +18.921 ns / +0.265 ns, +0.035 ns
   * - hold cells, top, with spares / without
     - 1.21% / 1.22%
     - 1.21% / 1.22%
   * - clock insertion (ss / tt / ff)
     - 4.424 / 2.434 / 1.601 ns
     - 4.424 / 2.434 / 1.601 ns
   * - clock spread (ss / tt / ff)
     - 0.509 / 0.255 / 0.177 ns
     - 0.508 / 0.255 / 0.177 ns
   * - scan chains
     - 24 of 759 flops
     - 23 of 759, chain 21 of 762
   * - shift cycles a load
     - 759 (30.4 us at 25 MHz)
     - 762 (30.5 us)
   * - IR drop, top / in all
     - 0.538% / 0.578%
     - 0.538% / 0.578%
   * - power at the workload, top
     - 370.3 mW
     - 370.3 mW
   * - wire length, top
     - 3,627,808 um
     - 3,630,570 um
   * - timed endpoints, top
     - 43,322
     - 43,334
   * - free spares, top
     - 440 in 40 islands
     - 425: ``ram4s`` keeps 3 of 11 gates and flops, ``ram7n`` 4, the other 38 islands all

Spares left
===========

Of the 440 top spares 15 are used and 425 free. ``make check-spares`` reads ``reports/used_spares.tsv`` and reports by island::

    island ram4s: used/free 1/1 nand2, 1/0 nor2, 0/1 inv, 1/0 mux2, 0/1 xor2, 1/0 aoi21, 1/0 oai21, 1/0 buf, 2/0 flop
    island ram7n: used/free 1/1 nand2, 1/0 nor2, 1/0 inv, 1/0 mux2, 0/1 xor2, 0/1 aoi21, 1/0 oai21, 1/0 buf, 1/1 flop

Every other island keeps its full mix. The check fails on a connected spare that the list does not name, and its new bad-input case (a free spare of ``east0n`` put on a function net in a copy of the patched database) fails as it must.

Findings
========

The spares were used for the first time. What the plan's section "Spare cells" got wrong or left out:

- The plan gives the farthest register from an island (317 um) as the spares' reach. What binds is the slew of the nets that a patch taps and makes. A tap is only as good as its driver: the decoder's and the rejection's own nets, driven by one-strength cells, reach no island, and a patch must find strong copies of its inputs near an island. The nets between ``ram4s`` and ``ram7n``, 280 to 290 um long and driven by ``_2`` spares, stayed under 0.60 ns, and that is about the reach of a spare, well short of the 540 um between the islands of a row.
- The plan has a used flop join "the nearest chain" and lengthen it by one. All three flops found only chain 21 within 100 um, so that chain grows by three.
- The plan has a used flop's ``SCE`` move to "the nearest ``scan_en`` net". The stage takes the scan enable net of the chain flop after it, which is that.
- The spare flops on the clock root worked as planned: sign-off's clock_tree item of the frozen check and its clocks check passed, and the spread moved by 1 ps.

The rise of the top's hold cells from release 1.0 to 1.1 was traced on the 1.1 layout and a rebuild of 1.0, with the clock-tree stage of each run again to the point before its repair. All 351 delay cells of 1.1 are port input buffers (``clkbuf_1`` at placement) on ``smp_hi``, ``smp_lo`` and ``vec_expect``, in front of the band input registers, resized for the fast corner: 341 in the clock-tree stage's setup repair (118 in 1.0) and 10 in the first repair on global routes. None serves a scan pin of the west-strip chains, a partition scan pin, an SRAM pin or a spare. The repair moved the port buffers of the band-end channels 0 and 5 towards their registers (mean port-to-buffer distance 40 to 86 um, against 41 to 76 um in 1.0), which took about 15 ps from input paths with little hold margin at ff: those channels went from 2 and 3 endpoints below 0 before the repair to 123 and 117 after it. The repair then mended hold only by sizing the cell in front of the endpoint, the port buffer, and the delay cells are in the same function class and free to use. A resized port buffer counts whole (10.0 um2), so the share rose although fewer endpoints carry a hold cell (651 against 713). For the next base-layer respin: keep the port buffers in place through the clock-tree stage's repair, and keep the delay cells out of that repair. Neither fix was tried, and which of the 1.1 changes made the repair move more buffers was not bisected.

Not checked
===========

- The patched path timing above is the flow's; sign-off timed the whole design and found no miss, but its per-path figures are not quoted.
- Dynamic noise of the decaps, as in release 1.1.
- The spare flops are matched to the RTL's registers by function, not by name, in every comparison.
