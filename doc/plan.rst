==================
Falster-WCU plan
==================

Falster-WCU checks the comparator states of 24 tester channels against their expect codes once per tester cycle, and reports three fail classes (level, glitch, conflict) for each channel. Each cycle it takes 1,536 sample bits and a vector from the west, reads one timeset per channel from 12 SRAMs of 256 x 32 bits, and sends a 72-bit result to the sequencer's fail capture in the east. It is built on sky130hd at 110 MHz as a top level with four copies of one hardened partition, six channels in each, and the SRAMs between the partitions and the east edge. From release 2.0 the same layout also serves a 125 MHz grade (see "Release 2.0: the 125 MHz grade"). What is seen at the ports and in the registers is given in the Falster-WCU interface specification. This plan covers the structure, floorplan, clocking and budgets.

Figures marked *(est.)* are estimates. Most were made before the first synthesis, and where a run has since measured one, the measured figure follows it with the name of the run. Figures that rest on the SRAM's timing or pin capacitance are estimates too, because the kit gives the SRAM a typical Liberty view only. Among the measured figures these are the slacks into and out of the SRAMs, the lead of the SRAM clock pins and the spread of all sinks (Falster-WCU integration notes, section "Estimates").

Levels and names
================

The names below are used by the locked limits and the sign-off configuration, and stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - top level
     - ``wcu_top``
   * - partition
     - ``wcu_part``, instances ``u_part0`` (north) to ``u_part3`` (south)
   * - clock
     - port and SDC clock ``clk`` at both levels
   * - modes
     - ``func`` (9.090 ns at 110 MHz, 8.000 ns at 125 MHz) and ``shift`` (40.0 ns, scan shift at 25 MHz)
   * - sign-off names of the 125 MHz grade
     - ``wcu_top_125`` and ``wcu_part_125``, on the same modules and layout as ``wcu_top`` and ``wcu_part``
   * - reset
     - ``rst_n``, synchronous, active low
   * - sizing parameter
     - ``CHANNELS_PER_PART``, 6, range 4 to 6
   * - SRAM
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.50 um) behind ``wcu_timeset_ram``
   * - clock gate
     - ``sky130_fd_sc_hd__sdlclkp_*`` behind ``wcu_clock_gate``

SRAM ``k`` serves channels ``2k`` and ``2k+1``, and partition ``b`` holds channels ``6b`` to ``6b+5``. SRAMs ``3b`` to ``3b+2`` thus serve partition ``b`` alone. With an odd channel count each partition gets ceil(n/2) SRAMs and one port is left unused, so that no SRAM serves two partitions. The ports of both levels are listed in the Falster-WCU interface specification, sections "Ports of wcu_top" and "Ports of wcu_part".

Pipeline stage map
==================

Edge 0 is the clock edge that loads cycle *n*'s samples and vector into the west input registers. The result of vector *n* is loaded into the result register at edge 9, which makes the latency from the west sample register to ``res_valid`` 9 cycles (limit 10). The fail counters update from the result register at edge 10, which adds nothing to the latency.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - edge
     - level
     - registers
   * - 0
     - top
     - input registers for samples, vector and configuration word, in the west strip
   * - 1
     - top
     - SRAM input registers beside each SRAM (address, chip selects, write data), and sample alignment 1
   * - 2
     - SRAM
     - address latched, with the read data after the falling edge, and sample alignment 2
   * - 3
     - top
     - timeset registers beside ``dout0`` and ``dout1`` (half a cycle for the read), and sample alignment 3
   * - 4
     - partition
     - input registers at the pins for samples, expect codes, timesets and valid bits
   * - 5
     - partition
     - mask decode (window masks for cycles *n* and *n+1*, strobe selects, expect code)
   * - 6
     - partition
     - own-cycle flags of vector *n* (window, strobe vote, conflict)
   * - 7
     - partition
     - carry flags of vector *n* on the samples of cycle *n+1*, merged into the fail class in the output register
   * - 8
     - top
     - result capture registers east of the partition, with the channel enable mask
   * - 9
     - top
     - result register in the east strip, driving ``res_*``

The sample alignment stages sit in the west strip, beside the partition's west pins.

The latency is the same for all channels and timesets because each vector passes through the same registers and no stage is skipped or stalled. The sample bus is not stalled and the result bus is not held back. The SRAM read takes edges 1 to 3 whatever the timeset. The carry stage at edge 7 runs for each vector, and a result waits for the next cycle's samples whether or not its window carries into that cycle. The sequencer's fail capture relies on this fixed figure to align fails with vectors.

A long path found at placement is cut in the RTL within this map. The map itself changes only through a design review.

SRAM read
=========

The SRAM input registers launch the address at edge 1 and the SRAM latches it at edge 2. The SRAM's word line and sense enable run only while its clock is low, so the read data follows the falling edge, and the timeset registers beside ``dout0`` and ``dout1`` capture it at edge 3. The read thus has the low phase, half a cycle. The SRAM clock pins are clocked 0.25 to 0.36 ns ahead of the timeset registers at ss (0.09 to 0.13 ns at ff). That lead is not read time: ``dout`` returns to 0 after the SRAM's own rising edge when the next cycle selects the port, so the lead is hold debt at edge 3 (design review row DR-2.3-2).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - 110 MHz, top clock as reference
     - ns
   * - low phase at the SRAM clock pin
     - 4.545
   * - setup uncertainty at ss
     - -0.27
   * - left for the SRAM read, the wire and the register setup
     - 4.275
   * - read at ss, first characterized view (slowest bit, 0.05 ns clock transition, 10 fF)
     - 9.54
   * - read at tt and ff, same views
     - 5.31 and 3.60

The characterized views (section "Release 2.3: the timeset SRAM at its own corners", and its run record ``runs/sram_2_3.rst``) rest on sign-off's C-only extraction of the macro. On them the read does not fit at ss or tt, and fits at ff with 0.95 ns of the low phase left. The typical Liberty of the kit, on which release 1.0 to 2.2 were timed, gave the read 0.34 to 0.48 ns and the path 3.475 ns of slack at ss with its derate; it comes from no circuit simulation.

Timed at the top with the characterized views and the design's derates, the release 2.2 layout has these worst slacks on the SRAM paths at 110 MHz (sign-off timing, release 2.3 run record, section "SRAM paths"):

.. list-table::
   :header-rows: 1

   * - path
     - ss
     - tt
     - ff
   * - read, falling edge to the timeset registers
     - -6.231 ns
     - -1.636 ns
     - +0.329 ns
   * - hold at edge 3, rising edge to the timeset registers
     - +4.652 ns
     - +2.262 ns
     - +1.437 ns
   * - setup at the SRAM inputs
     - +6.033 ns
     - +7.365 ns
     - +7.855 ns
   * - hold at the SRAM inputs
     - +0.021 ns
     - -0.166 ns
     - -0.171 ns

The paths into the SRAM from edge 1 to edge 2 have a full cycle less the 0.3 ns offset and are not critical for setup, but they are for hold. The characterized views ask for 0.1 to 0.7 ns of hold, where the kit's view asked for -0.056 ns, and 391 SRAM input pins at tt and 395 at ff miss by up to 0.17 ns. At ss the SRAM clock's 4.545 ns high phase is also 5.32 ns shorter than the precharge that the view needs.

Floorplan
=========

Outline
-------

The die is a rectangle with H = 1.3 W, and the limit is 7.0 mm2 with the SRAMs. That gives W at most 2,320 um. We took 2,310 x 3,000 um (6.93 mm2) as the nominal outline. The outline was fixed at RTL freeze from the measured areas, at 2,190 x 2,847 um (see "Outline at RTL freeze").

The die is split north to south into four bands of 750 um, one for each partition. Band ``b`` holds ``u_part<b>`` and SRAMs ``3b`` to ``3b+2``, which serve its channels. From west to east a band has a west strip, the partition column, the SRAM row and the east strip.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - dimension
     - derivation
   * - partition column, height
     - 4 x 710 + 3 x 40 = 2,960 um, leaving 20 um north and south
   * - channels between partitions
     - 40 um, the specification's limit
   * - west strip
     - 140 um
   * - partition
     - 490 x 710 um
   * - SRAM row
     - 3 x 479.78 + 2 x 60 = 1,559.3 um wide, 397.5 um tall
   * - east strip and gaps
     - 2,310 - 140 - 490 - 1,559.3 = 120.7 um, for the east strip and the gap east of the partition

These are the nominal sizes. The outline fixed at RTL freeze makes the partition 247.94 x 677.28 um (see "Outline at RTL freeze"). In the release 1.0 closing run the channels between partitions measure 38.08 um.

Regions
-------

- **West strip (140 um).** The input registers and the three sample alignment stages of the band, beside the partition's west pins. With 384 sample bits and 12 expect bits in a band, we planned about 4 x 396 = 1,584 flops for the strip. In the release 1.0 closing run a band has 396 input registers and 1,200 alignment registers. At about 26 um2 a scan flop *(est.)*, taken from our estimate of 244,000 um2 for about 9,300 top scan flops, the planned count is about 41,600 um2, 42% of 140 x 710 um, with the rest left for the clock spine, the clock gates and buffering.
- **Partition column.** One ``wcu_part`` per band, planned at 490 x 710 um and fixed at 247.94 x 677.28 um at RTL freeze, with channels of at most 40 um between neighbours. Samples and expect codes enter its west edge, timesets enter its east edge, and fail classes leave its east edge.
- **SRAM row.** Three SRAMs side by side, 60 um apart, in orientation N, centred in the band. That leaves about 176 um above and below each row within the band. The SRAM's LEF puts port 0's controls on its west and bottom edges with ``dout0`` on the bottom, and port 1's on its east and top edges with ``dout1`` on the top. The SRAM input registers therefore sit at the address edges, and the timeset registers above (``dout1``) and below (``dout0``).
- **East strip.** The result register, the fail counters and the response logic, beside the output pins. The result capture registers sit east of each partition.

Utilization
-----------

Utilization is instance area (standard cells, partitions and SRAMs) over core area, as the placer reports it. The starting figures are 60% in each partition and 55% at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - instances
     - count
     - area each
     - area
   * - top's own cells
     - 20,000 *(est.)*
     - 15 um2 *(est.)*
     - 0.300 mm2
   * - partitions
     - 4
     - 490 x 710 um
     - 1.392 mm2
   * - SRAMs
     - 12
     - 479.78 x 397.50 um
     - 2.289 mm2
   * - total
     -
     -
     - 3.98 mm2

- In a partition we take 11 um2 a cell. 19,000 cells then cover 209,000 um2, which at 60% needs 348,300 um2, the 490 x 710 um outline.
- The top is flop-heavy, with about 9,300 scan flops planned, so we take 15 um2 a cell there. The release 1.0 closing run has 9,236 registers at the top.
- Synthesis in the release 1.0 closing run gives 7,949 cells a partition and 16,060 at the top. Routed, the cells cover 99,604 um2 in a partition and 395,353 um2 at the top (see "Measured sizes").
- At 55% the top would need 3.98 / 0.55 = 7.24 mm2, about 7.25 mm2. The 7.0 mm2 limit binds first.
- Over the nominal die (6.93 mm2) the top starts at 57%, and over a core that keeps only the 20 um margins north and south (2,310 x 2,960 um, 6.84 mm2) at 58%. The measured start is listed at RTL freeze, and in the release 1.0 closing run the top places at 54.9%.

Pins
----

Pins sit on the side of their interface, on met3 on the west and east edges. At the met3 pitch of 0.68 um a band of 750 um has about 1,100 tracks.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 30

   * - interface
     - ports
     - pins
     - place
   * - samples and expect codes
     - ``smp_hi``, ``smp_lo``, ``vec_expect``
     - 1,584
     - west, 396 within each band
   * - clock, reset and control
     - ``clk``, ``rst_n``, ``smp_valid``, ``vec_valid``, ``vec_tsidx``, ``cfg_valid``, ``cfg_data``
     - 44
     - west, middle
   * - results
     - ``res_fail``
     - 72
     - east, 18 within each band
   * - result valid and responses
     - ``res_valid``, ``rsp_valid``, ``rsp_error``, ``rsp_data``
     - 35
     - east, middle
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 50
     - south

The abstract of the release 1.0 closing run has the same pin counts (Falster-WCU integration notes, section "Pins"). The busiest edge carries 396 pins in a band of about 1,100 tracks. ``clk`` enters at the middle of the west edge, where the channel between partitions 1 and 2 meets it.

Wires across the partition column
---------------------------------

The top routes no signal over a partition. About 100 wires cross the partition column from west to east: the timeset index, the run state, the configuration write bus, the reset and ``chan_en``. They use the three channels between partitions and the margins north and south of the column. Each 40 um channel has 58 met3 tracks, 174 in all, before the margins are counted. The clock trunk to the east also runs through the channel between partitions 1 and 2.

Clock plan
==========

There is one clock, entering at the middle of the west edge. Because the top routes nothing over a partition, the root splits into two placed branches.

- **West branch.** A spine along the west strip feeds the west-strip registers and the four partition clock pins, each at the middle of its partition's west edge.
- **East branch.** A trunk runs east through the channel beside the clock pin to a north-south spine in a gap between SRAM columns. It feeds the SRAM clock pins, the registers beside the SRAMs and the east strip.
- **Leaf trees.** A tap serves the sinks of one place that share a target time, and the tree builder builds the trees below the taps. Each clock gate stands at the middle of its registers, and each west-strip gate has a tap of its own (see "Clock gating").

Clock buffers in front of the spine nodes and taps (pads) bring each group to its target. The groups are balanced after the tree is built, again on the global routes, and once more with the difference between extracted and estimated wires as a correction.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - target
     - aimed
     - limit
     - measured (ss / tt / ff)
   * - insertion delay to every sink (top registers, SRAM clock pins, partition registers)
     -
     - 6.0 ns
     - 4.473 / 2.486 / 1.630 ns
   * - spread across all 18,240 sinks
     - 0.5 ns
     - 0.8 ns
     - 0.536 / 0.305 / 0.208 ns
   * - SRAM clock pins ahead of the top's aligned registers
     - 0.3 ns (slow)
     -
     - 0.293 to 0.368 ns (slow)
   * - partition registers ahead of the top's aligned registers
     - 0.05 ns (fast)
     -
     - 0.056 to 0.066 ns (fast)
   * - capture registers ahead of their partition's registers
     - 0.05 ns (fast)
     -
     - 0.027 to 0.039 ns (fast)
   * - input registers ahead of the top's aligned registers
     - 0.06 ns (fast)
     -
     - 0.040 to 0.077 ns (fast)

The measured figures are from the closing run (commit 3f02cc3), flat, with each partition's netlist and parasitics in its copy. "Clock plan measurements", generated by ``make clock-table``, lists every partition, SRAM and register group at each corner. A time there is midway between the early and late arrival, as sign-off takes it. The top's aligned registers are all its registers but the input and capture registers, and their mean is 4.114 ns (ss), 2.268 ns (tt) and 1.492 ns (fast).

Buffer delay falls about 2.75 times from the slow corner to the fast one (4.114 to 1.492 ns for the aligned registers). We therefore size each offset for hold at the fast corner and check the window at the slow one, where an offset of 0.05 ns at the fast corner is about 0.14 ns.

- **Partition clock pins.** Each pin is driven ahead of the top's registers by the partition's mean insertion, as its own build reports it (1.600 ns ss, 0.590 ns ff), plus the launch offset. Behind the pin the partition takes 1.547 ns (ss) and 0.569 ns (ff) in flat timing, a little less than its build reports, because that build drives its clock port through the buffer that its constraints set on every input. The partition registers then lead the top by 0.056 to 0.066 ns at the fast corner, against the 0.05 ns aimed.
- **Launch into the partitions.** Band *b*'s alignment and timeset registers launch into partition *b*. At the fast corner they run 0.053 to 0.089 ns after the partition's registers. With a clock-to-output of about 0.19 ns *(est.)* we expected the inputs to change at least 0.24 ns after the partition's clock, against the 0.15 ns budget. Flat timing in the release 1.0 closing run measured less margin than that, with a least hold slack of 0.016 ns on the top's side of the budget (west inputs, ff).
- **Capture.** The capture registers run 0.027 to 0.039 ns ahead of their partition at the fast corner, a little less than aimed. Hold at the capture registers passes with 0.126 ns on the partition's side ("Partition budgets").
- **SRAM.** The SRAM clock pins lead the aligned registers by 0.293 to 0.368 ns at the slow corner, and their own timeset registers by 0.251 to 0.360 ns, which widens the read window (see "SRAM read").
- **Input registers.** The band input registers lead the aligned registers by 0.040 to 0.077 ns at the fast corner. This lead gives the paths from the input registers into the alignment registers hold margin. The port budgets count from the sign-off's reference register (see "Top port budgets"), not from the input registers. The remaining hold cells (0.95% of the top's cell area) all sit in front of input registers.

Hold buffers must stay under 2% of the cell area. Flat timing across both levels, with each partition's SPEF, measures all of this.

Partition budgets
=================

Every port of ``wcu_part`` has a budget that counts from the mean clock at the registers of its own partition. The partition's constraints set the budgets, and its hand-off constraints for ``func`` and ``shift`` carry them. Flat timing across both levels splits each port's slack at its budget into the top's side and the partition's side. "Partition budget measurements", generated by ``make partition-budgets``, lists the worst slack of every group on both sides at ss and ff in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path (func, slow corner)
     - top's share
     - partition's share
   * - samples, expect codes, valids, timesets, enables and reset into the partition (input delay)
     - launch to pin, 4.5 ns
     - pin to input register, 9.09 - 4.5 - 0.27 = 4.32 ns
   * - fail classes out of the partition (output delay)
     - pin to capture register, 4.5 ns
     - register to pin, 9.09 - 4.5 - 0.27 = 4.32 ns

The 0.27 ns setup uncertainty is charged where the partition's constraints time the port, at its input register or at its output pin. At 125 MHz the top keeps the same 4.5 ns and the partition's share is 3.23 ns (see "Release 2.0: the 125 MHz grade"). In shift each side gets 25% of the 40 ns period, and the other keeps 29.73 ns.

For hold, inputs arrive no earlier than 0.15 ns after the partition's mean clock at the fast corner, and the partition keeps its input registers within 0.05 ns of that mean. The top meets the 0.15 ns with its launch offset, a fast-corner clock-to-output of about 0.19 ns and about 0.005 ns of wire. Outputs have a minimum of 0, because the top captures ahead of the partition's registers and meets hold there.

The first plan asked 0.3 ns at the partition inputs and took the launch offset as 0.15 ns. Sized at the slow corner, that offset shrinks to 0.15 / 2.8 = 0.054 ns at the fast corner, and the top then delivers 0.054 + 0.19 + 0.005 = 0.25 ns, short of 0.3 ns. Closing that gap on the top's side takes a delay cell on each of about 1,600 partition inputs, 1.3% of all cell area and two thirds of the hold-buffer allowance. The budget is therefore 0.15 ns at the fast corner, with the offsets sized there.

In the release 1.0 closing run (commit 3f02cc3) both sides of every functional group meet their budgets at ss and ff in both modes. The least setup on the top's side is 0.165 ns (timesets, ss), and on the partition's side 2.134 ns (enables, ss). The least hold is 0.016 ns on the top's side (west inputs, ff) and 0.107 ns on the partition's side (timesets, ff). In release 1.1 (commit c1228b6) they are 0.020 ns (reset, ss), 2.061 ns (enables, ss), 0.050 ns (west inputs, ff) and 0.109 ns (timesets, ff).

In release 1.0 the partition's scan ports connected straight to the top's scan ports, and the split at the partition's scan pins missed on the top's side by up to 3.47 ns of setup (shift, ss) and 0.007 ns of hold (ff), so those budgets were held only as part of the port-to-port path. In release 1.1 each partition scan pin has a top register on its other side, and the split holds like that of every other group. The least slack on the top's side is 2.114 ns of setup (scan inputs, func, ss) and 0.044 ns of hold (scan inputs, ff), and on the partition's side 2.799 ns (scan outputs, func, ss) and 0.163 ns (scan outputs, ff).

Top port budgets
================

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - ports
     - mode
     - budget
   * - ``smp_*`` (adjacent sampler)
     - func
     - 3.6 ns input delay
   * - ``vec_*``, ``cfg_*``, ``rst_n`` (distant sequencer)
     - func
     - 4.5 ns input delay
   * - ``res_*``
     - func
     - 4.1 ns output delay
   * - ``rsp_*``
     - func
     - 4.5 ns output delay
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - func
     - 3.6 ns input delay (the default)
   * - ``scan_out``
     - func
     - 4.1 ns output delay (the default)
   * - ``scan_*``
     - shift
     - 25% of 40 ns, in and out

The budgets are in ns and are the same at both grades, because the neighbours' delays are physical. All ports have a minimum delay of 0, because only the maximum is specified.

All port budgets count from the sign-off's reference, at each corner, and not from the ``clk`` pin. The reference is the clock pin of the top register whose arrival lies nearest the mean arrival of all the top's registers, and the SDC sets the delays against it. With the reference at the ``clk`` pin the budgets could not be met. A result output would have 9.09 - 0.27 - 4.1 = 4.72 ns for insertion, clock-to-output and the output buffer, against 6.0 ns of allowed insertion, and samples that change at 0 ns would meet registers clocked near 3 ns and miss hold by nearly that much.

The reference is not the mean of the port registers. On the release 1.1 clock tree it lies 0.14 ns after them at ss (4.076 against 3.933 ns, in the hand-off tables of the release 1.2 record run at commit c58ad3c, whose clock tree is that of release 1.1). An input therefore has 0.14 ns less inside the block than its budget suggests, and an output 0.14 ns more. The table gives what is left at ss for the path between the port and its register, after the 0.27 ns setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - budget
     - inside at 9.090 ns
     - inside at 8.000 ns
   * - ``smp_*``
     - 3.6 ns in
     - about 5.08 ns
     - about 3.99 ns
   * - ``vec_*``, ``cfg_*``, ``rst_n``
     - 4.5 ns in
     - about 4.18 ns
     - about 3.09 ns
   * - ``res_*``
     - 4.1 ns out
     - about 4.86 ns
     - about 3.77 ns
   * - ``rsp_*``
     - 4.5 ns out
     - about 4.46 ns
     - about 3.37 ns

At 8.000 ns, for example, the vector inputs have 8.0 - 4.5 - 0.27 - 0.14 = 3.09 ns. In func the scan outputs have the same 4.1 ns as the results (see "Budgets at 8.000 ns").

The Falster-WCU integration notes, section "Clock", give the reference register as the point to which the sampler's and sequencer's clocks must be balanced. The sign-off holds the registers on port paths within 3% of the period or 500 ps of the mean, the bar for a block with macros, which applies to the top.

Power
=====

- **Partition.** met1 rails and met4 straps, with its supply pins on met4.
- **Top.** met4 vertical and met5 horizontal straps. The met5 straps cross the SRAMs' met4 supply pins (``vccd1`` along each SRAM's east edge, ``vssd1`` along its west edge) and the partitions' met4 pins. The supply is fed at both ends of each met5 strap, on the west and east edges, where the chip grid continues.

The static IR-drop limit is 3% per rail. The drops of the two levels add, because a partition's cells see the top's drop at the partition's pins and their own drop on top of it. We share the limit out as 2.0% at the top and 1.0% in each partition. In the top's analysis each SRAM draws 10 mW *(est.)*, and each partition draws the power measured in its sustained-workload run, at its met4 supply pins. In the release 1.1 layout (commit c1228b6) a partition draws 24.7 mW in its own workload run, and the top with its partitions and SRAMs 370.3 mW. The drops are 0.039% in the partition and 0.538% at the top, 0.578% in all (release 1.0: 24.4 mW, 368 mW, 0.032% and 0.539%). The partitions hold 4 x 7,949 of the 47,422 synthesized cells (15,626 at the top) and draw 4 x 24.7 mW of the 370.3 mW, so the top's analysis must include their current in its met5 straps.

Scan
====

- Full scan. All flops are replaced by scan flops after the floorplan, and the chains are stitched by location after the first global placement.
- Each partition has 4 chains of 561 or 562 flops. The top has 24 chains, 22 of 759 flops and 2 of 760, the 18,218 scan flops of the die over 24 (release 2.0, whose RTL adds two flops to release 1.1's 18,216). Chains 0 to 15 start and end at the free top flop nearest their own scan pins, so that the wire from the south edge to their band lies between two flops and not on a port path.
- Chain 4b + k starts with about 99 top flops from band *b*'s west strip, runs through the partition's chain *k*, and ends with about 99 more. The top takes them from the south end of the strip, nearest the partition's scan pins, in one slab of the strip for each side of each chain. In band 3 the slabs start above the strip's lowest 60 um, which the top's own chains keep, so that those chains end near the south edge and their ports. Chains 16 to 23 hold the rest of the top's flops, cut into columns by x.
- Each partition scan pin therefore has a top register on its other side, and its shift budget splits at the pin like that of every other partition port.
- Shift runs at 25 MHz. A load takes as many cycles as the longest chain: 760 cycles, 30.4 us. With the top's own flops on 8 chains of 1,155 it took 46.2 us.
- Release 2.2 puts its three spare flops into the chains (section "Ties and contacts"). The top then has 20 chains of 759 flops, 3 of 760 and chain 21 of 761, 18,221 flops in all, and a load takes 761 cycles, 30.44 us. The partition's fix uses no flop, so its chains are as above.
- ``scan_mode`` opens every clock gate through its test enable. ``scan_en`` gets a buffer tree.
- Both sign-off modes hold ``scan_en`` constant. The top's constraints time its tree in a mode of their own, ``scan``, with ``scan_mode`` at 1 and ``scan_en`` free at 8.000 ns, which the flat timing check runs at ss, tt and ff and fails on any negative slack of a path from ``scan_en``. The flow's layout mode times the same paths during placement and repair. The tree reaches every flop of the die, and both modes give the paths from the port a multicycle path of 3 for setup, with hold kept at the launch edge (multicycle 2), so that the tree need not settle within one functional cycle. This is sound because ``scan_en`` changes only in scan mode and only in the window after a rising edge that the interface specification gives in section "Scan", which leaves the tree those three cycles less the input budget.
- A scan shift simulation in the project flushes each chain and measures its length. It drives ``scan_en`` at the shift clock, with one capture between two shift bursts, and asserts the window on every change of ``scan_en``. A case with the changes just past the window must make it fail.
- Both ports of every timeset SRAM are held deselected while ``scan_mode`` is 1, because the select and write-enable registers are scan flops. Scan mode is left through reset, and a scan simulation on the final netlist loads every timeset, shifts and captures, and reads them back.
- Spare flops are off the chains in the base layers (see "Spare cells"), and a fix that uses one puts it into a chain.

Spare cells
===========

Both levels carry spare cells, so that a functional fix after the base layers are fixed can be made in metal alone. They are inserted after the first global placement and the scan stitching, in islands spread over every region that holds logic.

.. list-table:: Mix of one island
   :header-rows: 1

   * - cell
     - count
   * - ``nand2_2``
     - 2
   * - ``nor2_2``, ``inv_2``, ``mux2_2``, ``xor2_1``, ``a21oi_2``, ``o21ai_2``, ``buf_2``
     - 1 each
   * - ``buf_8`` (strong buffer, kind ``strong``), top only
     - 1
   * - ``sdfxtp_1`` (scan flop)
     - 2
   * - ``conb_1`` (tie)
     - 1
   * - ``diode_2`` (pin diode on each output and on the tie's ``HI``), top only
     - 13

.. list-table:: Islands
   :header-rows: 1

   * - level
     - islands
     - spare cells
     - share of the level's placed cells
   * - ``wcu_part``
     - 10, on a grid of 2 columns and 5 rows over the core
     - 110
     - 1.2% of 8,883
   * - ``wcu_top``
     - 40: 2 in each band's west strip, 1 south and 1 north of each SRAM beside its port registers, 2 in each band's east strip by the result registers and counters
     - 480
     - 1.8% of 25,972

The ties and pin diodes are not counted as spare cells.

The partition's islands stand 116 to 132 um apart, within the 280 um that their ``buf_2`` drives under the slew limit, so that buffer is their strong one and they hold no ``buf_8``. They have no pin diodes either. With both, the partition placed at 62.31%, over its utilization band of 60% +/- 2, and without them at 61.94% (61.20% before the spares). A fix in the partition therefore lands new contacts on the spare outputs that it uses and changes li1 and ``mcon`` there too, as release 1.2 did. The rest of this section, on contacts and masks, holds for the top.

Ties and contacts
-----------------

Every input of a spare is tied low through its island's tie cell. Every output, and the tie's ``HI``, drives a pin diode of its own placed beside it. The router therefore lands a contact (``mcon``) and a met1 wire on every spare pin in the base layers, where release 1.2 found the outputs and ``HI`` bare. In the final DEF of both levels every spare net is routed on met1 with an ``mcon`` at each pin, and no spare net has li1 wire. The gates, the tie cell, the diodes and the spare nets are marked do-not-touch, so that repair neither sizes, buffers nor removes them. The flops are left free, since the tree builder stops on a do-not-touch sink. They take the clock from the clock root, so the tree builder puts each one on the tree of its neighbours, and a flop used later is already balanced. They count in the clock insertion and spread like every other sink.

A metal fix keeps li1 and ``mcon`` as they are. It must change exactly these masks:

- met1, to cut a used input's branch off its island's ``LO`` net and to join the pin's existing met1 landing to the new net.
- via, met2, via2 and met3, which carry the new nets between the cells, and via3 and met4 only where a new net needs them.

Release 1.2 changed li1, mcon, met1, via, met2, via2 and met3, seven masks, because the used outputs and the ``HI`` pins had no contact and the touched nets were routed again in full. The fix must therefore keep each touched pin's contact and met1 landing and route from it, instead of removing the net's wires. A used output keeps its diode. The diode is harmless on a signal net and counts as antenna protection for the new wire. A used input that needs a constant high takes it from the island's ``HI`` net, which already has its contact.

A spare flop is a scan flop with its scan enable and scan input tied low. When a fix uses one, it is put into the chain link that it lengthens least, between two neighbouring flops: the first one's ``Q`` drives its ``SCD``, its ``Q`` drives the second one's ``SCD``, and its ``SCE`` takes the second one's ``scan_en`` net. Each used flop takes a chain of its own where one passes within 100 um of added chain wire, and otherwise joins the nearest link's chain, which then grows by more than one flop. The scan shift simulation measures the new lengths. In the base layers no spare flop is on a chain, and the chains are the same as without the islands (4 of 561 or 562 flops in the partition, 22 of 759 and 2 of 760 at the top).

Reach
-----

The reach of a fix is set by slew, not by the distance to the farthest register. A tapped net keeps its driver, so the island's strong buffer is there to carry a net to the next island of its row. Its row neighbour stands 116 to 132 um away in the partition. At the top the SRAM islands of a row stand 545 to 552 um apart, an east strip island 336 to 360 um from the SRAM island beside it, and a west strip island 709 to 718 um from its SRAM island. These are distances from the buffer to the neighbour's middle, as the spare check reports them.

We chose the cell by timing each buffer at ss_100C_1v60 in the static timer, with a 0.75 ns ramp at its input, into a wire of 20 RC sections and four ``nand2_2`` inputs at the far end. The wire takes 0.253 fF/um and 0.893 ohm/um, the highest capacitance per um of the 1,631 two-pin nets longer than 300 um in the routed top (slow extraction, median 0.185 fF/um).

.. list-table:: Slew at the far end (ns), limit 0.75
   :header-rows: 1

   * - driver
     - 134 um
     - 540 um
     - 720 um
   * - ``buf_2``
     - 0.41
     - 1.17
     - 1.52
   * - ``buf_4``
     - 0.24
     - 0.68
     - 0.88
   * - ``buf_6``
     - 0.18
     - 0.49
     - 0.64
   * - ``buf_8``
     - 0.15
     - 0.40
     - 0.52

``buf_8`` is the smallest buffer that stays within 0.6 ns (the 20% slew margin that the top's repair keeps) at 720 um, so every island of both levels holds one. A fix can now run from an island to its row neighbour through the strong buffer, where release 1.2 had to stay in islands beside both its inputs and its merge point.

Spread
------

Before global placement each island's room is reserved by a placement blockage over its point. The blockage is removed before insertion, and the island's cells are packed into the free legal sites of the three rows nearest the point and fixed there (placement status FIRM), so no later stage moves them. Without this, the partition's islands kept together at placement but were spread between placement and the final database, because the compare logic fills the rows around them.

The table gives the largest distance of an island's cell from the island's middle, and the largest distance of that middle from its planned point, in the final database, from the spare check.

.. list-table:: Island spread in the final database (um)
   :header-rows: 1

   * - level
     - before: spread
     - before: middle off plan
     - now: spread
     - now: middle off plan
   * - ``wcu_part``
     - 68.4 (``r1c1``)
     - 57.9 (``r0c1``)
     - 13.0 to 14.7
     - 7.4
   * - ``wcu_top``
     - 18.1 (``ram9n``)
     - 10.4 (``ram6n``)
     - 11.6 to 15.6
     - 7.7

At placement the spread was already 14.2 um in the partition and 18.1 um at the top before the change. The middles now lie a few um east of the planned points, because the packing steps over the tap cells. No register of the partition lies more than 89.8 um from the middle of an island (122.9 um before), and no register of the top more than 315.2 um (362.4 um before).

Placement and timing
--------------------

.. list-table:: Placement (3_place), slow and fast corners, WNS in ns
   :header-rows: 1

   * - level
     - run
     - utilization without / with spares
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``wcu_part``
     - before
     - 61.23% / 61.97%
     - 0.866
     - 0.419
     - 2.409
     - 0.166
   * - ``wcu_part``
     - now
     - 61.27% / 62.31%
     - 1.120
     - 0.419
     - 2.464
     - 0.166
   * - ``wcu_top``
     - before
     - 53.91% / 53.99%
     - 0.615
     - 0.373
     - 2.360
     - 0.079
   * - ``wcu_top``
     - now
     - 53.91% / 54.02%
     - 0.455
     - 0.391
     - 2.237
     - 0.085

Utilization is instance area over core, as the placer counts it. The strong buffers and the pin diodes add 0.30 points in the partition and 0.03 at the top. The top's slow setup at placement is 0.16 ns lower. Its worst path runs from ``scan_mode`` to the partitions' ``scan_mode`` pins and passes no island, and a trial run with the release 1.2 islands at the top against the new partition views (``make top-place`` in the working tree of 5136de2) gave 0.461 ns, so the change comes from the partition's new views and not from the top's islands. In the final database the top's slow setup WNS is 0.134 ns (0.019 before) and its slow hold WNS 0.291 ns (0.261). The partition ends at 0.865 and 0.215 ns (0.755 and 0.220 before).

The figures of this section come from ``make flow THREADS=4`` at commit 5136de2 and, for "before", at commit 22b8c4a, with ``make check-spares`` on each final database. The partition's islands then lost their ``buf_8`` and pin diodes (above); in the release 2.0 layout its farthest register lies 88.9 um from an island and the top's 317.1 um (``make flow`` and ``make check-spares`` at the commit that made that change).

Fill
====

The rows that the cells leave free hold decap cells (``decap_3`` to ``decap_12``) wherever three sites or more are free, and plain fill only in the gaps of one or two sites. The 1,734 port registers of the top and the partitions' registers switch on the same edge, and the decaps hold charge beside them. Decaps and fill are left out of the netlists that equivalence and sign-off read, as the taps are.

In the release 1.1 layout (commit c1228b6) the decaps cover 54,116 um2 of the partition (33.2% of its core) and 2,514,958 um2 of the top (41.1%), and plain fill 5,186 um2 and 27,664 um2.

Clock gating
============

- Each partition gates its compare pipeline per channel, and the top gates its alignment registers per channel, with ``chan_en`` as the enable.
- The enable of each gate is forced on while reset is active, so that gated registers see the reset.
- A disabled channel's ``res_fail`` bits are masked with the enable at the result capture registers, and a frozen register does not show at the ports.
- The fail counters' gates open on their own update (an increment or a clear) and during reset, not on the channel enable. A clear thus reaches a disabled channel.
- All gates are ``wcu_clock_gate`` instances, whose test enable is driven by ``scan_mode``.
- Before the clock taps are built, each gate is placed at the middle of the registers that it drives, so that the gated trees stay short and alike. The placer had left the gates near their group's tap, up to 600 um from their registers, and the gated trees of one band then differed by up to 0.36 ns at the slow corner.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - planned cells *(est.)*
     - synthesized, release 1.0 closing run
   * - ``wcu_part``, each of four
     - about 19,000
     - 7,949
   * - ``wcu_top``, own cells
     - about 20,000
     - 16,060
   * - all
     - about 96,000
     - 47,856

``CHANNELS_PER_PART`` is 6, and its accepted range is 4 to 6. Four gives 16 channels and 8 SRAMs. The throughput target of 2.64 billion compares a second needs 24 channels at 110 MHz (24 x 110 MHz), and any smaller count misses it. A cell count off the estimate thus corrects the planned size (outline, utilization and chain lengths) rather than the channel count.

Measured sizes
==============

We counted cells at the first synthesis of the full RTL of each level (slow corner, registers kept, scan flops not yet swapped).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - first synthesis
     - registers
     - cell area (um2)
   * - ``wcu_part``, each of 4
     - about 19,000
     - 7,973
     - 2,251
     - 79,354
   * - ``wcu_top``, its own cells
     - about 20,000
     - 15,525
     - 9,236
     - about 220,000
   * - all levels
     - about 96,000
     - 47,417
     - 18,240
     -

The partition came out at well under half its estimate. A channel slice needs about 370 registers and 900 gates, where the estimate had assumed about three times as much logic, so we correct the planned size rather than the channel count: about 8,000 cells a partition and about 47,000 in all. ``CHANNELS_PER_PART`` stays at 6, since the throughput target needs 24 channels. The top's count and its 15 um2 a cell agree with the plan.

The first partition outline followed from the measured area at 60%: 96,191 um2 of placed cells with scan flops and port buffers over 259 rows gave a core 231.4 um wide, and a die of 236.9 x 709.9 um. With partitions this narrow the top's nominal outline of 2,310 x 3,003 um placed at 49.9%, under its 55% start. Because the band height follows the die height (H = 1.3 W), the 55% outline needs shorter and slightly wider partitions.

In the release 1.0 closing run (commit 3f02cc3) synthesis gives 7,949 cells a partition and 16,060 at the top, 47,856 in all, with 2,245 and 9,236 registers. Placed with scan, taps, the clock tree and repairs, a partition holds 8,878 cells (99,604 um2) and the top 33,060 of its own (395,353 um2).

In the release 1.1 layout (commit c1228b6) synthesis gives 7,949 cells a partition, as before, and 15,626 at the top, which synthesizes against the partition's new timing views. With the spare cells a routed partition holds 9,003 cells (100,918 um2 without taps, decaps and fill), of which 120 are spares and their ties, and the top 32,494 of its own (391,723 um2), of which 480.

Outline at RTL freeze
---------------------

The first placement of the top on the nominal outline held 3,375,437 um2 of instances: 2,961,271 um2 of SRAMs and partitions, 60,138 um2 of taps (1.58% of the core not under a macro) and 354,028 um2 of the top's own cells. The outline follows from these figures.

- The partition keeps its core area in 247 rows (671.84 um): 503 x 259 / 247 = 527.4 sites, so 527 sites (242.42 um). With six sites of margin at each side and a row above and below, the die is 247.94 x 677.28 um.
- Four partitions and three channels of 38.08 um make a column of 2,823.36 um. With 10 um at the north and south die edges the die is at least 2,843.4 um tall, so with H = 1.3 W at least 2,187.2 um wide.
- At W = 2,190 um the core is 2,169.9 x 2,823.36 um (6.126 mm2), and the instance area is about 2,960,247 + 354,028 + 0.0158 x 3,166,400 = 3,364,300 um2, that is 54.9%.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (mm2)
     - utilization at placement
   * - ``wcu_part``
     - 247.94 x 677.28
     - 0.1679
     - 61.1% (target 60%)
   * - ``wcu_top``
     - 2,190 x 2,847
     - 6.235
     - 54.8% (target 55%)

The die area of the top is 6,234,930 um2, under the 7.0 mm2 limit. The measured utilizations are from ``make check-floorplan`` on the flow at the commit that set this outline. In the release 1.0 closing run the same check gives 61.1% in the partition and 54.9% at the top.

Release 2.0: the 125 MHz grade
==============================

Release 2.0 respins the base layers and adds a 125 MHz grade (8.000 ns). We build one layout at 8.000 ns and sign it off twice:

- at 110 MHz as ``wcu_top`` and ``wcu_part``, with the constraints at 9.090 ns and the limits unchanged;
- at 125 MHz as ``wcu_top_125`` and ``wcu_part_125``, with the constraints at 8.000 ns.

Both grades have the same pins, outline (2,190 x 2,847 um), function and 9-cycle latency, so the two parts are interchangeable and the sequencer sees nothing new but the faster clock. One layout keeps one set of masks and one set of hand-off views for both parts. Because the port budgets stay in ns, a layout that meets 8.000 ns also meets 9.090 ns, and hold does not depend on the period. At 125 MHz the unit makes 24 compares a cycle, 3.0 billion a second.

READ_STATUS bit 2 (*rejected*) is now part of the RTL. Register ``rejected_seen`` collects ``cmd_error``, and the READ_STATUS command register ``cmd_status[2]`` takes ``rejected_seen | cmd_error``. Both are reset, and the behaviour and its cycle relation are those of release 1.2. The metal change of release 1.2 is no longer part of the build, and stays at its commit.

Budgets at 8.000 ns
-------------------

The port budgets, the uncertainty (0.27 ns setup, 0.05 ns hold), the OCV, the corners and the shift mode (40 ns) are as at 110 MHz. Counted from the sign-off's reference, the vector, configuration and reset inputs keep about 3.09 ns inside the block, the least of any port (table in "Top port budgets").

The scan outputs carry the default functional output budget of 4.1 ns, which leaves about 3.7 ns from a chain's last flop to its south pin. Builds before release 1.1 missed that budget by up to 0.195 ns at 9.090 ns, and a build like those would miss it by about 1.3 ns at 8.000 ns. No RTL change can mend it, so each chain ends at a flop placed by its south pin.

The top's side of every partition port keeps 4.5 ns at both grades, because the top used up to 4.48 ns of it in release 1.1 (the reset at ss). The partition keeps the rest of the period less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - side of a partition port
     - 110 MHz
     - 125 MHz
     - used in release 1.1 (commit c1228b6)
   * - top, launch to pin and pin to capture
     - 4.5 ns
     - 4.5 ns
     - up to 4.48 ns (reset, ss)
   * - partition, pin to input register
     - 9.090 - 4.5 - 0.27 = 4.32 ns
     - 8.000 - 4.5 - 0.27 = 3.23 ns
     - at most 2.26 ns (enables, ss)
   * - partition, output register to pin
     - 4.32 ns
     - 3.23 ns
     - about 1.5 ns

The hold budgets are unchanged: inputs arrive no earlier than 0.15 ns after the partition's mean clock at the fast corner, and outputs have a minimum of 0.

SRAM read at 8.000 ns
---------------------

The read still has the low phase, which is 4.0 ns at 125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - half-cycle read, top clock as reference
     - 110 MHz
     - 125 MHz
   * - low phase at the SRAM clock pin
     - 4.545 ns
     - 4.0 ns
   * - low phase less the read at ss, first characterized views (9.54 ns)
     - -4.99 ns
     - -5.54 ns
   * - low phase less the read at tt (5.31 ns)
     - -0.77 ns
     - -1.31 ns
   * - low phase less the read at ff (3.60 ns)
     - +0.95 ns
     - +0.40 ns

These are before wire, register setup and uncertainty. Timed at the top with the characterized views, the read misses by 6.776 ns at ss, 2.181 ns at tt and 0.216 ns at ff at 125 MHz, so at this grade it fails at every corner; the SRAM clock's high phase is 5.87 ns short of the precharge at ss, its low phase 0.53 ns short of the 4.875 ns that the ss view needs, and the input hold is that of 110 MHz. Neither grade is signed off on the SRAM (``runs/sram_2_3.rst``, sections "SRAM paths" and "Budgets", which also weighs the fixes).

What binds
----------

The release 1.1 base layers had +0.565 ns of setup at the top, +1.977 ns in the partition and +0.397 ns flat at 9.090 ns (release 1.2 record run at commit c58ad3c, whose base layers and partition are those of release 1.1). The period is 1.09 ns shorter at 125 MHz, so the top and flat timing start about 0.5 to 0.7 ns short, and the partition keeps about 0.9 ns.

Short paths are found at placement at 8.000 ns and fixed at their cause. Floorplan, placement and sizing come first, and then the RTL within the stage map, for example a register duplicated (one registered reset copy for each band in place of one for the die) or logic moved within its stage. Each RTL change comes with the report that asks for it. The latency stays 9 cycles, because a tenth stage would change the interface of both grades.

Partition runs of each grade
----------------------------

``wcu_part`` and ``wcu_part_125`` sign off one partition GDS, and a top's sign-off takes the partition's power and verdict from a partition run on that GDS. Left to itself it takes the newest. The 125 MHz top would then read about 13 mW (3%) low whenever the 110 MHz partition ran last, and the record would fail at one grade or the other by run order. Each top configuration therefore names its own partition run (``report`` under the partition's ``[[macro]]``): ``wcu_top`` the run of ``wcu_part``, and ``wcu_top_125`` that of ``wcu_part_125``. ``make signoff`` runs the partitions in the order that would have failed, ``wcu_part_125`` first and ``wcu_part`` last, and then both tops.

Power and IR drop
-----------------

Power scales with the clock, to about 420 mW *(est.)* at the workload at 125 MHz, against 370.3 mW at 110 MHz in the release 1.1 layout. The top's IR analysis takes each SRAM as 11.4 mW *(est.)* at 125 MHz and 10 mW *(est.)* at 110 MHz. The shares of the 3% limit stay 2.0% at the top and 1.0% in a partition at both grades.

Base-layer fixes taken with the respin
--------------------------------------

- **Hold cells.** The port input buffers keep their place through the clock-tree stage's repair, and delay cells stay out of that repair, so that hold cells are no longer made from resized port buffers. In release 1.1 the top had 351 of them, 1.21% of its cell area.
- **Spares.** Each island gets a strong spare buffer, which carries a net between neighbouring islands of a row within the 0.75 ns slew limit.
- **Scan.** The 24 chains are balanced again, and no spare flop is on a chain. Release 1.2 had put the three flops of its metal change into chain 21 (762 flops).
- **CI.** CI is brought back within its 30 minutes, from 36 minutes at commit 031531c.

Release 2.1: power recovery at 125 MHz
======================================

Release 2.1 recovers power on the release 2.0 layout. Pins, outline, function, the 9-cycle latency and both grades stay as they are, and the testbench, models and limits stay locked as release 2.0 has them. The layout is still built at 8.000 ns and signed off as ``wcu_part``, ``wcu_top``, ``wcu_part_125`` and ``wcu_top_125``.

Baseline
--------

The baseline is the release 2.0 record run (``RECORD=1 make signoff`` on a clean clone of commit 0392220), in which ``wcu_top_125`` reads 425.6 mW at the workload. We split that figure as follows.

.. list-table:: Power of ``wcu_top_125`` at the workload, release 2.0
   :header-rows: 1
   :widths: 52 16 32

   * - part
     - mW
     - source
   * - total of the top with its partitions and SRAMs
     - 425.6
     - sign-off power, record run at 0392220
   * - SRAMs, the limits' fixed 11.4 mW for each of 12
     - 136.8
     - 125 MHz limits
   * - SRAM clock pins, 9.589 pJ an edge on each of two pins, 12 SRAMs
     - about 57.5
     - SRAM Liberty (typical corner), at 125 MHz
   * - four partitions, 28.3 mW each from the partition's own workload run
     - 113.1
     - ``wcu_part_125`` in the record run at 0392220
   * - the top's own cells
     - about 118
     - the rest

The SRAM clock pin energy is charged on every clock edge, whether or not the SRAM is read, and comes to 50.6 mW at 110 MHz. Subtracting the fixed allowance alone would put the top's cells at 175.7 mW (design review DR-2.1-2).

In the same run the top has 9,238 registers, 34,119 placed cells (402,226 um2, of which 945 are hold cells and 1,627 port input buffers) and 3.70 m of signal wire. A partition has about 2,245 registers, 9,004 cells and 0.33 m of signal wire.

Target
------

The power of the standard cells of both levels, everything but the SRAM instances, must fall by at least 10% at 125 MHz on the locked workloads. By the baseline that takes it from about 231 mW to about 208 mW, so ``wcu_top_125`` reads at most about 402.5 mW. The 110 MHz figure of the same layout is reported beside it, and every target of both grades still holds.

We start from a measured split of the 125 MHz power of both levels, taken from the sign-off's own figures (the macro power and the instance table), with its sum held against the sign-off's total. Each level is measured on its own workload, because the top's figure takes each partition's power from the partition's own sign-off run, so a partition fix is predicted and measured on the partition's workload (DR-2.1-3). Each fix names the share of the split that it attacks and its expected gain, and is then measured. The measured split of release 2.0 and the exact bar are in the generated table ``doc/tables/power_split_2_0.rst``, and ``make power-split`` writes the split of the current layout to ``doc/tables/power_split.rst`` against the same bar.

Where we expect the power
-------------------------

- **Clock network.** The top's 9,238 sinks are spread over 2.2 x 2.8 mm, with 4.727 ns of insertion at ss (release 2.0 clock table). Leaf and spine buffer sizes and the gated trees are reduced within the clock plan's offsets and its 0.8 ns spread. Each west-strip gate keeps its own tap, because with a band's six gates on one tap the gated trees differed by up to 0.36 ns and the spread reached 0.808 ns (DR-2.1-5).
- **Registers that load rarely.** The SRAM write data, the data fields of the configuration receiver and the response data are clocked on every cycle but change only on a packet. They get clock gates behind the wrapper, each with the test enable and with its enable forced on during reset, like the existing gates.
- **Sizing.** Cells that repair sized up on paths that now have slack at 8.000 ns are sized down again, keeping the flow's setup margin and hold.
- **Long buses.** The drivers and repeaters of the timeset data from the SRAM rows to the partitions, and of the results to the east strip.

A new gate opens on its stage's input valid or on its own valid, so that a stage that loads a response also loads the idle word after it (DR-2.1-1). The valid flops and any register that clears itself, such as the counter clear, are not gated. Each new gate has its own group and tap, and is placed at the middle of its registers. The sign-off's budget reference register (``u_config.stage3_data[3]`` in release 2.0) stays ungated, or the new reference is derived and stated in the hand-off (DR-2.1-7). The SRAM address registers and the sample and timeset paths load on every cycle and are not gated.

Not taken
---------

- **Skipping an SRAM read when the index repeats.** The limits hold each SRAM at its fixed allowance and its Liberty charges the clock pins on every edge, so the sign-off's power figure cannot show the saving. The read on every cycle is also part of the stage map.
- **Another cell library or supply.** Neither is in the kit or the limits.

What must hold
--------------

- the stage map and the 9-cycle latency
- scan, with every new gate open on ``scan_mode``, the chains balanced and no spare flop on a chain
- the clock plan, with insertion at most 6.0 ns and spread at most 0.8 ns at every corner, and the offsets below
- hold cells under 2% of the cell area, the IR shares, and equivalence of both routed netlists
- the mutant bars and the release 2.0 review rows

RTL changes are limited to clock gates and their enables, each with the line of the split that asks for it. A gate's reset-force term changes no port, like the partition gate term that the top's mutant run leaves alive. A new survivor therefore gets a better test, a bench run of the project's own that checks the enables and clocks of the gated groups, and never a design change. If it still survives, it is listed (DR-2.1-8).

Clock plan offsets
------------------

In the release 2.0 clock table the clock pin of ``u_part1`` arrives 0.33 ns after the other three at ss (2.886 ns against 2.541 to 2.569 ns). Its registers then trail the top's aligned registers by 0.102 ns at ss and 0.050 ns at ff, where every partition's registers should lead the top's launching registers. In the release 2.0 partition budget table the top's side of the 0.15 ns input hold budget reads -0.099 ns on the west inputs and -0.057 ns on the timesets at ff, and the timesets keep 0.043 ns of flat hold. The pin driver of partition 1 is corrected first. The clock check then judges the offsets and the hold split at each partition boundary as well as insertion and spread, so that a tree change cannot break them unseen (DR-2.1-4).

Hold at the top
---------------

Release 2.0 signs off with +0.014 ns of hold at the top at ff. The flow's hold loop stops at 0.025 ns and skips port endpoints, and the flow recorded only 0.002 ns between its own hold and the sign-off's on one database, so the cause of the gap is not known yet. We compare the flow's and the sign-off's hold slacks path by path on the same worst paths at ff before any margin is changed. A higher margin puts delay cells in front of about 1,584 band input bits that toggle on every cycle, which costs power, so it is taken only where the comparison shows a need (DR-2.1-6).

Partition spares
----------------

The partition's spare islands have no pin diodes, because with them the partition placed at 62.31%, over its 60% +/- 2 band. If the recovered area makes room within the band, they get their pin diodes.

Release 2.2: a functional ECO in metal
======================================

Release 2.2 changes two functions of the release 2.1 layout in metal alone, on the spare islands of both levels (interface specification, sections "Fail classes" and "Configuration packets"). Every cell keeps its place, and pins, outline, stage map, latency and both grades stay as they are. The release 2.1 RTL, testbench, models, constraints and flow are unchanged, so ``make`` still builds release 2.1. The change stands as patches in ``eco/``, which ``make eco-src`` applies to a copy, and each level has a scripted ECO stage on its routed release 2.1 database. The partition's stage runs first and writes the ECO partition under the final stage's names, with its views of each corner, and the top's stage reads those views. The ECO layouts are signed off as ``wcu_part_eco``, ``wcu_part_eco_125``, ``wcu_top_eco`` and ``wcu_top_eco_125``.

- **Partition.** Each channel's strobe conflict term takes ``decode_strobe_cmp`` as one more input. In the netlist the strobe products meet the window terms at one or two gates in front of ``flag_conflict``, so the fix gates the strobe-only nets that enter those gates (the cut) with ``decode_strobe_cmp``: 11 spare gates in 5 islands, no flop.
- **Top.** READ_STATUS bit 3 takes a flag beside ``rejected_seen``, its copy at the READ_STATUS decode and a stage 2 copy, merged into stage 3 of the response: 11 gates and 3 flops in islands ``ram3s``, ``ram4s`` and ``ram5s``.

Reach
-----

The miss needs ``running``, ``vec_valid_q`` and ``smp_valid_q``. Their registers stand in the channel between partitions 1 and 2, not in the west strip, and strong copies of all three (``buf_12``, ``bufinv_8``, ``bufinv_16``) run along the configuration channel to the compare qualification at x 960 um. Island ``ram3s``, 133 um north of that channel, forms the complement of the miss from those taps. Its ``buf_8`` carries it 540 um east to ``ram4s``, which holds the flag and the READ_STATUS copy beside the decoder's ``~read_status`` (``buf_4``), and the ``buf_8`` of ``ram4s`` carries the copy 540 um on to ``ram5s``, which holds the stage 2 copy and merges bit 3 before the AND with reset that feeds ``stage3_data[3]``. So no net crosses from the west strip, and each hop runs from a ``buf_8``, which reaches about 0.40 ns of slew at 540 um (section "Reach"). The longest hop read 0.474 ns at ss on extracted wire in the ECO stage, before the mapping was fixed (DR-2.2-2).

Masks
-----

At the top, every touched pin already has its contact and met1 landing. The routing step reaches each pin on its landing, on a scratch copy of the cell with a met1 pin there, and keeps every contact. Nets that only gain pins keep their wires and are extended from one of their own landings, and nets that lose a pin (the islands' LO nets, the scan links and ``stage2_data[3]``'s copy) are routed again from their contacts. The top's fix therefore changes met1, via, met2, via2 and met3, and keeps li1, ``mcon``, via3 and the layers above, as section "Ties and contacts" claims. The partition's fix lands new contacts on spare outputs without them, so it changes li1 and ``mcon`` too, and one window net that moves to another pin loses its 2 um met4 jumper, so via3 and met4 change at that one place. Each [frozen] table lists the layers that its fix keeps and names the ones it changes.

Scan
----

Each used flop joins the chain link that lengthens its chain least (section "Ties and contacts"). The flag and the READ_STATUS copy join chain 21, and the stage 2 copy in ``ram5s`` finds chain 22 within 100 um. The top's chains then hold 759 to 761 flops (section "Scan"), and the scan shift and timeset benches run on the ECO netlist (DR-2.2-1).


Release 2.3: the timeset SRAM at its own corners
================================================

The kit gives the timeset SRAM one Liberty, at tt, whose tables come from no circuit simulation: 0.339 to 0.484 ns from the falling clock edge to ``dout``, 2 to 16 ps of output transition, and 0.103 ns of setup and -0.056 ns of hold at every point. Every SRAM path of both grades rested on it. Release 2.3 characterizes the macro at the three sign-off corners, signs the views off on their own, and times the released layouts with them. The layouts of release 2.2 stay as they are, and the flow keeps the kit's view for its own repair (``SRAM_LIB``), so that ``make`` rebuilds release 2.1 exactly and the ECO still applies to it.

- **The circuit.** The word line and the sense enable are gated by the clock's low phase, and the sense enable waits for the replica bitline and its delay chain. The read therefore exists only in the low phase. ``dout`` of a bit that reads 1 rises after the sense enable, and falls back to 0 when the next selected cycle precharges the bitlines. A deselected cycle has no precharge, so ``dout`` then keeps the last word read, and during a write ``dout0`` follows the bitlines that the write drivers pull.
- **Corners.** ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, named as in the partition abstract (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``), with the kit's device models of each process corner. The bitcell devices have their own corner parameters in those models.
- **Netlist.** Sign-off's extraction of the kit's GDS (``signoff extract``) is reduced by ``sram/reduce.py``: rows 0 and 127 stay whole, and every other row leaves the load of its devices on the kept nets. The wires of the extraction are scaled to the kit's maximum RC rules at ss and its minimum ones at ff. The reduction's error is measured against the whole extracted netlist on the read, the return to zero and a write of both ports (``sram/error.py``).
- **Views.** ``sram/characterize.py`` measures, on the netlist of each corner, a falling-edge arc to ``dout`` rising, enabled by a read, and a rising-edge arc to ``dout`` falling, at its least delay, against clock transition and load; setup and hold of every input at the macro's own registers; the least low and high phases; pin capacitance, leakage and the energy of a read, a write and an idle cycle. ``sram/liberty.py`` writes a Liberty of each corner from them, committed in ``sram/views/`` with their generator, and ``make sram-views`` builds them again. ``signoff/sram_1kbyte.toml`` signs them off as kind models, with tt marked ``unlike_kit`` because the kit's tt tables are not a characterization. Characterization, the whole-netlist runs and this sign-off stay out of CI, and ``make signoff`` runs them.
- **Timing.** The top configurations, the flat timing check, the clock table, the power split and the hand-off read-back take the characterized view of each corner. Timing at ss and ff then times each SRAM at its own corner, with the sign-off's 5% OCV in place of the 10% derate for a typical-only view. Hold at the timeset registers is timed at edge 3 through the rising-edge arc, with the SRAM clock pins' lead taken as hold debt.
- **What the rows leave.** A sign-off row of ``tb/pending`` matches a whole item, such as every setup path at tt or every transition of the top, so the flat timing check judges the rest of each item at ss, tt and ff, at both grades, in func and shift. It fails on a miss at any path that neither starts nor ends at an SRAM pin, on any transition or capacitance miss away from the SRAM output pins and the loads on their nets (the SRAM input and clock pins are held to the top's limits like any other pin), and on any pulse-width miss but the SRAM clock phases that a row names: the high phase at ss at both grades, and the low phase at ss at 125 MHz. The top's 0.75 ns transition limit holds at the partitions' pins on nets across a partition port, and the partitions' other pins keep their own limits. The SRAM misses are open in it only under rows ``flat:TARGET:GRADE/MODE/CORNER``. CI runs it on both layouts.

If a path fails, the failing paths, their figures and the measured window of ``dout`` go into the run record and ``tb/pending``, and the README says which grade is not signed off. The fix is then a base-layer change in a later release, reviewed before it is made (design review row DR-2.3-1).
