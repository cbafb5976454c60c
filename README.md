# Falster-WCU

Falster-WCU is the window and edge strobe compare unit of a 24-channel tester pin ASIC, on sky130hd at 110 MHz. Each tester cycle it takes 1,536 comparator sample bits from the sampler in the west, reads a timeset for every channel from 12 SRAMs, and sends a 72-bit fail result (level, glitch and conflict for each channel) east to the sequencer's fail capture, 9 cycles after the sample register. The top level `wcu_top` holds the SRAMs, the input alignment, configuration, counters and result registers, and four copies of the hardened partition `wcu_part` (six channels each).

![Routed top level: four partitions in the west column, twelve SRAMs in four bands](doc/images/wcu_top_routed.png)

The routed top above is from the flow at commit 9c60b07 (picture drawn from its DEF; cells too small to show at this size).

## Status

The design is **not signed off**. The RTL, testbench, constraints and both flows are at full size, and both levels reach routed GDS in CI. The partition's whole sign-off is OPEN on one listed item; the top has not had a whole sign-off run yet. RTL freeze is not declared.

| target | limit | measured | run |
|---|---|---|---|
| compares per cycle (bench workload) | at least 24 | 24.0 | bench `+test=workload`, commit 6373f1c |
| latency, sample register to result | at most 10, equal for all | 9 for all 192 channel and timeset groups | same |
| partition setup, ss_100C_1v60 | 0 ns or more | +1.765 ns (func), +27.2 ns (shift) | partition sign-off, commit 9df6082 |
| partition hold, ss and ff | 0 ns or more | +0.111 ns (ff) | same |
| partition IR drop (share of 3%) | 1.0% | 0.037% (VPWR) | same |
| partition DRC, LVS, antennas, router | clean | clean | same |
| partition utilization at placement | 60% | 61.1% | partition flow, commit 449ce35 |
| top setup, ss_100C_1v60, routed | 0 ns or more | +0.379 ns | sign-off timing checks, commit 9c60b07 |
| top hold, routed | 0 ns or more | **-0.511 ns** (input registers) | same |
| flat hold across both levels | 0 ns or more | **-0.396 ns ss, -0.194 ns ff** (top input registers); partition inputs +0.022 ns ff | `make check-flat-timing`, commit 48c7f92 |
| clock insertion, every sink | at most 6.0 ns | 5.744 ns (ss) | `make check-clock-tree`, commit 48c7f92 |
| clock skew across all sinks | at most 0.8 ns | **0.901 ns (ss)**, 0.310 ns (ff) | same |
| hold buffers | under 2% of cell area | **4.61% at the top**, 0% in the partition | `make check-hold-buffers`, commit 48c7f92 |
| top utilization at placement | 55% | **49.9%** | `make check-floorplan`, commit 9c60b07 |
| channels between partitions | at most 40 um | 38.08 um | same |
| die area | under 7.0 mm2 | 6.94 mm2 (2,310 x 3,003 um) | same |
| top IR drop (share of 3%) | 2.0% | not run | |
| equivalence, routed netlists | proved | proved at both levels | `make equiv-part equiv-top` |

Closed: the bench and its figures, partition timing, layout checks and IR, equivalence at both levels, and routing of both levels with no router violation. Open: the top's clock plan (the west spine and east trunk are not built, so skew and hold at the input registers fail and hold repair overshoots), the 55% outline (see "Measured sizes" in the Falster-WCU plan), the top's whole sign-off with IR, DRC and LVS, control mutants in the partition (listed in signoff/pending), and RTL freeze. Every open sign-off item is listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAM and clock gate behind wrappers |
| `model/`, `tb/` | reference model and self-checking testbench (nine runs), cell views for simulation |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, grid, placement, clock tree, routing and final stages of each level, driven by make |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, hold buffers, IR shares |
| `signoff/`, `designs/` | sign-off configuration of each level, locked limits, open items |
| `doc/` | the plan (specification with floorplan and clocking), interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |

## Tools

The build needs the installed tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, the sky130A PDK with its SRAM macros, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

    make flow            # both levels from RTL to routed GDS and partition views
    make sim-verilator   # the testbench runs
    make check-targets   # flat timing, clock tree, hold buffers, IR shares
    make ci              # the test command: what CI runs on every landing

`make ci` runs the sign-off's lock, design, bench and mutant checks, the flow of both levels through detailed routing, the early constraint checks on each placed design, the floorplan target check, equivalence of each routed netlist, and the routed layout and slack checks. It ends with a line `ci: N passed, N failed`.
