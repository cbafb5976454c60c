# Falster-WCU

Falster-WCU is the window and edge strobe compare unit of a 24-channel tester pin ASIC, on sky130hd. Each tester cycle it takes 1,536 comparator sample bits from the sampler in the west, reads a timeset for every channel from 12 SRAMs, and sends a 72-bit fail result (level, glitch and conflict for each channel) east to the sequencer's fail capture, 9 cycles after the sample register. The top level `wcu_top` holds the SRAMs, the input alignment, configuration, counters and result registers, and four copies of the hardened partition `wcu_part` (six channels each). From release 2.0 one layout is signed off in two grades, 110 MHz and 125 MHz, with the same pins, outline, function and latency.

![Routed top level: four partitions in the west column, twelve SRAMs in four bands](doc/images/wcu_top_routed.png)

The routed top above and the routed partition (`doc/images/wcu_part_routed.png`, cells too small to show at this size) are drawn from the DEFs of the release 2.0 layout (commit 0392220; the same DEF checksums in the working tree and in the clean clone of the record run).

## Status

**Release 2.0.** Release 2.0 adds a 125 MHz grade on a new base layer set: one layout, built at 8.000 ns, is signed off at 110 MHz as `wcu_part` and `wcu_top` (constraints at 9.090 ns, limits unchanged) and at 125 MHz as `wcu_part_125` and `wcu_top_125` (constraints at 8.000 ns). Both grades have the same pins, outline, function and 9-cycle latency, so the two parts are interchangeable. READ_STATUS bit 2 (*rejected*) is now part of the RTL at both grades. `RECORD=1 make signoff` from a clean checkout of commit 0392220, with an empty build folder (4 threads, 58 minutes, beside a CI run), gave SIGNOFF PASS at `wcu_part_125` (27 passed), `wcu_part` (27), `wcu_top` (30) and `wcu_top_125` (30), renewed the record (`runs/signoff.csv`, with rows for all four) and ended `signoff: 23 passed, 0 failed`, every own check passing at both grades. The partitions ran in the order 125 MHz first, 110 MHz last, in which a top that read the newest partition run would have taken the wrong grade's power (design review DR-2.0-1); each top names its own grade's run and read 374.2 and 425.6 mW. The closing run, `RELEASE=1 make signoff` on a clean clone of the release commit 5c9fd70 with an empty build folder (every sign-off run held to the release bars, 66 minutes at 4 threads beside two CI runs), built the same DEFs of both levels (one checksum each) and gave SIGNOFF PASS at `wcu_part_125` (28 passed), `wcu_part` (28), `wcu_top` (31) and `wcu_top_125` (31), with the record check within 2%, and `signoff: 23 passed, 0 failed`. CI (`.ci/run` on a clean clone with an empty HOME) gave `ci: 20 passed, 0 failed` in 30.0 minutes on 5c9fd70 and in 27.4 minutes on 939f519, which runs the 125 MHz steps beside the 110 MHz ones; both ran beside the closing run. `runs/respin_2_0.rst` gives the paths that bound at 8.000 ns, the fixes and the figures against release 1.2; `runs/index.rst` the run table. `tb/pending` is empty.

| release | commit | what changed |
|---|---|---|
| 1.0 | 9d35816 (closing run at 3f02cc3) | both levels signed off: clock spread fixed at the gated trees, partition bench and control mutants, sign-off hold margin, SRAMs held in scan mode, hand-off views and integration notes |
| 1.1 | 3906315 (closing run; layout and record at c1228b6) | base layers respun, RTL unchanged: spare cell islands at both levels (110 and 440 cells), 24 top scan chains of 759 flops (a load takes 759 shift cycles instead of 1,155), decap cells in the free rows, the plan's measured figures |
| 1.2 | 031531c (closing run; layout and record at c58ad3c) | READ_STATUS bit 2 (rejected) as a metal-only ECO of the top on 15 spares; via3, met4, via4 and met5 and every base layer kept; chain 21 holds 762 flops. It is rebuilt from its own commit (`make`, which also runs its ECO stage). Its sign-off from that commit now fails the lock check, because the locked testbench, models and limits have changed since |
| 2.0 | 5c9fd70 (closing run; layout and record at 0392220) | 125 MHz grade on a new base: one layout built at 8.000 ns and signed off at 110 MHz (`wcu_part`, `wcu_top`) and 125 MHz (`wcu_part_125`, `wcu_top_125`); READ_STATUS bit 2 in the RTL; scan chains 0 to 15 start and end beside their pins; port input buffers held through the clock-tree stage's repair (hold cells); a `buf_8` and pin diodes in every top spare island; 24 chains of 759 or 760 flops, no spare flop on a chain |

The figures below are those of the release 2.0 layout, measured in the record run (`RECORD=1 make signoff` on a clean clone of commit 0392220) unless the row says otherwise. Where a figure differs by grade, the 110 MHz one comes first.

| target | limit | measured (110 MHz / 125 MHz) | run |
|---|---|---|---|
| clock | 9.090 ns / 8.000 ns | both met on one layout built at 8.000 ns | sign-off slack |
| compares per cycle (bench workload) | at least 24 | 24.0 at both grades (2.64 and 3.0 billion a second) | sign-off bench |
| latency, sample register to result | at most 10, equal for all | 9 for all 192 channel and timeset groups, at both grades | same |
| READ_STATUS bit 2 | as specified | status run passes at both grades | sign-off bench, `+test=status` |
| coverage, mutants | 90% of lines and branches; 85% and 70% (control) of mutants | 100% of lines and branches at every level; mutants 100% (partition), 100% and 95% control (top) | sign-off coverage and mutants |
| partition setup / hold, routed | 0 ns or more | +2.002 / +0.912 ns (ss); hold +0.112 ns (ff) | partition sign-off, PASS |
| top setup / hold, routed | 0 ns or more | +1.373 / +0.283 ns (ss); hold +0.014 ns (ff) | top sign-off, PASS |
| flat timing across both levels, func | 0 ns or more | setup +1.223 / +0.133 ns (ss); hold +0.243 ns (ss) and +0.027 ns (ff) | `make check-flat-timing` |
| flat timing, shift (40 ns) | 0 ns or more | setup +18.950 ns (ss), hold +0.243 / +0.027 ns (ss / ff) | same |
| scan outputs in func (design review DR-2.0-3) | 0 ns or more | worst `scan_out` +3.08 / +1.99 ns (flow timing at ss; the 110 MHz figure is the same paths with 1.090 ns more period) | `reports/6_final_func_slow_scan_out.rpt` of the top |
| clock insertion, every sink | at most 6.0 ns | 4.727 / 2.595 / 1.716 ns (ss / tt / ff), one layout for both grades | `make check-clock-tree` |
| clock spread across all sinks | at most 0.8 ns | 0.533 / 0.288 / 0.212 ns (ss / tt / ff), 18,402 sinks | same |
| hold cells | under 2% of cell area | 1.26% at the top (945 hold cells, 5 delay cells), 0% in the partition, 0.63% in all (release 1.2: 1.21% at the top) | `make check-hold-buffers` |
| utilization at placement | 60% partition, 55% top, each +/- 2 | 61.9%, 55.0% | `make check-floorplan` |
| channels between partitions | at most 40 um | 38.08 um | same |
| die area | under 7.0 mm2; the outline's 6,234,930 um2 | 6.235 mm2 (2,190 x 2,847 um) | sign-off goals |
| IR drop (shares of 3%) | 1.0% partition, 2.0% top | 0.039% + 0.541% = 0.579% / 0.044% + 0.615% = 0.659% | sign-off ir; `make check-ir-share` |
| power at the workload | | partition 24.9 / 28.3 mW; top with partitions and SRAMs 374.2 / 425.6 mW (SRAMs at 10 / 11.4 mW each) | sign-off power |
| DRC, LVS, antennas, router | clean | clean at both levels | sign-off drc, lvs, antenna, routing |
| equivalence, routed netlists | proved | proved: partition and top | `make equiv-part equiv-top` |
| four-state reset | no unknown control output | pass | `make sim-xcheck` |
| scan | every chain flushes; timesets kept | 4 partition chains (561-562 flops); 24 top chains of 759 or 760 (a load takes 760 shift cycles); no spare flop on a chain; 3,072 timesets read back after scan | `make sim-scan-shift`, `make sim-scan-timeset` |
| spare cells | islands over all logic, none on function nets | 110 in 10 partition islands, 480 in 40 top islands, each top island with a `buf_8` that reaches the next island of its row | `make check-spares` |
| hand-off views | read back at both grades | every view read back, both grades' constraints and budgets, flat timing on the handed-off files | `make check-handoff` |
| SRAM read, half cycle (design review DR-2.0-4) | known limit | typical Liberty: +3.719 / +3.174 ns at tt; by the macro model's 3 ns data delay about +1.2 / +0.7 ns at tt *(est.)*; nothing known at ss | `doc/tables/top_timing.rst` |

Closed: every target above at both grades; the 125 MHz grade on the same layout as the 110 MHz one; READ_STATUS bit 2 in the RTL; the base-layer fixes of this respin (the port input buffers held through the clock-tree stage's repair, which took the top's hold cells from 2.04% to 1.62% on the same sources at 8.000 ns, a strong spare buffer in every top island, balanced chains with no spare flop on them, CI back within 30 minutes); design review rows DR-2.0-1 to DR-2.0-4. Open: nothing in `tb/pending`. Known limits, written down and not changed: the SRAM has a typical Liberty only, so SRAM path figures at ss and ff are estimates, and by the macro's simulation model the half-cycle read keeps only about 0.7 ns at 125 MHz at the typical corner; sign-off hold at the top is +0.014 ns at ff (the flow repairs to 0.035 ns, and sign-off's extraction reads the band input and chain-head paths lower); the partition's spare islands have no `buf_8` and no pin diodes, which would have put its placement over its utilization band, so a fix there lands new contacts on the outputs it uses; the claim that a fix at the top keeps li1 and `mcon` rests on the layout, not on a fix made; scan mode must be left through reset, as the interface specification's section "Scan" states; the functional comparison of the top holds the partitions' `scan_in` pins at 0; the partition's control mutant on the `~rst_n_q` term of the clock-gate enable survives, because no port shows it; the locked cell limits (38,000 a partition, 40,000 the top) are about twice the requirements' estimates, which the counts (7,958 and 15,604 synthesized) meet from below.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAM and clock gate behind wrappers |
| `model/`, `tb/` | reference models and self-checking testbenches of the top (eleven runs) and the partition (seven runs), locked as release 1.2 has them; four-state reset, scan shift and scan timeset benches, cell views for simulation; `tb/pending`, the list of open items |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, grid, placement, clock tree, routing and final stages of each level, driven by make |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, clock tree, hold buffers, spare cells and decaps, IR shares, hand-off read-back |
| `signoff/`, `designs/` | sign-off configuration of each level at each grade (`wcu_part`, `wcu_top` at 110 MHz, `wcu_part_125`, `wcu_top_125` at 125 MHz), locked limits |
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
    make signoff         # both levels from the sources, the four whole sign-off runs, every own check at both grades
    make ci              # the test command: what CI runs on every landing

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks of both levels, the bench of both levels at 125 MHz, the four-state reset check, the flow of both levels through routing and the hand-off views, the early constraint checks on each placed design, the floorplan target check, equivalence of each routed netlist, the supply feed point check, the scan shift and scan timeset benches, the spare cell and decap check with its bad-input cases, the hand-off read-back, the routed layout and slack checks at 110 MHz and the slack at 125 MHz. It ends with a line `ci: N passed, N failed`.

`make signoff` prints each sign-off verdict as it stands; only SIGNOFF PASS signs a level off. It also writes the generated tables in `doc/tables/` from the run's layouts. `RECORD=1 make signoff` renews `runs/signoff.csv` after a change that moves the figures, and `RELEASE=1 make signoff` holds every sign-off run to the release bars. The layout is built at 8.000 ns (`LAYOUT_PERIOD` in `flow/common/common.mk`); the constraints take each grade's period from `FUNC_PERIOD`. The top's IR feed points (`signoff/wcu_top.power.toml`) are generated from the routed layout by `make power-sources` and checked against it by `make check-power-sources`.
