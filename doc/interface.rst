=======================================
Falster-WCU interface specification
=======================================

Falster-WCU compares the comparator states of 24 tester channels against their expected levels once per tester cycle and reports three fail classes for each channel. Samples, vectors and configuration packets enter on the west edge, and results and configuration responses leave on the east edge. This document gives everything that is seen at the ports and in the registers, in enough detail to verify the design from it. The floorplan, clocking and budgets are in the Falster-WCU plan.

Conventions
===========

There is one clock, ``clk``. One layout of the unit is signed off at two grades, which differ only in the clock period. Their pins, function and latency are the same, so every rule below, given in cycles, holds at both.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - compares per cycle
     - compares per second
   * - 110 MHz
     - 9.090 ns
     - 24
     - 2.64 billion
   * - 125 MHz
     - 8.000 ns
     - 24
     - 3.0 billion

The port budgets are the same in ns at both grades. They are given in the Falster-WCU plan, section "Top port budgets".

Cycle *t* is the clock period in which a value stands on an input port. An input is sampled by the rising edge at the end of its cycle. An output "in cycle *t*" is driven by a register that was loaded by the rising edge at the start of cycle *t*.

All figures below are for ``CHANNELS_PER_PART`` = 6, which gives 24 channels (``c`` = 0 to 23), four partitions of six channels and 12 SRAMs. Channel ``c`` lives in partition ``c / 6`` as its local channel ``c mod 6``, and its timesets are in SRAM ``c / 2``. With ``CHANNELS_PER_PART`` = *n* there are 4\ *n* channels, and the port widths, enables and counters follow. Channel numbers of 4\ *n* and above are rejected, and enable bits 4\ *n* and above are ignored.

Ports of wcu_top
================

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - tester cycle clock, rising edge active
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 4 cycles (see Reset)
   * - ``smp_valid``
     - in
     - 1
     - the samples of this cycle are valid; never stalled
   * - ``smp_hi``
     - in
     - 768
     - bit ``32c + p``: channel ``c`` above the high threshold at phase ``p``
   * - ``smp_lo``
     - in
     - 768
     - bit ``32c + p``: channel ``c`` below the low threshold at phase ``p``
   * - ``vec_valid``
     - in
     - 1
     - a vector stands on ``vec_expect`` and ``vec_tsidx``
   * - ``vec_expect``
     - in
     - 48
     - bits ``2c+1:2c``: expect code of channel ``c``
   * - ``vec_tsidx``
     - in
     - 7
     - timeset index of the vector, the same for every channel
   * - ``cfg_valid``
     - in
     - 1
     - a configuration word stands on ``cfg_data``
   * - ``cfg_data``
     - in
     - 32
     - configuration word
   * - ``res_valid``
     - out
     - 1
     - a compare result stands on ``res_fail``
   * - ``res_fail``
     - out
     - 72
     - bits ``3c+2:3c``: {conflict, glitch, level} of channel ``c``; 0 whenever ``res_valid`` is 0
   * - ``rsp_valid``
     - out
     - 1
     - a configuration response stands on ``rsp_error`` and ``rsp_data``
   * - ``rsp_error``
     - out
     - 1
     - the packet was rejected; 0 whenever ``rsp_valid`` is 0
   * - ``rsp_data``
     - out
     - 32
     - response word; 0 whenever ``rsp_valid`` is 0 or ``rsp_error`` is 1
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode; opens every clock gate
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs

In functional mode ``scan_en`` and ``scan_mode`` must be 0.

Samples and expect codes
========================

A sample is the pair (hi, lo) of one channel at one phase. The expect code of a channel names the pair it should see.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - expected (hi, lo)
   * - 0
     - low
     - (0, 1)
   * - 1
     - high
     - (1, 0)
   * - 2
     - mid-band
     - (0, 0)
   * - 3
     - don't care
     - none; the channel gives no fail

A sample *differs* from the expect code when its pair is not the expected pair. The pair (1, 1) is a comparator conflict and differs from every code.

Timeset store
=============

SRAM ``k`` holds the timesets of channels ``2k`` and ``2k+1``: 128 timesets of channel ``2k`` at words 0 to 127 and 128 timesets of channel ``2k+1`` at words 128 to 255. A compare reads word ``vec_tsidx`` on port 0 and word ``128 + vec_tsidx`` on port 1. Configuration writes and reads use port 0 only, at word ``128 * (c mod 2) + index``. The SRAM contents are undefined at power-up and are kept through reset.

SRAM timing
-----------

Each SRAM is clocked by the unit's clock and read in every cycle, on both ports. The word line and the sense amplifier run while the SRAM clock is low, so the read data reaches ``dout`` in the second half of the cycle and is captured by the timeset registers at the next rising edge. ``dout`` returns to 0 after that rising edge only when the next cycle selects the port again; in a deselected cycle it keeps the last word. The SRAM's registers take ``addr``, ``din``, ``wmask``, ``csb`` and ``web`` at the rising edge.

The characterized views of the SRAM give these times at its pins, for the slowest bit with 10 fF on ``dout``:

.. list-table::
   :header-rows: 1

   * - corner
     - falling edge to ``dout``
     - rising edge to ``dout`` low
     - least high phase
     - least low phase
   * - ss_100C_1v60
     - 8.9 to 9.9 ns
     - 4.6 ns or more
     - 9.32 ns
     - 4.88 ns
   * - tt_025C_1v80
     - 5.0 to 5.6 ns
     - 2.4 ns or more
     - 2.51 ns
     - 2.50 ns
   * - ff_n40C_1v95
     - 3.5 to 3.8 ns
     - 1.6 ns or more
     - 1.66 ns
     - 2.63 ns

The setup of the SRAM's inputs is at most 0 ns and their hold 0.1 to 0.7 ns, depending on the pin, the corner and the transitions.

The low phase is 4.545 ns at 110 MHz and 4.0 ns at 125 MHz. On these views the layouts of release 2.2 miss the SRAM timing as follows, and no corner meets all of it:

- The read does not reach the timeset registers in time at ss or tt at either grade, nor at ff at 125 MHz. A compare, or a configuration read of a timeset, then uses the word of an earlier read.
- At ss the SRAM clock's high phase is shorter than the precharge needs.
- At tt and ff the hold at the SRAM inputs is short by up to 0.17 ns, so a read or a write may take the next cycle's address, data or mask.

Release 2.3 records these misses and changes no layout.

Timeset word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 4:0
     - ``open``
     - first phase of the window
   * - 5
     - ``open_next``
     - the open phase lies in the next cycle
   * - 10:6
     - ``close``
     - last phase of the window
   * - 11
     - ``close_next``
     - the close phase lies in the next cycle
   * - 16:12
     - ``strobe_a``
     - phase of strobe A, in the vector's own cycle
   * - 21:17
     - ``strobe_b``
     - phase of strobe B
   * - 26:22
     - ``strobe_c``
     - phase of strobe C
   * - 27
     - ``strobe_cmp``
     - strobe compare: 2-of-3 vote against the expect code
   * - 28
     - ``window_cmp``
     - window level compare
   * - 29
     - ``glitch_chk``
     - glitch detection inside the window
   * - 30
     - ``conflict_chk``
     - comparator conflict check
   * - 31
     - reserved
     - stored and read back, no effect

Compare function
================

Vector *n* is the vector presented in cycle *n*. It is compared when the unit is running (see Run state) and both ``vec_valid`` and ``smp_valid`` are 1 in cycle *n*. Each channel then evaluates its timeset (the word selected by ``vec_tsidx`` of cycle *n*) against the samples of cycle *n*, and, for a window that carries over, against the samples of cycle *n+1*.

Window
------

We number the phases of cycle *n* 0 to 31 and those of cycle *n+1* 32 to 63. The window opens at position ``O = open + 32 * open_next`` and closes at ``C = close + 32 * close_next``. It covers every position ``p`` with ``O <= p <= C``, and is empty when ``C < O``. This gives four cases:

.. list-table::
   :header-rows: 1

   * - open_next
     - close_next
     - window
   * - 0
     - 0
     - ``open`` to ``close`` in cycle *n*; empty if ``close < open``
   * - 0
     - 1
     - ``open`` to phase 31 of cycle *n*, then phase 0 to ``close`` of cycle *n+1*
   * - 1
     - 1
     - ``open`` to ``close`` of cycle *n+1*; empty if ``close < open``
   * - 1
     - 0
     - empty

Open equal to close gives a window of one phase. The positions 32 to 63 are the carried part. They are evaluated on the samples of cycle *n+1*, against the expect code of vector *n*, whatever vector *n+1* does. The carried part of vector *n* and the own window of vector *n+1* may overlap, and each is evaluated on its own.

If ``smp_valid`` is 0 in cycle *n+1*, the carried part of vector *n* is not evaluated, and its result holds only the part in cycle *n*. The carried part is evaluated whenever ``smp_valid`` is 1 in cycle *n+1*, even if no vector is compared in that cycle (for example after STOP, or with ``vec_valid`` low).

Fail classes
------------

For a channel whose expect code is don't care, or that is disabled (see Channel enables), all three classes are 0. Otherwise:

- **Level** is set when ``strobe_cmp`` is 1 and the vote differs from the expect code, or when ``window_cmp`` is 1 and the sample at any window position differs from the expect code. The vote takes the majority of hi at the three strobe phases and, separately, the majority of lo, and compares that pair with the expected pair.
- **Glitch** is set when ``glitch_chk`` is 1 and the samples at two adjacent window positions ``p`` and ``p+1`` differ from each other (in hi or in lo). Positions 31 and 32 are adjacent, so a glitch across the cycle boundary counts when the window covers both.
- **Conflict** is set when ``conflict_chk`` is 1 and hi and lo are both 1 at any window position, or when ``conflict_chk`` and ``strobe_cmp`` are both 1 and hi and lo are both 1 at any of the three strobe phases. The window is checked for conflict even when ``window_cmp`` is 0, and in the carried part as for the other classes. The strobe phases are checked whatever ``window_cmp`` and ``glitch_chk`` say.

The strobe rule of conflict is part of the unit from release 2.2 on, at both grades. Release 2.1 and earlier check the three strobe phases for conflict whatever ``strobe_cmp`` says, so that a timeset that judges by window alone (``strobe_cmp`` 0) can give a conflict at strobe phases that it does not judge. Both releases give the same result for every timeset with ``strobe_cmp`` 1, and for every timeset with ``conflict_chk`` 0.

Checks that touch the carried part (window positions 32 to 63, and the pair 31, 32 for glitch) count only when that part is evaluated.

Results
=======

The result of vector *n* stands on ``res_valid`` and ``res_fail`` in cycle *n+10*, for every channel and every timeset. That is 9 cycles after the edge that loads the west sample register, the figure that the stage map of the Falster-WCU plan gives. ``res_valid`` is 1 in cycle *n+10* exactly when vector *n* was compared. Results leave in the order of their vectors, one per cycle at most, and are never stalled.

Run state
=========

The unit is *stopped* after reset. The START packet makes it *running*, and STOP makes it stopped again. Each takes effect from the cycle after its word: after START in cycle *t*, vectors from cycle *t+1* on are compared, and the vector of cycle *t* is not; after STOP in cycle *t*, the vector of cycle *t* is still compared and those from cycle *t+1* on are not. START while running and STOP while stopped change nothing.

The unit is *idle* when it is stopped and the STOP that stopped it came 10 cycles or more before, whether or not vectors were compared before it. After STOP in cycle *t* (while running), the unit is idle for every packet whose last word is in cycle *t+10* or later, and not idle for packets whose last word is in cycles *t+1* to *t+9*. After reset the unit is idle. Results of the vectors compared before STOP keep leaving the pipeline in the cycles after it, up to cycle *t+10*.

Configuration packets
=====================

A packet is one or two words on ``cfg_data``, each marked by ``cfg_valid``. The opcode is in bits 31:28 of the first word. A second word may follow the first after any number of cycles without ``cfg_valid``; while a packet is half received, the next word is its second word. Bits that the table does not name are ignored in a packet and are 0 in a response.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 34 30

   * - code
     - packet
     - words
     - first word fields
     - response data
   * - 1
     - WRITE_TIMESET
     - 2
     - channel 20:16, index 6:0; second word: the timeset word
     - 0
   * - 2
     - READ_TIMESET
     - 1
     - channel 20:16, index 6:0
     - the timeset word
   * - 3
     - WRITE_CHANNEL_ENABLE
     - 1
     - enables 23:0 (bit ``c`` for channel ``c``)
     - 0
   * - 4
     - READ_COUNTER
     - 1
     - channel 20:16, class 9:8 (0 level, 1 glitch, 2 conflict)
     - count in 15:0
   * - 5
     - CLEAR_COUNTERS
     - 1
     - none
     - 0
   * - 6
     - START
     - 1
     - none
     - 0
   * - 7
     - STOP
     - 1
     - none
     - 0
   * - 8
     - READ_STATUS
     - 1
     - none
     - bit 0 running, bit 1 idle, bit 2 rejected, bit 3 missed

Every packet gets exactly one response, in order, with ``rsp_valid`` high in cycle *t+5*, where *t* is the cycle of its last word. A response has ``rsp_error`` set, and data 0, when the packet is rejected:

- any opcode not in the table (the packet is one word long);
- WRITE_TIMESET, READ_TIMESET or WRITE_CHANNEL_ENABLE while the unit is not idle, judged at the last word;
- a channel number above 23 in WRITE_TIMESET, READ_TIMESET or READ_COUNTER;
- class 3 in READ_COUNTER.

Apart from its response and the rejected bit of READ_STATUS, a rejected packet has no effect. CLEAR_COUNTERS, READ_COUNTER, START, STOP and READ_STATUS are accepted in any state. READ_STATUS in cycle *t* reports the state that decides acceptance of a packet in cycle *t*, so it reports idle exactly when a write in its place would be accepted.

Bit 2 of READ_STATUS, *rejected*, lets software poll for rejected packets without matching every response. For a READ_STATUS in cycle *t*, let *s* be the cycle of the previous READ_STATUS, or the last cycle in which ``rst_n`` was 0 if no READ_STATUS came after it. Bit 2 is 1 exactly when at least one packet whose last word is in cycles *s+1* to *t-1* was rejected. A packet rejected in the cycle just before a READ_STATUS is therefore reported by it, and a READ_STATUS that follows one which reported a rejection gives 0 unless another packet was rejected between them. Accepted packets neither set nor clear the bit, and reset clears it.

The bit is part of the unit from release 1.2 on, at both grades. Release 1.1 returns 0 in it.

Bit 3 of READ_STATUS, *missed*, lets software see vectors that were dropped because the samples were not valid. A vector is *missed* in cycle *u* when the unit is running in cycle *u* (the run state that decides whether vector *u* is compared, see Run state), ``vec_valid`` is 1 and ``smp_valid`` is 0 in cycle *u*. A missed vector is not compared and leaves no result. A vector in a cycle in which ``rst_n`` is 0 is never missed, because no port accepts it.

For a READ_STATUS in cycle *t*, let *s* be the cycle of the previous READ_STATUS, or the last cycle in which ``rst_n`` was 0 if no READ_STATUS came after it. Bit 3 is 1 exactly when at least one vector was missed in cycles *s* to *t-1*. Each missed vector is therefore reported by the first READ_STATUS after it, unless a reset comes between them, and a vector missed in the cycle of a READ_STATUS is reported by the next one. Reset clears the bit, and no other packet sets or clears it.

A carried part that is not evaluated because ``smp_valid`` is 0 in cycle *n+1* (see Window) is not reported in bit 3. Which vectors carry depends on each channel's timeset, so reporting it would take an OR over the 24 channels' timesets, which the metal fix that brings this bit does not carry.

The bit is part of the unit from release 2.2 on, at both grades. Release 2.1 and earlier return 0 in it.

Channel enables
===============

A 24-bit enable register, all ones after reset, is written by WRITE_CHANNEL_ENABLE. A write in cycle *t* applies to every vector presented from cycle *t+1* on. A disabled channel's clock gates close (its compare pipeline in the partition and its alignment registers at the top), its ``res_fail`` bits are 0, and its counters do not count. Its timesets can still be written and read.

Fail counters
=============

There are 72 counters of 16 bits, one for each channel and class. Counter (``c``, ``k``) counts the results with ``res_valid`` and ``res_fail[3c+k]`` both 1. It is updated at the end of the cycle in which the result stands on the ports, and stops at 65,535.

- READ_COUNTER in cycle *t* returns the count of the results that stood on ``res_fail`` up to and including cycle *t+1*.
- CLEAR_COUNTERS in cycle *t* sets all 72 counters to 0 at the end of cycle *t+2*. Results up to and including cycle *t+2* are not counted after the clear, and results from cycle *t+3* on are. So a READ_COUNTER in cycle *t+1* returns 0.
- Reset clears the counters. The counters' clock gates open on their own update (an increment or a clear) and during reset, so CLEAR_COUNTERS also reaches disabled channels.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - counter read and an increment at the same edge
     - the read returns the value before the increment
   * - CLEAR_COUNTERS and an increment at the same edge
     - the clear wins; the counter is 0
   * - a configuration access and a compare read on SRAM port 0
     - never meet: timeset writes and reads are accepted only while idle, and compare reads happen only for compared vectors
   * - WRITE_TIMESET, then READ_TIMESET of the same word in the next cycle
     - the read returns the new word
   * - WRITE_TIMESET, then START and vectors that select the same word
     - every vector compared after the write's last word uses the new word
   * - two WRITE_TIMESET to the same word
     - the later one stays
   * - START or STOP and a vector in the same cycle
     - after START the vector is not compared; after STOP it is
   * - STOP, then a write or timeset read before cycle *t+10*
     - rejected with ``rsp_error``
   * - carried part of vector *n* and the window of vector *n+1* on the same phases
     - both evaluated, each against its own expect code and timeset
   * - a packet, a word or a vector while ``rst_n`` is 0
     - not accepted, no response
   * - a packet half received when reset starts
     - discarded, no response
   * - WRITE_TIMESET whose last word is before the first cycle of a reset
     - done, even if the reset suppresses its response
   * - a rejected packet and READ_STATUS on the rejected bit
     - never in one cycle, since each is a packet of its own. A rejection in the cycle before READ_STATUS is reported by it, and one in the cycle after it by the next READ_STATUS
   * - a missed vector and READ_STATUS in one cycle
     - the vector is reported by the next READ_STATUS, not by this one. A vector missed in the cycle before READ_STATUS is reported by it
   * - two READ_STATUS in consecutive cycles *t* and *t+1*
     - the second reports bit 3 for a vector missed in cycle *t* alone
   * - START or STOP and a vector with ``smp_valid`` 0 in the same cycle
     - after START the vector is not missed, since the unit is still stopped in that cycle; after STOP it is missed
   * - ``vec_valid`` without ``smp_valid`` while stopped
     - not missed; bit 3 stays as it was

Reset
=====

``rst_n`` is synchronous and active low, and must stay low for at least 4 cycles. There is one clock domain, so reset acts on the whole unit. Reset clears every valid bit, the run state (stopped, idle), the counters, the channel enables (to all ones), the rejected and missed bits of READ_STATUS and the configuration receiver, and keeps the SRAM contents.

- No port accepts a transfer in a cycle in which ``rst_n`` is 0.
- If reset starts in cycle *r*, ``res_valid`` and ``rsp_valid`` can be 1 only in cycles *r* and *r+1*, where the outputs carry the result and response that were due in that cycle, and are 0 from cycle *r+2* until reset ends. Nothing that was in flight leaves after that.
- The first cycle with ``rst_n`` at 1 accepts transfers. A packet there gets its response five cycles later, and START there makes the vectors from the next cycle on compared. A vector there is accepted, but is not compared because the unit is stopped.

Scan
====

Scan chain ``4b + j`` (``j`` = 0 to 3) runs from ``scan_in[4b+j]`` through top flops of band *b*, partition ``u_part<b>``'s chain *j* and more top flops of band *b* to ``scan_out[4b+j]``. Chains 16 to 23 hold the rest of the top's flops. The 24 chains are balanced, and a scan load takes as many shift cycles as the longest chain holds flops (761 in release 2.2, 760 in releases 2.0 and 2.1, 759 in release 1.1). Until the chains are stitched, ``scan_out[23:16]`` and each partition's ``scan_out`` are 0.

In scan mode (``scan_mode`` 1) ``scan_en`` selects shift (1) or capture (0). It may change only from 0 to 19.6 ns after a rising edge of ``clk``, so that the edge before a change still sees the old value and the next edge is the first to see the new one. The buffer tree of ``scan_en`` reaches every flop and is timed for 20.4 ns from the port to the flops, three cycles of 8.000 ns less the 3.6 ns input budget, with hold checked at the edge where the change starts. At the 40 ns shift clock that leaves the window above, at both grades. The window counts from the rising edge as the port budgets do (Falster-WCU plan, section "Top port budgets"). In functional mode ``scan_en`` must stay at 0, because functional timing takes it as a constant.

While ``scan_mode`` is 1, both ports of every timeset SRAM are deselected, whatever the select and write-enable registers hold. Scan shift and capture therefore neither write nor read the timeset store, and a configuration packet received in scan mode does not reach it. The SRAM outputs are not set by scan, so the timeset registers beside the SRAMs capture unknown values in scan mode.

The timesets are kept through scan when the unit leaves scan mode through reset. ``rst_n`` must be low, with ``scan_en`` at 0, for at least two cycles before ``scan_mode`` falls, and must stay low for at least four cycles after that. If ``scan_mode`` falls first, the select and write-enable registers still hold shifted values, and the next edges can write any word.

Scan mode may be entered in any cycle. Every timeset whose WRITE_TIMESET response came out before ``scan_mode`` rose is kept, and the outputs are free while ``scan_mode`` is 1.

Ports of wcu_part
=================

Each partition holds six channel slices. Its ports keep the top's prefixes and carry the six local channels (``j`` = 0 to 5).

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - the top's registered reset; the partition registers it once more
   * - ``smp_valid``
     - in
     - 1
     - the samples on ``smp_hi`` and ``smp_lo`` are valid; qualifies the carried part of the vector before
   * - ``smp_hi``, ``smp_lo``
     - in
     - 192 each
     - bit ``32j + p``: local channel ``j`` at phase ``p``
   * - ``vec_expect``
     - in
     - 12
     - bits ``2j+1:2j``: expect code of local channel ``j``
   * - ``cmp_valid``
     - in
     - 1
     - this cycle's vector is compared
   * - ``chan_en``
     - in
     - 6
     - channel enables; close the channel's clock gates when 0
   * - ``ts_data``
     - in
     - 192
     - bits ``32j+31:32j``: timeset word of local channel ``j`` for this cycle's vector
   * - ``res_fail``
     - out
     - 18
     - bits ``3j+2:3j``: {conflict, glitch, level} of local channel ``j``
   * - ``res_valid``
     - out
     - 1
     - a result stands on ``res_fail``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four chains

Every input but ``chan_en`` is sampled by the partition's input registers. ``chan_en`` drives the channels' clock gates directly. If the inputs of one vector stand on the pins in cycle *m* (samples, ``smp_valid``, expect codes, timesets and ``cmp_valid``), its result stands on ``res_fail`` and ``res_valid`` in cycle *m+4*, and its carried part uses the samples and ``smp_valid`` on the pins in cycle *m+1*. ``res_valid`` in cycle *m+4* equals ``cmp_valid`` in cycle *m*. For an enabled channel ``res_fail`` is 0 whenever ``res_valid`` is 0. A disabled channel's ``res_fail`` bits hold a frozen value, which the top masks.

A channel's registers load at the rising edge that ends a cycle only when its ``chan_en`` is 1 in that cycle, or while the reset acts. Outside reset its ``res_fail`` bits in cycle *t+1* therefore equal those in cycle *t* when ``chan_en`` is 0 in cycle *t*, and its result for the vector of cycle *m* follows the compare function when ``chan_en`` is 1 in cycles *m* to *m+3*.

If ``rst_n`` is low at the pins in cycles *r* to *s*, two cycles or more, ``res_valid`` and every ``res_fail`` bit are 0 in cycles *r+2* to *s+5*, also those of a channel whose ``chan_en`` is 0, because each clock gate is held open while the reset acts.
