r03 First placement at the real clock
=====================================

The full design at M = 2 was placed on the designed floorplan (core 232.200 by
116.100 um, 54.19% starting utilization) with the forward registers in slice
columns, then repaired and legalised. Timing is at SS with placement
parasitics, ideal clocks, 5% derates and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Repair and detailed placement
   * - core_clk WNS
     - -18.5 ps
     - +0.3 ps
   * - core_clk TNS
     - -456.5 ps
     - 0
   * - axi_clk WNS
     - +389.1 ps
     - +387.7 ps
   * - Hold WNS (not repaired before the tree)
     - -7.6 ps
     - -7.7 ps
   * - Cells (taps aside)
     - 48,489
     - 48,675
   * - Utilization
     - 55.3%
     - 55.6%
   * - SLVT share
     - 0%
     - 0%
   * - Largest slice displacement
     - 0
     - 1.35 um

The worst paths are the branch product trees of stage 8. About 125 ps of each
path comes before the tree, in the inverter after the gain register and a
BUFx6f that fans out to nine selection cells:

.. code-block:: text

   Startpoint: u_forward.carrier_gains[5]$_DFF_P_
   Endpoint: u_forward.u_carrier.g_product[0].g_part[0].stage8_sum[7]$_DFF_P_
     2    3.3   53.3   73.0   73.0 ^ u_forward.carrier_gains[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     9   24.1   29.9   31.6  123.9 v place7737/Y (BUFx6f_ASAP7_75t_L)
     1    1.0   20.5   50.4  215.2 v u_forward.u_carrier.cell_1508/Y (AO22x1_ASAP7_75t_L)
                      -24.4  789.4   clock uncertainty
                      -28.5  760.9   library setup time
                               0.3   slack (MET)

   endpoints under 50.0 ps of setup slack by unit and stage (count, worst slack ps)
   u_forward.u_carrier.g_product.g_part     stage 8  core_clk   151      0.3
   u_forward.u_splitter.g_branch.g_product  stage 7  core_clk   227      1.3
   u_engine.peaking_rmw                     stage -  core_clk    60      4.6

The issue's bar for this stage (no worse than -41 ps) is met with ideal clocks.
The clock tree, hold repair and routed parasitics were not run here. The margin
of +0.3 ps leaves nothing for them, so the stage 8 load is the first place to
gain.

.. image:: r03_placement.png
   :width: 600
