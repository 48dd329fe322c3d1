r31 to r38: Release 1.4 from a clean checkout, and the speed grade fast
=======================================================================

Release 1.4 (the level ``ludlow_dpd_eco1``, run r30) had been built in a clone that was
fast-forwarded while it ran. r31 builds it again from one clean checkout. The speed grade
fast is the same block at 1351.68 MHz, with ``axi_clk`` at half that, in the same outline
with the same pins (*Ludlow-DPD specification*, section Speed grade fast). It is built as
the level ``ludlow_dpd_fast`` from synthesis of release 1.4's RTL (``rtl/`` with
``eco/eco1/rtl.patch``, no patch of its own), with the settings of ``flow/grade_fast.tcl``
and the constraints of ``constraints/fast/``, at six threads.

- r31: ``make signoff THREADS=8`` in a fresh clone of the landed head, commit faaea01.
- r32: the grade through placement with the release's flow: SLVT barred until the tree.
- r33: SLVT allowed from the first timing repair on; through the tree, global and
  detailed route. The ECO's second round stopped in ``repair_timing`` (RSZ-0074).
- r34: r33's databases with the ECO's retry (commit 2f1949e), through the views.
- r35: ``make release-signoff THREADS=8`` (the release's two levels alone) in a fresh
  clone of commit 8576a5c, which holds every change of the shared scripts but the two
  grade settings of r36.
- r36: the grade with its coefficient registers keyed by the multipliers that they feed
  and release 1.4's macro places (commit 05cad23), from synthesis to the final database.
- r37: r36's databases up to the route, with the ECO repairing to 16 ps (commit
  1e42273), then the views, the level's own scripts and its sign-off, in the working
  copy.
- r38: r37's databases up to the route, with a spare under a slice register that the
  ECO grows free to move in the ECO's legalization; stopped after the ECO's second round.

r31: release 1.4 from a clean checkout
--------------------------------------

r31 started before any change of this release and ran for 125 minutes. It exited with
status 2.

- Every own script passed at both levels.
- Sign-off ended with SIGNOFF FAIL at both levels on the ``lock`` check alone (30 of 31
  checks passed at ``ludlow_dpd``, 31 of 32 at ``ludlow_dpd_eco1``). The lock had gained
  the grade's limits, ``signoff/ludlow_dpd_fast.limits.toml``, after faaea01 landed, and
  the check found one of seven locked files missing from that commit. The file was
  committed on its own next (e27a9e8).
- Base level: synthesis, the final DEF and the final netlist are byte for byte r28's
  (``cmp``), and the final SPEF differs in its ``*DATE`` line only.
- ``ludlow_dpd_eco1``: synthesis, the final DEF and the final netlist are byte for byte
  r30's, and the SPEF differs in its ``*DATE`` line only.
- Every figure of both sign-off reports equals r30's (``report.json``, figure by figure),
  but the simulation times and, at the base level, ``mutants_percent``: 96.7 against
  100. r30's sign-off set mutant 14 aside by its rule and drew another, and r31's kept it
  as a survivor, as at eco1. That choice is the command's; both pass the bar of 85%.

The README's figures of release 1.4 therefore stand, and its releases table names r31
beside r30.

r35: the shared scripts leave the released levels as they were
---------------------------------------------------------------

The grade changed shared scripts: the SDC folder and back-end values come from the
grade's settings, the check scripts work inside each level's folder, the ECO retries
without buffering, the clock report finds every port register, and ``flow/gds.py``
(below). r35 rebuilt both released levels from scratch with them. Every stage database
of the base level (floorplan, place, repair, tree, global route, route, ECO, final),
its synthesis, final DEF and netlist are byte for byte r31's, the SPEF differs in its
``*DATE`` line, and its GDS equals r31's and r28's with their dates cleared. The eco1 level rebuilt on it, and
both levels' own scripts passed. Sign-off ended with SIGNOFF PASS at ``ludlow_dpd`` (31
passed; frozen, antenna and levels not applicable) and at ``ludlow_dpd_eco1`` (32 passed;
antenna and levels not applicable). The run took 121 minutes.

r36 then added two grade settings to ``flow/slices.tcl`` and ``flow/floorplan.tcl``,
unset for the released levels. With them, the base level's floorplan and slices
(``floorplan.odb``, ``slices.odb``, ``slices.txt``) rebuilt from r35's netlist are byte
for byte r35's. The ECO's setup margin of r37 is set for the grade alone on make's command line, and the
released levels keep the 12 ps of ``flow/backend.tcl``. No later run rebuilt the
released levels to the end.

GDS from a linked build folder
------------------------------

``flow/gds.py`` wrote the LEF paths of its KLayout technology relative to the build
folder as given, and KLayout resolves them from the folder's real place. With ``build/``
a link to a deeper folder, as in every working copy, the GDS of r28's final DEF came out
at 79.4 MB instead of 97.6 MB, without the LEFs' vias, with 529,503 lines of reader
warnings and exit status 0. The script now counts the paths from the resolved folder and
fails when a LEF is not found there. KLayout also dates the library and each structure
with the time of writing, so no two builds' GDS files were equal: r28's and r30's differ
in 936 bytes, all dates. The script now clears the dates, as KLayout's writer does with
time stamps off. r28's GDS with its dates cleared equals the new script's GDS of the same
DEF, written into a linked folder, byte for byte, and r35's.

The router's own check
----------------------

``make router-drc`` runs the detailed router's check (``drt::check_drc``) over the
whole die twice, with the stored tiles and with tiles moved by half a tile. On r28's
database it reports 232 and 596 markers, none in both runs (nor with grids of 500 and
700 dbu), each within 34 nm of the edge of the box that the checker reads around its
tile (the tile of 7 x 7 gcells and 2 um). Where the box cuts metal, a via's pad, a wire
or a patch is read without what joins it. At all 828 places the GDS holds legal metal:
one polygon of at least the minimum width, or two nets at exactly the layer's minimum
spacing. Sign-off's deck has no marker on the same layer within 0.1 um of any of them.

.. list-table:: Markers of the router's check on r28's database, stored tiles
   :header-rows: 1
   :widths: 24 30 46

   * - Rule
     - Layers
     - What the router reads, and which check is right
   * - Corner Spacing
     - M2 17, M3 18, M4 1
     - a via's pad without its wire, which runs beside the other net at 18 nm; the deck
   * - Metal Spacing, one net
     - M2 8, M3 26, M4 2, M5 1
     - a gap between two via pads of one net, one 18 nm rectangle in the GDS; the deck
   * - Lef58EolKeepOut
     - M2 26, M3 97, M4 9, M5 6
     - a cut wire read as a line end; the deck
   * - Lef58SpacingEndOfLine
     - M2 2, M3 14, M4 3, M5 1
     - a cut wire read as a line end; the deck
   * - Min Width
     - M3 1
     - a 9 nm patch read without the via that it abuts; the deck

The rules are those of the *ASAP7 PDK Design Rule Manual*, sections 3.12, 3.14 and 3.16
(M1.W.1, M1.S.1 and M1.S.6 for M2 and M3, M4.W.1 and M4.S.2 to M4.S.5, M6.S.1), and the
technology LEF's ``LEF58_CORNERSPACING``, ``LEF58_SPACING ENDOFLINE`` and
``LEF58_EOLKEEPOUT``. The check passes a database whose markers are all such tile-edge
markers of these types and fails on any other. On a copy with two M4 wires 12 nm apart
(``tests/cases/near_wires.tcl``) it fails with 12 markers found by both runs. It takes
about 2.5 minutes and 16.5 GB. Not run: a full independent DRC of the GDS (the
geometry at the markers was measured locally), and the check on release 1.4's database.

The grade's paths
-----------------

Synthesis at 739.8 ps gave the netlist of 813.8 ps, cell for cell (6,524.0 um² in both),
so the grade's timing is decided after synthesis. ``make paths`` reports the worst setup
path of each class at SS with OCV and uncertainty, at the scan stage (scan flops and clock
gates in, ideal clocks) and after the tree (propagated clocks). The table gives the
worst slack in ps at each step, from ``build/ludlow_dpd_fast/*_classes.txt``.

.. list-table:: Worst setup slack by class at SS, ps
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11 11

   * - Class
     - r32 scan
     - r33 scan
     - r33 GR
     - r34 final
     - r36 GR
     - r36 final
     - r37 final
   * - stage 0
     - 192.0
     - 253.9
     - 128.7
     - 129.6
     - 141.3
     - 120.7
     - 121.0
   * - stage 1
     - 0.8
     - 6.4
     - 20.2
     - 24.6
     - 20.9
     - 14.0
     - 17.0
   * - stage 2
     - 5.4
     - -6.0
     - 27.0
     - 27.6
     - 22.4
     - 22.1
     - 22.1
   * - stage 3
     - 287.6
     - 342.0
     - 342.4
     - 353.6
     - 324.8
     - 335.6
     - 335.5
   * - stage 4
     - 284.9
     - 340.8
     - 341.0
     - 352.5
     - 325.0
     - 339.6
     - 339.5
   * - stage 5
     - -7.6
     - -46.7
     - 18.6
     - 9.4
     - 10.2
     - 12.2
     - 15.8
   * - stage 6
     - 11.2
     - 11.2
     - 29.2
     - 49.6
     - 29.3
     - 24.5
     - 24.7
   * - stage 7
     - -30.6
     - -11.0
     - 18.4
     - 12.4
     - 15.5
     - 12.5
     - 17.0
   * - stage 8
     - -66.2
     - -55.3
     - 2.9
     - 5.4
     - 11.4
     - 12.2
     - 16.3
   * - stage 9
     - -22.2
     - -12.5
     - 19.4
     - 13.8
     - 17.5
     - 13.0
     - 17.3
   * - stage 10
     - -13.7
     - -20.9
     - 26.8
     - 14.4
     - 28.2
     - 16.0
     - 21.8
   * - stage 11
     - -30.5
     - -31.2
     - 30.2
     - 17.4
     - 15.1
     - 16.0
     - 22.6
   * - stage 12
     - 132.1
     - 129.4
     - 101.5
     - 121.4
     - 154.4
     - 163.0
     - 162.4
   * - SRAM read
     - 235.5
     - 235.1
     - 327.0
     - 256.5
     - 334.9
     - 290.9
     - 290.8
   * - SRAM write
     - 85.5
     - 99.6
     - 43.8
     - 19.4
     - 33.1
     - 7.6
     - 16.8
   * - engine read-modify-write
     - -72.7
     - -16.9
     - 2.9
     - 14.3
     - 26.2
     - 16.0
     - 16.7
   * - engine control and delta
     - -43.2
     - -35.1
     - 13.4
     - 13.0
     - 20.5
     - 12.1
     - 16.5
   * - register file
     - 156.9
     - 151.6
     - 76.7
     - 81.8
     - 46.9
     - 37.3
     - 39.4
   * - AXI slave
     - 348.6
     - 350.6
     - 245.6
     - 248.1
     - 234.4
     - 249.8
     - 250.2
   * - crossing core_clk to axi_clk
     - 348.6
     - 350.6
     - 245.6
     - 248.1
     - 234.4
     - 249.8
     - 250.2
   * - crossing axi_clk to core_clk
     - 70.5
     - 68.7
     - 27.7
     - 61.0
     - 46.9
     - 37.3
     - 39.4
   * - ports tx and fb
     - 253.9
     - 253.9
     - 128.7
     - 129.6
     - 141.3
     - 120.7
     - 121.0
   * - ports carrier and peaking
     - 228.1
     - 228.1
     - 226.6
     - 232.1
     - 216.1
     - 237.4
     - 237.3
   * - ports AXI in
     - 435.5
     - 434.7
     - 344.7
     - 313.4
     - 355.9
     - 335.4
     - 335.4
   * - ports AXI out
     - 352.7
     - 352.2
     - 341.8
     - 343.3
     - 346.4
     - 338.0
     - 337.3
   * - ports resets
     - 310.9
     - 307.8
     - 176.8
     - 184.2
     - 194.3
     - 171.5
     - 171.0
   * - every path
     - -72.7
     - -55.3
     - 2.9
     - 5.4
     - 10.2
     - 7.6
     - 15.8

- r32, the release's flow. Placement repair with LVT alone ended at -57.6 ps, and the
  scan flops took stage 8 to -66.2 ps and the engine's read-modify-write to -72.7 ps.
  548 endpoints failed, 252 of them at stage 8.
- r33, SLVT from the first repair (``dont_use_cells`` of the grade). Repair reached 0 ps
  with 1,038 SLVT cells (1.9%), the tree's repair 0 ps, and the global route +4.5 ps
  after its repairs, against +9.1 ps in r31. The detailed route lost 29 ps (-24.7 ps at
  the ECO's start, against -0.7 ps in r31), and the ECO's second round stopped in
  ``repair_timing`` on a net whose global route reached one of its two pins:

  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_forward.u_carrier.g_product\[0\].g_part\[1\].u_tree.u_tree.cell_415/Y' and net '_16637_' at grid (124545, 88635): found route to 1 pins, expected 2``

- r34, the ECO's setup repair continued without buffering after such a stop. It could
  not pass +5.2 ps, and the final database read +5.4 ps at SS, under the +10 ps margin.
  The worst path ran from a carrier coefficient register at the SRAMs' end of its slice
  column, 78 um up the channel, to its Booth selects:

  ::

    315.1  u_forward.carrier_gains[19]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    362.7  u_forward.carrier_gains[19]$_DFF_P_/QN
    389.3  place15459/Y (BUFx12f_ASAP7_75t_SL)         125.3, 10.3 um
    469.2  place15454/Y (BUFx12f_ASAP7_75t_SL)         118.9, 88.6 um
    524.8  u_forward.u_carrier.cell_1441/Y (AO22x1_ASAP7_75t_SL)
    974.9  ...stage8_sum[11]$_DFF_P_/D, after ten XOR levels of the tree
      4.2  slack at the ECO's first round

  The slice script orders a column by the y of each register's source pin. The
  coefficient registers take the SRAM's read pins, so half of them sat at the south end
  of the channel while the SRAM reads kept 327 ps of slack. r34's abstract also failed
  the drop-in comparison on one ``VSS`` shape, an M9 end strap one site (54 nm) west of
  release 1.4's: the grade's netlist had moved two SRAMs by 1 to 2 nm through the
  floorplan's region areas. The router's check found one marker outside the tile-edge
  classes, a Metal Spacing on M4 at the read pin ``carrier_rdata1[27]`` of the moved
  ``u_carrier_bank1``.
- r36, the coefficient registers of both branches keyed by the registers that they feed
  (``slice_fanout_keyed``), and the macros at release 1.4's places (``macro_places``).
  Placement repair needed 609 SLVT cells and 750 fewer buffers than r33. The global
  route read -50.5 ps before its repairs (r33: -121.2 ps) and +10.0 ps after them, and
  the detailed route lost 10 ps, as in r31. The final database read +7.6 ps at SS: the
  second round of the ECO repaired to +12.2 ps, and its route of the changed nets took
  4.6 ps. Stage 8 ended at +12.2 ps. The worst path was now an SRAM write, from the
  register file's ``state[3]`` (fanout 24, then 19, then 33 through one ``BUFx5``) to
  ``wd_in[84]`` of ``u_carrier_bank0``, whose clock leads by 136 ps.
- r37, the ECO's setup margin raised from 12 to 16 ps for the grade
  (``ECO_SETUP_MARGIN_PS``), from r36's routed database. The first round repaired to
  +16.1 ps and its route left +9.4 ps, the second round repaired to +16.2 ps, and the
  final database read +15.8 ps at SS (own timing, ``flow/final.tcl``), with hold at
  +13.0 ps (SS) and +7.7 ps (FF).

The RTL was not changed, so no path report asks for a grade patch, and ``grades/fast/``
holds only the design file.

- r37's sign-off failed on one overlap: the slice register
  ``u_forward.u_splitter.g_drive[0].g_part[1].stage4_digits_a[7]`` stands over the locked
  spare ``spare_g0200_oai21x1_0`` (``placement``: overlap; ``lvs`` and ``routing``: a
  short between the register's net ``_28914_`` and the spare). Every
  other check passed. The router's check also found two markers outside its tile-edge
  classes, a Metal Spacing against ``VSS`` and a Short with the macro on M4 at the read
  pin ``shape_rdata[13]`` of ``u_shaping``, which sign-off's deck and LVS do not see,
  since the SRAMs are black boxes of their LEF pins there.
- r38 let a locked spare under a slice register that the ECO grows move in the ECO's
  legalization. Both rounds found none, and r37's databases showed why: the register was
  ``SDFHx1`` after the tree and ``SDFHx4`` at its site after the global-route stage's
  repair, whose legalization holds slice registers at their sites and leaves the locked
  spares where they are. r38 was stopped and the change reverted. The fix belongs in
  the shared legalization (``legalize`` in ``flow/backend.tcl``), which every stage from
  the tree on uses, so its run rebuilds the grade from the tree; it was not made.

Figures of the grade
--------------------

Sign-off's figures of r37 against release 1.4's from r31 (SS unless named; power and drop
are estimates):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.4, r31
     - ``ludlow_dpd_fast``, r37
   * - Setup at SS / TT / FF, func (ps)
     - +10.4 / +198.6 / +281.6
     - +15.8 / +178.9 / +205.2
   * - Setup at SS, scan shift (ps)
     - +7412.0
     - +7450.6
   * - Hold at SS / TT / FF, func (ps)
     - +17.4 / +11.5 / +7.3
     - +13.0 / +11.7 / +6.1
   * - Hold at SS / TT / FF, scan shift (ps)
     - +17.4 / +11.5 / +7.3
     - +13.0 / +11.7 / +6.1
   * - Mean clock arrival core_clk SS / TT / FF (ps)
     - 295.8 / 220.9 / 178.3
     - 285.4 / 215.3 / 175.4
   * - Mean clock arrival axi_clk SS / TT / FF (ps)
     - 307.4 / 223.8 / 175.4
     - 291.7 / 211.5 / 165.4
   * - Clock skew / clock-pin slew at TT / port registers (ps)
     - 83.5 / 43.2 / 13.6
     - 39.0 / 36.5 / 11.8
   * - Standard-cell power on the workload at TT (mW)
     - 24.628
     - 28.459
   * - internal / switching / leakage, with the SRAMs (mW)
     - 33.762 / 10.941 / 0.855
     - 38.376 / 12.089 / 0.912
   * - clock / sequential / combinational (mW)
     - 4.610 / 6.647 / 13.371
     - 4.824 / 7.723 / 15.912
   * - Power with the SRAMs (mW) / workload energy (nJ)
     - 62.558 / 8539
     - 68.376 / 8485
   * - Static drop VDD (%)
     - 0.585
     - 0.692
   * - Placed cells / registers / synthesized cells
     - 53,368 / 5,659 / 47,296
     - 56,577 / 5,659 / 47,296
   * - Cell area (um2) / utilization (%)
     - 7709.0 / 57.67
     - 8031.5 / 58.87
   * - Wire (um) / vias
     - 418,947 / 530,007
     - 410,234 / 538,754
   * - Wire M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 79,545 / 139,208 / 69,516 / 57,968 / 56,121 / 16,590
     - 76,987 / 142,932 / 72,842 / 52,411 / 55,850 / 9,211
   * - DRC / router violations
     - 0 / 0
     - 0 / 0
   * - Mutants all / control (%)
     - 96.7 / 95.0
     - 96.7 / 95.0

The threshold mix of r37 is 4,300 SLVT cells of 56,577 (7.60%, ``make slvt-final``), the
rest LVT. In r37's final database the 4,300 SLVT cells sit in the
repair and ECO buffers (842), the branch multipliers (573 carrier, 339 peaking), the
splitter's drive multipliers (529), the engine's delta products (433) and
read-modify-write (191), and among the registers that launch the multipliers: 239 of the
504 Booth digit registers and 115 of the 144 coefficient registers are SLVT scan flops.
Release 1.4 had 1,028 (1.93%).

The standard-cell power on the workload at TT is 28.459 mW, under the grade's 28.67 mW,
which is release 1.2's goal scaled by the clock ratio. Release 1.4's 24.628 mW scaled by
1.1 would be 27.09 mW. The other 1.37 mW come from the combinational logic (15.912 mW
against 14.708 scaled), since repair and the ECO added 3,209 cells and 4.2% of cell
area, and from the registers (7.723 mW against 7.312 scaled), many of them upsized and
SLVT. The clock tree draws less than scaled (4.824 against 5.071 mW), and leakage rose by
0.057 mW. The workload's energy with the SRAMs is 8,485 nJ against 8,539 nJ, since it
ends sooner at the faster clock.

``make fast-dropin`` compares the grade's abstract with release 1.4's:

::

  lef drop-in PASS: build/ludlow_dpd_fast/views/ludlow_dpd.lef matches views/eco1/ludlow_dpd.lef in SIZE
  240.84 BY 120.42, SYMMETRY X Y and 261 pins (310 shapes)

r34's abstract, before the macro places were kept, failed it:

::

    PIN VSS: 1 shapes only in the first, 1 only in the second
  lef drop-in FAILED: 1 differences between views/eco1/ludlow_dpd.lef and build/ludlow_dpd_fast/views/ludlow_dpd.lef

A few tool lines of r37:

::

  [INFO GRT-0018] Total wirelength: 497450 um
  [INFO DRT-0199]   Number of violations = 0.
  eco: round 1, clock subtrees balanced to the core_clk mean of 284.6 ps at WC, 44 delay buffers added, 18 removed
  eco: round 1, 2296 cells added or resized
  [INFO RSZ-0032] Inserted 454 hold buffers.
  final, extracted parasitics, propagated clocks
  setup at WC: wns 15.8 ps, tns 0.0 ps
  hold at BC: wns 7.7 ps
  slvt: 4300 of 56577 cells (7.60%), limit 25%
  scan shift PASS on build/ludlow_dpd_fast/final.odb: chains of 794 794 794 793 793 793 793 105 flops flushed
  SIGNOFF FAIL ludlow_dpd_fast (not signed off): 26 passed; failed: placement, routing, lvs, faults, record

.. image:: r37_fast_final.png

The routed grade (r37; r38 moved four spares and rerouted their nets), and the congestion
of its routed signal wire, per 2 um bin over every track of M2 to M7 (black none, blue,
green, red at half the tracks and above; ``scripts/congestion_map.py``; largest bin
0.50, mean 0.10):

.. image:: r37_fast_congestion.png

What failed or was not checked
------------------------------

- Release 1.5 is not made. No clean-checkout ``make signoff`` of a landed commit has
  built and signed off the three levels, no ``--release`` ran at the grade, and no
  ``--record`` row of the grade exists. The grade's builds r32 to r38 ran in the working
  copy, from committed files.
- r37's sign-off failed on the overlap above (placement, LVS, routing; its fix in the
  shared legalization is not made), on the fault
  ``near_wires``, whose command fails without the fault since the router's check fails
  on the clean database, and on the missing record row. Its goals passed: setup
  +15.8 ps, hold +6.1 ps, power 28.459 mW.
- The router's two markers at the shaping SRAM's read pin in r37, and the one at a
  carrier bank's read pin in r34, are not explained. Sign-off's deck and LVS read the
  SRAMs as black boxes of their LEF pins and see no macro shape.
- Hold at FF is +6.1 ps, 0.1 ps over the design margin, at the grade.
- The ECO's margin for the grade is set on make's command line in ``FAST_MAKE``, beside the
  grade's settings file, so that a change of it does not rebuild every stage.
- The released levels were last rebuilt to the end in r35, at commit 8576a5c. The later
  changes of shared scripts are unset for them or checked in part: the floorplan and
  slices of the base level rebuilt byte for byte, and the ECO's margin from make is
  empty for them, so the back end's 12 ps stands.
- Power, drop, the SRAM lead and every SRAM path of the grade are estimates on the
  typical-only SRAM views. The engine's and register file's paths to the SRAMs are the
  grade's tightest after the multipliers (SRAM write +16.8 ps in r37, through a register
  bit of fanout 24).
- No mirrored copy and no flat timing of eight copies of either grade.

