r01 First synthesis with every module kept
==========================================

The first synthesis of the full RTL kept the hierarchy of every module, so ABC
ran once per module (about 500 runs) and no constant crossed a module boundary.
The padding zeros of the compressor trees and the unused bits of the Booth rows
therefore stayed as logic and tie cells.

.. code-block:: text

   Chip area for module '\ludlow_dpd': 8808.696540
        66157 8.81E+03 cells
        14186 2.28E+03   XNOR2x2_ASAP7_75t_L
         6954  912.504   MAJx2_ASAP7_75t_L

The placed run on this netlist reached 73,121 cells (4,818 buffers) and 57.1%
utilization after repair, with core_clk at +0.3 ps.

The fix was to optimise across the hierarchy (``-hieropt``) and to keep only
modules above 1,000 gates, which is what the region assignment needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02 (fixed)
   * - Synthesized cells at M = 2
     - 66,157
     - 47,388
   * - Synthesized cell area
     - 8,809 um2
     - 6,525 um2
   * - Tie cells
     - 9,726
     - 47

The tie-cell count of r01 is taken from the synthesis log of that run; the log
itself is not kept.
