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

Records: `part_first_pass.rst`, `top_first_pass.rst`. `signoff.csv` holds the figures of the last recorded partition sign-off, which the sign-off's record check compares.
