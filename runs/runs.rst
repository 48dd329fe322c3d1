Ludlow-DPD runs
===============

Every figure is at SS (0.63 V, 100 C) with 5% derates and the specification's
uncertainty unless a column says otherwise. WNS and TNS are for core_clk. Hold
is the worst of SS and FF once the clock tree exists. Area is the standard-cell
area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - r01
     - 6b275cd (before the synthesis fix)
     - repair, ideal clocks
     - +0.3 ps
     - 0
     - not repaired
     - not routed
     - not routed
     - 73,121
     - 9,668 um2
   * - r02
     - 6b275cd
     - synthesis, M = 2 and 3
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 47,388 and 55,778
     - 6,525 and 7,674 um2
   * - r03
     - 6b275cd
     - repair, ideal clocks
     - +0.3 ps
     - 0
     - -7.7 ps (not repaired)
     - not routed
     - not routed
     - 48,675
     - 7,263 um2
