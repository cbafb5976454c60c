# Falster-WCU

Falster-WCU is the window and edge strobe compare unit of a 24-channel tester pin ASIC, on sky130hd at 110 MHz. Each tester cycle it takes 1,536 comparator sample bits from the sampler in the west, reads a timeset for every channel from 12 SRAMs, and sends a 72-bit fail result (level, glitch and conflict for each channel) east to the sequencer's fail capture, 9 cycles after the sample register. The top level `wcu_top` holds the SRAMs, the input alignment, configuration, counters and result registers, and four copies of the hardened partition `wcu_part` (six channels each).

![Routed top level: four partitions in the west column, twelve SRAMs in four bands](doc/images/wcu_top_routed.png)

The routed top above is drawn from the DEF of the release 1.2 layout (the patched release 1.1 top, commit c58ad3c), and the routed partition (`doc/images/wcu_part_routed.png`) from the release 1.1 DEF of commit c1228b6 (cells too small to show at this size). `doc/images/wcu_top_eco_patch.png` is a close-up of the release 1.2 patch: islands `ram4s` (top) and `ram7n` (bottom) across the channel between SRAMs 4 and 7, with the touched nets highlighted.

## Status

**Release 1.2.** READ_STATUS gains bit 2, *rejected* (Falster-WCU interface specification, section "Configuration packets"), made as an ECO in metal alone on the release 1.1 base layers: 15 spare cells of islands `ram4s` and `ram7n` take the patch, 33 nets are routed again on met1 to met3, and no cell is added, removed, resized or moved. The release 1.1 sources are unchanged; `eco/` holds the change as patches and the ECO stage, which `make` runs on the rebuilt release 1.1 routed top. `RECORD=1 make signoff` from a clean checkout of commit c58ad3c, with an empty build folder (4 threads, 55 minutes), gave SIGNOFF PASS at `wcu_part` (27 passed), `wcu_top` (30 passed) and `wcu_top_eco` (31 passed), renewed the record (`runs/signoff.csv`, which now holds `wcu_top_eco` too) and ended `signoff: 24 passed, 0 failed`. `signoff run --release` passed at all three levels on that layout. The closing run, a plain `make signoff` from a clean checkout of the release commit 031531c with an empty build folder, built the same patched DEF (one checksum) and gave SIGNOFF PASS at `wcu_part` (28 passed), `wcu_top` (31 passed) and `wcu_top_eco` (32 passed) with the record check within 2%, and `signoff: 24 passed, 0 failed` (59 minutes at 4 threads, beside a CI run). CI on 031531c from a clean clone with an empty HOME gave `ci: 22 passed, 0 failed` in 36 minutes, and on commit d8fecda from a clean clone with an empty HOME, gave `ci: 22 passed, 0 failed` in 32 minutes. `runs/eco_1_2.rst` gives the patch, the mapping, the masks and the before-and-after figures; `runs/respin_1_1.rst` the release 1.1 respin; `runs/index.rst` the run table. `signoff/pending` is empty.

| release | commit | what changed |
|---|---|---|
| 1.0 | 9d35816 (closing run at 3f02cc3) | both levels signed off: clock spread fixed at the gated trees, partition bench and control mutants, sign-off hold margin, SRAMs held in scan mode, hand-off views and integration notes |
| 1.1 | 3906315 (closing run; layout and record at c1228b6) | base layers respun, RTL unchanged: spare cell islands at both levels (110 and 440 cells), 24 top scan chains of 759 flops (a load takes 759 shift cycles instead of 1,155), decap cells in the free rows, the plan's measured figures |
| 1.2 | 031531c (closing run; layout and record at c58ad3c) | READ_STATUS bit 2 (rejected) as a metal-only ECO of the top on 15 spares; via3, met4, via4 and met5 and every base layer kept; chain 21 holds 762 flops (a load takes 762 shift cycles) |

The figures below are those of the release 1.2 layout, measured in the runs above (commit c58ad3c) unless the row says otherwise. The partition is the release 1.1 one.

| target | limit | measured | run |
|---|---|---|---|
| compares per cycle (bench workload) | at least 24 | 24.0 | sign-off bench, `wcu_top_eco` |
| latency, sample register to result | at most 10, equal for all | 9 for all 192 channel and timeset groups | same |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% of lines and branches at every level; mutants 100%, control 100% (partition) and 95% (top and patched top); the patch's own 13 mutants all caught and its added lines and branches 100% covered | sign-off coverage and mutants; `make eco-mutants eco-coverage` |
| READ_STATUS bit 2 | as specified | status run passes on the patched RTL and fails on the release 1.1 RTL on bit 2 alone | `make eco-bench eco-bench-old` |
| metal-only change | no cell added, removed, resized or moved; base layers kept | 0 / 0 / 0 / 0; base layers, clock tree, ports, pins, pin order, outline and via3 to met5 as in release 1.1; 33 nets rerouted | sign-off frozen and goals, `wcu_top_eco` |
| partition setup / hold, routed | 0 ns or more | +1.977 ns (ss) / +0.113 ns (ff) | partition sign-off, PASS |
| top setup / hold, routed | 0 ns or more | +0.565 ns (ss) / +0.027 ns (ff) | `wcu_top_eco` sign-off, PASS |
| flat timing across both levels | 0 ns or more | shift: setup +18.921 ns, hold +0.265 ns (ss) and +0.035 ns (ff), on the patched netlist; func: setup +0.397 ns, hold +0.265 / +0.035 ns (release 1.1 netlist) | `make eco-flat-timing`, `make check-flat-timing` |
| clock insertion, every sink | at most 6.0 ns | 4.424 / 2.434 / 1.601 ns (ss / tt / ff) | `make eco-targets` |
| clock spread across all sinks | at most 0.8 ns | 0.508 / 0.255 / 0.177 ns (ss / tt / ff), 18,400 sinks | same |
| hold buffers | under 2% of cell area | 1.21% at the top with the spares in the cell area, 1.22% without; 0% in the partition; 0.59% and 0.60% in all | same |
| utilization at placement | 60% partition, 55% top | 61.9%, 54.9% (release 1.1 placement, kept) | `make check-floorplan` |
| channels between partitions | at most 40 um | 38.08 um | `make check-floorplan` |
| die area | under 7.0 mm2; the outline's 6,234,930 um2 | 6.235 mm2 (2,190 x 2,847 um) | sign-off goals |
| IR drop (share of 3%) | 1.0% partition, 2.0% top | 0.039% and 0.538%, 0.578% in all | sign-off ir; `make check-ir-share` (release 1.1) |
| power at the workload | | 24.7 mW a partition, 370.3 mW the top with partitions and SRAMs (370.3 mW in release 1.1) | sign-off power |
| DRC, LVS, antennas, router | clean | clean at both levels, decaps included | sign-off drc, lvs, antenna, routing |
| equivalence, routed netlists | proved | proved: partition, release 1.1 top, and the patched top against the patched RTL | `make equiv-part equiv-top eco-equiv` |
| four-state reset | no unknown control output | pass (release 1.1 RTL) | `make sim-xcheck` |
| scan | every chain flushes; timesets kept | 4 partition chains (561-562 flops); 24 top chains, 23 of 759 and chain 21 of 762 with the patch's flops; 3,072 timesets read back after scan | `make eco-scan` |
| spare cells | islands over all logic, none on function nets but the patch's | 15 of 440 top spares used, as the patch's list names; 425 free at the top, 110 in the partition | `make check-spares` |
| decaps | in the free rows | 54,116 um2 (33.2% of the core) in the partition, 2,514,958 um2 (41.1%) at the top, unchanged | same |
| hand-off views | read back | every view of the patched top's hand-off read back, flat timing on its files passes | `make eco-check-handoff` |

Closed: every target above; in release 1.2 the rejected bit of READ_STATUS on spare cells in metal alone, with the masks of via3 and above kept, and the trace of the top's hold cells (design review DR-24). Open: nothing in `signoff/pending`. Known limits, written down and not changed: the SRAM has a typical Liberty only, so SRAM path figures at ss and ff are estimates; scan mode must be left through reset, as the interface specification's section "Scan" states; the functional comparison of the top holds the partitions' `scan_in` pins at 0; the three flops of the patch all sit in chain 21, because no other chain passes within 100 um of their islands; the top's hold cells are port buffers resized by the clock-tree stage's repair, a fix listed for the next base-layer respin; the spares' reach is set by slew (about 280 um from a spare, against 540 um between the islands of a row); the locked cell limits (38,000 a partition, 40,000 the top) are about twice the requirements' estimates, which the counts meet from below.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAM and clock gate behind wrappers |
| `model/`, `tb/` | reference models and self-checking testbenches of the top (ten runs) and the partition (seven runs), four-state reset, scan shift and scan timeset benches, cell views for simulation (release 1.1) |
| `eco/` | release 1.2: the change as patches to the RTL, model and bench, the mapping onto spares, the ECO stage's scripts, the patch's mutants and coverage |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, grid, placement, clock tree, routing and final stages of each level, driven by make |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, hold buffers, spare cells and decaps, IR shares, hand-off read-back |
| `signoff/`, `designs/` | sign-off configuration of each level (`wcu_top_eco` for the patched top), locked limits, open items |
| `doc/` | the plan (specification with floorplan and clocking), interface specification, design review, integration notes; generated tables of the clock plan, partition budgets, pins and supply in `doc/tables/` |
| `runs/` | run table and records |
| `scripts/`, `tests/` | CI and sign-off drivers, feed point and hand-off manifest scripts; bad inputs for the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |

## Tools

The build needs the installed tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, the sky130A PDK with its SRAM macros, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

    make                 # both levels from RTL to routed GDS, and the hand-off views in build/handoff/
    make sim-verilator   # the top testbench runs
    make sim-part        # the partition testbench runs
    make check-targets   # flat timing, clock tree, hold buffers, spare cells and decaps, supply feed points, IR shares
    make check-spares    # spare cells by island and kind, farthest register, decap area
    make check-handoff   # reads every hand-off view back
    make eco             # the release 1.2 patch on the routed release 1.1 top, its GDS, pictures and hand-off views
    make eco-bench       # the patched testbench runs (eco-bench-old: the status run must fail on release 1.1)
    make eco-equiv       # the patched top's netlist against the patched RTL
    make signoff         # every level from the sources, the patch, the three whole sign-off runs, every own check
    make ci              # the test command: what CI runs on every landing

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks of both levels and of the patched top, the patched bench with its mutants and coverage, the four-state reset check, the flow of both levels through routing and the hand-off views, the early constraint checks on each placed design, the floorplan target check, equivalence of each routed netlist, the supply feed point check, the scan shift and scan timeset benches, the spare cell and decap check with its bad-input cases, the hand-off read-back, the routed layout and slack checks, and for release 1.2 the ECO stage, its equivalence with the patched RTL, its scan benches and its frozen, goals, routing and slack checks. It ends with a line `ci: N passed, N failed`.

`make signoff` prints each sign-off verdict as it stands; only SIGNOFF PASS signs a level off. It also writes the generated tables in `doc/tables/` from the run's layouts. `RECORD=1 make signoff` renews `runs/signoff.csv` after a change that moves the figures. The top's IR feed points (`signoff/wcu_top.power.toml`) are generated from the routed layout by `make power-sources` and checked against it by `make check-power-sources`.
