# Falster-WCU

Falster-WCU is the window and edge strobe compare unit of a 24-channel tester pin ASIC, on sky130hd at 110 MHz. Each tester cycle it takes 1,536 comparator sample bits from the sampler in the west, reads a timeset for every channel from 12 SRAMs, and sends a 72-bit fail result (level, glitch and conflict for each channel) east to the sequencer's fail capture, 9 cycles after the sample register. The top level `wcu_top` holds the SRAMs, the input alignment, configuration, counters and result registers, and four copies of the hardened partition `wcu_part` (six channels each).

![Routed top level: four partitions in the west column, twelve SRAMs in four bands](doc/images/wcu_top_routed.png)

The routed top above is from the flow at commit efa19ea, on the outline fixed at RTL freeze (picture drawn from its DEF; cells too small to show at this size).

## Status

**RTL freeze is declared** at commit efa19ea. The outline is fixed from the measured areas: partitions of 247.94 x 677.28 um and a top of 2,190 x 2,847 um (6.235 mm2), derived in the Falster-WCU plan, section "Outline at RTL freeze". From here an RTL change needs a reason from a report, a review or a failing test.

The design is **not signed off**. Both levels reach routed GDS and have had a whole sign-off run in both modes. The partition's sign-off is OPEN on one listed item (control mutants); the top's figures are below, and its verdict is in the run table (`runs/index.rst`). Every open item is listed in `signoff/pending`. The figures are from the flow and sign-off runs at commit efa19ea unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| compares per cycle (bench workload) | at least 24 | 24.0 | sign-off bench, both levels |
| latency, sample register to result | at most 10, equal for all | 9 for all 192 channel and timeset groups | same |
| coverage of the benches | 90% of lines and branches | 3 of 3 coverage items pass at both levels | sign-off coverage |
| partition setup / hold, routed | 0 ns or more | +1.994 ns (ss) / +0.116 ns (ff) | partition sign-off, OPEN |
| top setup / hold, routed | 0 ns or more | +0.705 ns (ss) / +0.003 ns (ff) | top sign-off |
| flat timing across both levels | 0 ns or more | setup +0.403 ns, hold +0.239 ns (ss) and +0.036 ns (ff); partition inputs +0.154 ns (ff) | `make check-flat-timing` |
| clock insertion, every sink | at most 6.0 ns | 4.809 ns (ss) | `make check-clock-tree` |
| clock spread across all sinks | at most 0.8 ns | **0.808 ns (ss)**, 0.291 ns (ff) | same; listed in `signoff/pending` |
| hold buffers | under 2% of cell area | 1.92% at the top, 0% in the partition | `make check-hold-buffers` |
| utilization at placement | 60% partition, 55% top | 61.1%, 54.8% | `make check-floorplan` |
| channels between partitions | at most 40 um | 38.08 um | same |
| die area | under 7.0 mm2 | 6.235 mm2 (2,190 x 2,847 um) | same |
| IR drop (share of 3%) | 1.0% partition, 2.0% top | 0.037% (first partition run, commit 9df6082), 0.528% top | sign-off ir; `make check-ir-share` |
| power at the workload | | 21.3 mW a partition, 356 mW the top with partitions and SRAMs | sign-off power |
| DRC, LVS, antennas, router | clean | clean at both levels | sign-off drc, lvs, antenna, routing |
| equivalence, routed netlists | proved | proved at both levels | `make equiv-part equiv-top` |
| four-state reset | no unknown control output | pass | `make sim-xcheck` |
| scan shift, every chain | flushes | 4 partition chains (561-562 flops) and 24 top chains (up to 1,155) | `make sim-scan-shift` |

Closed: the bench and coverage, timing of both levels and flat, layout checks, IR, DRC, LVS and antennas at both levels, equivalence, hold-buffer area, the outline and RTL freeze, and the hand-off views. Open: the clock spread at ss (0.808 ns against 0.8 ns, 8 ps over) and the partition's control mutants (60% against 70%; the survivors sit in a term that no port can tell apart), both listed in `signoff/pending`. Seen and not changed: the SRAM select and write-enable registers shift random values in scan mode, so scan test can overwrite timesets; the locked cell limits (38,000 a partition, 40,000 the top) are about twice the requirements' estimates, which the counts meet from below.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAM and clock gate behind wrappers |
| `model/`, `tb/` | reference model and self-checking testbench (ten runs), four-state reset and scan shift benches, cell views for simulation |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, grid, placement, clock tree, routing and final stages of each level, driven by make |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, hold buffers, IR shares |
| `signoff/`, `designs/` | sign-off configuration of each level, locked limits, open items |
| `doc/` | the plan (specification with floorplan and clocking), interface specification, design review, integration notes |
| `runs/` | run table and records |
| `scripts/`, `tests/` | CI and sign-off drivers, feed point and hand-off manifest scripts; bad inputs for the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |

## Tools

The build needs the installed tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, the sky130A PDK with its SRAM macros, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

    make                 # both levels from RTL to routed GDS, and the hand-off views in build/handoff/
    make sim-verilator   # the testbench runs
    make check-targets   # flat timing, clock tree, hold buffers, supply feed points, IR shares
    make signoff         # every level from the sources, both whole sign-off runs, every own check
    make ci              # the test command: what CI runs on every landing

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow of both levels through routing and the hand-off views, the early constraint checks on each placed design, the floorplan target check, equivalence of each routed netlist, the supply feed point check, and the routed layout and slack checks. It ends with a line `ci: N passed, N failed`.

`make signoff` prints each sign-off verdict as it stands; only SIGNOFF PASS signs a level off. The top's IR feed points (`signoff/wcu_top.power.toml`) are generated from the routed layout by `make power-sources` and checked against it by `make check-power-sources`.
