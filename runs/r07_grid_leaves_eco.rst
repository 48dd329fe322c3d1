r07 Grid via arrays, clock leaves and the ECO route
==================================================

r07 rebuilt the layout from synthesis with three changes that r06 called for: a cut
pitch and a cut count on the grid's stacked vias, a pass after the tree builder that
puts each leaf buffer at its registers, and an ECO stage that reads the route stage's
parasitics and routes in sessions of its own. It ran in the working checkout at eight
threads from the tree that became commit 43b902d, before that commit's last three
changes: the clustering of leaf registers by distance, the ECO's output-port fix and
its setup margin. ``signoff run`` then judged the final database.

Grid
----

pdngen built each stacked via from a rail to an M9 strap as one row of cuts across the
full 0.8 um strap, with V6 cuts 34 nm apart and a 780 nm pad on M7. The connects now
take ``-cut_pitch 0.1 -max_columns 6``, which holds for every cut layer of the stack,
and the M8 straps sit on the middle of a row (pdngen's offset is the strap's centre
line, so r06's straps lay 35 nm from the rails' M8 pads). An inspection of one stack
after the change gave V6 and V7 cuts 68 nm apart, V8 cuts 60 nm apart and a 554 nm M7
pad.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
         drc_violations = 0, drc_stock_markers = 52779 (21 rules that stock blocks break too)

r06 had 23,386 markers in M7.W.2, M8.S.1, M9.L.1, V6.S.1-2-3 and V8.S.1-2. The static
drop rose from 1.49% to 1.62% with the fewer cuts (estimate, typical-only SRAM views).

Clock leaves
------------

In r06 the three slow leaf nets had their buffers 40 um or more from their registers,
across a macro column, and the router took them round the macro, with 43 um on M3.
The new pass moved 74 leaf buffers to the centre of their registers and added 35 for
registers in another macro gap. The global-route stage then found no clock pin over
55 ps at the slow corner (worst 51.7 ps), and the routed design had one pin over the
limit:

.. code-block:: text

   OPEN  clocks  slew/func/TT: 62.37 ps (at most 60), u_forward.peaking_bank$_DFF_P_/CLK; 1 of 5655 pins over

That register sits at the south edge, 64 um below the seven other registers of its
leaf net in the same gap. Commit 43b902d therefore also splits a gap's registers into
clusters in which each register lies within 20 um of another. A stopped trial of the
tree stage with that change added 80 leaf buffers, and the slew pass after it found
no slow leaf net.

ECO
---

The route stage now renames the nets named like instances (none were left, since
the tree's nets no longer take their buffers' names), writes its database and only
then extracts ``route.spef``. The ECO reads that SPEF, repairs, and writes its global
routes. ``flow/eco.sh`` runs the detailed route in a new session, and again with the
net of any pin that DRT-1231 names. Routed setup was -7.1 ps and hold -8.5 ps. The ECO
resized 9 cells for setup and inserted 198 hold buffers, and the detailed route went
from 34 violations at the first iteration to 0 in the first attempt.

.. code-block:: text

   PASS  slack        setup SS +0.332 ps; hold SS +3.659 ps, TT +7.098 ps, FF +3.790 ps
   PASS  electrical   (r06: one pin at 0.329 ns against 0.32)
   FAIL  structure    drivers: 5 nets with drivers that can fight: carrier_valid, peaking_valid,
                      s_axi_arready, s_axi_awready, s_axi_bresp[1]
   FAIL  equiv        outputs: 6 of 107 outputs differ from the synthesised netlist

The ECO buffers each output port whose net also feeds logic inside. It moved the port
to a new net and left the inside net with the port's name, so the written netlist
drove each of those ports twice (``assign carrier_valid = port_net_1`` beside the
register's own output). The four-state reset simulation on the final netlist failed
for the same reason, with ``carrier_valid``, ``peaking_valid`` and the READY outputs
unknown. Commit 43b902d keeps the port on the net of its name and moves the driver and
the inside loads to a new net ahead of the buffer. The ECO stage rerun with that fix on
r07's routed database (a scratch copy, six threads) routed to 0 violations, and the
reset simulation then passed on its database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup WNS at SS (sign-off)
     - -21.4 ps, TNS -166 ps
     - +0.33 ps
   * - Hold WNS at SS / FF (sign-off)
     - +1.5 / -6.5 ps
     - +3.7 / +3.8 ps
   * - Cells, fill and taps aside
     - 52,947
     - 53,106
   * - SLVT share (own check)
     - 3.08%
     - 3.51%
   * - DRC markers beyond a stock block's
     - 23,386
     - 0
   * - Static drop (estimate)
     - 1.49%
     - 1.62%
   * - Power on the workload (estimate)
     - 63.5 mW
     - 63.6 mW
   * - Largest clock-pin slew at TT
     - 114.9 ps at 22 pins
     - 62.4 ps at 1 pin
   * - Largest slice displacement
     - 1.35 um
     - 1.35 um

The hand-off views (``make views``) were first written in this run: LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of both modes. The run's verdict was SIGNOFF
FAIL on structure, equiv and rtl (the port nets), record (the figures moved) and the
pending rows that nothing failed any more, with clocks open. r08 is the rebuild of
commit 43b902d from a clean checkout.
