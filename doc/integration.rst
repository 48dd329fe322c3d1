============================
Ludlow-DPD integration notes
============================

``ludlow_dpd`` is a flat ASAP7 block that predistorts one Doherty transmit path. The
transmitter chip places eight copies of it, one for each antenna path, and the copies
share nothing. Each has its own clocks, resets, sample streams, AXI4-Lite slave and scan
chains. The slave decodes 12 address bits, so each copy takes a 4 KB window of the
chip's address map. A sample taken on ``tx_*`` leaves on ``carrier_*`` and
``peaking_*`` 12 ``core_clk`` cycles later, equal on both outputs, so any difference
between the two drives at the combiner comes from the paths outside the block. The
design is given in *Ludlow-DPD specification* and the behaviour at the ports in
*Ludlow-DPD interface*.

The chip takes release 1.5, a new layout of the level ``ludlow_dpd`` in the outline,
pins and macro places of releases 1.3 and 1.4 (section Release 1.5). Release 1.4, the
level ``ludlow_dpd_eco1`` of run r30, remains as documented for a chip that already
holds it (section Release 1.4: the metal-only change eco1).

Release 1.5 keeps release 1.3's outline, pins and supply straps, which ``make dropin``
holds to release 1.4's abstract, so the figures of these notes for them hold for it. Its
timing, clock, scan chain and power figures are those of its own run, which its run
record and the README give. Every measured figure here that names no other run comes
from run r27, the build whose ``--record`` run renewed the sign-off record and ended
with SIGNOFF PASS. Run r27 took the flow of commit f1d0082 to run r26's databases and
ran the ECO stage again. Each table names the file it was taken from
(``signoff/record`` is the folder of that ``--record`` run). Release 1.3 is the build of
run r28, a clean-checkout ``make signoff`` of commit fa6bdc9, whose databases are byte
for byte r27's. Release 1.2 is the build of run r25, a clean-checkout ``make signoff``
of commit b38cbb4, whose databases are byte for byte r24's. Release 1.1 is the build of
run r23, a clean-checkout ``make signoff`` of commit 564bc10, whose databases are byte
for byte r22's, and release 1.0 is the build of run r20, a clean-checkout
``make signoff`` of commit 79750e4. A release 1.1 figure given for comparison names r22
or r23. The pin budget under Balancing the copies keeps the figures of release 1.0's run
r19, whose sign-off figures equal r20's. Power, the static drop and every figure of a
path through an SRAM rest on the typical-only SRAM views and are estimates. The speed
grade's figures (section Speed grade fast) come from run r37, a build of the level
``ludlow_dpd_fast`` in the working copy whose sign-off failed on one overlap and on the
router's check (*r31 to r38: Release 1.4 from a clean checkout, and the speed grade
fast*). The grade is not released, and its figures are for planning.

Placement
=========

Outline and orientation
-----------------------

The abstract ``ludlow_dpd.lef`` is a ``CLASS BLOCK`` rectangle of 240.840 by 120.420 um,
long west to east. In r27 it holds 53,368 placed cells and six SRAM macros, which
stand on the south core edge. Samples enter on the west edge and the drives leave on the
east edge, so a copy is normally placed with its west edge towards the crest-factor
reduction block that feeds it and its east edge towards the interpolators.

A copy may be placed in R0, MX, MY or R180, which keep every layer in its preferred
direction. A rotation by 90 degrees would turn the M4 pins and the M9 straps across their
layers' directions and is not allowed. MY puts the inputs on the east edge and the drives
on the west edge, and MX puts the AXI and clock pins on the south edge and scan on the
north edge. The six SRAMs and their logic are mirrored with the rest of the block, so in
a mirrored copy every macro still faces the logic that uses it. The abstract states
``SYMMETRY X Y``, written by ``make views`` (``flow/views.tcl``), which allows exactly
these four orientations: a placer that reads it offers R0, MX, MY and R180 and no
rotation by 90 degrees. Before release 1.1 the abstract stated no symmetry, and a
placer that read it as written offered R0 alone.

.. list-table:: Orientations against the r27 abstract and final DEF
   :header-rows: 1
   :widths: 28 36 36

   * - Property
     - R0 and MY
     - MX and R180
   * - Signal pins on the platform's tracks (M4 at y = 0.012 + 0.048k um, M5 at
       x = 0.012 + 0.048k um)
     - All 259 pins on track with the lower-left corner on a multiple of 0.048 um
     - The 110 north and 17 south M5 pins on track. The 132 west and east M4 pins are
       12 nm off track unless the lower edge lies 0.036 um past a multiple of 0.048 um.
   * - Supply straps
     - R0 as in the supply-pin table. MY puts each strap at x' = 240.840 - x from the
       copy's west edge. The regular straps and the end straps at 15.808 and 225.032
       (``VSS``) and at 37.544 and 203.296 (``VDD``) map onto each other, and the
       other four end straps move, ``VDD`` from 84.550 and 123.080 to 156.290 and
       117.760, ``VSS`` from 143.896 and 182.426 to 96.944 and 58.414.
     - MX keeps the x positions of R0, and R180 those of MY. The strap ends lie 2.120
       to 2.151 um inside the north and south edges in every orientation.
   * - Rows
     - 430 rows, N at the bottom and FS at the top, with VSS rails at both core edges
     - The same pattern after mirroring

These properties were read from the r27 LEF and DEF. No mirrored copy has been
placed, routed, extracted, timed or checked for DRC. The r27 DRC ran on the R0 block
only, on 65 of its 325 windows, and the connection of a chip grid to the straps has not
been tried.

Pins
----

Every signal pin is 24 nm wide and reaches 0.5 um into the outline. The pins of a bus are
in bit order. On the west and east edges each stream runs north to south as its valid bit,
I from bit 15 down, then Q from bit 15 down.

.. list-table:: Signal pins in the r27 abstract (``views/ludlow_dpd.lef``), centres in um
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 66
     - ``fb_*`` from y = 3.036 to 59.340, ``tx_*`` from 61.068 to 117.372
   * - East
     - M4
     - 66
     - ``peaking_*`` from y = 3.036 to 59.340, ``carrier_*`` from 61.068 to 117.372
   * - North
     - M5
     - 110
     - AXI write channels from x = 80.748, then ``core_rst_n`` (118.908), ``core_clk``
       (119.916), ``axi_clk`` (120.924) and ``axi_rst_n`` (121.932), then the read
       channels up to 160.044
   * - South
     - M5
     - 17
     - ``scan_en`` at x = 5.724, ``scan_in`` and ``scan_out`` in the spans between the
       macros (see Scan)

Keep-outs
---------

The abstract obstructs every metal layer from M1 to M8 and the LVT and SLVT implant
layers over the whole outline. M9 and Pad are not obstructed, and on M9 the abstract holds
only the supply straps. The chip therefore places no cell inside a copy and routes nothing
across it on any layer up to M8. The block's content lies inside its core, whose edges
stand 4.32 um inside the west and east edges of the outline and 2.16 um inside the north
and south edges. Only the pins, their wires and the ends of the M9 straps reach into
that margin, so the block needs no further halo. No chip halo has been tried. Copies
cannot abut, because every edge carries pins. A channel of chip rows between two copies,
or between a copy and another macro, must be at least 14 um wide, since a narrower row
gets no tap cell, which is the same rule that the block's floorplan keeps between its
SRAMs.

Supply pins
-----------

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain. Its supply
pins are its M9 straps, all 0.8 um wide and running north to south across the core. The
regular straps of the two nets alternate 5.4 um apart across the whole block. The rows
stop 2 um short of each macro, so a rail that ends beside a macro is fed from one side
only. Where the nearest regular strap of a net lay more than 4 um inside such a row end
(7.78 to 9.29 um in r27), an end strap of that net runs 0.5 um inside the end.
There are eight end straps, four of each net, so ``VDD`` has 25 straps and ``VSS`` 26.

.. list-table:: Supply pins in the r27 abstract (``views/ludlow_dpd.lef``), in um
   :header-rows: 1
   :widths: 10 8 12 8 8 32 22

   * - Net
     - Layer
     - Kind
     - Straps
     - Width
     - West and east edge, or centre
     - Extent in y
   * - ``VDD``
     - M9
     - Regular
     - 21
     - 0.8
     - 12.02 + 10.8k to 12.82 + 10.8k, k = 0 to 20
     - 2.151 to 118.269
   * - ``VDD``
     - M9
     - End
     - 4
     - 0.8
     - Centred at 37.544, 84.550, 123.080 and 203.296
     - 2.151 to 118.269
   * - ``VSS``
     - M9
     - Regular
     - 22
     - 0.8
     - 6.62 + 10.8k to 7.42 + 10.8k, k = 0 to 21
     - 2.120 or 2.151 to 118.300
   * - ``VSS``
     - M9
     - End
     - 4
     - 0.8
     - Centred at 15.808, 143.896, 182.426 and 225.032
     - 2.120 to 118.300

Four of the end straps have no mirror image about the vertical centre line, so the
straps of a copy in MY or R180 lie at x' = 240.840 - x (see Outline and orientation).
The narrowest gap between two M9 straps is 1.076 um, beside an end strap, against 4.6 um
between regular straps.

The chip's grid must meet the block on these straps. The block's drop analysis held every
point of every strap at the supply, so the chip must deliver its share of the drop limit
(see Power) at every point along each strap and not only near its ends. Pad is free above
the straps, so the chip can drop V9 cuts onto each strap from a Pad-layer grid that
crosses the block. Because M9 is not obstructed, a chip M9 strap can also meet a block
strap end-on in the 2.1 um between the strap end and the outline.

Inside the block, M8 carries narrow horizontal straps, 0.08 um wide, one of each net
every 10.8 um (centred on y = 5.265 um for ``VDD`` and 10.935 um for ``VSS``, and every
10.8 um above), and M9 carries the pins. Both layers hold only the power grid, and in
r27 no signal wire runs on M8, M9 or Pad.

Power
=====

The Liberty views are at 0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C). The
power of one copy on the testbench workload is an estimate, because the SRAM views are
typical only. The SRAM line holds the macros' own Liberty power (20.9 mW) and, on top of
it, the 3 mW for each 256x128 macro and 2 mW for the 256x64 macro (17.0 mW) that the
specification's drop limit takes.

.. list-table:: Power of one copy on the workload at TT, r27 sign-off (``signoff/record/power``), estimate
   :header-rows: 1
   :widths: 60 40

   * - Part
     - mW
   * - Clock tree
     - 4.6
   * - Registers
     - 6.6
   * - Logic
     - 13.4
   * - SRAMs
     - 37.9
   * - Total, leakage of 0.86 mW included
     - 62.5
   * - Standard cells (total less SRAMs)
     - 24.6

Eight copies draw 500.3 mW (estimate), about 89 mA for each copy at 0.70 V.

The standard cells draw 24.602 mW (``power_mw`` less ``macro_power_mw``), against
28.974 mW in release 1.1 (r23), and sign-off holds them to at most 26.07 mW. The saving
comes from the clock network. Release 1.2 puts the delay steps that all subtrees below a
net share once ahead of the net's driver, makes the delay buffer a ``BUFx2_ASAP7_75t_L``
(a ``BUFx4f_ASAP7_75t_L`` where it drives several register clock pins) and sizes each
tree buffer below the taps to its load (``BUFx4f_ASAP7_75t_L``, ``BUFx6f_ASAP7_75t_L`` or
``BUFx12f_ASAP7_75t_L``). Grouped by instance (``scripts/power_groups.py`` on the
``power/instances.tsv`` of r23 and r27), the delay buffers fell from 1,347 cells and
4.458 mW to 494 cells and 1.050 mW, and the tree buffers from 2.641 mW to 1.691 mW. No
other group changed by more than 0.014 mW.

The specification's static drop limit is 3% of the supply on each rail, 21.0 mV at
0.70 V. In a hierarchy the limit is shared out between the levels, because their drops
add, so the chip's grid gets what the block leaves. The block's figure was taken with
ideal supplies on all 25 ``VDD`` and 26 ``VSS`` straps, the end straps included. The
chip's share is therefore the drop from the chip's supply to the worst point of a strap,
and it includes the straps' own resistance along their length (sign-off takes M9 at
0.401 ohm per square).

.. list-table:: Static drop, r27 sign-off (``signoff/record/ir``), estimate
   :header-rows: 1
   :widths: 10 20 34 36

   * - Rail
     - Block's own drop
     - Worst point
     - Left for the chip's grid
   * - ``VDD``
     - 4.09 mV (0.58%)
     - ``clkbuf_1_1__f_core_clk_peaking`` at (188.622, 82.350) um
     - 16.9 mV (2.42%)
   * - ``VSS``
     - 3.91 mV (0.56%)
     - ``u_memories.u_shaping.u_ram`` at (26.680, 22.944) um
     - 17.1 mV (2.44%)

The ``VDD`` worst point is a tree buffer (``BUFx12f_ASAP7_75t_L``) on the peaking branch
of the ``core_clk`` tree, 6.7 um from the nearest row end beside a macro in its row. The
``VSS`` worst point lies on the shaping SRAM.

Clocks
======

``core_clk`` (1228.8 MHz, 813.8 ps) and ``axi_clk`` (614.4 MHz, 1627.6 ps) must come from
the same source, with each rising edge of ``axi_clk`` aligned at the pins with every
second rising edge of ``core_clk``. The block times every path between the two clocks as
a single-cycle synchronous path and contains no synchronizer. Its constraints define both
clocks at their pins with aligned edges and allow a skew of up to 20 ps between the two
pins of a copy, in either order, at every corner and in both modes (section Skew between
the clock pins below). In scan shift both clock pins carry the same 10 ns test clock, with
the same alignment and the same skew budget.

Inside the block each clock has its own spine, and the ``axi_clk`` tree is balanced to the
mean insertion delay of ``core_clk``. WC, TC and BC are the SS, TT and FF corners.

.. list-table:: Insertion delay from the clock pin to the registers, r27 (``final_clocks_WC.txt``, ``_TC``, ``_BC``), in ps
   :header-rows: 1
   :widths: 14 10 12 12 12 12 14

   * - Clock
     - Corner
     - Registers
     - Mean
     - Earliest
     - Latest
     - Spread
   * - ``core_clk``
     - WC
     - 5550
     - 295.8
     - 265.9
     - 315.4
     - 49.5
   * - ``core_clk``
     - TC
     - 5550
     - 220.9
     - 200.5
     - 239.0
     - 38.5
   * - ``core_clk``
     - BC
     - 5550
     - 178.3
     - 163.4
     - 195.6
     - 32.2
   * - ``axi_clk``
     - WC
     - 105
     - 307.3
     - 301.0
     - 321.0
     - 20.0
   * - ``axi_clk``
     - TC
     - 105
     - 223.8
     - 219.1
     - 233.3
     - 14.2
   * - ``axi_clk``
     - BC
     - 105
     - 175.4
     - 171.8
     - 182.6
     - 10.8

The ``axi_clk`` mean lies +11.5, +2.9 and -2.9 ps from the ``core_clk`` mean at WC, TC and
BC. The Liberty views carry each clock's ``min_clock_tree_path`` and
``max_clock_tree_path`` (170.6 and 311.8 ps for the rising edge of ``core_clk`` in the
r27 SS view, 282.8 and 316.0 ps for ``axi_clk``). These are not the mean, and the
chip must balance to the mean in the table.

Balancing the copies
--------------------

The port budgets count from the mean clock arrival at the block's registers. The chip
must therefore clock each copy's neighbours so that their registers see the edge at the
arrival on the copy's clock pin plus the mean insertion delay of the table.

The copies exchange no signal, so nothing inside a copy needs its clock aligned with
another copy's. The chip balances all eight copies and their neighbours to one target,
and every copy's ``core_clk`` pin must be reached at that target within the budget
below. A copy reached early or late moves all its port registers by that amount against
its neighbours, and the specification and the sign-off clock check keep every port
register within 40.7 ps (5% of the period) of the arrival that the budgets refer to.

.. list-table:: Budget for the arrival at each copy's ``core_clk`` pin, from the r19, r22 and r27 sign-off clock checks (``signoff/record/report.json``), in ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Largest distance of a ``core_clk`` port register from the mean, r19
     - 20.1
     - 17.1
     - 15.6
   * - Budget for the pin arrival (40.7 less the r19 distance)
     - ±20.6
     - ±23.6
     - ±25.1
   * - Largest distance in r22 (release 1.1)
     - 7.5
     - 6.7
     - 7.1
   * - Largest distance in r27 (release 1.3)
     - 13.5
     - 9.7
     - 7.7
   * - Largest distance of a functional port register in r39 (release 1.5, ``make clocks``)
     - 9.3
     - 5.2
     - 3.5

The sign-off clock check also counts the chain-end flops behind ``scan_out`` as port
registers, and in r39 it reads 25.5 ps at SS for the one behind ``scan_out[3]``. The
scan ports are timed in scan shift against the test clock with 2 ns outside, so the pin
budget covers the functional ports alone, and ``make clocks`` fails beyond it.

The budget stays at the r19 figures. The release 1.1 and 1.3 trees keep their port
registers closer to the mean, so the block meets that budget with room to spare, but the
chip plans to the budget above, and the skew budget between the two clock pins (section
Skew between the clock pins) is derived from it.

The same rule gives ``axi_clk`` 81.4 ps, but the phase between the two clocks of one copy
is tighter, since skew between the two clock pins comes off the crossing paths one for
one: an ``axi_clk`` that arrives late takes it from the core-to-AXI hold and the
AXI-to-core setup, and one that arrives early from the AXI-to-core hold and the
core-to-AXI setup.

Skew between the clock pins
---------------------------

``axi_clk`` may reach a copy's pin up to 20 ps earlier or later than ``core_clk``, at
every corner and in both modes (*Ludlow-DPD specification*, section Clock pins and
skew). The figure is the ±20.6 ps pin budget above, rounded down: the chip balances both
clock pins of all eight copies to one target, with its divider's delay balanced out, and
keeps the two pins of each copy within 20 ps of each other, best by taking both from one
point of its tree with matched branches. Both constraint files carry the skew as
inter-clock uncertainty in both directions, for setup and for hold, on top of each
clock's own uncertainty, and the block is signed off with it.

.. list-table:: Worst slack of the paths between the clocks with the 20 ps skew in, r27 (``make crossings``), in ps
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Paths
     - Check
     - SS
     - TT
     - FF
     - Endpoints
   * - ``core_clk`` to ``axi_clk``
     - setup
     - +328.5
     - +449.8
     - +515.3
     - 42
   * - ``core_clk`` to ``axi_clk``
     - hold
     - +24.9
     - +14.1
     - +8.0
     - 42
   * - ``axi_clk`` to ``core_clk``
     - setup
     - +68.4
     - +236.6
     - +331.9
     - 533
   * - ``axi_clk`` to ``core_clk``
     - hold
     - +67.5
     - +38.3
     - +16.2
     - 533

``make crossings`` (``flow/checks/crossings.tcl``, run by ``make signoff``) makes the
table: it times the final database with its extracted parasitics, one mode and corner a
run, with the clock gates timed open as sign-off times them, and lists for each
direction and check the endpoints and the worst path. It fails when it cannot read a
clock of the pair, a mode or a corner. Release 1.1's figures (r22) came from an
uncommitted script of the same kind.

The worst setup from ``axi_clk`` to ``core_clk`` runs from ``u_core_reset.rst_n`` to the
``ce_in`` pin of an SRAM at every corner, so those three figures are estimates. Scan shift
times the same paths between ``test_clk`` and ``test_axi_clk`` with the same hold slack.
Its setup slack is over 8.9 ns, since the test period is 10 ns. The figures hold for a
skew anywhere in the window: at 20 ps late or early the worst hold is the figure in the
table, and any smaller skew leaves more. The Liberty views carry each clock's
``min_clock_tree_path`` and ``max_clock_tree_path`` for both edges, so the chip's clock
tree tool sees the insertion behind each pin, and its timer can report the arrival of each
clock at the copy's pins. The budget applies to those pin arrivals, not to the insertion
inside: the block's own trees place the ``axi_clk`` mean within 30 ps of the ``core_clk``
mean (table above), and the crossing paths were timed with the trees as built. The views
have no arc between the two clock pins, so the chip's timer cannot check the skew from the
views alone: the chip checks it as the difference of the two clock arrivals at each copy's
pins, against ±20 ps, at every corner.

Resets
======

Both resets are active low and synchronous, each to its clock, and both clocks must run
while either reset is asserted. ``core_rst_n`` is registered by a ``core_clk`` flop and
then by an ``axi_clk`` flop, whose output resets the whole core, so the core enters and
leaves reset only at AXI edges. ``axi_rst_n`` passes two ``axi_clk`` flops. The
constraints give each reset half its clock's period outside the block (406.9 ps for
``core_rst_n`` and 813.8 ps for ``axi_rst_n``), so each must be driven from a flop on its
own clock.

.. list-table:: Each reset alone and together
   :header-rows: 1
   :widths: 16 16 44 24

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every register (``SYNC_REQUIRED`` = 1, ``RUN`` = 0, ``ACTIVE_BANK`` = 0), the
       engine, the forward path and its history. Both drives are invalid and zero. The
       slave holds every READY low, and a transfer that the core has not answered gets
       SLVERR with RDATA 0.
     - SRAM contents, the slave's state
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - The slave state and every response, shown or not yet given. A command that the
       core has already taken completes with all its effects and no response.
     - Every register, and the forward path keeps running
   * - Both
     - Both of the above
     - Everything in both rows. This is the power-up case, and the resets may be
       released in either order.
     - SRAM contents

A core reset reaches the slave only if the first flop is still low at an AXI edge, which
takes 2 core cycles, and an AXI reset of one AXI period is seen by two core edges. Each
specified minimum adds one AXI period of margin to that. A core reset alone keeps the
tables, so software must issue ``SYNC`` and set ``RUN`` again after it, and reload the
coefficient words if it needs them as they were (*Ludlow-DPD interface*, section Table
access). An AXI reset alone changes no register.

Windows at the slave
--------------------

For ``core_rst_n``, c is the first core edge at which the port is sampled low and a the
first AXI edge after c. At the release, c' is the first core edge at which it is sampled
high again and a' the first AXI edge after c'. For ``axi_rst_n``, e is the first AXI edge
at which the port is sampled low and r the first at which it is sampled high again. A
handshake completes at an AXI edge at which xVALID and xREADY are both high.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 28 20

   * - Reset
     - Last handshake before it
     - READY low
     - Flops that take their reset
     - First handshake after it
   * - ``core_rst_n``
     - AXI edge a
     - From AXI edge a, rises at a' + 1 at the earliest
     - Core flops, at every core edge after a up to and including a'
     - AXI edge a' + 2
   * - ``axi_rst_n``
     - AXI edge e
     - From AXI edge e, rises at r + 2 at the earliest
     - Slave flops, at AXI edges e + 2 to r + 1
     - AXI edge r + 3

No transfer is accepted while the logic behind the slave is in reset. After an AXI reset
no window remains, since every READY is low in every cycle that follows an AXI edge at
which the port or either flop of the AXI reset is sampled low. After a core reset the
window is zero core cycles long. The last handshake can complete at AXI edge a, at which
the core's reset falls, while every core flop still samples it high. That transfer
reaches a core in reset and is answered SLVERR with RDATA 0, so every accepted transfer
gets exactly one response. A transfer caught by an AXI reset is abandoned with no
response, as AXI expects of a reset. BVALID and RVALID are low after AXI edge e up to
AXI edge r + 2, so a response shown when the reset arrives is withdrawn at edge e and
none stands on the bus once ``axi_rst_n`` is high again. As AXI requires, the master
drops every VALID while ``axi_rst_n`` is low, and a VALID held high through the reset
gets no READY before AXI edge r + 2.

The slave raises no READY until both resets have ended, so an access may be offered in
the first cycle after the later one and waits until READY rises. The outcome of a reset
in each phase of a transfer is given in *Ludlow-DPD interface*, section Resets during a
transfer.

Timing
======

Port budgets
------------

Every data port is registered at its pin. The functional constraints
(``constraints/func.sdc`` and ``constraints/environment.sdc``) put a ``BUFx4_ASAP7_75t_L``
on every input and 4 fF on every output, a minimum delay of 0 outside every port, and the
maximum below, counted from the mean clock arrival at the registers. The setup
uncertainty is 3% of each period (24.414 ps on ``core_clk``, 48.828 ps on ``axi_clk``)
and the hold uncertainty 8 ps, with 5% derates on cells and nets and 10% on the SRAMs.
The budgets and the time left inside the block are derived in *Ludlow-DPD
specification*, section Port budgets.

.. list-table:: Port budgets, and the r27 sign-off slack at the ports (``signoff/record/timing``), in ps
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Ports
     - Clock
     - Outside, max
     - Worst setup at SS
     - Worst hold at FF
   * - ``tx_*``
     - ``core_clk``
     - 285
     - +322.9 (``tx_i[5]``)
     - +11.4 (``tx_valid``)
   * - ``fb_*``
     - ``core_clk``
     - 410
     - +200.4 (``fb_i[5]``)
     - +13.8 (``fb_q[0]``)
   * - ``carrier_*``, ``peaking_*``
     - ``core_clk``
     - 325
     - +303.2 (``carrier_q[11]``)
     - +34.7 (``carrier_i[8]``)
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 900
     - +496.2 (``s_axi_wdata[11]``)
     - +7.7 (``s_axi_araddr[2]``)
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 900
     - +484.9 (``s_axi_rvalid``)
     - +33.8 (``s_axi_rdata[24]``)
   * - ``core_rst_n``
     - ``core_clk``
     - 406.9
     - +204.8
     - +11.9
   * - ``axi_rst_n``
     - ``axi_clk``
     - 813.8
     - +591.2
     - +15.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 162.8
     - +427.2, +430.5
     - +8.3, +43.3
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 325.5
     - +965.3, +995.6
     - +81.4, +131.5

The scan ports have a fifth of their chain's clock period outside in functional mode,
and the scan shift mode is given under Scan.

Timing the copies in the chip
-----------------------------

The chip times each copy from its Liberty views, ``ludlow_dpd_SS.lib``,
``ludlow_dpd_TT.lib`` and ``ludlow_dpd_FF.lib``, for inputs and outputs alike. Each view
was written from the final database in a session that held its corner alone, with the
extracted parasitics and the propagated tree, from ``constraints/views.sdc``. That file
holds the clocks, the functional case analysis and the block's derates, but no driving
cell, load, uncertainty or port budget, because the chip's timing applies its own and a
driving cell in the block's constraints would be counted into every arc. A view is used
only from a build whose ``make views-check`` passes at SS, TT and FF. That check times
each view inside a one-instance top against the flat timing of the final database at the
same corner and holds every port's setup and hold slack to within 10 ps. The arcs through
the SRAMs rest on their typical-only views and are estimates.

Where the chip needs the paths inside the copies, it times them flat from the netlist
``ludlow_dpd.v`` and the parasitics ``ludlow_dpd.spef``, read once for each copy, with
``ludlow_dpd_func.sdc`` naming the register clock pins that the port budgets count from.

Margins for the chip's flat timing
----------------------------------

On this kit, flat chip timing has read hold inside a block 4 to 6 ps worse than the
block's own run (the sign-off tool's closing notes, ``signoff help closing``, section
asap7 at 20,000 cells and more), and each of the eight copies must meet the chip's
timing. The block therefore targets a setup slack of at least +10 ps at SS and a hold
slack of at least +6 ps at SS and FF, in both modes.

.. list-table:: Margins against r27 sign-off (``signoff/record/report.json``), in ps
   :header-rows: 1
   :widths: 34 14 22 30

   * - Check
     - Target
     - r27
     - Worst path
   * - Setup, ``func``, SS
     - +10
     - +12.4, met
     - ``u_forward.u_splitter.g_drive[1].g_part[1].stage4_sample_i[4]`` to
       ``u_forward.u_splitter.g_drive[1].g_part[1].stage5_sum[12]``
   * - Hold, ``func``, SS
     - +6
     - +17.4, met
     - ``u_engine.peaking_delta.g_part[0].round_product[29]`` to the scan input of
       ``u_forward.fb_sample[22]``
   * - Hold, ``func``, TT
     - None
     - +11.5
     - ``u_forward.g_stage[6].tx_value[28]`` to the scan input of
       ``u_registers.sync_data_index[3]``
   * - Hold, ``func``, FF
     - +6
     - +7.3, met
     - ``u_forward.u_splitter.g_drive[0].g_part[0].stage4_sample_i[12]`` to the scan
       input of ``u_forward.g_stage[4].tx_value[15]``
   * - Hold, ``scan_shift``, SS
     - +6
     - +17.4, met
     - As in ``func`` at SS
   * - Hold, ``scan_shift``, TT
     - None
     - +11.5
     - As in ``func`` at TT
   * - Hold, ``scan_shift``, FF
     - +6
     - +7.3, met
     - As in ``func`` at FF

r27 meets every target in both modes, with the 20 ps skew between the clock pins in. Its
tightest figure is the hold of +7.3 ps at FF, the same path in both modes, which runs
inside the block from ``u_forward.u_splitter.g_drive[0].g_part[0].stage4_sample_i[12]`` to
the scan input of ``u_forward.g_stage[4].tx_value[15]``. The tightest path from a port
starts at the input ``s_axi_araddr[2]`` with the minimum delay of 0 outside, and its hold
stands at +7.7 ps at FF, in both modes. Neither path crosses between the clocks. Read 4 to
6 ps worse, the path inside would stand at +1.3 to +3.3 ps in the chip's flat timing.

Scan
====

The block has full scan in eight chains, each with its own ``scan_in`` and ``scan_out``
pin on the south edge. Chains 0 to 6 hold the ``core_clk`` flops in seven bands from west
to east, and chain 7 holds the ``axi_clk`` flops alone: the AXI slave, its reset tree and
the second flop of the core reset. No chain crosses between the clock trees.
``scan_en`` = 1 selects scan shift and opens every clock gate. It must be held at 0 in
functional mode, where the constraints hold it by case analysis and hold is repaired
with it at 0. Scan shift can write the SRAMs, so the tables are loaded again after it. To return
the block to its function, hold both reset ports low when ``scan_en`` falls and for their
minimum lengths after it, because the flops hold shifted data until the functional
reset reaches them.

The ASAP7 scan flop (``SDFH``) has only the inverted output QN, so a bit is inverted once
for every flop it passes. Each chain ends on a flop with a synchronous reset, so
``scan_out`` is known after a functional reset.

.. list-table:: Chains of release 1.5 in r39 (``scan_chains.txt``, pin centres from ``views/ludlow_dpd.lef``)
   :header-rows: 1
   :widths: 10 14 10 22 22 22

   * - Chain
     - Clock pin
     - Flops
     - Bit at ``scan_out``
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``core_clk``
     - 794
     - As shifted in
     - 8.508
     - 11.340
   * - 1
     - ``core_clk``
     - 794
     - As shifted in
     - 14.124
     - 16.908
   * - 2
     - ``core_clk``
     - 794
     - As shifted in
     - 41.532
     - 54.540
   * - 3
     - ``core_clk``
     - 793
     - Inverted
     - 67.548
     - 80.604
   * - 4
     - ``core_clk``
     - 793
     - Inverted
     - 123.756
     - 130.236
   * - 5
     - ``core_clk``
     - 793
     - Inverted
     - 136.716
     - 143.196
   * - 6
     - ``core_clk``
     - 793
     - Inverted
     - 183.132
     - 189.612
   * - 7
     - ``axi_clk``
     - 105
     - Inverted
     - 196.092
     - 202.572

The scan shift mode (``constraints/scan_shift.sdc``) takes the tester's one 10 ns clock
at both clock pins, defined at each pin as a clock of its own with the same waveform
(``test_clk`` at ``core_clk``, ``test_axi_clk`` at ``axi_clk``), with a setup
uncertainty of 300 ps and a hold uncertainty of 8 ps, and holds ``scan_en`` at 1 by case
analysis. Between the two clocks it adds the 20 ps pin skew of the functional mode as
inter-clock uncertainty (320 ps for setup, 28 ps for hold), so the test clock may reach
a copy's two clock pins up to 20 ps apart, in either order, as in functional mode. Every
input and output has 2000 ps (a fifth of the period) outside, counted from the mean
arrival of the test clock at the registers that it meets (the AXI4-Lite ports,
``axi_rst_n`` and chain 7 from ``test_axi_clk``, the others from ``test_clk``), with the
drivers, loads and derates of the functional mode. In r27 the scan shift simulation
(``build/dft/shift/final/shift.log``) flushed 256 bits through each of the eight chains of
the final netlist with no bit wrong.

Spare cells and metal-only changes
==================================

From release 1.3 the block carries spare gates and flip-flops, so that a late fix can be
made in the metal layers alone (*Ludlow-DPD specification*, section Spare cells). They
stand in 76 clusters on a grid of about 18 um over every standard-cell region, the
channels beside the SRAMs and the north strip included; in run r27 every standard cell lies
within 18.10 um of a cluster centre (``make spares``, ``build/ludlow_dpd/final_spares.txt``).

.. list-table:: Spares in run r27
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Cells
     - 1,306, all LVT: 205 ``SDFHx1``; 205 each of ``INVx1``, ``NAND2x1`` and ``NOR2x1``; 129 each of
       ``AOI21x1`` and ``OAI21x1``; 76 each of ``XOR2x2``, ``XNOR2x2`` and ``BUFx2``
   * - Area and share
     - 179.6 um², 2.45% of the 53,368 placed cells and 2.33% of their area
   * - Tie cells
     - 281 ``TIELOx1``, 12.3 um²
   * - Power on the workload at TT
     - 0.002 mW, leakage only (sign-off's power folder of run r27, estimate)
   * - Within 20 um of the register file, AXI slave, engine control and forward control
     - register file 439 gates and 82 flip-flops (29 clusters); AXI slave 70 and 13 (5);
       engine control 209 and 39 (14); forward control 264 and 49 (19)

Each spare's inputs are tied low by a tie cell beside it, its outputs are open, and the
spares, their ties and tie nets are dont_touch. The spare flip-flops (``SDFHx1``) have
their clock pins tied as well, so they sit on no clock net and in no scan chain; a fix
that uses one connects its clock pin to a leaf net of the clock that it needs, which
adds one pin's load to that net. The cells are named ``spare_CLUSTER_CELL_K``, so a change
can list them by cluster and a [frozen] check can name them.

A metal-only change keeps every cell, the outline, the pins and their shapes, and the
LEF's obstructions: the block's footprint and the chip's placement of the eight copies
stay as they are. What changes is the block's metal and via layers, its netlist, its
SPEF and its Liberty views, which the chip takes again. The eight copies are instances of
the one block, so one change of the block's GDS reaches all eight copies, and the chip's
base-layer masks stay as they are. A change that needs more than the spares in reach of
the unit that it touches needs a new placement of the block and new masks on every
layer.

Release 1.5
===========

Release 1.5 is a new layout of the level ``ludlow_dpd``, built from synthesis at
1228.8 MHz of RTL that carries release 1.4's function, the clip flags of ``STATUS``
(bits 9 ``CARRIER_CLIP`` and 10 ``PEAKING_CLIP``, sticky, cleared by a ``STATUS`` read;
*Ludlow-DPD interface*, section Clip flags). It keeps the outline, the pins and the
macro places of releases 1.3 and 1.4. Its two ``clip_result`` registers are scripted
slice registers in their stage-11 columns like every other forward-path register, so
the slice report covers them. Release 1.5 also withdraws BVALID and RVALID at the first
AXI edge of an AXI reset (section Windows at the slave).

The chip takes release 1.5's GDS and views for all eight copies, built by ``make views``
into ``build/ludlow_dpd/views/``, with the abstract and Liberty models committed under
``views/``. ``make dropin`` compares the abstract with release 1.4's
(``views/eco1/ludlow_dpd.lef``) and fails unless the ``SIZE``, ``SYMMETRY`` and ``PIN``
statements agree, so release 1.5 drops into the same slot with the same orientations,
keep-outs and grid. Every cell is placed anew, so unlike a metal-only change release
1.5 changes the chip's masks on every layer, and the chip takes its netlist, SPEF and
Liberty views again. Its insertion delays are those of its own run, and the chip
balances to those means (section Balancing the copies). The pin budget and the 20 ps
skew between the clock pins stay as they are.

Release 1.4: the metal-only change eco1
=======================================

Release 1.4 is the level ``ludlow_dpd_eco1``: release 1.3's final layout with the clip
flags of ``STATUS`` made from 36 spare cells and new wires on M2 to M5 (*Ludlow-DPD
specification*, section Metal-only change eco1). In release 1.3 both bits read 0. A chip
that already holds release 1.4 keeps this level's GDS and views, which ``make eco1``
builds at commit 6afb5ee into ``build/ludlow_dpd_eco1/views/``. Its abstract and
Liberty models stay committed under ``views/eco1/``.

Every cell of release 1.3 keeps its master and place, the fill and taps included, and the
die, core, pins, pin shapes and every shape on M6 to M9 and on the vias from V5 up are
those of release 1.3, which the level's [frozen] check holds. The block's footprint, its
placement in the chip and the chip's base-layer masks therefore stay as they are, and the
grid that the chip joins on M9 is unchanged. What the chip takes again is the block's
metal and via layers up to M5, its netlist, SPEF and Liberty views.

.. list-table:: Views of release 1.4 (run r30, ``views/eco1/``) against those of release 1.3
   :header-rows: 1
   :widths: 34 66

   * - View
     - Change
   * - Abstract (LEF)
     - The same lines; only the ``VDD`` and ``VSS`` pins come first, as the level's
       database is read from DEF
   * - Port arcs and checks (Liberty)
     - At most 4.8 ps at SS, 3.1 ps at TT and 2.2 ps at FF, the largest on
       ``s_axi_rdata[0]``; every arc and check of release 1.3 is present and none is
       added
   * - ``core_clk`` insertion (``min_clock_tree_path`` and ``max_clock_tree_path``)
     - The earliest unchanged within 0.01 ps. The latest rises from 311.8 to 343.2 ps
       (rise) and from 323.8 to 366.4 ps (fall) at SS, and from 194.4 to 199.2 ps and
       202.2 to 208.5 ps at FF, at the two ``clip_result`` registers that the change
       clocks behind a spare buffer. The mean arrival that the port budgets count from,
       and section Balancing the copies, are unchanged.
   * - ``axi_clk`` insertion
     - Unchanged

The flags are new register bits of ``STATUS`` at offset 0x004 (bits 9 and 10), cleared
by a read of ``STATUS``. Software written for release 1.3 reads them as 0 there, and from
release 1.4 on a driver that does not use them can ignore them. A debugger that reads
``STATUS`` clears them too (*Ludlow-DPD interface*, section Clip flags).

Speed grade fast
================

The level ``ludlow_dpd_fast`` is the same block for a transmitter that runs it at
1351.68 MHz (``core_clk`` 739.8 ps, ``axi_clk`` 1479.6 ps at half that rate), built from
the same RTL as release 1.5 (*Ludlow-DPD specification*, section Speed grade fast). It
is not released. It is a build of its own from synthesis, in the same outline, with
every signal and supply pin at the same place and on the same layer, so a chip can
place either grade in the same slot with the same orientations, keep-outs and grid.
``make fast`` builds it into ``build/ludlow_dpd_fast/``, and its abstract and Liberty
models are committed under ``views/fast/``. ``make fast-dropin`` compares its abstract with release 1.4's.

.. list-table:: Which files the chip takes for each grade
   :header-rows: 1
   :widths: 22 26 26 26

   * - Grade
     - GDS, netlist, SPEF
     - Abstract and Liberty
     - Constraints of the views
   * - 1228.8 MHz (release 1.5)
     - ``build/ludlow_dpd/views/``
     - ``views/``
     - ``constraints/views.sdc``
   * - 1228.8 MHz (release 1.4, for a chip that holds it)
     - ``build/ludlow_dpd_eco1/views/``, built at commit 6afb5ee
     - ``views/eco1/``
     - ``constraints/views.sdc``
   * - 1351.68 MHz (``ludlow_dpd_fast``)
     - ``build/ludlow_dpd_fast/views/``
     - ``views/fast/``
     - ``constraints/fast/views.sdc``

.. list-table:: The two grades, release 1.4 from r31 and ``ludlow_dpd_fast`` from r37 (sign-off and ``make clocks``), for planning
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1228.8 MHz, release 1.4
     - 1351.68 MHz, ``ludlow_dpd_fast``
   * - Latency of both outputs
     - 12 cycles, 9.77 ns
     - 12 cycles, 8.88 ns
   * - ``core_clk`` mean insertion at WC, TC and BC
     - 295.8, 220.9 and 178.3 ps
     - 285.4, 215.3 and 175.4 ps
   * - ``axi_clk`` mean insertion at WC, TC and BC
     - 307.3, 223.8 and 175.4 ps
     - 291.7, 211.5 and 165.4 ps
   * - ``core_clk`` earliest and latest register at SS (``min_clock_tree_path`` and ``max_clock_tree_path``, rise)
     - 170.6 and 343.2 ps
     - 163.1 and 304.0 ps
   * - Port registers from the ``core_clk`` mean at WC, TC and BC
     - 13.5, 9.7 and 7.7 ps
     - 10.7, 8.9 and 9.6 ps
   * - Standard-cell power on the workload at TT, and with the SRAMs (estimate)
     - 24.628 and 62.558 mW
     - 28.459 and 68.376 mW

Release 1.5's figures at 1228.8 MHz are given in its run record and the README.

The port budgets stay in picoseconds at the faster grade, since the neighbouring
blocks' delays do not shrink, so the chip keeps its input and output delays and its
pin budget of ±20.6, ±23.6 and ±25.1 ps at SS, TT and FF (section Balancing the
copies). The grade holds its ``core_clk`` port registers within the 5% window
(37.0 ps) less that budget: 16.4, 13.4 and 11.9 ps, which ``make clocks`` checks. The
20 ps skew between the clock pins and the scan-shift constraints are those of the
release grade. The chip must clock a copy of this grade at 739.8 ps with the same
source and edge alignment as the release grade, and its insertion delays differ, so a
chip that takes this grade balances to this grade's means.

Hand-off views
==============

``make views`` writes every view into ``build/ludlow_dpd/views/`` from the final database
of the ECO stage. The abstract and the three Liberty models are also committed under
``views/`` (``make views-commit`` copies them there), and sign-off compares the committed
files with the ones just built. The netlist, SPEF, GDS and SDC are build products only.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``ludlow_dpd.gds``
     - Written by KLayout from the final DEF with the platform's layer map. The
       standard cells are placed as instances of their own layouts. The SRAMs have no
       layout in the kit and stay empty cells.
   * - ``ludlow_dpd.lef``
     - Abstract with the signal pins on M4 and M5, the ``VDD`` and ``VSS`` pins on the
       M9 straps, and M1 to M8 obstructed over the whole block. It states
       ``SYMMETRY X Y``, so a placer that reads it offers R0, MX, MY and R180, the
       orientations that section Outline and orientation allows, and no other. The
       ``core_clk`` and ``axi_clk`` pins state ``USE CLOCK``, so that the chip's router
       and checks treat them as clock pins; every other signal pin states
       ``USE SIGNAL``.
   * - ``ludlow_dpd_SS.lib``, ``ludlow_dpd_TT.lib``, ``ludlow_dpd_FF.lib``
     - Liberty timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session that holds its corner alone
   * - ``ludlow_dpd.v``
     - Netlist after routing and the ECO, without fill and taps
   * - ``ludlow_dpd.spef``
     - Parasitics extracted from the final database
   * - ``ludlow_dpd_func.sdc``, ``ludlow_dpd_scan_shift.sdc``
     - The constraints of each mode as the timer holds them, with the register clock
       pins that the port budgets count from written out

OpenROAD's abstract writer gives every signal pin ``USE SIGNAL``, the two clock pins
included, and ``flow/views.tcl`` changes those two to ``USE CLOCK`` (it fails when it finds
either clock pin without ``USE SIGNAL``); before release 1.2 the abstract gave both clock
pins ``USE SIGNAL``. OpenROAD's abstract writer obstructs M9 over the whole block, the supply pins included,
which would leave the chip's grid no legal way onto them. M9 holds nothing but the supply
pins, so ``flow/views.tcl`` removes that obstruction. M8 carries the block's own grid
straps and the landing pads of the stacked vias under every M9 strap, so the chip must
not route M8 over the block.

The Liberty models are timed from ``constraints/views.sdc``: the clocks and the
functional case analysis, with no driving cell, load, uncertainty, port budget or
derate. A driving cell in the block's constraints would be counted into every arc. The
arcs are nominal, so the chip's timing applies its own on-chip variation to them.

Each output has two clock-to-output arcs from its clock pin for each edge, one with the
latest arrival and one with the earliest, so the chip's timer takes the first for setup
and the second for hold. Both are tables over the transition at the clock pin (5 to
80 ps) and the output load (1 to 64 fF), read from the block's own timing at the port
with the extracted port wire in the path. The output pins therefore carry no
capacitance of their own. Each input has setup and hold checks against its clock pin,
as tables over the clock and data transitions, taken from the input's slack against a
port delay of 0. OpenROAD's model writer gives one arc with the latest arrival only,
scaled with load by the driving cell's table alone, which misses the earliest output
change and the port wire's delay under load, so its model is used only for the pin list
and the clock and power attributes. ``make views-check`` times every
port of each model against the block's flat timing at the same corner and fails when a
setup or hold slack differs by more than 10 ps. Arcs through the SRAMs rest on their
typical-only views and are estimates.

The slice report is ``build/ludlow_dpd/final_displacement.txt`` and the run records are
in ``runs/``. The synthesized netlist is ``build/ludlow_dpd/synth.v`` (``make synth``).
``make signoff`` rebuilds the layout and the views and runs the sign-off, and the README
gives its verdict and what is open.
