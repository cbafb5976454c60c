=====================================
Partition: first pass and sign-off
=====================================

The partition flow ran on the full RTL from synthesis to GDS and abstract views in about 16 s (4 threads). First synthesis gave 7,973 cells with 2,251 registers, far under the 19,000 planned, so the core width was derived from the measured placed area at 60%: 96,191 um2 over 259 rows gives 503 sites, a die of 236.9 x 709.9 um.

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup WNS
     - ss hold
     - ff hold
     - cells
     - utilization
   * - placed
     - +2.069
     - +0.419
     - +0.166
     - 8,741
     - 61.1%
   * - clock tree
     - +1.863
     - +0.179
     - +0.105
     - 8,830
     - 62.4%
   * - routed, extracted
     - +1.765
     - +0.166
     - +0.106
     - 8,861
     - 62.4%

The first whole sign-off failed three items. In shift mode the SDC kept the 4.5 ns functional budget on every port, where the configuration asks 25% of the 40 ns period; the SDC now takes 10 ns in shift. The record check had no runs/signoff.csv, which a run with --record wrote. Control mutants stayed at 60% (12 of 20, bar 70%):

    FAIL  mutants  ... control: 12 of 20 caught

All 8 survivors are the reset term of the channel clock-gate enable. During any reset the top's enable register is all ones and reaches chan_en, and the gated registers keep no state that a port shows, so no bench run can tell those mutants apart; the item is listed in signoff/pending. The fourth run ended SIGNOFF OPEN in 4.6 minutes and 2 GB: setup +1.765 ns, hold +0.111 ns, power 21.2 mW, IR drop 0.037%, DRC and LVS clean, clock skew 72 ps. The first layout checks had also found two scan inputs without a port buffer, which the flow now adds.
