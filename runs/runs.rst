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
   * - r04
     - 6b275cd with one gain copy per tree (scratch)
     - repair, ideal clocks
     - -5.3 ps, and +2.3 ps with the ABC speed script
     - -7.1 ps, and 0
     - not repaired
     - not routed
     - not routed
     - 49,062 and 53,532
     - 7,333 and 7,919 um2
   * - r05
     - 6b275cd
     - clock tree, placement parasitics
     - +0.09 ps
     - 0
     - +5.0 ps
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - r06
     - 6b275cd (netlist equal to 3f5abc0's)
     - routed, GDS, full sign-off
     - -21.4 ps
     - -166 ps
     - +1.5 ps SS, -6.5 ps FF
     - 0
     - 0 router, 23,386 deck markers in the grid's via arrays
     - 52,947
     - 7,652 um2
   * - r07
     - 3f5abc0 (netlist equal to 6b275cd's)
     - routed, ECO, GDS, views, full sign-off
     - +0.3 ps
     - 0
     - +3.7 ps SS, +3.8 ps FF
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,106
     - 7,672 um2
   * - r08
     - 3f5abc0, flow of 43b902d from a clean checkout
     - routed, ECO, GDS, views, full sign-off
     - +3.4 ps
     - 0
     - +6.6 ps SS, +3.6 ps FF (scan shift +2.9 ps SS)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,164
     - 7,681 um2
   * - r09
     - 3f5abc0, commit 056bcfd from a clean checkout
     - routed, ECO, GDS, views, full sign-off: SIGNOFF PASS
     - +3.4 ps
     - 0
     - +6.6 ps SS, +3.6 ps FF (scan shift +2.9 ps SS)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,164
     - 7,681 um2
   * - r10
     - 3f5abc0, commit b1cdb02 from a clean checkout
     - routed, ECO, GDS, views, own scripts with the clock rules, full sign-off: SIGNOFF PASS
     - +3.4 ps
     - 0
     - +6.6 ps SS, +3.6 ps FF (scan shift +2.9 ps SS)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,164
     - 7,681 um2
   * - r11
     - reset change of rows I1 and I2, commit 6aa8e55 from a clean checkout
     - routed, ECO with clock balance, GDS, views, own scripts, full sign-off: fails
     - -15.6 ps
     - -15.6 ps
     - +12.2 ps SS, +12.4 ps FF (scan shift +8.3 ps SS, +5.8 ps FF)
     - 0
     - 3 router markers, 30 deck markers beyond a stock block's, 24 overlaps, all at ECO cells
     - 56,326
     - 7,943 um2
   * - r12
     - reset change, commit 324f913 from a clean checkout
     - routed, ECO with clock balance, GDS, views, own scripts, full sign-off: fails
     - +7.8 ps
     - 0
     - +2.5 ps SS, +3.0 ps FF (scan shift the same)
     - 0
     - 24 overlaps, 29 shorts and 5 deck rules at upsized scripted registers; axi_rst_n unbuffered
     - 55,002
     - 7,832 um2
   * - r16
     - reset change, commit a7727ec from a clean checkout
     - routed, two-round ECO, GDS, views, own scripts, full sign-off: all but the record; SIGNOFF PASS with --record
     - +12.1 ps
     - 0
     - +18.8 ps SS, +6.6 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 52,724
     - 7,670 um2
   * - r18
     - reset change, commit 0c8e70e from a clean checkout
     - routed, two-round ECO, GDS, views, own scripts, full sign-off: SIGNOFF PASS
     - +12.1 ps
     - 0
     - +18.8 ps SS, +6.6 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 52,724
     - 7,670 um2
   * - r19
     - end straps, commit 7dae1b5 from a clean checkout
     - routed, two-round ECO, GDS, views, own scripts, full sign-off: SIGNOFF PASS
     - +11.7 ps
     - 0
     - +14.9 ps SS, +7.6 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 52,752
     - 7,673 um2
   * - r20
     - end straps, commit 79750e4 from a clean checkout
     - routed, two-round ECO, GDS, views, own scripts, full sign-off: SIGNOFF PASS
     - +11.7 ps
     - 0
     - +14.9 ps SS, +7.6 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 52,752
     - 7,673 um2
   * - r21
     - r20's build, timed with the 20 ps pin skew of commit 6bb1797
     - sign-off timing only: SIGNOFF FAIL (hold)
     - +11.7 ps
     - 0
     - -5.1 ps SS, -11.5 ps FF (scan shift the same)
     - 0
     - not run
     - 52,752
     - 7,673 um2
   * - r22
     - pin skew and symmetric abstract, commits 6bb1797 and db74586
     - routed, two-round ECO, GDS, views, own scripts, full sign-off with --record: SIGNOFF PASS
     - +12.2 ps
     - 0
     - +20.1 ps SS, +6.9 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 52,823
     - 7,677 um2
   * - r23
     - commit 564bc10 from a clean checkout
     - routed, two-round ECO, GDS, views, own scripts, full sign-off and --release: SIGNOFF PASS
     - +12.2 ps
     - 0
     - +20.1 ps SS, +6.9 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 52,823
     - 7,677 um2
   * - r24
     - the flow of b38cbb4 from r23's scan database
     - routed, two-round ECO, GDS, views, own scripts, full sign-off with --record: SIGNOFF PASS
     - +12.2 ps
     - 0
     - +15.8 ps SS, +8.0 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 51,670
     - 7,509 um2
   * - r25
     - commit b38cbb4 from a clean checkout
     - routed, two-round ECO, GDS, views, own scripts, full sign-off and --release: SIGNOFF PASS
     - +12.2 ps
     - 0
     - +15.8 ps SS, +8.0 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 51,670
     - 7,509 um2
   * - r26
     - commit e84a720 from a clean checkout (spare cells)
     - routed, two-round ECO, GDS, views, own scripts, full sign-off: SIGNOFF FAIL (electrical, rebuilt, faults, record)
     - +12.1 ps
     - 0
     - +17.4 ps SS, +7.3 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,368
     - 7,709 um2
   * - r27
     - the flow of f1d0082 on r26's routed database
     - two-round ECO again, GDS, views, own scripts, full sign-off with --record: SIGNOFF PASS
     - +12.4 ps
     - 0
     - +17.4 ps SS, +7.3 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,368
     - 7,709 um2
   * - r28
     - commit fa6bdc9 from a clean checkout
     - routed, two-round ECO, GDS, views, own scripts, full sign-off and --release: SIGNOFF PASS
     - +12.4 ps
     - 0
     - +17.4 ps SS, +7.3 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,368
     - 7,709 um2
   * - r29
     - the change's trials on r28's databases (level ``ludlow_dpd_eco1``)
     - metal-only change: four mappings and three ways of holding the other nets, own timing, sign-off checks of the trials
     - +8.7 to +12.2 ps (trials), -173 ps (first mapping)
     - 0
     - +17.4 ps SS, +7.3 ps FF
     - 0
     - 9 corner-spacing violations (special-wire hold), 20 opens (kept wires), 0 (kept route)
     - 53,368
     - 7,709 um2
   * - r30
     - commits ec509cf to 052a6d5 from a clean checkout, both levels
     - base stages byte for byte r28, metal-only change, GDS, views, own scripts, full sign-off of both levels, --record of ``ludlow_dpd_eco1``, --release of both: SIGNOFF PASS at both levels
     - +10.4 ps (``ludlow_dpd_eco1``), +12.4 ps (``ludlow_dpd``)
     - 0
     - +17.4 ps SS, +7.3 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,368
     - 7,709 um2
   * - r31
     - faaea01 from a clean checkout, both released levels
     - every stage byte for byte r28 and r30, own scripts, full sign-off: SIGNOFF FAIL at both levels on the lock check alone (the lock had gained the grade's limits)
     - +10.4 ps (``ludlow_dpd_eco1``), +12.4 ps (``ludlow_dpd``)
     - 0
     - +17.4 ps SS, +7.3 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,368
     - 7,709 um2
   * - r32
     - grade fast (release 1.4's RTL at 739.8 ps), the release's flow
     - placement and repair, path classes at the scan stage
     - -57.6 ps after repair, -72.7 ps with the scan flops
     - -4,207 ps
     - not repaired
     - not routed
     - not routed
     - 54,387
     - 7,864 um2
   * - r33
     - grade fast, SLVT from the first repair
     - through detailed route; the ECO's second round stopped (RSZ-0074)
     - +4.5 ps at global route
     - 0
     - +5.0 ps at global route
     - 0
     - 0 router
     - 54,251 placed
     - 7,813 um2 placed
   * - r34
     - r33 with the ECO's retry without buffering
     - final database and views
     - +5.4 ps (own timing)
     - 0
     - +13.7 ps SS, +7.6 ps FF (own timing)
     - 0
     - abstract off release 1.4's by one VSS strap; one router marker at an SRAM pin
     - 57,527
     - not read
   * - r35
     - 8576a5c from a clean checkout, both released levels
     - every stage database byte for byte r31, GDS equal with dates cleared, own scripts, full sign-off: SIGNOFF PASS at both levels
     - +10.4 ps (``ludlow_dpd_eco1``), +12.4 ps (``ludlow_dpd``)
     - 0
     - +17.4 ps SS, +7.3 ps FF (scan shift the same)
     - 0
     - 0 router, 0 deck markers beyond a stock block's
     - 53,368
     - 7,709 um2
   * - r36
     - grade fast, coefficient registers by their loads, release 1.4's macro places
     - final database
     - +7.6 ps (own timing)
     - 0
     - +12.2 ps SS, +8.0 ps FF (own timing)
     - 0
     - not checked
     - 56,570
     - not read
   * - r37
     - r36 to the route, ECO at 16 ps
     - final database, views, own scripts, sign-off: SIGNOFF FAIL on one slice register over a spare (placement, LVS, routing), the router's check, its fault and the missing record row
     - +15.8 ps (own timing)
     - 0
     - +13.0 ps SS, +7.7 ps FF (own timing)
     - 0
     - one short at the overlap; two router markers at an SRAM pin
     - 56,577
     - 8,031 um2
   * - r38
     - r37 to the route, spares under registers that the ECO grows free in its legalization
     - ECO's two rounds, which found no such spare; stopped, the change reverted
     - +16.2 ps (the ECO's own, before its last route)
     - 0
     - +8.0 ps (the ECO's own)
     - 0
     - not routed to the end
     - not read
     - not read
   * - r39
     - release 1.5's RTL (clip flags, response clear, checks off in scan shift), both levels in the working copy
     - views, own scripts, ``signoff run --record`` at both levels: only the fault ``lost_reset`` failed, whose script was then fixed
     - +11.4 ps; grade +15.2 ps
     - 0
     - +7.7 ps FF; grade +7.5 ps FF
     - 0
     - 0
     - 52,793; grade 56,880
     - 7,657 um2; grade 8,055 um2
   * - r40
     - b018f16, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
     - both levels byte for byte r39, every own script passed, SIGNOFF PASS at the release bars at both levels, 159 minutes
     - as r39
     - 0
     - as r39
     - 0
     - 0
     - as r39
     - as r39

r10 ran ``make signoff`` on a fresh clone of commit b1cdb02, whose recipe runs the
clock report with its rules and the slice report beside the other own scripts. Every
own script passed (clock rules met at WC, TC and BC, no slice register over 2 um), the
final netlist was byte for byte r09's, and ``signoff`` ended with SIGNOFF PASS (29
passed; frozen, antenna, rebuilt, levels and faults not applicable).

r11 is recorded in *r11 Clean-checkout build with the reset change, the ECO clock
balance and larger ECO margins*: the tree stage's rounded balance raised the clock
insertion by 73 ps, and the ECO, aimed at 18 ps of setup and 10 ps of hold, resized
more cells than legalization could place.

r12 to r16 are recorded in *r12 to r16: Clock gates without trees below them, a second
global-route repair, a two-round ECO, and release 1.0*. r13 to r15 were trials from
r12's scan database and are described there.

r18 to r20 are recorded in *r18 to r20: Clean rebuild of r16, end straps at the
channel ends, and release 1.0*. r18 rebuilt r16 byte for byte up to the final
database.

r21 to r23 are recorded in *r21 to r23: A 20 ps skew between the two clock pins, and
release 1.1*. r21 timed the release 1.0 database with the new constraints before any
fix.

r24 and r25 are recorded in *r24 and r25: Standard-cell and clock power, and release
1.2*. The clock-tree trials before r24 were judged by estimates and not routed.

r26 to r28 are recorded in *r26 to r28: Spare cells for metal-only changes, and release
1.3*. r26 failed sign-off on a slew miss that the ECO left, and on two fault cases that
met the dont_touch spares; r27 ran the ECO again with the fix.

r29 and r30 are recorded in *r29 to r30: The metal-only change eco1, and release 1.4*.
r29's first mapping missed setup by 173 ps, and its route with the other nets held as
special wires left corner-spacing violations that only sign-off found.

r31 to r38 are recorded in *r31 to r38: Release 1.4 from a clean checkout, and the
speed grade fast*. r32 to r38 built the grade in the working copy; r31 and r35 rebuilt
the released levels from clean checkouts.

r39 and r40 are recorded in *r39 and r40: Release 1.5, a new layout with release 1.4's
function*. r39's first start placed the two ``clip_result`` registers in a splitter
column 60 um west of their branches and was stopped at placement.
