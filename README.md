# Falster-WCU

Falster-WCU is the window and edge strobe compare unit of a 24-channel tester pin ASIC, on sky130hd at 110 MHz. Each tester cycle it takes 1,536 comparator sample bits from the sampler in the west, reads a timeset for every channel from 12 SRAMs, and sends a 72-bit fail result (level, glitch and conflict for each channel) east to the sequencer's fail capture, 9 cycles after the sample register. The top level `wcu_top` holds the SRAMs, the input alignment, configuration, counters and result registers, and four copies of the hardened partition `wcu_part` (six channels each).

![Routed top level: four partitions in the west column, twelve SRAMs in four bands](doc/images/wcu_top_routed.png)

The routed top above and the routed partition (`doc/images/wcu_part_routed.png`) are drawn from the DEFs of the release 1.1 run at commit c1228b6 (cells too small to show at this size).

## Status

**Release 1.1.** Both levels pass sign-off on the release 1.1 layout. `RECORD=1 make signoff` from a clean checkout of commit c1228b6, with an empty build folder, gave SIGNOFF PASS at `wcu_part` and at `wcu_top` and renewed the record (`runs/signoff.csv`); three of its own steps (hand-off read-back, clock plan table, partition budget table) failed on the new spare cells, and were fixed in scripts that neither the layout nor sign-off read (ddb115d, 2c713bd, 9b63f14). `signoff run --release` passed at both levels on that layout. The closing run, a plain `make signoff` from a clean checkout of the release commit 3906315 with an empty build folder, built the same top DEF (one checksum) and gave SIGNOFF PASS at `wcu_part` (28 passed) and at `wcu_top` (31 passed) with the record check within 2% of every figure here, and `signoff: 15 passed, 0 failed` (30 minutes at 4 threads). CI on that commit, from a clean clone with an empty HOME, gave `ci: 16 passed, 0 failed` in 21 minutes. `signoff/pending` is empty. The figures below are from those runs unless the row says otherwise; `runs/respin_1_1.rst` gives the causes and fixes of the respin, and `runs/index.rst` the run table.

| release | commit | what changed |
|---|---|---|
| 1.0 | 9d35816 (closing run at 3f02cc3) | both levels signed off: clock spread fixed at the gated trees, partition bench and control mutants, sign-off hold margin, SRAMs held in scan mode, hand-off views and integration notes |
| 1.1 | 3906315 (closing run; layout and record at c1228b6) | base layers respun, RTL unchanged: spare cell islands at both levels (110 and 440 cells), 24 top scan chains of 759 flops (a load takes 759 shift cycles instead of 1,155), decap cells in the free rows, the plan's measured figures |

| target | limit | measured | run |
|---|---|---|---|
| compares per cycle (bench workload) | at least 24 | 24.0 | sign-off bench, top |
| latency, sample register to result | at most 10, equal for all | 9 for all 192 channel and timeset groups | same |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% and 100% at both levels; mutants 100% at both, control 100% (partition) and 95% (top) | sign-off coverage and mutants |
| partition setup / hold, routed | 0 ns or more | +1.977 ns (ss) / +0.113 ns (ff) | partition sign-off, PASS |
| top setup / hold, routed | 0 ns or more | +0.562 ns (ss) / +0.027 ns (ff) | top sign-off, PASS |
| flat timing across both levels | 0 ns or more | setup +0.397 ns, hold +0.265 ns (ss) and +0.035 ns (ff); partition inputs +0.246 ns (ff); shift +18.921 ns / +0.035 ns | `make check-flat-timing` |
| clock insertion, every sink | at most 6.0 ns | 4.424 / 2.434 / 1.601 ns (ss / tt / ff) | `make check-clock-tree` |
| clock spread across all sinks | at most 0.8 ns | 0.509 / 0.255 / 0.177 ns (ss / tt / ff), 18,400 sinks with the spare flops | same |
| hold buffers | under 2% of cell area | 1.21% at the top with the spares in the cell area, 1.22% without; 0% in the partition; 0.59% and 0.60% in all | `make check-hold-buffers` |
| utilization at placement | 60% partition, 55% top | 61.9%, 54.9% (with spares; the placer's own figure 61.13% / 53.85% before them, 61.88% / 53.93% with them) | `make check-floorplan`; stage report |
| channels between partitions | at most 40 um | 38.08 um | `make check-floorplan` |
| die area | under 7.0 mm2; the outline's 6,234,930 um2 | 6.235 mm2 (2,190 x 2,847 um) | same; sign-off goals |
| IR drop (share of 3%) | 1.0% partition, 2.0% top | 0.039% and 0.538%, 0.578% in all | sign-off ir; `make check-ir-share` |
| power at the workload | | 24.7 mW a partition, 370.3 mW the top with partitions and SRAMs | sign-off power |
| DRC, LVS, antennas, router | clean | clean at both levels, decaps included | sign-off drc, lvs, antenna, routing |
| equivalence, routed netlists | proved | proved at both levels | `make equiv-part equiv-top` |
| four-state reset | no unknown control output | pass | `make sim-xcheck` |
| scan | every chain flushes; timesets kept | 4 partition chains (561-562 flops), 24 top chains of 759; 3,072 timesets read back after scan | `make sim-scan-shift`, `make sim-scan-timeset` |
| spare cells | islands over all logic, none on function nets | 110 in 10 islands (partition), 440 in 40 (top); farthest register 121 um and 317 um from an island | `make check-spares` |
| decaps | in the free rows | 54,116 um2 (33.2% of the core) in the partition, 2,514,958 um2 (41.1%) at the top | same |
| hand-off views | read back | every view read back, flat timing on the handed-off files passes | `make check-handoff` |

Closed: every target above; in release 1.1 the spare cells, the scan chain balance (the partition's scan pins now have a top register on each side, so their shift budgets split at the pins) and the decap fill. Open: nothing in `signoff/pending`. Known limits, written down and not changed: the SRAM has a typical Liberty only, so SRAM path figures at ss and ff are estimates; scan mode must be left through reset, as the interface specification's section "Scan" states, because the shifted SRAM select registers can write when `scan_mode` falls first; the functional comparison of the top holds the partitions' `scan_in` pins at 0 (their chains are rewired, and the partition reads no `scan_in` in functional mode); a spare flop used by a fix lengthens its chain by one flop; the locked cell limits (38,000 a partition, 40,000 the top) are about twice the requirements' estimates, which the counts (7,949 and 15,626) meet from below.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAM and clock gate behind wrappers |
| `model/`, `tb/` | reference models and self-checking testbenches of the top (ten runs) and the partition (seven runs), four-state reset, scan shift and scan timeset benches, cell views for simulation |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, grid, placement, clock tree, routing and final stages of each level, driven by make |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, hold buffers, spare cells and decaps, IR shares, hand-off read-back |
| `signoff/`, `designs/` | sign-off configuration of each level, locked limits, open items |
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
    make signoff         # every level from the sources, both whole sign-off runs, every own check
    make ci              # the test command: what CI runs on every landing

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks of both levels, the four-state reset check, the flow of both levels through routing and the hand-off views, the early constraint checks on each placed design, the floorplan target check, equivalence of each routed netlist, the supply feed point check, the scan shift and scan timeset benches, the spare cell and decap check with its bad-input cases, the hand-off read-back, and the routed layout and slack checks. It ends with a line `ci: N passed, N failed`.

`make signoff` prints each sign-off verdict as it stands; only SIGNOFF PASS signs a level off. It also writes the generated tables in `doc/tables/` from the run's layouts. `RECORD=1 make signoff` renews `runs/signoff.csv` after a change that moves the figures. The top's IR feed points (`signoff/wcu_top.power.toml`) are generated from the routed layout by `make power-sources` and checked against it by `make check-power-sources`.
