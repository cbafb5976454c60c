=======================================================
Release 2.0: the 125 MHz grade on a new base
=======================================================

Release 2.0 respins the base layers of both levels and builds one layout at 8.000 ns, which is signed off at 110 MHz (``wcu_part``, ``wcu_top``, constraints at 9.090 ns) and at 125 MHz (``wcu_part_125``, ``wcu_top_125``, constraints at 8.000 ns). READ_STATUS bit 2 is folded into the RTL, and the release 1.2 ECO leaves the build. Pins, outline, function and the 9-cycle latency are those of release 1.2.

``RECORD=1 make signoff`` on a clean clone of commit 0392220 with an empty build folder (4 threads, 58 minutes, beside a CI run) gave SIGNOFF PASS at all four configurations and renewed ``signoff.csv``::

    SIGNOFF PASS wcu_part_125: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS wcu_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: 23 passed, 0 failed

The partitions ran in the order that design review DR-2.0-1 feared, the 125 MHz one first and the 110 MHz one last. Each top names its own grade's partition run under the partition's ``[[macro]]`` (``report``), and the tops read 374.2 mW (``wcu_top``, partitions at 24.9 mW) and 425.6 mW (``wcu_top_125``, partitions at 28.3 mW), each its own grade's figure. The routed DEFs of both levels had the same checksums there as in the working tree at 8 threads.

The closing run is ``RELEASE=1 make signoff`` on a clean clone of the release commit 5c9fd70 with an empty build folder (66 minutes at 4 threads, beside two CI runs). ``RELEASE=1`` passes ``--release`` to every sign-off run, so this is also the release run of that layout. It built the same DEFs and ended with every step passing and the record check within 2% of the figures of 0392220::

    SIGNOFF PASS wcu_part_125: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS wcu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS wcu_top_125: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 23 passed, 0 failed

CI took 30.0 minutes on 0392220 and on 5c9fd70, both beside a sign-off run, against 32 and 36 minutes for release 1.2. With the 125 MHz top's bench and routed slack run beside the 110 MHz steps (commit 939f519) it took 27.4 minutes, also beside the closing run. No CI run was made on an idle machine.

Trial at 8.000 ns
=================

The first build at 8.000 ns (``make flow`` at commit 22b8c4a, 8 threads) took the RTL with bit 2 folded in and the release 1.2 floorplan, clock plan and scan stitching unchanged. The partition ended at +0.755 ns of setup (ss) and +0.220 ns of hold in the flow's own timing, so it kept most of its margin. ``signoff run signoff/wcu_top_125.toml --only slack,clocks,electrical`` on that layout passed clocks and electrical and failed setup on one endpoint::

    FAIL  slack        35 of 36 items passed, 123 s
            fail setup/func/ss_100C_1v60: -0.085742 ns (at least 0), scan_in[1] to
            gen_band[0].u_band.gen_channel[0].u_align.lo_3[16]$_DFF_P_/SCD; 1 of 21552 endpoints miss

The rest of the top met 8.000 ns. The miss is a scan input port path in ``func``, where the scan inputs carry the default budget of 3.6 ns. Chain 1 passes through partition 0, and its first flop was the first of the top flops taken from band 0's west strip, 2.5 mm north of the scan pins on the south edge. The path spent 3.0 ns in the port buffer and four repeaters on that wire::

    3.600    8.279 ^ input external delay
    0.661    9.249 ^ input43/X (sky130_fd_sc_hd__buf_2)
    0.583    9.832 ^ rebuffer54972/X (sky130_fd_sc_hd__buf_4)
    0.274   10.106 v rebuffer54973/Y (sky130_fd_sc_hd__inv_4)
    0.474   10.580 ^ rebuffer54974/Y (sky130_fd_sc_hd__inv_6)
    0.945   11.525 ^ load_slew51583/X (sky130_fd_sc_hd__bufbuf_8)
    0.078   11.603 ^ ...u_align.lo_3[16]$_DFF_P_/SCD

No RTL change reaches a scan port, so the fix is in the stitching: chains 0 to 15 now start and end at the free top flop nearest their own ``scan_in`` and ``scan_out`` pins (commit 0ec642e). The 2.5 mm then lies between two flops, with a whole cycle, and the port paths stay beside the pins. This also settles the risk of design review DR-2.0-3 on the ``scan_out`` side. With the change, ``wcu_top_125`` slack passed at +0.321 ns of setup and +0.004 ns of hold, and flat timing at 8.000 ns gave +0.267 ns (ss) and hold +0.268 / +0.028 ns (ss / ff). The worst top path is now the counter read (``u_config.counter_select`` to ``u_config.stage2_data``), inside the top and well within the cycle, so no RTL change and no tenth stage was needed.

Hold cells
==========

Design review DR-24 traced the top's delay cells to port input buffers that the clock-tree stage's setup repair moved toward their registers and sized up, and that hold repair at the routing stage then turned into delay cells. In release 2.0 the clock-tree stage holds the port input buffers (1,627 at the top) in place and at their size through that repair, and keeps the delay cells out of it (``flow/wcu_top/cts.tcl``). The same sources with and without that change, at 8.000 ns, gave:

.. list-table:: Hold cells of the top, ``make check-hold-buffers``
   :header-rows: 1

   * - build
     - hold cells
     - delay cells
     - share of the top's cell area
   * - release 1.2 (9.090 ns, commit c58ad3c)
     - 302
     - 351 (3,501 um2)
     - 1.21%
   * - commit 0ec642e without the change (8.000 ns)
     - 732 (4,782 um2)
     - 345 (3,445 um2)
     - 2.04%, over the 2% limit
   * - commit 0ec642e (8.000 ns)
     - 1,088 (6,312 um2)
     - 25 (241 um2)
     - 1.62%
   * - release 2.0 layout
     - 945 (5,004 um2)
     - 5 (50 um2)
     - 1.26%

Almost every hold cell still stands in front of a band input register (a port-to-register path of ``smp_hi``, ``smp_lo`` or ``vec_expect``), where the ports have no minimum delay. The delay cells made from port buffers are gone.

Spare cells
===========

Every top island has a ``buf_8`` that carries a net to the next island of its row (545 to 552 um between SRAM islands, up to 718 um from a west strip island) within 0.52 ns of slew at ss, and a pin diode on each spare output and on the tie's ``HI``, so that every spare pin has a contact in the base layers. The islands' room is reserved during global placement, and their cells are fixed, so they keep within 16 um of their middle. The partition's islands stand 116 to 132 um apart, within the reach of their ``buf_2``. A first build gave them a ``buf_8`` and pin diodes as well, which placed the partition at 62.31%, over its utilization band of 60% +/- 2, so the partition has neither (commit 0392220, placement at 61.94%). The plan's section "Spare cells" gives the measurement, the spread and the masks that a fix costs.

Scan
====

The RTL adds two flops (``rejected_seen`` and ``cmd_status[2]``), so the top's 24 chains hold 759 or 760 flops (22 and 2), and a load takes 760 shift cycles. No spare flop is on a chain at either level (the floorplan check counts 20 spare flops off the partition's chains and 80 off the top's).

Other figures of the record run
===============================

The record run's own checks and the sign-off's bench, coverage and mutant reports gave these figures as well, at both grades unless a grade is named.

- The bench workload makes 24.0 compares a cycle (2.64 billion a second at 110 MHz, 3.0 billion at 125 MHz), with a latency of 9 cycles for every channel and timeset.
- Coverage is 100% of lines and branches at every level. The partition's mutants are all caught, and the top's mutant check catches 100% of all mutants and 95% of the control mutants (19 of 20).
- Flat timing in shift (40 ns) has +18.950 ns of setup at ss, with hold as in func (+0.243 ns at ss, +0.027 ns at ff).
- ``make check-floorplan`` gives 61.9% utilization at placement in the partition and 55.0% at the top, and 38.08 um channels between partitions.
- ``make check-hold-buffers`` finds no hold cell in the partition, so the 945 hold cells and 5 delay cells of the top make 0.63% of the cell area of the die.
- The clock spread is taken across all 18,402 sinks of the top, the partitions and the SRAMs.
- ``tb/pending`` was empty at the release.

Figures against release 1.2
===========================

.. list-table:: Release 1.2 (commit c58ad3c, 9.090 ns) against release 2.0 (commit 0392220)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0, 110 MHz
     - release 2.0, 125 MHz
   * - top setup / hold, sign-off (ns)
     - +0.565 / +0.027
     - +1.373 / +0.014
     - +0.283 / +0.014
   * - partition setup / hold, sign-off (ns)
     - +1.977 / +0.113
     - +2.002 / +0.112
     - +0.912 / +0.112
   * - flat timing, func, setup (ss) / hold (ss, ff) (ns)
     - +0.397 / +0.265, +0.035
     - +1.223 / +0.243, +0.027
     - +0.133 / +0.243, +0.027
   * - worst ``scan_out`` in func, flow timing at ss (ns)
     - not reported
     - +3.08
     - +1.99
   * - clock insertion, ss / tt / ff (ns)
     - 4.424 / 2.434 / 1.601
     - 4.727 / 2.595 / 1.716
     - same layout
   * - clock spread, ss / tt / ff (ns)
     - 0.508 / 0.255 / 0.177
     - 0.533 / 0.288 / 0.212
     - same layout
   * - hold cells, top / all
     - 1.21% / 0.59%
     - 1.26% / 0.63%
     - same layout
   * - IR drop, partition + top
     - 0.039% + 0.538%
     - 0.039% + 0.541%
     - 0.044% + 0.615%
   * - power, partition / top with partitions and SRAMs (mW)
     - 24.7 / 370.3
     - 24.9 / 374.2
     - 28.3 / 425.6
   * - synthesized cells, partition / top
     - 7,949 / 15,626 (release 1.1 RTL)
     - 7,958 / 15,604
     - same layout
   * - placed cells, partition / top
     - 9,003 / 32,494
     - 9,004 / 34,119
     - same layout
   * - scan chains, partition / top (flops)
     - 561-562 / 23 of 759 and chain 21 of 762
     - 561-562 / 22 of 759 and 2 of 760
     - same layout
   * - spares, partition / top
     - 110 / 440 (425 free)
     - 110 / 480 (with a ``buf_8`` in each top island), all free
     - same layout

The ``scan_out`` figure at 110 MHz is the 125 MHz one plus the 1.090 ns of period, since an output's arrival and budget do not depend on the period. Flat timing and sign-off hold do not depend on the grade either.

Not done, or left alone
=======================

- Sign-off hold at the top is thin at both grades (+0.014 ns at ff). The flow repairs hold to a margin of 0.035 ns, and the sign-off's extraction reads the chain-head and band input paths up to 0.03 ns lower. Hold does not depend on the grade.
- The spares' claim that a fix at the top keeps li1 and ``mcon`` rests on the layout (every spare pin of the top has a contact), not on a metal fix made on release 2.0.
- A partition fix lands new contacts on the spare outputs it uses (no pin diodes there).
- The SRAM read is timed on the typical Liberty alone at both grades (design review DR-2.0-4).
- The locked cell limits (38,000 a partition, 40,000 the top) are about twice the estimates of the requirements. The synthesized counts (7,958 and 15,604) meet them from below.
- Release 1.2 is still rebuilt from its own commit (``make``, which also runs its ECO stage), but its sign-off from that commit now fails the lock check, because the locked testbench, models and limits have changed since.
