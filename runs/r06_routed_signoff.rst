r06 First routed database and the first full sign-off run
=========================================================

r05's database was routed globally with no overflow on any layer and then in
detail on M2 to M7. The router reached no violation after 64 iterations
(10,510 at the first). The ECO stage repaired the routed database (7 resizes for
setup, 210 hold buffers), but its incremental detailed route stopped at 30% of
the first iteration with 629,291 violations and checkConnectivity breaks on
nets it never touched, because a fresh session rebuilt the global guides of
every net. The final views therefore come from the routed database without the
ECO.

A later probe on a scratch copy found the cause in the ECO stage's own
``extract_parasitics`` on the routed database. Extraction rewrites the wire of
every net (53,471 of them) and drops the router's patches, and the incremental
route then takes those wires as kept routing. The global guides were unchanged
(0 of 53,496 nets differed after an empty incremental global route). With the
extraction moved to the route stage, after its database is written, and the ECO
reading that SPEF, the checkConnectivity breaks fell from 4,188 to 0 and the
first iteration from 629,291 violations to 568. The second iteration left 28.
The third stopped on DRT-1231, a scan-in pin with no access point on a net that
the ECO had not touched. That fix is not in the committed flow yet, and no
routed slack exists for it.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              665233        241558           36.31%             0 /  0 /  0
   Total          3376269        724265           21.45%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

``signoff run`` on the final database and GDS ended with SIGNOFF FAIL. It
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics, sdc, constrained, exceptions and goals.

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.021352 ns, u_forward.u_splitter.g_drive[1].g_part[1].stage4_digits_b[10]$_DFF_P_/QN
                to u_forward.u_splitter.g_drive[1].g_part[1].stage5_sum[17]$_DFF_P_/D; 14 of 12151 endpoints miss
   FAIL  slack  hold/func/FF: -0.006529 ns, u_registers.command_data[6]$_DFF_P_/QN to u_core_reset.rst_n$_DFF_P_/SI
   FAIL  clocks slew/func/TT: 114.86 ps (at most 60), u_engine.peaking_delta.delta[28]$_DFF_P_/CLK; 22 of 5655 pins over
   FAIL  electrical slew/func/SS: worst place5327/A 0.329 ns (at most 0.32)
   FAIL  drc    rule/V6.S.1-2-3: 20351 of 'Min. spacing between V6 : 45nm' (in the grid's via arrays)
   PASS  ir     static, VDD over its 21 pin shapes on M9

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 placed
     - r06 routed
   * - core_clk WNS at SS
     - +0.3 ps (ideal clocks)
     - -21.4 ps
   * - TNS at SS
     - 0
     - -166 ps
   * - Hold WNS at SS / FF
     - not repaired
     - +1.5 ps / -6.5 ps
   * - Cells (fill and taps aside)
     - 48,675
     - 52,947
   * - Utilization (cells, taps, macros)
     - 55.6%
     - 57.5%
   * - SLVT share
     - 0%
     - 3.08%
   * - Largest slice displacement
     - 1.35 um
     - 1.35 um (bound 2 um)
   * - Static IR drop (estimate)
     - not run
     - 1.49% (limit 3%)
   * - Power on the workload (estimate)
     - not run
     - 63.5 mW
   * - Clock-pin slew at TT
     - not built
     - 114.9 ps (limit 60)

The setup misses moved from stage 8 (r03) to the stage 5 splitter trees. The
hold misses at FF are scan-in paths and core-to-AXI paths into the read-data
registers, where axi_clk arrives 8.9 ps before the core mean. Both are the ECO's work, so the ECO's
detailed route is the first fix: it must keep the route stage's guides. The
clock-pin slew comes from three leaf nets whose split was judged on placement
estimates, and the DRC markers all lie in the power grid's stacked-via arrays,
which need a cut pitch on their connects (a rebuild from the floorplan). The
SRAM lead, power and IR drop rest on the typical-only SRAM views and are
estimates. The scan shift simulation and the four-state reset simulation were
run on the final netlist after this sign-off run.

.. image:: r06_final.png
   :width: 600

A second run with ``--record`` wrote the main figures to ``runs/signoff.csv``.
With the misses listed in ``signoff/pending`` it ended with SIGNOFF OPEN.
