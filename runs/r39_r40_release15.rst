r39 and r40: Release 1.5, a new layout with release 1.4's function
=====================================================================

Release 1.4 made the clip flags of ``STATUS`` in metal on release 1.3's layout, so its
two ``clip_result`` registers stood in spare clusters outside their slice columns
(review row E1). Two faults of the RTL were also found against the requirements: BVALID
and RVALID could be raised inside an AXI reset and taken at the first edge after it
(review row N1), and the engine's assertions fired in scan shift (row N2). A metal-only
change cannot move a cell, so the three are mended in one new layout from synthesis,
release 1.5 of the level ``ludlow_dpd``, in release 1.4's outline, pins and macro
places. The speed grade ``ludlow_dpd_fast`` is built from the same RTL.

- r39: both levels from synthesis in the working copy (commits 9cf57ba and 5d5c77a),
  the views, the own scripts and ``signoff run --record`` at both levels.
- r40: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit b018f16,
  which holds r39's views and sign-off record.

What changed
------------

- RTL: ``rtl/`` takes release 1.4's RTL patch. ``dpd_axi_slave`` clears BVALID, BRESP,
  RVALID and RRESP also while the AXI reset port or the first flop of the AXI reset tree
  is low. The four engine assertions are disabled while ``scan_en`` = 1 as well as in
  reset.
- Bench: the locked bench is patched from ``tests/bench/``. ``clip.patch`` is release
  1.4's clip test. ``reset_scan.patch`` adds ``reset_responses`` as the second part of
  the ``axi_reset`` run and ``scan_pass`` as the second part of the ``clip`` run, so the
  bench keeps its twelve runs.
- Flow: the slice script gives a register after the splitter that reaches no output pin
  the branch of the registers that feed it. The legalization leaves a slice register free
  where repair has grown it over a locked spare or tap (the overlap of r37). Release
  1.4's macro places and the coefficient order by fan-out (r36) are release settings.
- Own checks: the clock report leaves the scan ports out of the port registers, and the
  fault script ``lost_reset`` follows the new reset gate of BVALID.

The bench's new tests
---------------------

Both tests were run with signoff's Verilator build on the RTL before and after the
mends, at M = 2 and M = 3. Before the mends the ``axi_reset`` run fails in its second
part::

  BENCH FAIL reset_responses cycle 332: read due at AXI edge 3, axi_rst_n sampled low at
  edges 2 and 3: RVALID high after AXI edge 3, which samples axi_rst_n low, so the master
  takes the abandoned response at edge 4, the first after the release

and the ``clip`` run stops on ``bin_shift_after_reads`` during the shift. After the
mends both pass at both depths, and all twelve runs pass at M = 2 (9.4 s in all).

A first version of ``scan_pass`` let ``scan_en`` and both reset ports fall together.
On the mended RTL at M = 3 it stopped on ``write_address_of_read`` at the first core
edges after the shift: the core reset takes two flops, the second on ``axi_clk``, to
reach the engine, and for those edges ``scan_en`` is 0, the engine's reset is high and
its flops hold shifted data. The test now holds both resets low for the last four test
clocks of the shift. The assertions therefore hold from a functional reset on, and the
README lists the window.

r39: the first start
--------------------

The first start of r39 placed the two ``clip_result`` registers in a column of their
own in the splitter region (x = 81.864 um), 61 um west of the carrier's stage-11
column (142.938 um). The slice script took a register's branch only from the output
pins that it reaches, and a clip flag reaches ``STATUS`` alone. The run was stopped at
placement, and with the branch taken from the feeding registers both stand in their
columns::

  11 carrier 142.938 91.800 R0 u_forward.u_carrier.clip_result$_DFF_P_
  11 peaking 202.338 96.120 R0 u_forward.u_peaking.clip_result$_DFF_P_

r39: the release level
----------------------

Global route read -74.9 ps before its repair and +10.0 ps after, with no overflow
(20.57% usage). Detailed routing ended with 0 violations, and the ECO's two rounds
added or resized 1,093 and 330 cells. The final report::

  setup at WC: wns 11.4 ps, tns 0.0 ps
  hold at WC: wns 16.3 ps
  hold at BC: wns 7.7 ps
  cells 52793, fill 352679, utilization 57.5% (cells, taps and macros over the core)

The slice report holds every scripted register within the bound, the two clip flags at
their sites::

  final.odb: 3276 scripted registers, 2162 moved, 0 over 2.0 um, 0 missing
  largest displacement 1.350 um (u_forward.g_stage\[1\].fb_value\[16\]$_DFF_P_)

``make dropin`` found the abstract equal to release 1.4's in size, symmetry and all 261
pins (310 shapes), and the LEF file equals the committed one.

The clock report failed at first at WC on a port register 25.5 ps from the ``core_clk``
mean, against the 20.1 ps that the chip's pin budget leaves. That register is
``u_engine.schedule.sample_valid[12]``, the chain-end flop behind ``scan_out[3]``. The
scan ports are timed in scan shift against the test clock, so the report now leaves
them out, and the functional port registers lie within 9.3, 5.2 and 3.5 ps at WC, TC and
BC. Sign-off's own port-skew check counts the chain ends and reads 25.5 ps at SS
against its limit of 40.7 ps.

The other own scripts passed: crossings (hold +8.7 ps at BC, setup +133.9 ps at WC),
spares (76 clusters, 1,288 spares, farthest cell 18.10 um), scan shift (794, 794, 794,
793, 793, 793, 793 and 105 flops), the four-state reset on both netlists, SLVT (865 of
52,793 cells, 1.64%), the views (within 0.0 ps at SS, TT and FF) and the router's check
(225 and 571 markers, all tile-edge markers of allowed types).

``signoff run --record`` passed 29 checks and failed one, ``faults``::

  error lost_reset: the fault's build failed ... the gate on D of u_axi.s_axi_bvalid$
  does not read axi_reset_n

The gate ahead of BVALID now reads the port and both flops of the AXI reset tree through
one AND. The script ties that AND's output as well, and the four-state simulation fails
on the result in all three reset runs, with ``bvalid x``.

r39: the grade
--------------

The grade's global route ended at +9.6 ps, and its final report read +15.2 ps setup and
+7.5 ps hold at BC. Placement, LVS and routing passed at sign-off, so the legalization
change removed r37's overlap, and the router's check of the clean database passed
within the fault ``near_wires``. Its ``signoff run --record`` failed the same fault
``lost_reset`` alone. Its clock-pin slew at TT is 59.7 ps at
``u_registers.sync_data_index[0]`` against the 60 ps limit (36.5 ps in r37), and hold
at FF is +7.5 ps.

r40
---

r40 built both levels again from a fresh clone of b018f16. Every stage database of the
release level (synthesis, floorplan, slices, placement, repair, scan, tree, global
route, route, ECO, final), the final DEF, netlist and GDS are byte for byte r39's, and
the final SPEF differs in its ``*DATE`` line only. Every own script passed at that
level, the router's check and the drop-in comparison included, and sign-off at the
release bars ended::

  PASS  faults       12 of 12 items passed, 267 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ludlow_dpd: 31 passed; not applicable: frozen, antenna, levels

The grade's stage databases, final DEF, netlist and GDS are also byte for byte r39's.
Every own script passed there too: the router's check (221 and 726 tile-edge markers),
the drop-in comparison, crossings (hold +10.5 ps at BC, setup +78.8 ps at WC) and scan
shift (the same chain lengths as the release level). Its sign-off at the release bars
ended::

  PASS  faults       15 of 15 items passed, 447 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ludlow_dpd_fast: 31 passed; not applicable: frozen, antenna, levels

``make signoff`` exited 0 after 159 minutes.

Before and after
----------------

.. list-table:: Release 1.4 (r30) against release 1.5 (r39), and the grade's r37 against r39 (sign-off figures)
   :header-rows: 1

   * - Figure
     - r30, ``ludlow_dpd_eco1``
     - r39, ``ludlow_dpd``
     - r37, grade
     - r39, grade
   * - Setup at SS
     - +10.4 ps
     - +11.4 ps
     - +15.8 ps
     - +15.2 ps
   * - Hold at FF
     - +7.3 ps
     - +7.7 ps
     - +6.1 ps
     - +7.5 ps
   * - Standard-cell power (estimate)
     - 24.628 mW
     - 24.237 mW
     - 28.459 mW
     - 28.570 mW
   * - Placed cells
     - 53,368
     - 52,793
     - 56,577
     - 56,880
   * - Scripted registers, largest displacement
     - 3,274, 1.377 um
     - 3,276, 1.350 um
     - 3,276, 1.782 um
     - 3,276, 1.377 um
   * - Placement, LVS, routing
     - pass
     - pass
     - one overlap
     - pass

Not run or not checked
----------------------

- The bench's new tests were not run on a netlist outside sign-off's gate-level runs,
  which hold ``scan_en`` at 0.
- Releases 1.3 and 1.4 were not rebuilt: they are built at commit 6afb5ee.
- Power, the static drop and the SRAM paths rest on the typical-only SRAM views and are
  estimates.
