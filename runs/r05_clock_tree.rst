r05 Clock tree on a placed spine
================================

The stitched database of r03 (eight scan chains, r03's placement) was given the
planned clock structure. A BUFx24 root under the clock pin drives a west and an
east BUFx16f spine buffer, and five BUFx16f taps stand in the north strip at
the centres of the gaps between macro columns. axi_clk has its own root, spine
buffer and tap one row above. The tree builder then made the leaves below the
taps and below every clock-gate output.

The first tree left the subtrees 135 to 391 ps apart at WC, and setup was
-105 ps with LVT alone. Two changes followed. A scripted pass adds delay
buffers (about 540 BUFx4f) until every subtree of either clock reaches the
latest subtree's mean at WC, and repair may use SLVT from the clock tree on.

.. code-block:: text

   clocks of cts.odb at WC (ps)
   clock     registers    mean     min     max  spread   ports
   axi_clk         104   399.2   391.9   406.1    14.1     6.6
   core_clk       5551   396.7   368.0   458.9    90.9     6.3
   axi_clk mean minus core_clk mean 2.5, limit 30.0
   largest clock pin slew 60.5 at u_engine.peaking_delta.delta[29]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - first tree
     - balanced, SLVT allowed
   * - core_clk WNS at SS
     - -105 ps
     - +0.09 ps
   * - Hold WNS
     - not repaired
     - +5.0 ps (2,384 hold buffers)
   * - axi_clk mean minus core_clk mean, WC
     - not balanced
     - +2.5 ps (limit 30)
   * - SLVT share
     - 0%
     - 1.57%

The SRAM lead and the tree's slew were judged on placement estimates only.
