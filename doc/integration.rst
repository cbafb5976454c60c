==============================
Falster-WCU integration notes
==============================

Falster-WCU is the window and edge strobe compare unit of the 24-channel tester pin ASIC. It sits between the comparators and sampler in the west and the sequencer's fail capture in the east, and runs on one 110 MHz clock on sky130hd. The block handed to chip integration is ``wcu_top``, which holds four hardened ``wcu_part`` partitions and 12 timeset SRAMs. Its outline, fixed at RTL freeze, is 2,190 x 2,847 um (6.235 mm2). What the block does at its ports is given in the Falster-WCU interface specification, and its floorplan, clocking and budgets in the Falster-WCU plan.

These notes were started before the first synthesis. Items that are not built or measured yet are marked *open*.

Views
=====

We deliver the views of both levels. The top is used on its own for placement and routing, and the partition's views are needed for flat timing across both levels.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - view
     - contents
     - status
   * - GDS
     - ``wcu_top`` with the partitions and SRAMs merged, and ``wcu_part`` alone
     - built (see "Hand-off views")
   * - LEF
     - abstract of each level (size, pins, obstructions)
     - built (see "Hand-off views")
   * - Liberty
     - timing model of each level at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - built (see "Hand-off views")
   * - netlist
     - routed Verilog netlist of each level
     - built (see "Hand-off views")
   * - SPEF
     - extracted parasitics of each level at each corner, with the partition's SPEF read once for each instance
     - built (see "Hand-off views")
   * - SDC
     - constraints of each level for the modes ``func`` (9.090 ns) and ``shift`` (40.0 ns)
     - built for the top (see "Hand-off views"). The partition's own constraints are not handed off, since flat timing reads the top's

The SRAM views (``sky130_sram_1kbyte_1rw1r_32x256_8``) are the kit's own and are not repeated in the hand-off. The kit gives the SRAM a typical Liberty only, so timing through the SRAMs is an estimate at the slow and fast corners.

Hand-off views
==============

``make handoff``, which the default ``make`` also runs, collects the views in ``build/handoff/``. In the file names, *corner* is one of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents and use
   * - ``wcu_top.gds``
     - layout of the top with the partitions and SRAMs merged in, for chip assembly, DRC and LVS
   * - ``wcu_top.lef``
     - abstract for chip placement and routing, with the signal pins on met3 (west and east) and met2 (south), and ``VPWR`` and ``VGND`` on met5 at both ends of every strap
   * - ``wcu_top_``\ *corner*\ ``.lib``
     - timing model of the top at each corner
   * - ``wcu_top.v``
     - routed netlist without fill and tap cells, for timing and simulation
   * - ``wcu_top_pg.v``
     - the same netlist with the supply pins of every cell and macro connected, for LVS and power analysis
   * - ``wcu_top_``\ *corner*\ ``.spef``
     - parasitics of the top
   * - ``wcu_top_func.sdc``, ``wcu_top_shift.sdc``
     - constraints of the modes ``func`` and ``shift``
   * - ``wcu_part.v``, ``wcu_part_``\ *corner*\ ``.spef``
     - netlist and parasitics of the partition, for flat timing
   * - ``wcu_part.lef``, ``wcu_part_``\ *corner*\ ``.lib``
     - abstract and timing model of the partition, for timing the top's netlist with the partitions as cells
   * - ``wcu_part.gds``
     - layout of the partition alone, which ``wcu_top.gds`` already contains
   * - ``MANIFEST``
     - commit of the sources, any source files changed since, and the size and SHA-256 of every other file

The abstract blocks every layer up to met5 over the whole outline, so chip wiring must not cross the block. The parasitics were extracted with the kit's maximum, nominal and minimum RC rules for the slow, typical and fast corner. For flat timing, each partition instance (``u_part0`` to ``u_part3``) reads the same partition SPEF, for example with ``read_spef -path u_part0``.

Each timing model was written with its own corner alone and without input drivers. The test pins were left free, so every model holds the arcs of both modes, and the chip's constraints must hold ``scan_en`` and ``scan_mode`` as the mode needs.

The constraints are written out flat for each mode. We do not ship the source file ``constraints/wcu_top.sdc``, because it selects its mode from a variable and takes the reference register from a helper script of our sign-off setup. The written files hold plain SDC commands, without variables or sourced scripts. Their port budgets count from the clock pin of one top register (``-reference_pin``), the one nearest the mean clock arrival at the slow and fast corners. The input drivers and output loads are those that the budgets assume.

The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns transition, which no kit cell can drive. Our timing drops that limit and holds these pins to the 0.75 ns of the constraints, so a tool that reads the kit's view unchanged will report them.

Clock
=====

- ``clk`` enters at the middle of the west edge. It is the only clock, at 9.090 ns in functional mode and 40.0 ns in scan shift.
- The clock insertion delay is at most 6.0 ns to every sink, and the skew at most 0.8 ns, at every corner.
- All port budgets count from the mean clock arrival at the top's port registers at that corner, not from the ``clk`` pin. The sampler's and the sequencer's clocks must be balanced to this arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - corner
     - mean clock arrival at the port registers
   * - ss_100C_1v60
     - 4.174 ns over 1,734 port registers (``make check-clock-tree`` on the routed top at RTL freeze)
   * - tt_025C_1v80
     - not measured yet
   * - ff_n40C_1v95
     - 1.523 ns over the same registers

The budgets themselves are listed in the Falster-WCU plan, section "Top port budgets". They assume that a ``sky130_fd_sc_hd__buf_4`` drives each input and that each output drives 20 fF. All ports have a minimum delay of 0.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - interface
     - ports
     - side
   * - samples and expect codes
     - ``smp_hi``, ``smp_lo``, ``vec_expect``
     - west, each partition's channels within its band
   * - clock, reset and control
     - ``clk``, ``rst_n``, ``smp_valid``, ``vec_valid``, ``vec_tsidx``, ``cfg_valid``, ``cfg_data``
     - west, middle
   * - results
     - ``res_fail``
     - east, each partition's channels within its band
   * - result valid and responses
     - ``res_valid``, ``rsp_valid``, ``rsp_error``, ``rsp_data``
     - east, middle
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south

The west and east pins are on met3. The pin coordinates are in the top's LEF (open).

Supply
======

The top's grid uses met4 vertical and met5 horizontal straps. The chip grid must feed each met5 strap at both of its ends, on the west and the east edge. The static IR-drop limit of 3% is shared out as 2.0% in the top's grid and 1.0% in each partition. The top's IR analysis takes the supply as ideal at the strap ends. The chip grid's own drop up to those ends comes on top of it. The supply net names and strap positions are in the top's LEF (open).

Reset
=====

``rst_n`` is synchronous and active low, and must stay low for at least 4 cycles of ``clk``. No port accepts a transfer while it is low. The Falster-WCU interface specification, section "Reset", gives what reset clears and which outputs can still be valid in its first two cycles.

Result latency
==============

The result of each vector leaves 9 cycles after the edge that loads its samples into the west input registers, for every channel and timeset, as the Falster-WCU interface specification gives in section "Results". The result of the vector presented in cycle *n* thus stands on the ports in cycle *n+10*. The fail capture can align fails with vectors by this fixed figure. The timing of configuration responses is in section "Configuration packets" of the same document.

Scan
====

- Ports ``scan_en``, ``scan_mode``, ``scan_in[23:0]`` and ``scan_out[23:0]``, on the south edge.
- Shift runs at 25 MHz (mode ``shift``), with input and output budgets of 25% of the 40 ns period.
- ``scan_mode`` opens all clock gates. ``scan_en`` and ``scan_mode`` must be held at 0 in functional mode.
- Chains 4b to 4b+3 pass through partition ``u_part<b>``, and chains 16 to 23 hold the top's own flops. The chains are stitched by location after the first global placement. Each partition chain holds 561 or 562 flops, and each top chain 1,154 or 1,155 (``make check-floorplan``).

Open items
==========

- The typical-corner clock arrival is not measured by the project's own check.
- Every open sign-off item of both levels is listed in ``signoff/pending`` of the repository, with its figure.
