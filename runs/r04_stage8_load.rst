r04 Gain copies per product tree and the ABC speed script
=========================================================

r03 left the stage 8 product trees at +0.3 ps, with about 125 ps of each path
spent before the tree, in the inverter and buffer that fan each gain bit out to
both trees of its product. Two changes were tried on a scratch copy of the
project, each through repair at SS with ideal clocks, to see where the margin
for the clock tree and routing can come from. Neither is in the committed RTL
or flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (committed)
     - one gain copy per tree
     - copies and ABC speed script
   * - core_clk WNS
     - +0.3 ps
     - -5.3 ps
     - +2.3 ps
   * - Worst stage
     - 8 (+0.3 ps)
     - 8 (-5.3 ps)
     - 11 (+2.3 ps)
   * - Stage 8 worst
     - +0.3 ps
     - -5.3 ps
     - +19.3 ps
   * - Stage 7 worst
     - +1.3 ps
     - +3.6 ps
     - +47.2 ps
   * - Cells
     - 48,675
     - 49,062
     - 53,532

The copies alone moved the gain registers' load to a long wire between the
slice column and the tree, and the path lost 5.6 ps:

.. code-block:: text

     2   23.4   19.4   24.8   75.6 ^ place7296/Y (BUFx12f_ASAP7_75t_L)
               111.4   36.1  111.7 ^ u_forward.cell_321/A (INVx11_ASAP7_75t_L)

With the ORFS speed script for ABC (``abc_speed.script``) the trees gained
19 ps, but ABC relaxed every path shorter than its own critical one. The
rounding increment of stage 11 became a ripple of OR gates:

.. code-block:: text

     4    9.4   57.7   67.1  231.1 v u_forward.u_peaking.cell_1781/Y (OR3x2_ASAP7_75t_L)
     2    6.9   50.1   76.4  315.1 v u_forward.u_peaking.cell_1782/Y (OR4x2_ASAP7_75t_L)
     2    6.0   39.4   60.8  379.8 v u_forward.u_peaking.cell_1783/Y (OR3x2_ASAP7_75t_L)
     2    6.4   41.3   60.2  440.2 v u_forward.u_peaking.cell_1784/Y (OR3x2_ASAP7_75t_L)

The script has no ``{D}`` placeholder, so the ``-D`` target of Yosys's ``abc``
command does not reach it, and a run with ``-D 600`` gave exactly the same
netlist. The next attempt needs an ABC script that takes the stage budget as its
delay target, so that the short stages are not relaxed, together with the
copies. The clock tree and routing of the committed design decide whether it is
needed.
