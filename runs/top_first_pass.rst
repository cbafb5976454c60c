==================
Top: first pass
==================

The top flow ran on the full RTL and the partition's abstract views from synthesis to GDS in about two minutes (4 threads). Synthesis gave 15,525 cells with 9,236 registers and 96 clock gates.

Placed on the banded floorplan (2,310 x 3,003 um, 38.08 um channels, SRAMs in N) the top met setup with +1.242 ns at ss_100C_1v60 and TNS 0. A first try with 40 um between the partition and the first SRAM overflowed global routing at 247% there, so that lead is now 100 um. Placement guides that held repair buffers out of the strips pushed about 1,300 nets across the partition column (room for about 380); the guides are now released after global placement, and about 100 nets cross.

Routed, the sign-off's timing checks gave setup +0.379 ns and hold -0.511 ns at the slow corner, 98 to 176 endpoints a corner, all at the west-strip input registers:

    worst hold: smp_lo[659] -> u_align.input_lo[19]   -0.511 ns (ss)

Flat timing across both levels gave the same picture (-0.396 ns ss, -0.194 ns ff at the input registers; partition inputs +0.022 ns at ff), with a clock spread of 0.901 ns at ss against 0.8 ns and 4.61% of the cell area in hold buffers against 2%. The cause is the clock tree, which is still the tree builder's own: the input registers are clocked late against the mean arrival that the port budgets count from, and the hold repair of the route stage then pads the ports. The fix is the planned west spine and east trunk with the input registers early. Utilization is 49.9% against 55% (see "Measured sizes" in the Falster-WCU plan for the outline that meets it). Not run: the top's whole sign-off, IR drop, DRC and LVS.
