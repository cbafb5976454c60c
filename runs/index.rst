==========
Run table
==========

Each row is one run of a level's flow or sign-off that decided something. Slack is in ns at ss_100C_1v60 (setup) and at the worse of ss and ff (hold); area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - part-1
     - 449ce35
     - wcu_part
     - final, abstract
     - +1.765
     - 0
     - +0.102 (flow)
     - 0
     - 0
     - 96,191 placed
   * - part-signoff-1
     - 9df6082
     - wcu_part
     - whole sign-off
     - +1.765
     - 0
     - +0.111
     - 0
     - 0
     - 96,191 placed
   * - top-1
     - 9c60b07
     - wcu_top
     - final
     - +0.379 (sign-off)
     - 0
     - -0.511 (sign-off)
     - 0
     - 0
     - 400,380 routed
   * - top-2
     - 5fbd122
     - wcu_top
     - final, sign-off timing
     - +0.375 (sign-off)
     - 0
     - +0.018 (sign-off)
     - 0
     - 0
     - 386,763 routed
   * - part-2
     - efa19ea
     - wcu_part
     - whole sign-off, OPEN
     - +1.994
     - 0
     - +0.116
     - 0
     - 0
     - 99,604 routed
   * - top-3
     - efa19ea
     - wcu_top
     - whole sign-off, OPEN
     - +0.705
     - 0
     - +0.003
     - 0 (after the counter guide moved)
     - 0
     - 386,621 routed
   * - top-3a
     - working tree after f56c263
     - wcu_top
     - final, own checks; the scan guard alone
     - +0.902 (flow)
     - 0
     - +0.034 (flow)
     - 0
     - 0
     - routed; clock spread 0.910 ns at ss, FAIL
   * - top-4
     - working tree after 7436928
     - wcu_top
     - final, own checks; clock gates at their registers
     - +0.817 (flow)
     - 0
     - +0.034 (flow)
     - 0
     - 0
     - 395,353 routed
   * - top-5
     - working tree, committed as ba3e471
     - wcu_top
     - final, sign-off timing; a group for each west gate
     - +0.691 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0
     - 395,353 routed
   * - part-3
     - 3f02cc3
     - wcu_part
     - whole sign-off, PASS (closing run)
     - +1.994
     - 0
     - +0.116
     - 0
     - 0
     - 99,604 routed
   * - top-6
     - 3f02cc3
     - wcu_top
     - whole sign-off, PASS (closing run)
     - +0.691
     - 0
     - +0.031
     - 0
     - 0
     - 395,353 routed

Records: `part_first_pass.rst`, `top_first_pass.rst`, `freeze_pass.rst`, `closure_pass.rst`. `signoff.csv` holds the figures of the closing run of both levels (part-3 and top-6, recorded by ``RECORD=1 make signoff``), which the sign-off's record check compares.
