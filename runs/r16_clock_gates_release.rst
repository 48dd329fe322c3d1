r12 to r16: Clock gates without trees below them, a second global-route repair, a two-round ECO, and release 1.0
=================================================================================================================

Run r12 was a clean-checkout ``make signoff`` of commit 324f913, the flow left at
the end of r11's work. It met setup by 7.8 ps and hold by 2.5 ps, and **failed
sign-off** on placement, routing, LVS, DRC and electrical. Runs r13 to r15 were
trials of the clock tree and repair changes, built from r12's scan database outside a
clean checkout. Run r16 is a clean-checkout ``make signoff`` of the resulting flow.

Causes
------

*Tree latency.* In r10 the tree builder put two to four buffer levels below each of
the 77 clock gates. The gates of the splitter and the engine sit on the taps' trees
at about 270 ps at the slow corner, so their subtrees came out near 427 ps where the
registers straight below the taps needed 270 ps, and the tree stage padded every other
subtree to the latest with about 540 delay buffers. All of that latency lies on clock
paths that part at the root, where 5% on-chip variation on each side costs a path
between subtrees about a tenth of it.

*Global route.* The global-route stage repaired on the first global routes, then
routed every net again (since an incremental route had overflowed in r11). The new
routes were not those that the repair had timed: in r12 the output of
``u_engine.carrier_delta.delta[22]`` detoured to 24.5 fF with a 214 ps edge, and setup
fell from 0.0 ps after repair to -72.7 ps, with the routed database at -44.8 ps.

*ECO legalization.* The ECO locks every unchanged cell and holds the scripted
registers at their sites. Repair sized 24 scripted registers up in r12, and none of
them could move or push a locked neighbour aside: 24 overlaps, and the LVS shorts,
router shorts and DRC markers all lie at those cells.

*Ports.* Since the reset change, ``axi_rst_n`` reaches a gate and its synchronizer
without a buffer, which fails sign-off's port-buffer item.

Fixes
-----

*Clock gates.* Each gate now drives its registers straight, with no tree below it.
The tree stage splits a gate's registers by the gap between macro columns and halves
the longer side of each group until no part holds more than 16 registers. The gate
drives the largest part and a clone on the same enable and test enable drives each
other part, all sized to ``ICGx5``, and a gate's delay buffers stand ahead of its clock
pin. At M = 2 this gives 486 gates. The latest natural subtree fell from about 400 to
313 ps, and the ``core_clk`` mean at WC from 384.4 to 300.1 ps.

.. code-block:: text

   r10  clock balance pass 0: 83 subtrees from 135.2 to 399.8 ps, 446 delay buffers added
   r16  clock gates: 77 gates sized to ICGx5_ASAP7_75t_L, 409 clones added
   r16  clock balance pass 0: 492 subtrees from 137.7 to 313.0 ps, 1045 delay buffers added

*Global route.* The stage repairs setup to a 10 ps margin, and after its full reroute
it repairs again on the new routes and routes only the changed nets. In r16 setup
read -45.0 ps on the first global routes, -25.6 ps after the full reroute and
+10.1 ps at the end of the stage. Hold repair there and in the ECO times
``scan_in[7]`` from the earlier of the two clock means, as scan shift does.

*ECO.* Round 1 repairs the routed database on the route stage's extraction, and round
2 repairs round 1's routed database on its own extraction; only round 1 balances the
tree. Cells within 3 um of a scripted register that repair grew are left free in
legalization, every input port's non-buffer loads go behind a buffer, and
``repair_design`` runs with ``scan_en`` free, since the gates' clones joined the
``scan_en`` nets after the placement stage's repair.

.. code-block:: text

   worst slack max -2.6        (routed, route stage extraction)
   eco: round 1, 5 output ports buffered
   eco: round 1, 3 input ports buffered
   eco: round 1, clock subtrees balanced to the core_clk mean of 300.3 ps at WC, 95 delay buffers added, 112 removed
   eco: round 1, 1706 cells added or resized
   worst slack max 5.0         (round 1 routed, its own extraction)
   worst slack min 1.8
   eco: round 2, 76 cells added or resized
   worst slack max 12.1
   worst slack min 8.0

The trials on the way, all from r12's scan database: r13 (gates with parts of 24,
delay buffers at the gate's output) was stopped after global routing, where 760 clock
pins were over 55 ps because a delay buffer drove all of a gate's registers. r14
(delay at the gate's clock pin, second global-route repair) reached +8.1 ps of setup
and failed sign-off on 5 overlaps at upsized scripted registers, 39 test-enable pins
at up to 531 ps, a port without a buffer at ``scan_in[7]``, and the changed-arc fault,
whose script did not read the views' multi-line tables. r15 (parts of 16) was stopped
in the ECO once r16 had started on the same flow. The first ECO of r16, with the
scripted registers marked don't-touch, stopped in hold repair (RSZ-3009); the second,
which returned upsized scripted registers to their size, left round 1 at -19.1 ps.
Both were stopped and the ECO started again from r16's routed database after the
commits that changed only ``flow/eco.tcl``; the stages before it were those of the
clean checkout of d7a6756, whose inputs are the same at a7727ec.

Before and after
----------------

.. list-table:: r10 (commit b1cdb02, frozen RTL), r12 (commit 324f913) and r16 (commit a7727ec), sign-off figures unless stated
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r10
     - r12
     - r16
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL
     - every check but the record; then SIGNOFF PASS with ``--record`` and with ``--release``
   * - Setup WNS at SS, func (TNS)
     - +3.4 ps (0)
     - +7.8 ps (0)
     - +12.1 ps (0)
   * - Hold WNS at SS, TT, FF, func
     - +6.6, +6.7, +3.6 ps
     - +2.5, +2.6, +3.0 ps
     - +18.8, +11.2, +6.6 ps
   * - Hold WNS at SS, TT, FF, scan shift
     - +2.9, +6.7, +3.6 ps
     - +2.5, -, +3.0 ps
     - +18.8, +11.2, +6.6 ps
   * - ``core_clk`` mean and spread at WC, TC, BC (own clock report)
     - 384.4 / 49.3, 289.8 / 50.7, 236.5 / 52.3 ps
     - 429.4 ps at WC (ECO target)
     - 300.1 / 43.3, 228.1 / 35.8, 187.5 / 33.2 ps
   * - ``axi_clk`` mean and spread at WC, TC, BC
     - 395.3 / 12.3, 291.7 / 9.2, 231.4 / 7.1 ps
     - 435.4 ps at SS
     - 302.3 / 15.1, 223.8 / 11.4, 178.1 / 9.2 ps
   * - Worst setup path, launch and capture clock arrival at WC (flow's final report)
     - 420.3 and 358.8 ps (gain register to peaking stage 8)
     - -
     - 322.0 and 273.1 ps, 21.6 ps of it common (splitter stage 4 to stage 5)
   * - Clock-pin slew at TT
     - 26.0 ps
     - 25.2 ps
     - 49.5 ps
   * - Clock gates, delay buffers, hold buffers
     - 77, 569, 2,807
     - 77, -, -
     - 486, 1,358, 2,029
   * - Placed cells, cell area, utilization
     - 53,164, 7,681 um², 57.6%
     - 55,002, 7,832 um², 58.1%
     - 52,724, 7,670 um², 57.5%
   * - SLVT share
     - 3.19%
     - -
     - 2.00%
   * - Power on the workload (estimate)
     - 63.7 mW
     - 64.4 mW
     - 66.9 mW (clock tree 9.0 mW)
   * - Static drop, VDD and VSS (estimate)
     - 2.10%, 1.28%
     - 1.68%, -
     - 1.61%, 1.17%
   * - Largest slice displacement
     - 1.350 um
     - -
     - 1.350 um

The worst path of r10 lost about 40 ps to on-chip variation on clock paths of about
390 ps that part at the root. In r16 the worst path runs in the splitter, whose clock
gates the taps' trees reached last in r10's tree stage; its clock paths are about
300 ps, and the reconvergence pessimism removal gives back 21.6 ps of their common
part. The cost is slower edges
at the gated registers (49.5 ps at TT, within the 60 ps rule) and about 800 more delay
buffers, and the clock tree's share of the power rose to 9.0 mW.

Static drop
-----------

The drop map of r16 (``signoff/ludlow_dpd/ir``) puts the worst VDD point, 11.3 mV
(1.61%), at the splitter's logic cell ``u_forward.u_splitter.cell_242``, and the worst
VSS point, 8.17 mV (1.17%), at a clock cell of the peaking region. The clock buffer
beside the macro column that set the worst point in r10 and r11 no longer does. Only
the worst points were read; the map around them was not analysed, so no cause is
given for r16, and the grid was not changed.

Own scripts
-----------

Every own script passed on r16: the scan shift flushed chains of 793 flops (six), 792
and 105; the four-state reset simulation passed on the synthesized and the final
netlist; SLVT is 1,055 of 52,724 cells (2.00%); no scripted register lies over 2 um
from its site (largest 1.350 um); the clock rules were met at WC, TC and BC; and
``make views-check`` passed at SS, TT and FF with every port slack within 0.05 ps of
the flat timing. ``signoff``'s faults check caught all ten planted faults.

.. code-block:: text

   views check PASS at SS with build/ludlow_dpd/views/ludlow_dpd_SS.lib: 250 ports within 10 ps
   views check PASS at TT with build/ludlow_dpd/views/ludlow_dpd_TT.lib: 250 ports within 10 ps
   views check PASS at FF with build/ludlow_dpd/views/ludlow_dpd_FF.lib: 250 ports within 10 ps
   PASS  faults       10 of 10 items passed, 224 s
   FAIL  record       21 of 23 items passed, 0 s
         fail power_mw: 66.875, recorded as 63.742 (within 1.27)
         fail timed_endpoints: 25346, recorded as 24528 (within 491)

Release run
-----------

With the views, their ``[[rebuilt]]`` entries and an empty pending list checked out on
r16's build, ``signoff run signoff/ludlow_dpd.toml --record`` ended with SIGNOFF PASS (30
passed, the record written to ``runs/signoff.csv``), and ``--release`` then with:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 272 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ludlow_dpd: 31 passed; not applicable: frozen, antenna, levels

The slice report's largest displacement is 1.350 um
(``u_forward.g_stage\[1\].fb_value\[16\]$_DFF_P_``), against the 2 um bound. The worst
setup path at SS runs from ``u_forward.u_splitter.g_drive[0].g_part[1].stage4_digits_a[16]``
to ``stage5_sum[12]`` of the same part (+12.1 ps in the flow's final report, equal to
sign-off's worst setup slack), and the worst hold, +6.6 ps at FF, is
the same in both modes. The worst port hold at FF is +8.1 ps at ``s_axi_wdata[29]``.

Not checked
-----------

No mirrored copy was built. The figures that rest on the SRAMs' typical-only views
(power, drop, SRAM paths and the SRAM clock lead) are estimates. The DRC deck ran on
65 of the die's 325 windows, as in every run.
