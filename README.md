# Falster-WCU

Falster-WCU is the window and edge strobe compare unit of a 24-channel tester pin ASIC, on sky130hd. Each tester cycle it takes 1,536 comparator sample bits from the sampler in the west, reads a timeset for every channel from 12 SRAMs, and sends a 72-bit fail result (level, glitch and conflict for each channel) east to the sequencer's fail capture, 9 cycles after the sample register. The top level `wcu_top` holds the SRAMs, the input alignment, configuration, counters and result registers, and four copies of the hardened partition `wcu_part` (six channels each). One layout is signed off in two grades, 110 MHz and 125 MHz, with the same pins, outline, function and latency.

![Routed top level: four partitions in the west column, twelve SRAMs in four bands](doc/images/wcu_top_routed.png)

The picture is drawn from the routed DEF of the release 2.2 ECO layout (commit fa8be05). The routed partition is in `doc/images/wcu_part_routed.png`, and a close-up of the top's metal fix in `doc/images/wcu_top_eco_patch.png`.

## Status

Release 2.2 changes two functions in metal alone, on the spare cells of the release 2.1 layout: the partition's strobe conflict follows `strobe_cmp`, and READ_STATUS bit 3 reports missed vectors (`doc/interface.rst`, "Fail classes" and "Configuration packets"). Every cell keeps its place, and the pins, outline, latency and both grades are those of release 2.1. `make` still builds release 2.1, and `make eco` runs the ECO stages of both levels on its routed databases. The ECO layouts are signed off as `wcu_part_eco`, `wcu_top_eco`, `wcu_part_eco_125` and `wcu_top_eco_125`, beside the four release 2.1 configurations. Its record run (`RECORD=1 make signoff` on a clean clone of fa8be05) gave SIGNOFF PASS at all eight configurations. Its closing run (`RELEASE=1 make signoff` on a clean clone of f9bed79, 14 threads, 100 minutes) gave SIGNOFF PASS at all eight at the release bars, with the record compared, and passed all 40 own steps. The release 2.1 power target stays missed and listed in `tb/pending`. The run record `runs/eco_2_2.rst` has the patch, the mapping onto named spares, the masks and the figures against release 2.1, and `runs/index.rst` the run table.

Release 2.3, in progress, characterizes the timeset SRAM at the three sign-off corners in place of the kit's typical Liberty, whose tables come from no circuit simulation, and times the release 2.2 layouts with the characterized views (`sram/`, `signoff/sram_1kbyte.toml`, `runs/sram_2_3.rst`). On sign-off's C-only extraction of the kit's layout, reduced to the rows that the benches read, the read takes 8.9 to 9.9 ns at ss, 5.0 to 5.6 ns at tt and 3.5 to 3.8 ns at ff from the falling clock edge, against a low phase of 4.545 ns at 110 MHz and 4.0 ns at 125 MHz. With these views the top misses the SRAM read at ss and tt at both grades and at ff at 125 MHz, the SRAM clock's high phase at ss (and its low phase at ss at 125 MHz), the SRAM input hold at tt and ff, and the transition limit on `dout`; every other path keeps its release 2.2 slack. Sign-off's rows for these misses match whole items, so the flat timing check judges the rest of each item at ss, tt and ff and fails on any other miss, in CI and in `make signoff` (`runs/flat_2_3.rst`). The check holds the SRAM input and clock pins to the top's limits, and opens only the SRAM clock phases that a row names. Run signoff-2.3-groups, the steps of `make signoff` without the SRAM's characterization, views' sign-off and constraint trials on a clean clone of 82e59f7, rebuilt the layouts with the release checksums and gave SIGNOFF PASS at the four partition configurations and SIGNOFF OPEN at the four tops on these listed items alone, and all 40 own steps passed. These misses are listed in `tb/pending`, so the four top configurations read SIGNOFF OPEN, and neither grade is signed off on the SRAM. No layout changes in this release. The views' own sign-off (`sram_1kbyte`) has passed its lock, Liberty, logic and rebuilt checks, and its arcs check had not ended when this README was written (run sram-2.3-views-signoff), so the views are not yet signed off. Release 2.3 is not declared yet: its closing run, a clean-clone `make signoff` that rebuilds the views, has not been made.

| release | commit | what changed |
|---|---|---|
| 1.0 | 9d35816 (closing run at 3f02cc3) | both levels signed off, with the clock spread fixed at the gated trees, the partition's own bench, SRAMs held in scan mode and the hand-off views |
| 1.1 | 3906315 (closing run), layout and record at c1228b6 | base layers respun with spare cell islands, 24 balanced scan chains and decaps, RTL unchanged |
| 1.2 | 031531c (closing run), layout and record at c58ad3c | READ_STATUS bit 2 as a metal-only ECO of the top on 15 spares |
| 2.0 | 5c9fd70 (closing run), layout and record at 0392220 | 125 MHz grade on a new base, one layout for both grades, READ_STATUS bit 2 in the RTL |
| 2.1 | d322591 (closing run), layout and record at e6b4665 | clock gates on the SRAM write data, configuration and response registers, partition clock pins balanced, hold at the top's east ports, power split; 0.6% less cell power, target missed |
| 2.2 | f9bed79 (closing run), record at fa8be05 | strobe conflict follows `strobe_cmp` (11 spare gates in the partition) and READ_STATUS bit 3 (11 gates and 3 flops at the top), in metal on the release 2.1 layout |
| 2.3 | in progress, not declared | timeset SRAM characterized at ss, tt and ff and its views signed off; release 2.2 layouts timed with them, SRAM paths open |

The figures below are from the release 2.2 record run (`RECORD=1 make signoff` on a clean clone of commit fa8be05, 8 threads), on the ECO layouts, but for the rows that name a release 2.3 run: those were made on the same layouts with the SRAM's characterized views, at commits ecc842d to a980d5b, and runs flat-2.3-checks at c2bead3 and flat-2.3-groups at 82e59f7 (`runs/index.rst`). Where a figure differs by grade, the 110 MHz one comes first.

| target | limit | measured (110 MHz / 125 MHz) | run |
|---|---|---|---|
| clock | 9.090 ns / 8.000 ns | both met on one layout built at 8.000 ns | sign-off slack |
| compares per cycle (bench workload) | at least 24 | 24.0 (2.64 and 3.0 billion a second) | sign-off bench |
| latency, sample register to result | at most 10, equal for all | 9 for every channel and timeset | sign-off bench |
| READ_STATUS bits 2 and 3, strobe conflict rule | as specified | pass (`+test=status`, `+test=eco`, partition `+test=conflict`); the release 2.1 RTL fails the new runs on the changed bits alone | sign-off bench, `make eco-bench-old` |
| line and branch coverage | 90% | 100% at every level | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 100% in the partition, 100% / 95% at the top | sign-off mutants |
| partition setup (ss), hold (ff) | 0 ns or more | +2.001 / +0.911 ns, hold +0.112 ns | partition sign-off |
| top setup (ss), hold (ff) | 0 ns or more | +1.492 / +0.402 ns, hold +0.027 ns, paths not at SRAM pins (SRAM paths below) | top sign-off |
| flat timing across both levels, paths away from the SRAM pins | 0 ns or more | setup +1.343 / +0.253 ns (ss), +2.877 / +1.787 ns (tt), hold +0.284 ns (ss), +0.097 ns (tt), +0.037 ns (ff) | `make eco-flat-timing` (run flat-2.3-checks) |
| transition, capacitance and pulse width away from the SRAM outputs and their loads, SRAM input and clock pins included | within limits, 0.75 ns transition at the top | met at ss, tt and ff in every mode at both grades; SRAM inputs up to 0.705 ns at ss; SRAM clock low phase at 110 MHz 4.893 ns against the ss view's 4.875 ns | `make eco-flat-timing` (run flat-2.3-groups) |
| `scan_en` tree, port to flops | 20.4 ns, hold at the edge where the change starts | setup +12.685 ns (ss), hold +0.247 ns (ff) | `make eco-flat-timing`, mode `scan` (run flat-2.3-checks) |
| clock insertion, every sink | at most 6.0 ns | 4.802 / 2.619 / 1.715 ns (ss / tt / ff) | `make eco-targets` |
| clock spread, all 18,402 sinks | at most 0.8 ns | 0.524 / 0.267 / 0.183 ns (ss / tt / ff) | same |
| partition clock offsets (DR-2.1-4) | every partition leads its launching registers, hold split met | met at ss, tt and ff for all four | same |
| hold cells | under 2% of cell area | 1.63% at the top (1,123 hold cells, 38 delay cells), 0% in the partition, 0.82% in all | same |
| metal-only fix | no cell added, removed, resized or moved | none, at both levels; top keeps li1, `mcon`, via3 and up | sign-off frozen and goals |
| die area | under 7.0 mm2, outline 6,234,930 um2 | 6.235 mm2 (2,190 x 2,847 um) | sign-off goals |
| static IR drop | 1.0% partition, 2.0% top | partition 0.039% / 0.044%, top 0.643% / 0.731% with the SRAM views' power (release 2.2: 0.539% / 0.614%) | sign-off ir (run sram-2.3-top-record), `make check-ir-share` |
| power at the workload | | partition 24.9 / 28.3 mW, top with partitions and SRAMs 414.6 / 471.5 mW with the SRAM views' power, 7.7 / 8.8 mW an SRAM under the 10 / 11.4 mW allowance (release 2.2: 373.2 / 424.5 mW) | sign-off power (run sram-2.3-top-record) |
| cell power of both levels, 125 MHz | at most 207.45 mW (90% of release 2.0) | 229.22 mW on the release 2.1 layout, missed (`tb/pending`) | `make power-split` |
| DRC, LVS, antennas, router | clean | clean at both levels | sign-off |
| equivalence, ECO netlists | proved against the patched RTL | partition and top proved, the release 2.1 netlists fail as they must | `make eco-part-equiv eco-top-equiv eco-top-equiv-old` |
| four-state reset | no unknown control output | passes | sign-off gatesim, `make sim-xcheck` |
| scan | every chain flushes, timesets kept | partition 4 chains of 561 or 562 flops, top 20 chains of 759, 3 of 760 and one of 761, 3,072 timesets read back | `make eco-part-scan eco-top-scan` |
| spare cells | islands over all logic | partition 11 of 110 used, top 14 of 480 used | `make eco-part-spares eco-top-spares` |
| hand-off views | read back at both grades | every view of release 2.2 read back | `make eco-check-handoff` |
| SRAM paths on the characterized views (DR-2.0-4) | read within the SRAM clock's low phase, 4.545 / 4.0 ns; SRAM input hold, pulse widths, transitions met | not met: read -6.231 / -6.776 ns at ss, -1.636 / -2.181 ns at tt, +0.329 / -0.216 ns at ff; hold at edge 3 +1.437 ns at ff; SRAM input hold -0.166 ns (tt) and -0.171 ns (ff); high phase 5.324 / 5.869 ns short at ss, and at 125 MHz the low phase 0.527 ns short at ss (flat timing; met by 0.018 ns at 110 MHz); `dout` transition up to 2.672 ns (all in `tb/pending`). On the kit's typical view it was +3.570 / +3.025 ns at ss | top sign-off timing (run sram-2.3-top-timing), `runs/sram_2_3.rst` |

The release 2.1 configurations still sign off the release 2.1 layout in the same run, with the figures of `runs/power_2_1.rst`.

Closed:

- both release 2.2 changes at both grades, as ECOs in metal on the release 2.1 layout, with the RTL, model and bench changes as patches in `eco/`
- the ECO scripts of both levels (`eco/part/`, `eco/top/`): mapping onto named spares, edit, routing of the touched nets alone, final database, views of each corner in a session of its own, hand-off
- the masks: the top's fix changes met1, via, met2, via2 and met3 and keeps li1 and `mcon`, as the plan claimed; the partition's also lands contacts (li1, `mcon`) and changes via3 and met4 at one net (`runs/eco_2_2.rst`, "Partition routing and masks")
- the timing rule of `scan_en` in scan mode, and its assertion in the scan shift bench with a case that breaks it (`make sim-scan-shift-cases`)
- design review rows DR-2.0-1 to DR-2.0-4, DR-2.1-1 to DR-2.1-8, DR-2.2-1 to DR-2.2-3, DR-2.3-1, DR-2.3-2, DR-2.3-5 and DR-2.3-6 (`doc/design_review.rst`)
- the timeset SRAM's behaviour at each clock edge and its views at ss, tt and ff, from sign-off's C-only extraction of the kit's layout, with their scripts (`sram/`, `runs/sram_2_3.rst`), and their sign-off (`signoff/sram_1kbyte.toml`)
- own trials of the views' setup, hold and pulse widths at one grid point, at the figure and 30% short (`make sram-constraints`, with its bad-input case)
- the top configurations, flat timing, clock table, power split and hand-off timed with the characterized views; the hand-off carries them (`doc/integration.rst`, "SRAM read")
- flat timing behind sign-off's SRAM rows: every path away from the SRAM pins, every transition and capacitance away from the SRAM outputs and the loads on their nets (SRAM input and clock pins included), and every pulse width but the SRAM clock phases that a row names, at ss, tt and ff, and the `scan_en` tree in the constraints' mode `scan`, in CI and in `make signoff`, each with its bad-input cases (`runs/flat_2_3.rst`)
- the release 2.1 items: power split, clock gates, partition clock pins, the top's hold (`runs/power_2_1.rst`, `runs/hold_2_1.rst`)

Open:

- the release 2.1 power target, missed by 21.77 mW at 125 MHz (`tb/pending`, `runs/power_2_1.rst`, "The miss")
- release 2.3: the SRAM paths on the characterized views (read at ss and tt, and at ff at 125 MHz; high phase at ss; SRAM input hold at tt and ff; `dout` transitions), listed in `tb/pending`; no fix is made in this release (`runs/sram_2_3.rst`, "SRAM paths" and "Budgets")
- release 2.3: the ss setup of port 0's rising SRAM inputs is a bound, not a limit (`tb/pending`, constraint trials)
- release 2.3: the views' sign-off, whose arcs check has not ended in a run, and so DR-2.3-4; sign-off's RC extraction of the macro (time-out) and so DR-2.3-3; the reduction's error against the whole netlist; a clean rebuild of the views and the closing run, which with characterization (about 3 hours) and the views' sign-off (more than 7 hours) take together more than 10 hours *(est.)* (`runs/sram_2_3.rst`, "What failed or was not checked")

Known limits, written down and left as they are:

- the flow repairs with the kit's typical view of the SRAM and its doubled derate, so that it rebuilds release 2.1 exactly; sign-off, the own checks and the hand-off use the characterized views (`constraints/wcu_top_sram_views.sdc`)
- the SRAM views rest on a reduced C-only netlist, without the wire resistance of the read path, and at ff they draw about 2 mW at rest through port 0's output inverters, which was not confirmed on the whole netlist (`runs/sram_2_3.rst`)
- the partition's fix leaves 0.733 ns of slew at ss on one touched net, within the 0.75 ns limit but over the 0.6 ns that the flow's repair keeps (`runs/eco_2_2.rst`, "Partition checks")
- the partition's spare islands have no `buf_8` and no pin diodes, which would place it at 62.2% (`runs/power_2_1.rst`, "Partition spares")
- the SRAM clock's low phase at 110 MHz meets the ss view's 4.875 ns by 0.018 ns at the pins, and the SRAM inputs switch in up to 0.705 ns at ss against the 0.75 ns limit, both read on the flow's extraction (`runs/flat_2_3.rst`, "SRAM groups")
- the partitions' pins away from their ports switch in up to 1.006 ns at ss, over the top's 0.75 ns limit but within the partition's own, so flat timing counts them and the partition's sign-off judges them; pulse widths are not judged in mode `scan`, and the hand-off carries no constraints of that mode (`runs/flat_2_3.rst`, "Not checked")
- the flow's own layout mode times `scan_mode` as a functional input (`runs/power_2_1.rst`, "Not done, or left alone")
- scan mode must be left through reset (`doc/interface.rst`, "Scan"), and the scan timeset bench changes `scan_en` outside the window that the specification gives for a tester (a zero-delay simulation, `runs/eco_2_2.rst`, "Not checked")
- sign-off's functional comparison holds the partitions' `scan_in` pins at 0 (`runs/respin_1_1.rst`)
- the top's mutant run leaves one control mutant in a partition gate enable, which only the partition's bench can show (`runs/closure_pass.rst`)
- the locked cell limits are about twice the estimates of the requirements (`runs/respin_2_0.rst`)
- release 1.2 is rebuilt from its own commit, but its sign-off there fails the lock check (`runs/respin_2_0.rst`)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, SRAM and clock gate behind wrappers |
| `model/`, `tb/` | reference models and self-checking testbenches of the top and the partition (locked), four-state, scan shift and scan timeset benches, `tb/pending` with the open items |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, grid, placement, clock tree, routing and final stages of each level, driven by make |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, hold buffers, spare cells and decaps, IR shares, hand-off read-back |
| `eco/` | the release 2.2 patches to the RTL, models and benches, and the ECO stages of both levels with their checks |
| `sram/` | the timeset SRAM's characterization: layout-match schematic, reduction of sign-off's extraction, ngspice benches, Liberty writer, the macro's model, the sign-off vectors, and the views of each corner in `sram/views/` (`make sram-views`, not in CI) |
| `signoff/`, `designs/` | sign-off configuration of each level at each grade (`wcu_part`, `wcu_top` at 110 MHz, `wcu_part_125`, `wcu_top_125` at 125 MHz, and the ECO layouts as `wcu_part_eco`, `wcu_top_eco`, `wcu_part_eco_125`, `wcu_top_eco_125`), the SRAM views' `sram_1kbyte`, locked limits |
| `doc/` | the plan (specification with floorplan and clocking), interface specification, design review, integration notes, and generated tables in `doc/tables/` |
| `runs/` | run table, run records and the sign-off record `signoff.csv` |
| `scripts/`, `tests/` | CI and sign-off drivers, feed point and hand-off manifest scripts, bad inputs for the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, see `tools/README.rst` |

## Tools

The build needs the installed tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, ngspice (for the SRAM characterization), the sky130A PDK with its SRAM macros, and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

## Use

    make                 # both levels from RTL to routed GDS, and the hand-off views in build/handoff/
    make sim-verilator   # the top testbench runs
    make sim-part        # the partition testbench runs
    make check-targets   # flat timing, clock tree, hold buffers, spare cells and decaps, supply feed points, IR shares
    make check-handoff   # reads every hand-off view back
    make eco             # release 2.2: both ECO stages on the routed release 2.1 databases, and their hand-off in build/eco/handoff/
    make -j 3 sram-views # release 2.3: the timeset SRAM's views of each corner in build/sram/views/, about 2.5 hours and 40 GB (four runs a corner)
    make sram-constraints # release 2.3: the views' setup, hold and pulse widths tried on the reduced netlists, about 35 minutes
    make signoff         # both levels and the ECO from the sources, the SRAM views rebuilt and signed off, the nine whole sign-off runs, every own check
    make ci              # the test command: what CI runs on every landing

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks of both levels and their bench at 125 MHz, the four-state reset check, the flow of both levels through routing, the early constraint checks on each placed design, the floorplan targets, equivalence of each routed netlist, the supply feed points, the scan shift and scan timeset benches, the spare cell check with its bad-input cases, the hand-off read-back, the routed layout and slack checks (slack alone at 125 MHz), and flat timing of both grades at ss, tt and ff with its bad-input cases. For release 2.2 it runs the patched benches of both levels, the new tests on the release 2.1 RTL, the ECO stages of both levels with their equivalence and scan shift, sign-off's frozen, routing, antenna and slack checks on the ECO layouts, and flat timing of the ECO layouts. It ends with a line `ci: N passed, N failed`.

`make signoff` prints each sign-off verdict, and only SIGNOFF PASS signs a level off. It characterizes the SRAM beside the layouts from the start (`SRAM_JOBS` simulations a corner, 2 by default, about 3 GB each), and signs the views off (`sram_1kbyte`) once the levels' runs are over; none of that is in CI. It also writes the generated tables in `doc/tables/` from the run's layouts. `RECORD=1 make signoff` renews `runs/signoff.csv` after a change that moves the figures, and `RELEASE=1 make signoff` holds every sign-off run to the release bars. The layout is built at 8.000 ns (`LAYOUT_PERIOD` in `flow/common/common.mk`), and the constraints take each grade's period from `FUNC_PERIOD`. The top's IR feed points (`signoff/wcu_top.power.toml`) are generated from the routed layout by `make power-sources` and checked against it by `make check-power-sources`.
