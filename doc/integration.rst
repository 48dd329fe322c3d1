============================
Ludlow-DPD integration notes
============================

``ludlow_dpd`` is a flat ASAP7 block that predistorts one Doherty transmit path, and the
transmitter chip places eight copies of it, one for each antenna path. The copies share
nothing. Each has separate clocks, resets, sample streams, AXI4-Lite slave and scan
chains. The slave decodes 12 address bits, and each copy takes a 4 KB window of the
chip's address map. The design is given in *Ludlow-DPD specification* and the behaviour
at the ports in *Ludlow-DPD interface*.

Outline and pins
================

The block is a rectangle of 240.840 by 120.420 um, long west to east, and its six SRAM
macros stand inside on the south core edge. Samples enter on the west edge and the
drives leave on the east edge, so a copy is placed with its west edge towards the
crest-factor reduction block that feeds it and its east edge towards the interpolators.

.. list-table::
   :header-rows: 1
   :widths: 12 62 10 16

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``tx_*`` on the north half, ``fb_*`` on the south half
     - 66
     - M4
   * - East
     - ``carrier_*`` on the north half, ``peaking_*`` on the south half
     - 66
     - M4
   * - North
     - Clocks and resets at the middle, the AXI write channels west of them and the
       read channels east of them
     - 110
     - M5
   * - South
     - ``scan_en``, ``scan_in`` and ``scan_out``, in the spans between the macros
     - 17
     - M5

The exact pin positions will be given by the LEF abstract. Inside the block M2 to M7
carry signals, M1 only the cells' pins and rails, and M8 and M9 the power grid. Each
data port is registered at its pin, and the port budgets, which assume a ``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on
each output, are given in *Ludlow-DPD interface*, section Ports.

Clocks
======

``core_clk`` (1228.8 MHz) and ``axi_clk`` (614.4 MHz) must come from the same source,
with the rising edges of ``axi_clk`` aligned at the pins with every second rising edge
of ``core_clk``. The block times all paths between the two clocks as single-cycle
synchronous paths and contains no synchronizer. Its constraints define both clocks at
their pins with aligned edges, so the chip must deliver them aligned at the pins. Inside
the block each clock has its own spine, and the ``axi_clk`` tree is balanced to the mean
insertion delay of ``core_clk``.

The port budgets are measured from the mean clock arrival at the block's registers. The
chip must therefore balance the clocks of the neighbouring blocks against the block's
insertion delay of each clock. The insertion delays of the built tree are given in
*Ludlow-DPD specification*, section Clock structure, until a Liberty view carries them.
The sample latency is 12 ``core_clk`` cycles from ``tx_*`` to both ``carrier_*``
and ``peaking_*``, equal on both outputs, so any difference between the two drives at
the combiner comes from the paths outside the block.

In scan shift both clock pins carry the same 10 ns test clock.

Resets
======

Both resets are active low and synchronous, each to its clock, and both clocks must run
while a reset is asserted. ``core_rst_n`` must be held low for at least 4 ``core_clk``
cycles and ``axi_rst_n`` for at least 2 ``axi_clk`` cycles. Each reset is registered
twice inside the block and has half a period outside, so each must be driven from a flop
on the same clock.

At power-up both resets are asserted together, and they may be released in either order.
The slave raises no READY until both have ended, so an access may be offered in the
first cycle after the later one. A core reset alone sets ``SYNC_REQUIRED`` and clears
``RUN`` but keeps the tables, so software must issue ``SYNC`` and set ``RUN`` again
after it, and reload the coefficient words if it needs them as they were. An AXI reset
alone changes no register.

The AXI master must drop every VALID while ``axi_rst_n`` is low, as AXI requires. A
master that still holds AWVALID and WVALID, or ARVALID, in the first cycle of an AXI
reset of two cycles can see READY in the first cycle after the reset ends, and the
access that it starts in that cycle is lost with no response. The reset rules are given
in *Ludlow-DPD interface*, section Resets.

Start-up
========

After both resets software loads the tables with ``RUN`` = 0 and then starts the forward
path:

#. Write all shaping words with ``TABLE_SEL`` = 0.
#. Write all carrier and peaking words with ``TABLE_SEL`` = 1 and 2, which writes
   both banks of the branch. At M = 2 field 3 of each word must be written as zero.
#. Issue ``SYNC``, which clears ``SYNC_REQUIRED``.
#. Write ``CTRL`` with ``RUN`` = 1, and start the transmit stream after the response
   of that write.

The table commands are specified in *Ludlow-DPD interface*, section Table access.

Scan
====

The block has eight scan chains, each with a ``scan_in`` and a ``scan_out`` pin. Chains
0 to 6 are clocked by ``core_clk`` and chain 7, which holds the AXI domain alone, by
``axi_clk``. ``scan_en`` = 1 selects scan shift and enables all clock gates, and it must
be held at 0 in functional mode. The ASAP7 scan flop has only an inverted output, so a
bit is inverted once for each flop it passes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock pin
     - Flops per chain at M = 2
     - Bit at ``scan_out``
   * - 0 to 6
     - ``core_clk``
     - 793
     - Inverted
   * - 7
     - ``axi_clk``
     - 104
     - As shifted in

In scan shift each port has 20% of the test clock period outside the block.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain. Its supply
pins are the vertical M9 straps, 0.8 um wide at a pitch of 10.8 um for each net, with
``VDD`` and ``VSS`` alternating across the whole block, and the chip grid connects to
them. The block's static drop limit is 3% of the supply on each rail. The drop in the
chip grid up to the M9 pins adds to that of the block, so the two shares must be
budgeted together. The drop analysis of the block takes 3 mW for each of the five
256x128 macros and 2 mW for the 256x64 macro, 17 mW in all.

Hand-off views
==============

``make views`` writes every view into ``build/ludlow_dpd/views/``, from the final
database of the ECO stage.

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
     - Abstract with the signal pins on M4 and M5, the ``VDD`` and ``VSS`` pins on
       the M9 straps, and M1 to M9 obstructed over the whole block
   * - ``ludlow_dpd_SS.lib``, ``ludlow_dpd_TT.lib``, ``ludlow_dpd_FF.lib``
     - Liberty timing models at SS (0.63 V, 100 C), TT and FF, each written in a
       session that holds its corner alone, with the extracted parasitics and the
       propagated clock tree
   * - ``ludlow_dpd.v``
     - Netlist after routing and the ECO, without fill and taps
   * - ``ludlow_dpd.spef``
     - Parasitics extracted from the final database
   * - ``ludlow_dpd_func.sdc``, ``ludlow_dpd_scan_shift.sdc``
     - The constraints of each mode as the timer holds them, with the register
       clock pins that the port budgets refer to written out

The Liberty models come from ``constraints/views.sdc``: the clocks, the functional
case analysis and the on-chip variation of the block, but no driving cell, load,
uncertainty or port budget. The chip's own timing applies those, and a driving cell
in the block's constraints would be counted into every arc. The derates do not reach
the arcs, which are nominal, so the chip's timing must apply its own on-chip
variation to them. The models' arcs through the SRAMs rest on their typical-only views
and are estimates.

``make views-check`` (``scripts/views_check.sh``) times each model inside a one-instance
top and the final database flat at the same corner, with the same clocks, a 10 ps input
transition, a 4 fF load and port delays of 0, both without derates, and compares every
port's setup and hold slack against a 10 ps tolerance; the four unread address
inputs and the two constant response outputs are timed by neither side. In r08 it failed at all three
corners:

.. list-table:: Largest difference between a model and the flat timing, r08 database
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Setup slack
     - Hold slack
     - Slacks over 10 ps
   * - SS
     - 10.3 ps (``s_axi_wready``)
     - 20.6 ps (``s_axi_arready``)
     - 114 of 500
   * - TT
     - 11.0 ps (``scan_out[7]``)
     - 13.6 ps (``scan_out[5]``)
     - 105
   * - FF
     - 11.7 ps (``scan_out[7]``)
     - 9.4 ps (``scan_out[5]``)
     - 1

The inputs' setup and hold arcs agree with the flat timing within 1.4 ps at every
corner; every difference over the tolerance is at an output. Each output has a single
clock-to-output arc, so the models give the earliest output change up to 20.6 ps late
at SS, which is optimistic for hold at the chip's receiving registers. The latest
output change comes out 2.5 to 11.7 ps early, which is optimistic for setup; the cause
of that part was not found. Until the views agree, the chip team should time the
paths from the block's outputs flat, with ``ludlow_dpd.v`` and ``ludlow_dpd.spef``,
and use the models for the inputs and for planning. Run against the FF
flat timing with the SS model, the kind of view that a session with several corners
loaded writes, the check failed on 500 slacks. The synthesized netlist
is ``build/ludlow_dpd/synth.v`` (``make synth``). ``make signoff`` rebuilds the
layout and the views and runs the sign-off, and the README gives its verdict and what
is open.
