=================================================
Release 2.1: power recovery at 125 MHz
=================================================

Release 2.1 takes the release 2.0 layout and recovers power at 125 MHz. Pins, outline, function, the stage map and the 9-cycle latency stay as they are, the layout is still built at 8.000 ns, and the four sign-off configurations are those of release 2.0. The testbench, the models and the limits are unchanged, and every power figure below is the sign-off's own, on each level's locked workload.

Split and bar
=============

``make power-split`` (``scripts/power_split.py``) splits both levels by group, kind, unit and bus from the sign-off's macro power and instance table, each level on its own run, and holds every table's sum to the sign-off's total. On the release 2.0 closing run (commit 5c9fd70, layout and record of 0392220) the tables sum to the sign-off's totals within 0.001%, and ``doc/tables/power_split_2_0.rst`` holds them.

.. list-table:: Release 2.0 at 125 MHz, mW
   :header-rows: 1

   * - part
     - clock network
     - registers
     - combinational
     - cells
   * - top (``wcu_top_125``, own cells)
     - 32.64
     - 54.69
     - 30.02
     - 117.35
   * - partition (``wcu_part_125``)
     - 5.27
     - 17.65
     - 5.37
     - 28.29
   * - both levels, four partitions
     -
     -
     -
     - 230.50

The SRAMs add their fixed allowance (136.80 mW) and their Liberty's own power (58.31 mW, mostly the two clock pins), which are not cell power (design review DR-2.1-2). The bar is 90% of the cell power, 207.45 mW, stated here before the first fix, so ``wcu_top_125`` must read at most 402.56 mW with the SRAMs as they were.

The split says where the cells' power goes:

- Registers are 54% of it, and an idle register still takes 40 fJ on every edge at its clock pin (the Liberty's internal power, which hardly depends on the clock slew). Nearly all of them load every cycle on the workloads: the partition's workload compares on every channel in every cycle, and the top's keeps ``smp_valid`` high 99.98% of the time. Only the SRAM write data, the configuration and the response registers load rarely (``cfg_valid`` is high 13% of the time, ``rsp_valid`` 8%), about 520 registers, 2.6 mW of register power.
- The clock network is 32.64 mW at the top and 5.27 mW in each partition. Leaf buffers take 22.58 mW at the top (619 of them, clkbuf_16 mostly, about 15 registers each) and 4.24 mW in a partition.
- The long buses take 20.89 mW at the top, 15.01 mW of it the timeset words from the SRAM rows to the partitions (768 bits, 941 mm of wire, 1,901 repeaters). That is mostly the switching of the wire itself, which the index on every vector moves.

Fixes
=====

Each fix was judged on a trial layout of both levels from the flow (``make flow``, 4 threads) and a power-only sign-off run of each level (``signoff run signoff/wcu_part_125.toml --only power`` and the same for ``wcu_top_125``), against release 2.0's 28.29 mW (partition) and 117.35 mW (the top's own cells). Those runs left the clock check out, which let the first fix through to the record run before its slew was seen.

Clock leaves
------------

*Split line:* leaf buffers, 22.58 mW at the top and 4.24 mW in a partition. *Expected:* a leaf drove about 15 registers at the top and 29 in the partition. Leaves of up to 64 registers should take a third of the leaf buffers out and about 1 mW from each partition and 3 mW from the top, with the registers' clock pin power unchanged.

Clustering up to 64 registers a leaf (``-sink_clustering_size 64`` in each level's ``cts.tcl``, commit 240f452) gave on trial layouts:

- partition: 28.29 to 27.10 mW, clock network 5.27 to 4.28 mW
- top: own cells 117.35 to 114.42 mW, clock network 32.64 to 29.46 mW, leaf buffers 607 to 499

The power-only runs did not judge the clock tree, and the first whole sign-off of the partition on this flow failed the clock check: 158 ps of slew at tt on 373 of its 2,265 clock pins, against the sign-off's 150 ps. The bigger leaves ran at the tree builder's slew aim of 162.8 ps, where the release 2.0 leaves reached 109 ps. With the aim held to 125 ps the partition passed the clock check and drew 29.44 mW, and with 140 ps it drew 28.88 mW, both more than the 28.29 mW of release 2.0. The saving came only from slew beyond the limit, so the clustering was taken back (commit e6b4665) and the leaf clusters are the tree builder's own, as in release 2.0.

Three other variants were worse on the partition and were not taken: leaves of clkbuf_4 and clkbuf_8 alone (28.41 mW, the smaller leaves need more of them), a slew aim 1.67 times as slow (27.58 mW, also over the limit) and a cluster diameter of 200 um (27.17 mW).

Clock gates on registers that load rarely
-----------------------------------------

*Split lines:* the SRAM write data (``din0``, 384 registers, 2.05 mW), the configuration input word, receiver fields and channel enables (68 registers) and the response data (66 registers), which load only on a packet. *Expected:* about 5 uW a register at 125 MHz from the clock pins, 2.6 mW in all, plus the switching of the configuration word's 264 mm of wire to the SRAM slices (0.71 mW), less what the new gates and their trees cost.

The RTL puts each group behind a ``wcu_clock_gate`` (commits 7d7ece6 and e2c4527): ``u_write_gate`` in each of the 12 SRAM slices, and ``u_config_gate``, ``u_receiver_gate``, ``u_command_gate``, ``u_stage2_gate`` and ``u_response_gate``. Each opens on its stage's input valid or its own valid, on ``scan_mode``, and during reset. The valid and error flags, the counter clear and the whole of response stage 3 stay on the free clock (design review DR-2.1-1). 518 registers sit behind the new gates. ``make sim-gates`` checks every new gated clock, cycle by cycle, against the enables rebuilt from the ports, and ``make sim-gates-cases`` breaks one gate at a time in a copy of the RTL (reset force removed, enable or test enable stuck) and passes only if the bench fails on it.

The gates only pay if their own trees cost less than the register power they save. On a trial without plan groups for the new gates, the registers fell by 2.75 mW and the clock network rose by 2.31 mW. With a group and tap for each gate as the clock plan requires (design review DR-2.1-5), and the gate nodes beside the band nodes, the clock network rose by 3.95 mW: the new groups came about 1 ns after the latest ungated group, and 812 pad cells aligned every other group to them. Two changes to the plan took most of that back (commits 6301099 and 8bb3aff). On trial layouts that still had the larger leaf clusters, the gates then saved about 1 mW net (top cells 113.83 mW against 114.78 mW without them):

- A gate whose registers span more than 1,000 um (the receiver, command and stage 2 gates, whose registers lie up to 700 um north and south of the east trunk) hangs on the trunk and takes pads of its own.
- The counters' zone groups stay on their row nodes, as in release 2.0, and only the gates with groups of their own hang from the gate nodes. With all of them there, band 2's gate node reached 0.80 ns of slew at ss, over the 0.75 ns limit.

Long buses and sizing
---------------------

*Split lines:* the timeset words from the SRAM rows to the partitions (15.01 mW, mostly wire switching) and the cells that repair sized up (at placement the setup repair resized 10,766 cells, 9,119 of them up, most on paths that met). *Expected:* double spacing on the timeset wires should take a quarter off their coupling, about 3 mW, and giving slack back to power should take some of the sizing back. Four trials, none kept:

- Double spacing on the 2,674 nets of the timeset words (a non-default rule from the routing stage on): top cells 114.54 mW against 114.42 mW without it, so no gain, though setup improved to +0.109 ns. The words' repeaters drive mostly wire, and the spacing did not move the extracted load enough to show.
- Power recovery after the clock-tree stage's setup repair (``repair_timing -recover_power 100``): 114.20 mW (-0.22 mW), and the flow then missed setup by 0.012 ns.
- Setup repair restricted to small changes on failing paths: the flow missed setup by 1.44 ns, so the global sizing is needed.
- Repair priced by a random-input power estimate (the router's own power test, in the flow's hooks): the partition fell to 26.89 to 27.00 mW (0.1 to 0.2 mW), and the top's detailed routes were left with 954 shorts that extraction refused. Not kept.
- A repair slew margin of 5% in place of 20% at placement inserted 5,096 buffers in place of 5,135, too few to measure.

Partition clock pins
====================

In release 2.0 ``u_part1``'s clock pin came 0.33 ns after the other three at ss (design review DR-2.1-4). The routing stage balances the clock plan on global routes, with each group's difference between global-route and extracted delays taken as a correction. The global router took the short net from ``u_part1``'s driver pad to its driver, 10 um from the partition's pin field, on a 110 um detour over met3 and met4 that the detailed router did not take. The correction of about 0.24 ns then gave band 1's node an extra pad and the tap pad a clkbuf_1. Each partition's pin driver now stands beside its band node on the west spine, so that only its output net crosses the partition's input pins (commit cebb700). On that build the four pins arrived at 2.421, 2.551, 2.569 and 2.436 ns (ss), against 2.542, 2.887, 2.570 and 2.550 ns before.

The clock check (``make check-clock-tree``) now also judges, at ss, tt and ff and for each partition, that the partition's registers lead the top registers that launch into its west inputs and timesets, and that the top's side of the partition's 0.15 ns input hold budget is met (commit b1fcca7). On the release 2.0 layout it fails ``u_part1`` at every corner (lead -0.119 / -0.071 / -0.057 ns, hold side -0.099 ns on the west inputs at ff). Its bad input (``make check-case-clock-offset``) turns partition 2's pin driver into a delay cell in a copy of the netlist, which fails the offset and the hold split at ff while spread and insertion still pass.

Hold at the top
===============

The comparison of the flow's and the sign-off's hold, end by end at ff, is in ``runs/hold_2_1.rst`` (design review DR-2.1-6). The gap was the sign-off's extraction of the long east clock trunk and the fill, not the skipped ports, the margin or the partition's timing views, which are written one corner a session. Ends launched by a port and captured by the east tree now get 0.065 ns after the routing rounds, the rest keep 0.035 ns, so the delay cells in front of the band inputs that toggle every cycle do not grow.

Partition spares
================

With pin diodes on its spare islands the partition placed at 62.2% (trial build of this release's flow, ``make check-floorplan``), over its 60% +/- 2 band, and no power fix here changes the placement's area, so the partition's islands still have no pin diodes and a fix there lands new contacts.

Result
======

``RECORD=1 make signoff`` on a clean clone of commit e6b4665 (8 threads, about 61 minutes) gave SIGNOFF PASS at all four configurations, renewed ``signoff.csv`` and ended ``signoff: 25 passed, 0 failed``::

    SIGNOFF PASS wcu_part_125: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS wcu_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record

The closing run is ``RELEASE=1 make signoff`` on a clean clone of the release commit d322591 with an empty build folder (14 threads, 53 minutes). It holds every sign-off run to the release bars and compares its figures with the record, and it passed with the missed power target on ``tb/pending``::

    SIGNOFF PASS wcu_part_125: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS wcu_top_125: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 25 passed, 0 failed

No CI run was made on these commits in this session.

The partition's layout is that of release 2.0 (the same DEF checksum), since no partition fix was kept. ``doc/tables/power_split.rst`` holds the split of this run against the same bar:

- cell power at 125 MHz: 229.22 mW against 230.50 mW, 0.6% less, and 21.77 mW over the bar of 207.45 mW
- top cells: 116.08 mW against 117.35 mW; SRAM slices and timeset registers 26.96 against 28.95 mW, configuration and responses 1.17 against 1.74 mW, clock network 32.93 against 32.64 mW
- ``wcu_top_125`` reads 424.4 mW (402.62 mW would meet the bar), ``wcu_top`` 373.1 mW

Against release 2.0 (its record run at 0392220), where two figures are given the 110 MHz one comes first:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power, ``wcu_top`` with partitions and SRAMs
     - 374.2 / 425.6 mW
     - 373.1 / 424.4 mW
   * - power, ``wcu_part``
     - 24.9 / 28.3 mW
     - 24.9 / 28.3 mW
   * - clock network power, top / partition (125 MHz)
     - 32.64 / 5.27 mW
     - 32.93 / 5.27 mW
   * - top setup (ss), hold (ff), sign-off
     - +1.373 / +0.283 ns, +0.014 ns
     - +1.493 / +0.403 ns, +0.027 ns
   * - partition setup (ss), hold (ff), sign-off
     - +2.002 / +0.912 ns, +0.112 ns
     - +2.002 / +0.912 ns, +0.112 ns
   * - flat timing, func: setup (ss), hold (ss / ff)
     - +1.223 / +0.133 ns, +0.243 / +0.027 ns
     - +1.344 / +0.254 ns, +0.285 / +0.038 ns
   * - clock insertion (ss / tt / ff)
     - 4.727 / 2.595 / 1.716 ns
     - 4.802 / 2.619 / 1.715 ns
   * - clock spread (ss / tt / ff)
     - 0.533 / 0.288 / 0.212 ns
     - 0.524 / 0.267 / 0.183 ns
   * - clock slew at tt, top / partition
     - 117.0 / 108.7 ps
     - 136.1 / 108.7 ps
   * - hold cells at the top
     - 945 and 5 delay cells, 1.26%
     - 1,123 and 38 delay cells, 1.63%
   * - IR drop, partition + top
     - 0.579% / 0.659%
     - 0.578% / 0.658%
   * - top cell area, wire length
     - 402,226 um2, 3.70 m
     - 408,151 um2, 3.74 m
   * - synthesized cells, top
     - 15,604
     - 15,637
   * - scan chains
     - 24 of 759 or 760 flops
     - 24 of 759 or 760 flops
   * - spares
     - 110 + 480
     - 110 + 480

The hold cells grew by 178, a cause we have not traced. The share stays under 2%.

The miss
========

Release 2.1 misses the 10% by 21.77 mW, and the miss stands in ``tb/pending``. Three attempts were made, at the clock leaves, at registers that load rarely and at the long buses and sizing, and only the clock gates are in the release. What limits the recovery is that 54% of the cell power sits in registers, and on the locked workloads nearly every register loads on every cycle: the partition's compares every channel on every cycle and the top's samples arrive on 99.98% of them. A register's clock pin takes its 40 fJ an edge whatever its data, so only clock gating saves it, and the plan gates only what loads on a packet. The clock network, the next share, saved power only with leaf slew beyond the sign-off's 150 ps, and the timeset words are wire that the index moves on every vector.

Not done, or left alone
=======================

- No partition fix was kept, so the partition is the release 2.0 layout, with no pin diodes in its spare islands.
- The flow's own layout mode, which leaves ``scan_mode`` free with 3.6 ns of input delay, ends at +0.003 ns of setup on the release layout, on the path from the ``scan_mode`` port to ``u_part0``. On trial layouts with the larger leaf clusters, the test enables of new gates far from the port read down to -0.59 ns there. Both sign-off modes hold ``scan_mode`` still, so no signed-off path starts there. A multicycle path like that of ``scan_en`` was tried on a trial build and not taken, because it has no proof or testbench assertion yet.
- The power-only trial runs did not judge the clock tree. The leaf clusters' slew was found by the record run's first attempt, and the clusters were taken back.
- The sign-off mutants of the top caught 30 of 30 and 19 of 20 control mutants; the survivor is the partition gate's reset term of release 2.0 (``rtl/wcu_part.v``), not a new gate. A new gate's reset force removed is caught by ``make sim-gates-cases``.
- The port budgets' reference register moved with the mean clock to ``gen_band[1].u_band.gen_channel[0].u_align.lo_1[28]`` (handed-off SDCs), a register of an existing channel gate. It is derived by the sign-off's own reference rule and named in every handed-off SDC.
