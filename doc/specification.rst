========================
Ludlow-DPD specification
========================

Ludlow-DPD is the digital predistorter of one Doherty transmit path. It takes the
transmit stream from crest-factor reduction, splits it into a carrier drive and a
peaking drive, predistorts each drive with a memory polynomial indexed by the
envelope of the input, and adapts the coefficients by LMS from the combined feedback
of the observation receiver. The block is hardened flat in ASAP7 as ``ludlow_dpd`` at
1228.8 MHz, with about 53,000 placed cells and six SRAM macros. The transmitter chip
places eight copies, one for each antenna path.

Samples arrive one per core cycle and leave on both outputs a constant 12 cycles
later. Software loads the tables, starts updates and commits them through an
AXI4-Lite slave. Ports, registers and the outcome of every access are specified in
*Ludlow-DPD interface*, and what the chip needs to place and connect the block is given
in *Ludlow-DPD integration notes*. The targets are held as the specification's limits.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Kind
     - Name
     - Meaning
   * - Clock
     - ``core_clk``
     - 1228.8 MHz, period 813.8 ps
   * - Clock
     - ``axi_clk``
     - 614.4 MHz, period 1627.6 ps, rising edges aligned with every second rising
       edge of ``core_clk``
   * - Reset
     - ``core_rst_n``
     - Active low, synchronous to ``core_clk``
   * - Reset
     - ``axi_rst_n``
     - Active low, synchronous to ``axi_clk``
   * - Mode
     - ``func``
     - Functional, both clocks at speed, ``scan_en`` = 0
   * - Mode
     - ``scan_shift``
     - A 10 ns test clock on both clock pins, ``scan_en`` = 1
   * - Parameter
     - ``MEMORY_DEPTH``
     - M, the own taps of each branch, 2 or 3, set to 2 (package ``ludlow_dpd_pkg``)

Number formats and arithmetic
=============================

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Format
   * - Input x(n) = ``tx_i`` + j ``tx_q``, feedback f(n) = ``fb_i`` + j ``fb_q``
     - 16-bit signed per component, Q1.15
   * - Envelope bin b(n)
     - 8-bit unsigned
   * - Stored gain
     - 16-bit signed per component, Q2.14
   * - Multiplier gain g12, bits [15:4] of a stored gain
     - 12-bit signed per component, Q2.10
   * - Drives d_c(n) and d_p(n)
     - 14-bit signed per component, Q1.13
   * - Outputs ``carrier_*`` and ``peaking_*``
     - 16-bit signed per component, Q1.15
   * - Engine error e(n)
     - 17-bit signed per component
   * - Engine delta
     - 18-bit signed per component

All rounding is to nearest with ties away from zero. For a signed integer v and a
shift s of at least 1, with ``>>>`` an arithmetic right shift::

    rnd(v, s) = (v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s

satN(v) clamps v to the range -2^(N-1) to 2^(N-1) - 1. Saturation always follows the
rounding, and every product and sum ahead of a rounding is kept at full precision.

Envelope
--------

With I and Q the signed 16-bit components of x(n)::

    p = I*I + Q*Q                 unsigned, 32 bits
    b = min(255, p >> 22)

This is floor(256 (I² + Q²)) with I and Q read as Q1.15 values, saturated at 255.

Splitter
--------

The shaping word of bin b(n) holds the carrier gain gc and the peaking gain gp. With
their 12-bit values gc12 and gp12::

    sr = x.re * gc12.re - x.im * gc12.im
    si = x.re * gc12.im + x.im * gc12.re
    d_c(n) = sat14(rnd(sr, 12)) + j sat14(rnd(si, 12))

The peaking drive d_p(n) is formed in the same way from gp12.

Branches
--------

Each branch sums M own taps and one cross term. For the carrier::

    y_c(n) = sum over k = 0 .. M-1 of d_c(n-k) * G_c,k(n-k)  +  d_p(n) * G_c,x(n)
    carrier_i = sat16(rnd(Re y_c(n), 8))
    carrier_q = sat16(rnd(Im y_c(n), 8))

G_c,k(m) is the g12 value of field k of the carrier word of bin b(m), read from the
bank that was active for sample m. G_c,x(n) is the g12 value of field M of the carrier
word of b(n), read from the bank that was active for sample n. The peaking branch is
the mirror image, with c and p exchanged::

    y_p(n) = sum over k = 0 .. M-1 of d_p(n-k) * G_p,k(n-k)  +  d_c(n) * G_p,x(n)

The index n counts valid samples, so a gap in ``tx_valid`` does not shift the memory
of either branch. Drives and words of samples before the first valid sample after a
core reset, or after ``RUN`` was last 0, are taken as zero.

Tap k of output n uses the word of sample n-k, so the branch is built in transposed
form. Each sample reads one coefficient word per branch, forms all M+1 products with
its own drives at once, and its tap k product is added into the output k samples
later through a chain of delayed partial sums. One read per branch per sample is
therefore enough. The delay registers advance only on valid samples.

A sample takes the bank select that is active in the cycle of its coefficient read,
and the select travels with the read, so a swap takes effect between two samples.
Because tap k of output n comes from the bank that was active for sample n-k, each of
the M-1 outputs after a swap combines products from both banks. The reference model
computes the outputs in the same way.

Forward pipeline
================

Each row names the register at the end of that cycle. A sample registered at the pins
at edge t appears on ``carrier_*`` and ``peaking_*`` after edge t+12.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Unit
     - Work
   * - 0
     - Input
     - ``tx_*`` and ``fb_*`` registered at the west pins. The transmit valid bit is
       ``tx_valid`` while ``RUN`` = 1 and the core is out of reset, the feedback
       valid bit ``fb_valid`` while the core is out of reset.
   * - 1
     - Envelope
     - Partial squares of I and Q, first part of the compression
   * - 2
     - Envelope
     - Carry-propagate add and the bin register, which addresses the shaping table
       directly
   * - 3
     - Splitter
     - Shaping table access, the macro latching the stage 2 bin at this edge
   * - 4
     - Splitter
     - g12 of the four shaping gains, their radix-4 Booth digits with one copy per
       tree (negated for the subtracted product), and one copy of x per tree
   * - 5
     - Splitter
     - Booth selection and three 4:2 compressor levels, one tree each for the real
       and the imaginary part, sum and carry registered
   * - 6
     - Splitter
     - Parallel-prefix add. The active bank of both branches is read at this edge,
       addressed by the bin from a stage 5 register.
   * - 7
     - Splitter, branches
     - Drives rounded and saturated to 14 bits, their Booth digits registered per
       tree in both branch channels. The top 12 bits of each coefficient gain
       registered raw after the bank select. Bin, x, f and both valid bits registered
       for the capture.
   * - 8
     - Branch
     - Booth selection and three 4:2 levels for the M own-tap products and the cross
       product
   * - 9
     - Branch
     - Prefix adds, full-precision complex products
   * - 10
     - Branch
     - Tap sum with the delayed products
   * - 11
     - Branch
     - Rounding to 16 bits and saturation
   * - 12
     - Output
     - Output registers at the east pins

The latency of 12 cycles is constant and equal on both outputs, against the
specification's bound of 17. The five spare cycles are kept for wire stages between
regions, which must be added to both branches in equal numbers. They must not absorb
multiplier depth, because each multiplier stage has to close in one cycle at the slow
corner with SLVT held to a quarter of the cells (see Timing budget).

Booth digits are formed a stage ahead of their products and registered, so that
stages 5 and 8 hold only selection and three 4:2 levels. At stage 4 they come from the
shaping gains, and at stage 7 from the rounded drives, while the coefficient word stays
raw. The bank select is registered once for each branch at stage 6. Register copies
that feed separate trees (the digits and x at stages 4 and 7, and the operand copies
of the engine) are kept apart in synthesis, which would otherwise merge them. The
capture takes x from a separate delay column and not from a tree copy.

The path has no stalls, and gaps in ``tx_valid`` pass through as gaps. ``RUN`` = 0
clears all transmit valid bits and the branch history in the same cycle, so samples
in flight are lost. The shaping and coefficient reads are qualified by ``RUN`` itself
as well, so the forward path makes no SRAM access in any cycle with ``RUN`` = 0,
including the first one, in which the valid bits have not yet cleared. The feedback
valid bits are cleared only by the core reset.

Envelope squarer
----------------

The envelope squares the ones' complement magnitudes m of I and Q, 15 bits each, so that
a negative component needs no increment ahead of the squarer. The square of a negative
component is then m² + 2m + 1, and 2m + 1 enters as a correction row. Rows i and i+8 of
one square do not overlap and share one row, which leaves 16 rows for the two squares.
Stage 1 holds these rows and three 4:2 levels. Stage 2 adds the two correction rows with
one more 4:2 level, makes the 32-bit prefix add and clamps the bin to 255.

Multipliers
-----------

Each radix-4 digit is held as three bits (negative, double, single). A selected row
leaves with its sign bit inverted, and one constant, folded at design time, corrects
the signs of all rows. The negation bit of a digit is added in the low bits of the
next row. Two extra rows carry the last negation bit of each of the two products that
one tree adds, and the first of them also holds the constant. The tree for the real or
imaginary part of a complex product therefore has 2 × digits + 2 rows, which is 16 for
the seven digits of a 14-bit drive and 14 for the six digits of a 12-bit gain. Three
4:2 levels reduce the rows of any multiplier of up to 14 bits. The subtracted product
of a real part comes with negated digits, and both trees only add.

Tap sum
-------

The real or imaginary part of a branch product has 27 bits. The delayed partial sums
have 27 bits at M = 2 and 28 bits at M = 3, and the tap sum has 29 bits. All these sums
are exact, and the rounding at stage 11 is the only one.

A g12 value lies between -2048 and 2047 and a drive component between -8192 and 8191,
so each product term is at most 2^24 in magnitude and each product part at most 2^25.
At M = 2 the tap sum adds three products and stays within ±3 × 2^25, so its bits 28
and 27 are always equal. Every gain at -2048 with both drive components at -8192 gives
an imaginary part of exactly 3 × 2^25. At M = 3 the sum of four products can reach
2^27, and bit 27 then differs from the sign bit.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 22 12 41

   * - Instance
     - Macro
     - Word
     - Contents
   * - Shaping table
     - ``fakeram_256x64``
     - 64 bits
     - Shaping word of each bin
   * - Carrier bank 0 and 1
     - ``fakeram_256x128``
     - 128 bits
     - Carrier coefficient word of each bin
   * - Peaking bank 0 and 1
     - ``fakeram_256x128``
     - 128 bits
     - Peaking coefficient word of each bin
   * - Capture buffer
     - ``fakeram_256x128``
     - 128 bits
     - Capture word of each captured sample

Each macro sits behind a one-port wrapper (``dpd_sram_256x64``, ``dpd_sram_256x128``)
with clock, chip enable, write enable, address, write data and read data. Read data
are valid only in the cycle after an access with chip enable high, since the kit
model drives unknown data after a cycle without one, and an access that writes
returns the old word. No write masks are used. Every write is a whole word, which is
why AXI reaches the tables through staging registers.

Word layouts
------------

.. list-table:: Shaping word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Carrier gain, I
   * - [31:16]
     - Carrier gain, Q
   * - [47:32]
     - Peaking gain, I
   * - [63:48]
     - Peaking gain, Q

.. list-table:: Coefficient word
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - At M = 2
     - At M = 3
   * - [31:0]
     - Own tap 0
     - Own tap 0
   * - [63:32]
     - Own tap 1
     - Own tap 1
   * - [95:64]
     - Cross gain
     - Own tap 2
   * - [127:96]
     - Unused
     - Cross gain

Field k of a coefficient word is at bits [32k+31:32k], with I in its lower and Q in its
upper 16 bits. Fields 0 to M-1 are the own taps and field M is the cross gain. At
M = 2 the engine writes field 3 as zero. An AXI write stores field 3 as given, and
software must write it as zero.

.. list-table:: Capture word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0], [31:16]
     - x(n), I and Q
   * - [45:32], [59:46]
     - d_c(n), I and Q
   * - [73:60], [87:74]
     - d_p(n), I and Q
   * - [95:88]
     - b(n)
   * - [111:96], [127:112]
     - f(n), I and Q

Capture word n holds x(n), its drives and bin, and the feedback f(n) that was
registered at the pins at the same edge as x(n).

Ownership
---------

Every macro is single-ported, so the access rules are part of the design. Which
bank of a branch is active is set by ``ACTIVE_BANK``, one bit for both branches, which
is 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode
     - Shaping table
     - Active banks
     - Shadow banks
     - Capture buffer
   * - ``RUN`` = 1, engine idle
     - Forward path
     - Forward path
     - Table commands
     - Table commands
   * - ``RUN`` = 1, engine busy
     - Forward path
     - Forward path
     - Engine
     - Engine
   * - ``RUN`` = 0, engine idle
     - Table commands
     - Table commands
     - Table commands
     - Table commands
   * - ``RUN`` = 0, engine busy
     - Table commands
     - None
     - Engine
     - Engine

The forward path makes one read of each memory it owns in every cycle that carries a
sample. Table commands are executed one at a time, and those that a mode does not
allow are refused, as given in *Ludlow-DPD interface*, section Table access.

The two banks of a branch hold equal words whenever the engine is idle,
``SYNC_REQUIRED`` is 0 and no coefficient write is being executed, because every
change reaches both. A coefficient write with ``RUN`` = 1 leaves the banks unequal
for the one cycle between its two writes. With ``RUN`` = 0 an AXI
coefficient write goes to both banks of its branch in the same cycle. With ``RUN`` = 1
every change is made to the shadow bank, made active by a swap at a sample boundary,
and then repeated on the new shadow bank. For a pass the repeat is the replay, and for
an AXI write it is a second write of the same staged word. A core reset can stop
either halfway, so it sets ``SYNC_REQUIRED``, and ``RUN`` = 1 is refused until a
``SYNC`` command has copied bank 0 into bank 1.

Update engine
=============

Capture
-------

An update starts when software writes ``UPDATE`` and the write is accepted (see
*Ludlow-DPD interface*, section Write rules). On acceptance the engine copies ``STEP``,
``ALIGN`` and ``PASS_LEN`` into its own registers, clears ``CAPTURE_DONE`` and
``CAPTURE_ERROR``, and sets ``BUSY``. The pass and its replay use only these copies, so
a later write to one of the three registers takes effect at the next accepted
``UPDATE``.

The capture begins in the first cycle in which both capture valid bits of stage 7 are
high, and then writes capture words 0 to 255 in 256 consecutive cycles. Word 0 holds
the first such sample. The engine waits for that sample for as long as ``RUN`` stays 1.
A cycle with either valid bit low after the capture has begun, or ``RUN`` = 0 at any
time before word 255 is written, aborts the capture. ``CAPTURE_ERROR`` is then set,
``BUSY`` falls, no pass runs, and both banks are left untouched. No capture word is
written in the cycle that aborts the capture, even when both valid bits are high in a
cycle with ``RUN`` = 0. A gap cannot be skipped, because input and feedback share one
word and the feedback offset is a fixed number of cycles.

Pass
----

After word 255 the engine sets ``CAPTURE_DONE`` and runs the pass over the captured
samples n = M-1 to M-2+L, where L, A and S are the latched ``PASS_LEN``, ``ALIGN`` and
``STEP``. Sample n reads capture word n for x, drives and bin, and word n+A for the
feedback. The drives and bins of samples M-2 down to 0, which the taps of the first
sample need, are loaded from words 0 to M-2 at the start of the pass and again at the
start of the replay. An ``UPDATE`` is accepted only with L of at least 1 and
L + A + M - 1 at most 256, which keeps every feedback read inside the buffer.

The error and the delta of a 14-bit complex drive d are::

    e(n)  = x(n) - f(n + A)                               per component, 17 bits
    pr    = e.re * d.re + e.im * d.im                     e * conj(d), full precision
    pi    = e.im * d.re - e.re * d.im
    delta = rnd(pr, 14 + S) + j rnd(pi, 14 + S)           18 bits per component

The delta always fits 18 bits and is not saturated.

For captured sample n the carrier branch adds, for k = 0 to M-1, the delta of
d_c(n-k) to field k of carrier word b(n-k), and the delta of d_p(n) to field M of
carrier word b(n). The peaking branch mirrors this in the peaking shadow bank, with
d_p(n-k) for the own taps and d_c(n) for the cross gain. Each component of a field is
updated as ``g = sat16(g + delta)`` on its full 16-bit stored value, and the other fields
of the word are written back unchanged.

All updates of sample n are applied before any update of sample n+1. Within one
sample every update touches a different field, so their order does not matter. The
result must equal a read-modify-write of each update in turn.

Read-modify-write and forwarding
--------------------------------

Both branches run in parallel, since their shadow words have the same addresses
b(n-k). Each branch has one time-shared complex multiplier (``dpd_engine_delta``) for
its M+1 deltas. For each sample a shadow bank sees M reads (words b(n) down to
b(n-M+1)) and M writes, because tap 0 and the cross gain share word b(n).

Every read is compared with every write still in flight, and the youngest matching
write supplies the word in place of the SRAM. This covers b(n) = b(n-1),
b(n) = b(n-2) at M = 3, three equal bins, and hits across successive samples, so the
hardware gives exactly the result of the sequential rule above. In the schedule below
at most one write can be in flight at any read, and a single comparison implements the
rule.

Engine schedule
---------------

In steady state the engine takes exactly 2M+3 core cycles per captured sample. The
pass is a sequence of slots, one for each captured word n = 0 to M-2+L, and a new slot
starts every 2M+3 cycles. The first M-1 slots only load the history. Each later slot
is a sample, with two capture reads (word n, then word n+A), M+1 deltas for each branch
and M updates for each branch. Update u_k (k = 0 to M-1) is the read-modify-write of
word b(n-k). It adds the tap k delta to field k, and u_0 also adds the cross delta to
field M. Both branches run the same schedule on the same addresses.

Counted from the first capture read of its sample, update u_k reads its word in cycle
6 + kM. The raw word is registered at the next edge, with nothing between the bank and
the register. The merge with a forwarded word follows a cycle later, then the add with
saturation, and the write is made 4 cycles after the read. The delta multiplier has a
latency of 4 cycles (``ENGINE_DELTA_LATENCY``), and each delta is issued 4 cycles
ahead of the add that uses it. The cross delta arrives a cycle earlier and is held for
that cycle. Each drive operand is registered one cycle before its issue, because the
multiplier forms its Booth digits ahead of its first register. The last write of a
sample is made in cycle 10 + M(M-1), which is 12 at M = 2 and 16 at M = 3. The work of
two successive samples therefore overlaps.

The tables give one period in steady state, with the slot of sample n starting at
phase 0. Each shadow bank makes M reads and M writes in a period and is idle in the
other three cycles.

.. list-table:: One sample period at M = 2
   :header-rows: 1
   :widths: 8 17 25 20 30

   * - Phase
     - Capture buffer
     - Shadow banks
     - Delta multiplier
     - Update pipeline
   * - 0
     - Read word n
     -
     - Tap 1 of n-1 issued
     - u_0 of n-1 word registered
   * - 1
     - Read word n+A
     - Read b(n-2), u_1 of n-1
     -
     - u_0 of n-1 merge, cross delta held
   * - 2
     -
     -
     -
     - u_0 of n-1 add, u_1 of n-1 word registered
   * - 3
     -
     - Write b(n-1), u_0 of n-1
     -
     - u_1 of n-1 merge
   * - 4
     -
     -
     - Cross of n issued
     - u_1 of n-1 add
   * - 5
     -
     - Write b(n-2), u_1 of n-1
     - Tap 0 of n issued
     -
   * - 6
     -
     - Read b(n), u_0 of n
     -
     -

.. list-table:: One sample period at M = 3
   :header-rows: 1
   :widths: 8 17 25 20 30

   * - Phase
     - Capture buffer
     - Shadow banks
     - Delta multiplier
     - Update pipeline
   * - 0
     - Read word n
     - Read b(n-2), u_1 of n-1
     -
     - u_0 of n-1 add
   * - 1
     - Read word n+A
     - Write b(n-1), u_0 of n-1
     -
     - u_1 of n-1 word registered
   * - 2
     -
     -
     - Tap 2 of n-1 issued
     - u_1 of n-1 merge
   * - 3
     -
     - Read b(n-3), u_2 of n-1
     -
     - u_1 of n-1 add
   * - 4
     -
     - Write b(n-2), u_1 of n-1
     - Cross of n issued
     - u_2 of n-1 word registered
   * - 5
     -
     -
     - Tap 0 of n issued
     - u_2 of n-1 merge
   * - 6
     -
     - Read b(n), u_0 of n
     -
     - u_2 of n-1 add
   * - 7
     -
     - Write b(n-3), u_2 of n-1
     -
     - u_0 of n word registered
   * - 8
     -
     -
     - Tap 1 of n issued
     - u_0 of n merge, cross delta held

Forwarding in the schedule
--------------------------

Two reads of a shadow bank are at least two cycles apart. Within a sample they are M
cycles apart, and from the last read of one sample to the first read of the next there
are 5 cycles at M = 2 and 3 cycles at M = 3. Each write is made 4 cycles after its
read. At any read, therefore, only the previous update can still have its write in
flight, and by the merge of the current update its result is in the write register,
which only an add loads. The engine compares the address of each read with the
address of the previous read, and on a match the merge takes the write register in
place of the read word. This single comparison implements the rule that every write in
flight is compared. A match whose write has already landed forwards the same word that
the bank returns. The comparison is disabled for the first update of a pass and of a
replay, which keeps a word of the previous pass from being forwarded.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Equal bins
     - At M = 2
     - At M = 3
   * - b(n) = b(n-1)
     - u_1 of n takes the result of u_0 of n
     - u_1 of n takes the result of u_0 of n
   * - b(n) = b(n-2)
     - u_0 of n follows u_1 of n-1, whose write has landed
     - u_2 of n reads after the write of u_0 of n has landed
   * - b(n) = b(n-3)
     -
     - u_0 of n takes the result of u_2 of n-1, whose write lands a cycle after
       the read
   * - Three or more equal
     - Each update takes the result of the one before
     - Each update takes the result of the one before

Commit and replay
-----------------

After the last write of the pass has landed, the engine sets ``COMMIT_PENDING`` and
waits for ``SWAP``. It commits at once instead if ``AUTO_SWAP`` is set, or is set while
it waits. The commit toggles ``ACTIVE_BANK`` for both branches at a sample boundary, in
a cycle in which the engine makes no shadow access. ``COMMIT_PENDING`` is already 0 in
that cycle, and the replay starts in the next one. The replay runs the same pass,
with the same latched parameters and from the same captured samples, into the new
shadow bank. The deltas depend only on captured data, so the replay leaves both banks
equal. ``BUSY`` falls when the last write of the replay has landed.

While the pass waits for its commit, ``BUSY`` stays set, so ``UPDATE`` and every
coefficient command are refused. The capture buffer is not written again until the
next accepted ``UPDATE``, which lets software read the captured samples afterwards.

A core reset returns the engine to idle at once. SRAM contents survive it, so the
banks of a branch may differ afterwards, and ``SYNC_REQUIRED`` is set.

Pass cycle count
----------------

``PASS_CYCLES`` holds the core cycles of the last completed pass, counted from the
first engine access of the pass, which is the capture read of word 0 in the cycle
after word 255 is written, to the cycle in which its last write lands, both included::

    PASS_CYCLES = 7 L + 13        at M = 2
    PASS_CYCLES = 9 L + 26        at M = 3

Two passes of L1 and L2 samples therefore differ by (2M+3)(L2 - L1) cycles, which is how
the testbench measures the engine's rate. The count is loaded when the pass ends and
not by its replay, and it is 0 after a core reset. It needs 12 bits, since the longest
pass (M = 3, L = 254) takes 2,312 cycles.

Protocol models
===============

The swap, the replay and the engine's read-modify-write pipeline form a memory
protocol with ordering and replay rules, so they are model-checked before their RTL
is written. The models, the properties they check, what they leave out and what they
found are described in *Ludlow-DPD protocol models*.

Clocks and resets
=================

``core_clk`` is ten times the 122.88 MHz radio reference. ``axi_clk`` is divided from
the same source, so both clocks are timed as synchronous, every path between them is a
single-cycle path, and the block contains no synchronizer. An AXI-to-core path has
813.8 ps, and a core-to-AXI path has 813.8 or 1627.6 ps according to the core edge that
launches it. On every second core edge both clocks rise together, which gives each
crossing a same-edge hold check.

Clock pins and skew
-------------------

The two clock pins of a copy are not reached at the same instant, and the block is
timed against a stated skew between them: ``axi_clk`` may reach a copy's pin up to
20 ps earlier or later than ``core_clk``, at every corner and in both modes.

The figure comes from the chip's clock plan. The chip balances both clock pins of all
eight copies to one target, with the delay of its divider balanced out, and it must
already hold each copy's ``core_clk`` pin within ±20.6 ps of that target at SS, the
tightest corner of the pin budget in *Ludlow-DPD integration notes* (section Balancing
the copies). ``axi_clk`` is one more branch of the same balanced tree, held to the same
tolerance, so the block takes that tolerance, rounded down to 20 ps, for the
``axi_clk`` pin against the ``core_clk`` pin of the same copy. Each pin may then lie
on either side of the target, but the chip must keep the two pins of one copy within
20 ps of each other, which it can do by taking both from one point of its tree with
matched branches.

An ``axi_clk`` that arrives late comes off the hold slack of every core-to-AXI path and
the setup slack of every AXI-to-core path one for one, and an early one off the
AXI-to-core hold and the core-to-AXI setup. The constraints carry the skew as
inter-clock uncertainty in both directions, for setup and for hold, on top of each
clock's own uncertainty (3% of the capturing clock's period for setup, 8 ps for hold),
so each crossing path is timed at the worse end of the window. The design margins
count with the skew in: setup at least +10 ps at SS, and hold at least +6 ps at SS and
FF, in both modes.

In scan shift the tester's one clock reaches both pins, and the chip's two branches to
them still differ by up to the same 20 ps. The scan-shift constraints therefore define
the test clock at each pin as a clock of its own with the same waveform, ``test_clk``
at ``core_clk`` and ``test_axi_clk`` at ``axi_clk``, and give the pair the same
inter-clock uncertainty on top of the test clock's own. Each port counts from the clock
of the registers that it meets, as in the functional mode. No chain crosses between
the clocks, since chains 0 to 6 hold only ``core_clk`` flops and chain 7 only
``axi_clk`` flops. The paths that cross while shifting are the functional paths between
the clocks, which scan shift times as well, with the same same-edge hold check: 42
endpoints from ``core_clk`` registers to ``axi_clk`` registers and 533 back in r20.
They are timed with the clock gates passing the test clock, as ``signoff`` times them,
so their hold slack equals that of the functional mode.

Transfer between the clocks
---------------------------

The AXI domain holds only the AXI4-Lite slave. The registers, the table access and all
other logic are in the core domain, and every access crosses as one request. The
slave holds the address, data and kind of the access in ``axi_clk`` registers and
toggles a request flag. The core takes the request only when the request and
acknowledge flags differ, neither reset is asserted and no command is executing. It
answers by placing the response code and read data in core registers and copying the
request flag into the acknowledge flag. The slave copies the answer into its own
output registers when it sees the flags equal.

Resets
------

Each reset port is registered twice (``dpd_reset_tree``, with no reset on its two flops),
and every flop with a reset takes its synchronous reset from the second register. Both
flops of the AXI tree are clocked by ``axi_clk``. The core tree samples ``core_rst_n``
with a ``core_clk`` flop and registers that flop again on ``axi_clk``. The output of this
second flop (``core_reset_n``) resets every core flop and is also the slave's view of the
core reset, so the core enters and leaves reset only at AXI edges. The path into the
second flop is a core-to-AXI path of 813.8 or 1627.6 ps and its fan-out to the core flops
an AXI-to-core path of 813.8 ps. Both are single-cycle paths between the related clocks
and need no timing exception.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - Registers (``SYNC_REQUIRED`` set), engine, forward path and history, the
       acknowledge flag. The slave, on seeing it, clears the request flag, holds its
       ready outputs low and ends a transfer already handed to the core with SLVERR.
     - SRAM contents, the slave's other state
   * - ``axi_rst_n``
     - Slave state, every response shown or not yet given, the request flag. The core
       holds the acknowledge flag at 0 in every cycle in which it sees the AXI reset,
       also while a command runs. It completes a command it has already taken, and
       the completion then leaves the flag alone, so that its answer is dropped.
     - All core state, the forward path keeps running

Without these rules an AXI reset would clear the two flags one core cycle apart, and
the running core would take the held command a second time. Completing a command that
was already taken keeps the banks equal when a live coefficient write is under way.

The ready outputs (AWREADY with WREADY, and ARREADY) are ``axi_clk`` registers. The
slave's own reset clears them, and their next state also reads the AXI reset port, the
first flop of each tree and ``core_reset_n``, so that READY is already low when the slave
or the core enters reset. In the rules below, e is the first edge of the reset's clock at
which the port is sampled low and r the first at which it is sampled high again. For the
core reset, a is the first AXI edge after core edge e and b the first AXI edge after
core edge r, so a is core edge e+1 or e+2 and b is core edge r+1 or r+2. An offset
counts cycles of the clock that names the edge.

.. list-table:: Ready outputs at a reset
   :header-rows: 1
   :widths: 16 44 20 20

   * - Reset
     - Signals that hold READY low for the AXI cycle after an edge that samples them low
     - Last handshake
     - First handshake after the release
   * - ``core_rst_n``
     - The first flop of the core tree and ``core_reset_n``, so READY is low after AXI
       edges a to b
     - AXI edge a
     - AXI edge b+2
   * - ``axi_rst_n``
     - The port and both flops of the AXI tree, so READY is low after AXI edges e to
       r+1
     - AXI edge e
     - AXI edge r+3

A handshake can complete only at an AXI edge at which every flop behind the port still
samples its reset high. At the last one before a core reset, AXI edge a,
``core_reset_n`` falls and the core flops take their reset values from core edge a+1, so
the window is zero core cycles of reset. The slave does not pass the transfer on and
answers it with SLVERR and RDATA 0 at AXI edge a+1, its only response. The last
handshake before an AXI reset comes two AXI cycles before the slave enters reset at AXI
edge e+2, and the reset abandons it as it abandons every transfer in progress. After
either reset every transfer that the slave accepts gets exactly one response.

The response registers (BVALID with BRESP, and RVALID with RRESP) are cleared at every
AXI edge at which the AXI reset port, the first flop of the AXI tree or the second flop
(the slave's reset) is low. BVALID and RVALID are therefore low after AXI edge e up to
AXI edge r+2. A response to a transfer accepted before the reset that falls due at or
after edge e is never shown, one already shown is withdrawn at edge e, and no response
stands on the bus when ``axi_rst_n`` is high again, as *AMBA AXI and ACE Protocol
Specification*, section A3.1.2 Reset, asks of a slave (RVALID and BVALID low during
reset). RDATA clears from AXI edge e+2, with the slave's own reset.

Every flop with a reset must sample it at an edge of its own clock. The first flop of the
core tree must still be low at the next AXI edge, which takes a port held low for 2 core
cycles when e is itself an AXI edge. ``core_reset_n`` is then low for at least one AXI
period, which the slave samples once and the core at two edges. An AXI reset of one AXI
period keeps the second flop of the AXI tree low for one AXI period, which the core also
samples at two edges. The specification adds one AXI period of margin to both.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Least length that clears both domains
     - Specified minimum
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles
     - 4 ``core_clk`` cycles
   * - ``axi_rst_n``
     - 1 ``axi_clk`` cycle
     - 2 ``axi_clk`` cycles (4 ``core_clk`` cycles)

The core enters reset at core edge a+1, which is e+2 or e+3, and leaves it at core edge
b+1, which is r+2 or r+3. Against a tree on ``core_clk`` alone, entry is one core cycle
later when e is an AXI edge, and release when r is. The slave leaves an AXI reset at AXI
edge r+2. READY stays low until both domains are out of reset, so an access offered in
the first cycle after a reset ends waits, also when its VALID was held high through the
reset.

Clock gating
============

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``dpd_clock_gate`` wrapper, with
their test enable on ``scan_en``, and the block has 77 of them at M = 2. The clock
tree stage sizes them up and clones them for their registers (section Clock
structure). The stage 0 data registers and all valid bits are clocked without a gate, so that the pins go
straight into flops and each valid bit sees its reset. The other forward register
groups are gated by the valid bit of the sample that they load. The engine, capture,
table staging and AXI registers are gated by their load enables.

A synchronous reset reaches only a flop that is clocked. A gate whose flops have a
reset or clear value therefore also opens while its local reset is asserted. The gates
of the branch history and of the output registers also open while ``RUN`` = 0, and the
output gate opens as well while its output is valid, so that the output registers load
zero in the cycle after the last sample. The bin registers have no reset, because the
table reads that they address are off until the first sample arrives.

Test
====

The block has full scan with eight chains. The RTL does not read ``scan_in`` and ties
``scan_out`` to 0. The flow replaces each flop by a scan flop at the floorplan, with
the scan input tied to the flop's inverted output until the chains are stitched, so
that the later stages time the netlist that is taped out. The chains are stitched
after detailed placement, ahead of the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Chains
     - Clock
     - Flops per chain
     - Contents
   * - 0 to 6
     - ``core_clk``
     - 793 or 794
     - The ``core_clk`` flops, in seven bands in x from west to east
   * - 7
     - ``axi_clk``
     - 105
     - The AXI slave and its reset tree

No chain crosses between the clock trees. Within its band a chain runs along
horizontal stripes in a serpentine, up over every second stripe and back down over the
others, so that it starts and ends near its pins on the south edge. Each chain ends on
a flop with a synchronous reset, so that ``scan_out`` is known after a functional
reset, and that flop is never fed from the other clock. A buffer beside the last flop
drives the ``scan_out`` pin in place of the tie cell.

The ASAP7 scan flop has only an inverted output, so a bit reaches ``scan_out`` inverted
once for every flop it passes. The scan shift simulation allows for the length of each
chain, and on the final netlist it flushes all eight chains.

Scan shift opens every clock gate, and the schedule's rules do not apply to shifted
data. The engine's assertions (``write_address_of_read`` in ``dpd_engine``, and
``previous_read_cleared``, ``bin_shift_after_reads`` and ``reads_two_apart`` in
``dpd_engine_schedule``) are therefore disabled while the core reset is asserted or
``scan_en`` = 1. After a shift the flops hold shifted data until the functional reset,
as after power-up.

Floorplan
=========

Outline
-------

The core is a 2:1 rectangle, long west to east, sized from the first synthesis for a
starting utilization of 54% and fixed at RTL freeze. The macros take 7,725 um², five
256x128 macros of 16.72 by 84 um (1,404.5 um² each) and one 256x64 macro of 16.72 by
42 um (702.2 um²). At M = 2 the cells take 6,768 um² at the floorplan, where the
synthesis buffers are removed and each flop becomes a scan flop. The core height is the
least whole number of rows at which these cells and the macros fill no more than 54% of
a 2:1 core, which gives 430 rows and 53.8%. The tap cells are placed after the core is
sized, and with them counted the starting utilization is 54.19%.

.. list-table:: Outline in the first placement run
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Core
     - 232.200 by 116.100 um (430 rows)
   * - Die
     - 240.840 by 120.420 um
   * - Margin, west and east
     - 4.32 um
   * - Margin, north and south
     - 2.16 um
   * - Utilization that sizes the core, cells and macros
     - 53.8%
   * - Starting utilization, counting cells, taps and macros
     - 54.19%

The margins put the core origin on both the row pitch and the M4 track pitch, so that
the macro pins fall on tracks.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Region, west to east
     - Width (um)
     - Contents
   * - West
     - 30.72
     - Port registers, envelope, input and feedback delay columns up to stage 2, the
       shaping table (MY, pins east) on the south edge with 14 um of rows west of it
   * - Splitter
     - 52.05
     - Input and feedback delay columns from stage 3, gain registers, splitter
       multipliers, drive rounding, capture registers, the engine apart from its
       read-modify-write
   * - Capture buffer (R0, pins west) and carrier bank 0 (MY, pins east)
     - 33.44
     - Back to back, abutted
   * - Carrier channel
     - 25.90
     - Drive and coefficient registers, carrier multipliers, tap sum, rounding,
       carrier read-modify-write
   * - Carrier bank 1 (R0) and peaking bank 0 (MY)
     - 33.44
     - Back to back, abutted
   * - Peaking channel
     - 25.93
     - As the carrier channel
   * - Peaking bank 1 (R0)
     - 16.72
     -
   * - East
     - 14.00
     - Output port registers

The widths add up to the core width of 232.20 um. Cells are assigned to a region by
the unit that contains them, and the widths are set so that all regions have the same
logic density. The exceptions are the West region, which keeps its minimum of 14 um of
rows beside the shaping table, and the East region, which keeps its minimum of 14 um.
In the first placement run the common density is 49.8% in the splitter and both
channels. The floorplan stops with an error if it would exceed 55%, and the placement
check fails a region above 60%. After global placement the splitter was at 40.7%, the
carrier channel at 55.0% and the peaking channel at 54.8%. Cells of no region, which
are the AXI slave, the registers and the memory port logic, are placed in the north
strip above the macros.

All six macros stand on the south core edge, so the 32 um north strip above the 84 um
macros runs unbroken for the clock spine, the AXI logic and the west-to-east
transport. A macro has its pins on one vertical edge, the west edge in R0 and the east
edge in MY, facing the logic that uses it, and a pair of banks faces across the channel
that holds its branch. Read data occupy the lower 37 um of each pin edge, write data
the next 37 um, and address, enables and clock the top 10 um. The coefficient
registers therefore sit low in each channel, with the read-modify-write logic above
them. Macros either abut or leave at least 14 um, because a narrower row gets no tap
cell.

The floorplan derives the macro places from the region areas of the netlist, but every
build from release 1.5 on keeps release 1.4's places to the nanometre (``macro_places``
in ``flow/settings.tcl``). Another netlist can move an SRAM by a few nanometres (the
grade's moved two by 1 to 2 nm), which moves an end strap of the grid, and so a ``VSS``
pin of the abstract, by one site.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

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
     - ``core_rst_n``, ``core_clk``, ``axi_clk`` and ``axi_rst_n`` at the middle, the
       AXI write address, write data and write response channels west of them, the
       read address and read data channels east of them
     - 110
     - M5
   * - South
     - ``scan_en``, ``scan_in`` and ``scan_out`` in the spans between macros
     - 17
     - M5

The pins of a bus are placed in bit order, and on the west and east edges each stream
runs north to south as its valid bit, I from bit 15 down, then Q from bit 15 down. The
macros cover most of the south edge. ``scan_en`` and chains 0 and 1 stand west of the
shaping table, chains 2 and 3 in the splitter span, chains 4 and 5 below the carrier
channel and chains 6 and 7 below the peaking channel.

Routing and power
-----------------

Signal wires are routed on M2 to M7 and clock wires on M4 to M7. M1 carries only the
cells' pins and the rails. The power grid has M1 and M2 followpin rails and M8 and M9
straps, with stacked vias down to the rails and to the macros' M4 supply pins. The M9
straps are 0.8 um wide at a pitch of 10.8 um for each net and are the block's supply
pins. The rows stop 2 um short of each macro, so a strap over a macro or its halo meets
no rail, and where a row ends beside a macro the rail of one net is fed from one side
only, by a strap up to 9.3 um inside the end. The clock tree puts its strong buffers at
the macros' clock pins and at the channels' edges, and in r16 every point of the drop
map over 7 mV lay on such a rail end. Where the nearest strap of a net lies more than
4 um inside a row end beside a macro, an end strap of that net therefore runs 0.5 um
inside the end, eight in all, with the same stacked vias as the regular straps and at
least 1 um from its neighbours. Each M8 strap is narrow and runs on the middle of a row, midway between two
rails, because the grid generator finds no room for the stacked vias of a rail that an
M8 strap covers or comes near. There it keeps 75 nm from the M8 pads of the rails'
stacks (the deck asks for 40 nm) and its V8 cuts keep their 57 nm from the stacks'.
Each stacked via, from a rail or from a macro pin up to M9, is a single row of cuts at
a pitch of 100 nm with at most six cuts on each cut layer. The pitch keeps the V6 and
V7 cuts 68 nm apart and the V8 cuts 60 nm apart, where the deck asks for 45 and 57 nm,
and the six cuts keep each M7 pad 554 nm wide, under the 640 nm that M7 allows
across its direction. The static drop must stay under 3% of the supply on each rail, taking 3 mW
for each 256x128 macro and 2 mW for the 256x64 macro, 17 mW in all.

.. list-table:: Routing and power, r06 (first routed run) and r08 (clean rebuild)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r06
     - r08
   * - Global route overflow
     - None on any layer
     - None on any layer
   * - Detailed route violations
     - 0
     - 0, and 0 after the ECO
   * - DRC markers beyond a stock block's
     - 23,386, in the grid's via arrays
     - 0
   * - Static drop, VDD / VSS (estimate)
     - 1.49%
     - 2.10% / 1.28%
   * - Power on the testbench workload (estimate)
     - 63.5 mW
     - 63.7 mW

The drop and the power are estimates, because the SRAM views are typical only. In
r06 the grid's stacked-via arrays broke the rules M7.W.2, M8.S.1, M9.L.1, V6.S.1 to 3
and V8.S.1 to 2 of the DRC deck. The cut pitch, the cut count and the M8 strap
position above cleared them from r07 on.

Slice placement
---------------

The project's own script places every forward-path pipeline register before global
placement. Each stage is a column at its region's x, with its bits in the order of the
pins they come from, and the placer fills the logic in around the columns.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stages
     - Region
   * - 0 to 2
     - West, with the delay columns of x and f
   * - 3 to 6, and the capture registers of stage 7
     - Splitter
   * - 7 to 11
     - Carrier and peaking channels, one set each
   * - 12
     - East

The script finds the stage of a register from the netlist, by counting the registers
and SRAM reads between it and the input pins, and orders the bits of a column by the y
of the pin that each comes from or drives. The coefficient registers of stage 7
(``carrier_gains`` and ``peaking_gains``), which only the branch SRAMs feed, are the
exception. They are ordered by the registers that they feed (``slice_fanout_keyed`` in
``flow/settings.tcl``), because ordered by the SRAM pins half of them sat at the SRAMs'
end of the channel, 78 um from their Booth selects, while the SRAM reads keep over
300 ps of slack. After routing and repair no scripted register may lie more than 2 um
from its site, and the slice report gives the largest displacement. In the first
placement run the script placed 3,274 registers, and the largest displacement after
repair was 1.35 um. In the routed runs r06 to r08 the largest displacement was
1.350 um, and no register exceeded the bound. From release 1.5 on the two
``clip_result`` registers of stage 11 are scripted in their columns like the other
result registers, which gives 3,276 scripted registers. A clip flag reaches no output
pin, so a register after the splitter that reaches none takes the branch of the
registers that feed it. Each legalization after a repair holds the scripted registers
at their places, except one that the repair has grown over a locked spare or tap, which
detailed placement then moves.

Spare cells
===========

From release 1.3 on, spare gates and flip-flops stand throughout the standard-cell
area, so that a late fix of the size that a functional change takes (about 40 gates and
8 flip-flops inside one unit) can be made in the metal layers alone, with the base
layers of all eight copies unchanged. The spares are created by the flow from committed
settings on every build; ``make spares`` checks them on the final database.

Mix
---

The mix is chosen from the cells that the control logic uses. ``scripts/control_cells.tcl``
counts, on a final database, the cells in the fan-in cones of each control unit's
registers and clock gates, back to registers, clock gates, macros and ports. On run
r25's final database (release 1.2) it gave:

.. list-table:: Cells in the control logic of run r25, by unit
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Cells
     - Largest counts
   * - Register file
     - 2,026
     - SDFHx1 431, hold buffers 231, AO222x2 192, INVx1 173, NOR2x1 141, OR2x2 135,
       OA21x2 132, BUFx2 125, AND2x2 88, AO22x1 67, OA222x2 45, ICGx5 37, OAI21x1 35
   * - AXI slave
     - 567
     - hold buffers 340, SDFHx1 104, INVx1 45, AND2x2 32, NOR2x1 9, ICGx5 7, OA21x2 6
   * - Engine control
     - 1,116
     - SDFHx1 396, INVx1 243, OA222x2 57, NAND2x1 52, XNOR2x2 46, ICGx5 38, AND2x2 32,
       NOR2x1 31, AND3x1 25, AO21x1 23, OA211x2 23, OR3x1 20, XOR2x2 19
   * - Forward path, valid and bank select
     - 61
     - SDFHx1 16, hold buffers 8, AND3x1 8, NOR2x1 7, INVx1 5, BUFx2 5

The units are those of ``spare_units`` in ``flow/settings.tcl``: the register file's
registers, the AXI slave and its reset synchronisers, the engine's schedule, window,
settings and counters, and the forward path's valid bits and bank selects. Every one of
these cells but the hold buffers (counted apart) is LVT, except six buffers, an inverter and
one flop in SLVT.

A fix in this logic most likely needs inverters (the most used gate in every unit),
two-input functions (NOR2, AND2, OR2 and NAND2, 566 cells), set, clear and select terms
(AO and OA gates, above all the register file's read select), XOR and XNOR for the
engine's counters and compares, a buffer, and flip-flops. Every cluster holds the mix,
and a cluster in denser logic the dense mix as well:

.. list-table:: Mix of one cluster
   :header-rows: 1
   :widths: 18 10 10 62

   * - Cell
     - Mix
     - Dense mix
     - Use
   * - INVx1
     - 2
     - 1
     - inversion; with NAND2 or NOR2, AND and OR
   * - NAND2x1
     - 2
     - 1
     - two-input functions; three and an inverter make a 2:1 select
   * - NOR2x1
     - 2
     - 1
     - two-input functions
   * - AOI21x1
     - 1
     - 1
     - set and clear terms (a status bit: set or kept and not cleared), AO21 with an
       inverter
   * - OAI21x1
     - 1
     - 1
     - the dual terms, OA21 with an inverter
   * - XOR2x2
     - 1
     -
     - counters, compares, parity
   * - XNOR2x2
     - 1
     -
     - compares
   * - BUFx2
     - 1
     -
     - a repeater or a hold delay
   * - SDFHx1
     - 2
     - 1
     - a new or changed register
   * - TIELOx1
     - 3 to 5 per cluster
     -
     - ties every spare input low

Drive and threshold voltage: every gate is the smallest drive that the flow may use (the
platform's congestion list bars the xp and x1p sizes), since a spare drives a short net
inside its unit; XOR2 and XNOR2 are x2, which the design uses and which is narrower than
x1 (0.594 against 0.648 um). BUFx2 is the flow's smallest buffer and its clock delay cell.
SDFHx1 is the design's register (947 of the control units' 959 flops are LVT SDFHx1). Every
spare is LVT, the threshold of the control logic: the flow reads LVT and SLVT only, so an
RVT spare would have no view in its timing, and SLVT is kept for paths that need it and
counts toward the 25% share. TIELOx1 is the flow's tie cell.

Clusters
--------

``flow/spares.tcl`` divides the core (232.2 by 116.1 um) into a square grid of 13 columns
and 7 rows, 17.86 by 16.59 um, the equal parts no larger than ``spare_pitch`` = 18 um. At
each grid point a cluster takes the nearest free place within half a pitch; 18 grid
points over the macros find none and are dropped. The flow then samples every second
row every 1.08 um and, while a sample lies farther than ``spare_reach`` = 18 um from every
cluster centre, adds a cluster at the farthest one: three were added, two in the carrier
channel beside the SRAMs (x = 130.5 um) and one at the south end of the peaking channel.
The 2 um between the flow's 18 um and the rule's 20 um leave room for a cell centre
between the samples. The channels beside the SRAMs, the north strip over them and the
forward path's slice columns all hold clusters; in the channels a cluster stands
between two slice columns.

A cluster whose tile (the grid's pitch around it) holds more logic than the core's mean
(39.7% of the row area at global placement) gets the dense mix; 53 of the 76 clusters
do, all in the splitter, carrier and peaking regions and the north strip.

.. list-table:: Spares in the plan
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Clusters
     - 76 (73 on the grid, 3 added), 53 with the dense mix
   * - Spare cells
     - 1,306: 205 SDFHx1, 205 each of INVx1, NAND2x1 and NOR2x1, 129 each of AOI21x1
       and OAI21x1, 76 each of XOR2x2, XNOR2x2 and BUFx2
   * - Spare cell area
     - 179.6 um²; in run r27, 2.45% of the 53,368 placed cells and 2.33% of their
       7,709 um² (fill and taps aside)
   * - Tie cells
     - 281, 12.3 um² (with them, 2.97% of the placed cells)
   * - Cells in a cluster
     - 13 (mix) or 19 (with the dense mix) with their ties, on three rows 2.43 um wide or
       four rows 2.59 um wide

Capacity
--------

``make spares`` reports, for each control unit, the spares of the clusters within 20 um
of the unit's registers and clock gates, and fails when a unit has fewer than 40 gates
or 8 flip-flops in reach. On the final database of run r27:

.. list-table:: Spares within 20 um of each control unit
   :header-rows: 1
   :widths: 28 14 29 29

   * - Unit
     - Clusters
     - Gates
     - Flip-flops
   * - Register file
     - 29
     - 439
     - 82
   * - AXI slave
     - 5
     - 70
     - 13
   * - Engine control
     - 14
     - 209
     - 39
   * - Forward path, valid and bank select
     - 19
     - 264
     - 49

A change of about 40 gates and 8 flip-flops inside one unit, such as a new status bit
with its set and clear logic and its read select in the register file (a flip-flop, an
AOI21 and an inverter for the next state and two NAND2 for the read select per bit, and
about eight gates to decode the new address, so eight bits take 8 flip-flops and 40
gates), or a changed condition in the engine's
control (a compare of XNOR2 and NAND2 gates and a few terms), finds its cells within
reach in every unit. Where every cell of a change must lie within 20 um of one point, the
clusters within 20 um of any one standard cell hold at least one cluster's mix: in r27
the fewest were 11 gates and 2 flip-flops, at a row-end cell of the north-east corner
(``make spares`` reports them). In r27 every standard cell, taps included, lies within
18.10 um of a cluster centre.

Ties, outputs and names
-----------------------

Every spare input is tied low. Within each row of a cluster the cells stand in groups
around a tie cell, no group wider on either side than the tie separation allows, so
that every input pin lies within 2.0 um (the flow's tie separation, that of
``repair_tie_fanout``) of its tie; ``make spares`` measures each from pin centre to pin
centre. Every output is left open. With the inputs low, each gate's output is static.
The spares, their tie cells and the tie nets are dont_touch, so that repair neither
uses, sizes nor reconnects them; ``repair_tie_fanout`` passes over a dont_touch tie.

Spare flip-flops have D, SE and SI tied, and join no scan chain: the scan stage leaves
out every cell named ``spare_*``, and ``make spares`` fails on a spare flop whose SI or SE
is not on a spare tie or whose QN drives anything. Their clock pins are tied low as well,
and they are left off the clock tree, for three reasons: the fix that uses one decides
which clock it needs (``core_clk`` or ``axi_clk``, and behind which clock gate), which this
plan cannot know; on the tree, the 205 flops would add leaf wire, buffers and clock power
every cycle and enter the tree's balance; tied, they add leakage only. The cost is that a
metal change connects the flop's clock pin to a leaf net of the clock that it needs,
which adds one pin's load to that net and a small shift of its arrival, which the later
release's sign-off measures. Since they are off the tree, the flops are dont_touch too.
Sign-off's constrained check counts no tied clock pin as a register without a clock;
OpenSTA's check_setup lists them as unclocked, and the project's design check accepts
exactly those pins whose driver is a spare tie cell.

Names: a spare is ``spare_CLUSTER_CELL_K`` (``spare_g0703_nand2x1_1``), a tie cell
``spare_CLUSTER_tie_K`` and its net ``spare_CLUSTER_low_K``, where CLUSTER is ``gCCRR`` for
the grid cluster of column CC and row RR, or ``aNN`` for an added one. A [frozen] check
of a later change names them with ``spare_*``.

Where the flow creates them
---------------------------

The place stage creates the clusters right after global placement, so that each
cluster's tile density is that of the placed logic. Each cluster takes legal sites on
rows of the floorplan, LOCKED, at least one site clear of every fixed cell: the tap
cells of the floorplan and the scripted slice registers, which the slices stage has
fixed at their sites before placement. Macros and their halos hold no rows. The repair
stage's detailed placement then legalizes the logic around the clusters. No later stage
moves a LOCKED cell: the backend's legalization holds only the slice registers, and the
ECO locks and frees only cells that were PLACED. The floorplan (outline, macros, regions,
pins, grid and taps) is made before and does not change.

Metal-only change
-----------------

A later release changes the function on this release's database in the metal layers
alone, in these steps:

1. Synthesise the new RTL and compare it with the old netlist to find the changed
   registers and their fan-in cones.
2. Map each changed cone onto spares in reach of its unit, which ``make spares`` lists
   by cluster. The spares keep their cell types and places.
3. On a copy of the final database, clear dont_touch on the spares used, take their
   inputs off their tie nets and connect them, and connect the clock pin of each spare
   flop used to a leaf net of the clock that it needs. The logic that the change replaces
   is disconnected and its cells stay in place.
4. Route only the changed nets and hold every other wire, as ``signoff help closing``
   describes for ECOs.
5. Sign off with a [frozen] check whose start is this release's final database and
   whose keep names ``base_layers``, so that every cell stays where it is and only the
   metal and via layers differ.

The changed block's GDS then reaches all eight copies at once.

Metal-only change eco1
======================

Release 1.4 adds the clip flags of ``STATUS`` (*Ludlow-DPD interface*, section Clip
flags) to release 1.3's final database in the metal layers alone, as the level
``ludlow_dpd_eco1``. The change's RTL is a patch on release 1.3's RTL
(``eco/eco1/rtl.patch``), and its bench patch is the clip test of the bench
(``tests/bench/clip.patch``). The scripts of this section and the level's sign-off
configuration (``eco/eco1/ludlow_dpd_eco1.toml``) stay in ``eco/eco1/``, outside the build
and CI. They run at commit 6afb5ee, where ``make eco1`` builds the level and
``make signoff`` rebuilds releases 1.3 and 1.4.

Release 1.5 builds the same function from its RTL, which holds the RTL change below as
ordinary RTL. It is a new layout of the level ``ludlow_dpd`` from synthesis, in release
1.4's outline, pins and macro places, so the spare mapping, tapped nets, clocking and
routing of this section have no part in it, and its two ``clip_result`` registers are
scripted slice registers of stage 11 (section Slice placement). ``make dropin`` compares
its abstract with release 1.4's (``views/eco1/ludlow_dpd.lef``) and fails unless the
``SIZE``, ``SYMMETRY`` and ``PIN`` statements agree, so that release 1.5 drops into the
same slot.

RTL change
----------

``dpd_round_saturate`` gives its overflow decision as an output. Each branch registers
the overflow of its I or Q part beside its result (``clip_result``, a plain register
without a clock gate, reset or valid) and passes on ``clip_result`` AND its output valid
bit. The register file keeps ``carrier_clipped`` and ``peaking_clipped``, which are set by
that pulse while ``RUN`` = 1, held until a ``STATUS`` read executes (the enable of the
response register with the ``STATUS`` select) and cleared by the core reset. Bits 9 and 10
of the read data take them. For release 1.4 the patched RTL goes through the unchanged
synthesis script, and that netlist is the level's ``files.synth``.

The set therefore falls at the edge at which the output registers take the saturated
sample, one edge after the result register. The qualification by ``RUN`` and the core
reset is the output registers' own (``!run || !rst_n`` clears them at that edge), so
that the flags count exactly the samples that the outputs deliver.

Spares
------

The change uses 36 spare cells: 32 gates and 4 flip-flops, all LVT and at their
release 1.3 sites. The saturation terms sit in the clusters beside each branch's
rounding cells (g0705 for the carrier, g1102 for the peaking branch), the flags, their
set and read terms in the clusters beside the response register (g0706, g0705, g1006,
g0806), and the shared clear term beside the decoded select in the register file
(g0405). ``eco/eco1/eco.tcl`` holds the mapping and writes it, with the distance from
each spare to the farthest pin of another cell on its nets, to
``build/ludlow_dpd_eco1/metal_mapping.txt``.

Synthesis splits each part's overflow into a positive and a negative term, and both
lie on the rounding stage's longest paths. The change reads, for each part, the pair of
nets with the strongest drivers and the most slack:

.. list-table:: Tapped nets of release 1.3
   :header-rows: 1
   :widths: 22 58 20

   * - Net
     - Function
     - Active level
   * - ``_14103_``, ``_22720_``
     - positive overflow of I (carrier, peaking)
     - high
   * - ``_13838_``, ``_22455_``
     - positive overflow of Q
     - high
   * - ``_14099_``, ``_22716_``
     - negative overflow of I
     - low
   * - ``_13833_``, ``net5353``
     - negative overflow of Q: the select of the Q saturation multiplexer, and its buffer
       in the peaking branch
     - low
   * - ``_12883_``, ``_21500_``
     - QN of the branch's output valid register
     - low
   * - ``net7337``, ``net7320``
     - the branch's clear, ``!run || !rst_n``
     - high
   * - ``_36042_``, ``_35323_``
     - executing, and QN of ``command_write``
     - high, low
   * - ``_35693_``
     - QN of ``selected[1]``, the ``STATUS`` select
     - low
   * - ``net8539``
     - the core reset (``rst_n``)
     - low
   * - ``u_registers.read_value[9]``, ``[10]``
     - the old read terms of bits 9 and 10
     - high

Each branch's ``clip_result`` takes NAND2(NOR2(P_I, P_Q), INV(NAND2(N_I, N_Q))), which is
1 when either part overflows, with P the positive terms and N the negative ones above.
Its set term is NAND2(INV(QN of ``clip_result``), NOR2(QN of the output valid register,
the branch's clear)). Each flag's next state is OAI21(its QN, keep_n, set_n), where keep_n
= OAI21(QN of ``selected[1]``, NAND2(executing, QN of ``command_write``), ``rst_n``) is
shared by both flags, so a flag holds while the core is out of reset and no ``STATUS``
read executes. Each read bit is OAI21(QN of ``selected[1]``, the flag's QN, INV(the old read
term)), which adds the flag to the old term when ``STATUS`` is selected.

.. list-table:: Spares of the change (eco/eco1/eco.tcl)
   :header-rows: 1
   :widths: 22 34 22 10 12

   * - Function
     - Term
     - Spare
     - Cell
     - Farthest pin (um)
   * - ``read_enable_n``
     - NAND2 of executing and not a write (the response register's enable, inverted)
     - ``spare_g0405_nand2x1_0``
     - NAND2x1
     - 21.25
   * - ``keep_near_n``
     - keep_n: the clear of a STATUS read or the core reset
     - ``spare_g0405_oai21x1_0``
     - OAI21x1
     - 38.15
   * - ``keep_buffer``
     - keep_n to both flags
     - ``spare_g0605_bufx2_0``
     - BUFx2
     - 50.03
   * - ``select_buffer``
     - STATUS select (QN) to both read bits
     - ``spare_g0505_bufx2_0``
     - BUFx2
     - 50.25
   * - ``carrier_positive_n``
     - NOR2 of the positive overflow of I and Q
     - ``spare_g0705_nor2x1_0``
     - NOR2x1
     - 6.10
   * - ``carrier_negative``
     - negative overflow of I or Q
     - ``spare_g0705_nand2x1_0``
     - NAND2x1
     - 10.21
   * - ``carrier_negative_n``
     - its complement
     - ``spare_g0705_invx1_0``
     - INVx1
     - 0.78
   * - ``carrier_clip_d``
     - clip_result D: any overflow
     - ``spare_g0705_nand2x1_1``
     - NAND2x1
     - 1.65
   * - ``carrier_clip_clock``
     - clock of clip_result, behind the leaf
     - ``spare_g0705_bufx2_0``
     - BUFx2
     - 30.19
   * - ``carrier_flag_scan``
     - scan in of the flag, for hold
     - ``spare_g0706_bufx2_0``
     - BUFx2
     - 7.78
   * - ``carrier_scan_n``
     - scan in of clip_result, first inverter
     - ``spare_g0706_invx1_1``
     - INVx1
     - 2.83
   * - ``carrier_scan``
     - scan in of clip_result, second inverter
     - ``spare_g0706_invx1_2``
     - INVx1
     - 18.68
   * - ``carrier_clip_result``
     - clip_result from its QN
     - ``spare_g0706_invx1_0``
     - INVx1
     - 18.25
   * - ``carrier_delivered``
     - output valid and not cleared
     - ``spare_g0706_nor2x1_0``
     - NOR2x1
     - 66.04
   * - ``carrier_set_n``
     - set_n
     - ``spare_g0706_nand2x1_0``
     - NAND2x1
     - 1.89
   * - ``carrier_clip_next``
     - flag next state
     - ``spare_g0706_oai21x1_0``
     - OAI21x1
     - 31.83
   * - ``carrier_read_n``
     - old read term of bit 9, inverted
     - ``spare_g0705_invx1_1``
     - INVx1
     - 18.77
   * - ``carrier_read``
     - read term of bit 9
     - ``spare_g0706_oai21x1_1``
     - OAI21x1
     - 50.25
   * - ``peaking_positive_n``
     - NOR2 of the positive overflow of I and Q
     - ``spare_g1102_nor2x1_0``
     - NOR2x1
     - 4.51
   * - ``peaking_negative``
     - negative overflow of I or Q
     - ``spare_g1102_nand2x1_0``
     - NAND2x1
     - 7.78
   * - ``peaking_negative_n``
     - its complement
     - ``spare_g1102_invx1_0``
     - INVx1
     - 2.40
   * - ``peaking_clip_d``
     - clip_result D: any overflow
     - ``spare_g1102_nand2x1_1``
     - NAND2x1
     - 1.43
   * - ``peaking_clip_clock``
     - clock of clip_result, behind the leaf
     - ``spare_g1104_bufx2_0``
     - BUFx2
     - 46.49
   * - ``peaking_flag_scan``
     - scan in of the flag, for hold
     - ``spare_g0606_bufx2_0``
     - BUFx2
     - 25.43
   * - ``peaking_scan_n``
     - scan in of clip_result, first inverter
     - ``spare_g1006_invx1_1``
     - INVx1
     - 17.55
   * - ``peaking_scan``
     - scan in of clip_result, second inverter
     - ``spare_g1006_invx1_2``
     - INVx1
     - 76.14
   * - ``peaking_clip_result``
     - clip_result from its QN
     - ``spare_g1006_invx1_0``
     - INVx1
     - 76.03
   * - ``peaking_delivered``
     - output valid and not cleared
     - ``spare_g1006_nor2x1_0``
     - NOR2x1
     - 18.17
   * - ``peaking_set_n``
     - set_n
     - ``spare_g1006_nand2x1_0``
     - NAND2x1
     - 37.80
   * - ``peaking_clip_next``
     - flag next state
     - ``spare_g0806_oai21x1_0``
     - OAI21x1
     - 50.03
   * - ``peaking_read_n``
     - old read term of bit 10, inverted
     - ``spare_g0705_invx1_2``
     - INVx1
     - 5.48
   * - ``peaking_read``
     - read term of bit 10
     - ``spare_g0705_oai21x1_0``
     - OAI21x1
     - 34.67
   * - ``carrier_clip_result``
     - register ``u_forward.u_carrier.clip_result$_DFF_P_``
     - ``spare_g0705_sdfhx1_0``
     - SDFHx1
     - 24.79
   * - ``peaking_clip_result``
     - register ``u_forward.u_peaking.clip_result$_DFF_P_``
     - ``spare_g1102_sdfhx1_0``
     - SDFHx1
     - 78.68
   * - ``carrier_clip``
     - register ``u_registers.carrier_clipped$_SDFF_PN0_``
     - ``spare_g0706_sdfhx1_0``
     - SDFHx1
     - 38.96
   * - ``peaking_clip``
     - register ``u_registers.peaking_clipped$_SDFF_PN0_``
     - ``spare_g0706_sdfhx1_1``
     - SDFHx1
     - 38.69

Clocks and scan
---------------

The overflow decision ends late in the cycle, about 50 ps before the result registers'
required time at SS. The two ``clip_result`` registers are therefore clocked behind a
spare ``BUFx2`` from an ungated leaf of the valid registers' trees
(``clknet_1_0__leaf_core_clk_carrier_regs`` and
``clknet_1_1__leaf_core_clk_peaking_regs``). In run r30 their clock edge comes 29 ps
(carrier) and 56 ps (peaking) after the other sinks of their leaf and 70 to 90 ps after
the result registers' gated clock, which gives their inputs 31 ps and 97 ps of setup
slack at SS. The path from them to the flags has more than 200 ps to spare. The
flags take ``clknet_1_1__leaf_core_clk_carrier_regs``, the leaf of the carrier's output
valid register.

Every new flop joins a scan chain in metal. The carrier flag and the carrier's
``clip_result`` stand between ``response_data[24]`` and ``response_data[9]`` (chain 4),
the peaking flag between ``response_data[19]`` and ``response_data[10]`` (chain 5), and
the peaking ``clip_result`` between the peaking branch's output valid and stage 10 valid
registers (chain 6). The late-clocked registers take their scan input through a spare
inverter pair and the flags through a spare buffer, for hold at FF. Scan enable comes
from the nearest leaf of its tree. Each chain still inverts once per flop, and
``eco/eco1/chains.tcl`` traces the chains again for the scan shift check.

Names and routing
-----------------

The four flops take the RTL's register names (``u_forward.u_carrier.clip_result$_DFF_P_``,
``u_forward.u_peaking.clip_result$_DFF_P_``, ``u_registers.carrier_clipped$_SDFF_PN0_``,
``u_registers.peaking_clipped$_SDFF_PN0_``), so that equivalence, scan and the reset
checks know them by name. The spare gates keep their names. No cell is added, removed,
moved or resized. Sign-off's [frozen] figures count each renamed flop once as removed and
once as added, while its base_layers item finds every cell's master and place unchanged.

The 84 changed nets are routed: 36 new nets, 20 nets that gain a pin (the tapped terms,
the clock and scan enable leaves), and 28 nets that lose a pin, among them the spares'
tie nets, the old read terms and the scan links, and ``_14097_``, whose M2 wire stood
across the new route of ``_14099_`` in a first trial. Each of them loses its wires and is
routed from its pins on M2 to M5, in a scratch design read from the patched DEF in which
every other net keeps its wires (``eco/eco1/route.tcl``). Read so, the global router
routes only the nets without wires, and the detailed router routes only those and
leaves the others as they are, while it keeps every rule against their wires. The
changed nets' entries are then spliced into the patched DEF, every other entry byte for
byte (``eco/eco1/defnets.py``), and the level's database is read from that DEF, with
dont_touch set again on the spares left and their ties.

The router's own check then runs on the assembled database over the extent of the
changed nets' cells (``eco/eco1/drc.tcl``). The nets of each violation that involves a
routed net are routed again in a repair round, every other net held, and where a
violation stands between nets that were all routed again already, the signal nets of the
cells within 1 um of it join them. The stage fails after six rounds with such a violation
left. The check also reports violations among the held nets alone, which r28's database
has in the same numbers and sign-off does not count, and the rounds leave those alone.
``build/ludlow_dpd_eco1/metal_routed.txt`` lists every net that the level routed.

Two trials were dropped (*r29 to r30: the metal-only change eco1*). Holding the other nets
as special wires, as is usual when a router may move neighbours, let the router miss
corner spacing against them, which sign-off's routing check found. Keeping the wires of
the nets that only gain a pin left the router nothing to do on them, so their new pins
stayed open.

M6 to M9 and the vias from V5 up keep every shape of release 1.3, which the level's
[frozen] check holds.

Speed grade fast
================

A transmitter with a wider instantaneous bandwidth runs the same predistorter at
1351.68 MHz, eleven times the 122.88 MHz radio reference, with one sample per core cycle
and ``axi_clk`` at half that rate (675.84 MHz). This speed grade is the level
``ludlow_dpd_fast``, a new build from synthesis of the same RTL as release 1.5
(``rtl/``). It keeps the release's outline and every pin, so that a chip can take either
grade in the same slot. The grade is not released. ``make fast`` builds the level in
``build/ludlow_dpd_fast``, with the settings of ``flow/grade_fast.tcl`` and the
constraints of ``constraints/fast/``. An RTL change that the grade needs is a patch
under ``grades/fast/``, applied to copies of ``rtl/``, and comes with the path report
that calls for it. The figures below are limits, and estimates from the release's
design.

Clocks of the grade
-------------------

.. list-table:: Functional mode, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock or crossing
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 739.8
     - 22.2
     - 8
   * - ``axi_clk``
     - 1479.6
     - 44.4
     - 8
   * - ``core_clk`` to ``axi_clk``
     -
     - 64.4
     - 28
   * - ``axi_clk`` to ``core_clk``
     -
     - 42.2
     - 28

The setup uncertainty is 3% of each period, rounded up to 0.1 ps. The 20 ps skew between
the clock pins is carried as inter-clock uncertainty as in the release grade (section
Clock pins and skew), each value being the capturing clock's own uncertainty plus 20 ps.
An AXI-to-core path has 739.8 ps, and a core-to-AXI path 739.8 or 1479.6 ps.
Scan shift keeps the 10 ns test clock and the release's constraints unchanged, because
the tester shifts at 100 MHz for both grades.

Port budgets of the grade
-------------------------

The data ports keep the release's budgets in picoseconds, because the delays of the
neighbouring blocks do not shrink with this block's clock. The whole cut in the period
therefore comes off the time inside the block. The columns are those of section Port
budgets, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 13 13 18 10 12

   * - Ports
     - Period
     - Outside
     - Uncertainty
     - Register
     - Derate
     - Inside
   * - ``tx_*``
     - 739.8
     - 285
     - 22.2
     - setup 35
     - 10
     - about 390
   * - ``fb_*``
     - 739.8
     - 410
     - 22.2
     - setup 35
     - 10
     - about 265
   * - ``carrier_*``, ``peaking_*``
     - 739.8
     - 325
     - 22.2
     - clock-to-output 84
     - 10
     - about 300
   * - ``s_axi_*`` inputs
     - 1479.6
     - 900
     - 44.4
     - setup 35
     - 10
     - about 490
   * - ``s_axi_*`` outputs
     - 1479.6
     - 900
     - 44.4
     - clock-to-output 84
     - 10
     - about 440
   * - ``core_rst_n``
     - 739.8
     - 369.9
     - 22.2
     - setup 35
     - 10
     - about 305
   * - ``axi_rst_n``
     - 1479.6
     - 739.8
     - 44.4
     - setup 35
     - 10
     - about 650

The budgets of the resets (half a period of their clock) and of the scan ports (a fifth)
follow the grade. In functional mode ``scan_in[6:0]`` and ``scan_out[6:0]`` have
148.0 ps on ``core_clk``, and ``scan_in[7]`` and ``scan_out[7]`` 296.0 ps on
``axi_clk``. ``scan_en`` carries the same budget in the constraints, but case analysis
holds it in both modes, so no path from it is timed.

Stage budget at 739.8 ps
------------------------

.. list-table:: One core stage at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 739.8
   * - Setup uncertainty, 3%
     - -22.2
   * - LVT scan-flop clock-to-output at 3 fF
     - -78 to -84
   * - Setup
     - -31 to -35
   * - 5% derate on clock-to-output, logic and wire and on unshared clock branches
     - about -42
   * - Left for logic and wire
     - about 555

The multiplier stages 5 and 8 take about 560 ps with the release's LVT cells (section
Stage budget), so at this period they leave nothing, and the setup margin of +10 ps
needs about 15 ps more. The grade therefore needs faster cells on its longest paths.
The first means is the SLVT share, up to the specification's 25% of the cells, then
cell sizing and useful skew, with the port registers held to their window. Only then is
the RTL changed, by retiming logic between stages, splitting a sum over two stages or
registering an SRAM output. Such a change must keep the forward latency of exactly 12
cycles and the 2M+3 engine cycles per captured sample, which the unchanged testbench
expects.

SRAM paths at 739.8 ps
----------------------

The SRAM model is typical-only, so these figures are estimates. With the release's
derated read of 240 ps, its setup of 50 ps and an SRAM clock 65 ps ahead at the slow
corner, read data settle 175 ps after the registers' clock edge, as in the release. The
coefficient register of stage 7 samples at 739.8 - 22.2 - 35 = 682.6 ps, which leaves
about 510 ps for the bank select and the wire to the channel, against about 580 ps in
the release. Address and write data have about 520 ps, against about 590 ps.

Latency and rate
----------------

The forward path takes one sample per core cycle, and the engine 2M+3 core cycles per
captured sample (7 at M = 2). The latency is at most 17 core cycles, 12.58 ns at
739.8 ps, and equal on both outputs. The release's 12 cycles take 8.88 ns at this grade,
against 9.77 ns at 813.8 ps.

Layout and power targets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Limit
   * - Outline and pins
     - Die of 240.840 by 120.420 um, every pin at the same place and on the same
       layer as in release 1.4
   * - Cells, layers and supply
     - SLVT at most 25% of the cells, signal on M1 to M7 and power on M8 and M9, static
       drop at most 3% of the supply on each rail
   * - Design margins, with the 20 ps pin skew in
     - Setup at least +10 ps at SS, hold at least +6 ps at SS and FF, in both modes
   * - Port registers
     - Within 16.4, 13.4 and 11.9 ps of their clock's mean at SS, TT and FF, inside
       sign-off's window of 5% of the period (37.0 ps on ``core_clk``)
   * - Clock tree
     - ``axi_clk`` mean within 30 ps of the ``core_clk`` mean, SRAM clock lead of at
       least 40 ps at the fast corner, clock-pin slew under 60 ps at TT
   * - Slice columns
     - Every forward-path register within 2 um of its site after routing, the two
       ``clip_result`` registers included
   * - Spare cells
     - Release 1.3's rules (section Spare cells)
   * - Standard-cell power on the workload at TT
     - At most 28.67 mW at the grade's clock

The chip keeps its pin budget of ±20.6, ±23.6 and ±25.1 ps at SS, TT and FF for either
grade (*Ludlow-DPD integration notes*, section Balancing the copies). That budget and
the 20 ps skew between the clock pins were derived from the release's 5% window of
40.7 ps, so at this period the port registers must lie within 37.0 ps less the budget
of their mean, the limits in the table, which ``make clocks`` checks at the level.

The outline and pins are checked by ``make fast-dropin``, which compares the ``SIZE``,
``PIN`` and ``SYMMETRY`` statements of ``views/eco1/ludlow_dpd.lef`` with the grade's
built abstract (``scripts/lef_dropin.py``). Because the eco1 abstract lists ``VDD`` and
``VSS`` first, the ``PIN`` statements are compared by name, with their shapes as sets,
and not by their order in the file.

The grade keeps release 1.4's macro places and the release's slice columns, with the
coefficient registers of stage 7 ordered by the registers that they feed (sections
Regions and Slice placement). That order matters most at this grade, whose stage 8
cannot afford the 78 um wire from the SRAMs' end of the channel. The spare clusters are
made afresh on the grade's placement. Their places and mixes need not match release
1.3's, and the eco1 mapping of spares has no use at this level.

The power target is release 1.2's goal of 26.07 mW scaled by the clock ratio of 1.1
(28.677 mW, rounded down), which keeps the energy per sample. The scaling also covers
the leakage, which does not grow with the clock. At equal leakage the dynamic share of
the goal may therefore grow by 10% plus a tenth of the leakage, and a larger SLVT share,
which leaks more, takes from that.

Bench and views
---------------

The grade's bench is the release's, the locked testbench with the patches in
``tests/bench/``, run with ``+period_ns=0.7398`` and no other change, and its workload
run gives the activity for the power figure. The abstract and the Liberty models at SS, TT and FF are written from
``constraints/fast/views.sdc`` and committed under ``views/fast/``, and sign-off compares
them with the views of each build.

Clock structure
===============

Both clocks enter at the middle of the north edge, and each runs in a placed spine
halfway up the north strip, on a row. The root buffer of ``core_clk`` sits under its
pin and drives two spine buffers, one for the taps west of the pin and one for those
east of it. Each region has one tap at the centre of its gap between macro columns,
and the flow finds these positions from the placed macros. Every register and clock
gate is connected to the tap nearest in x. ``axi_clk`` has its own root, spine buffer
and tap one row above, with its tap over the slave.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Buffer
     - Cell
     - Place
   * - Root
     - ``BUFx24_ASAP7_75t_L``
     - Under each clock pin
   * - Spine
     - ``BUFx16f_ASAP7_75t_L``
     - One for each side of the ``core_clk`` pin, one for ``axi_clk``
   * - Tap
     - ``BUFx16f_ASAP7_75t_L``
     - One for each region (west, splitter, carrier, peaking, east), one for
       ``axi_clk``
   * - Tree
     - ``BUFx4f_ASAP7_75t_L``, ``BUFx6f_ASAP7_75t_L`` or ``BUFx12f_ASAP7_75t_L``
     - Below the taps, the smallest of the three that keeps an edge of at most 45 ps at
       every pin of its net at the slow corner
   * - Clock gate
     - ``ICGx5_ASAP7_75t_L``
     - At the centre of its registers, at most 16 of them
   * - Delay
     - ``BUFx2_ASAP7_75t_L``; ``BUFx4f_ASAP7_75t_L`` as the last of a series that drives
       several register clock pins
     - Ahead of a tree buffer, a tap, a clock gate, the ungated registers of a net, or an
       SRAM clock pin

The roots, spine buffers and taps are placed as FIRM before the tree is built, because
the tree builder otherwise moves each tap about 40 um down into its leaves. The tree
builder makes the leaves below the five tap nets and the ``axi_clk`` tap net, and the
clock gates are sinks of those trees. The SRAM clock pins are kept off these nets, since
the tree builder would give them a tree of their own. Each SRAM clock pin is driven by
its own buffer, fed from the spine buffer on its side.

A clock gate drives its registers straight, with no tree below it. In r10 the tree
builder built a tree of two to four levels below each gate, and the gates of the
splitter and the engine, whose clock pins the taps' trees reach last, came out with
subtree means near 427 ps at the slow corner, where the registers straight below the
taps needed 270 ps. Every other subtree was padded to the latest, and all of that
latency lies on clock paths that part at the root, so that the 5% on-chip variation
took about 40 ps from the worst setup path. The tree stage therefore splits the
registers of each gate by the gap between macro columns, and then halves the longer
side of each group's spread until no part holds more than 16 registers. The gate drives
its largest part from the part's centre, and a clone on the same enable and test enable
drives each other part. Gates and clones are ``ICGx5_ASAP7_75t_L``, and a ``core_clk``
gate's clock pin moves to the tap of its part's gap. At M = 2 this gives 486 gates. With
parts of 24 registers, the gates' output edges reached 68.8 ps at the slow corner on the
global routes, against 33.9 ps for the worst clock pin in r10.

The tree builder gives every buffer of its trees the one cell that it is given, while
most of its buffers drive a few clock gates close by. In r23 the 137 leaf buffers,
all ``BUFx12f_ASAP7_75t_L``, fed five clock pins each on average and drew 1.6 mW at the
typical corner, two thirds of it their own internal power. Every buffer of the trees
below the taps therefore starts at ``BUFx4f_ASAP7_75t_L`` and moves up to
``BUFx6f_ASAP7_75t_L`` and then ``BUFx12f_ASAP7_75t_L`` while a pin of its net sees a
slower edge than 45 ps at the slow corner on placement estimates. This leaves 10 ps
below the 55 ps to which the leaf nets are split afterwards. In r24, 168 of the 203
buffers stayed at ``BUFx4f_ASAP7_75t_L``, 21 moved to ``BUFx6f_ASAP7_75t_L`` and 14 to
``BUFx12f_ASAP7_75t_L``.

The tree builder does not balance the subtrees of the taps and clock gates against
each other, and it leaves their mean insertion delays between 140 and 324 ps at the
slow corner. A subtree is a clock gate with its registers, or the ungated registers
of one net. A scripted pass therefore gives every subtree of either clock the whole
number of delay steps that brings its mean closest to that of the latest subtree at
the slow corner without passing it. The steps that all subtrees below a net of the
tree need go once ahead of that net's driver, and each subtree keeps only the steps
that it needs beyond them, from the leaves up to the taps and no further, since a spine
net also feeds the SRAM clocks. A gate's own delay buffers stand ahead of its clock
pin, since a delay buffer at its output would drive all of its registers. In r23 every
subtree carried its own steps: 1,277 delay buffers fed the 486 gates, 2.6 to a gate,
and the 1,347 delay buffers drew 4.5 mW at the typical corner, although the gates
below one leaf buffer shared most of their steps. The delay buffer is
``BUFx2_ASAP7_75t_L``, which needs half the internal energy and half the input
capacitance of ``BUFx4f_ASAP7_75t_L`` for about the same delay into its own kind, about
21 ps a step at the slow corner; the last buffer of a series that drives several
register clock pins is ``BUFx4f_ASAP7_75t_L``, for the edge at the far pins. In r24 the
pass added 369 delay buffers in four passes and brought the subtrees to between 299
and 323 ps at the slow corner, and it also brings ``axi_clk`` to the ``core_clk`` mean.
Each SRAM clock is then delayed, in steps of 12 ps at the fast corner, until it leads
the ``core_clk`` mean by 40 ps plus one step at the fast corner. It is kept no earlier
than that, because the read data would otherwise need hold repair at the slow corner.

The tree builder does not see the macros either. In the first routed run it left
three leaf buffers across a macro column from their registers, and the router took
those leaf nets round the macros on the lower layers, which gave 22 clock pins a slew
of 115 ps at the typical corner. Once the tree is built, a scripted pass therefore
groups the registers of every leaf net by the gap between macro columns that they sit
in, and within a gap into clusters in which each register lies within 20 um of
another. The leaf buffer moves to the centre of its largest cluster, and each other
cluster gets a tree buffer of its own at its centre, fed from the same net as the
leaf buffer. Only the upper tree levels, which drive a few buffer inputs, then cross a
macro. After that, a leaf net whose far registers still see a slow edge at the slow
corner has the half of its registers farther from its driver moved onto a second tree
buffer, and the global-route stage reports every clock pin over 55 ps at the slow
corner on the global routes.

The balance above works on placement estimates of the clock wires. In r10 the routed
subtree means at the slow corner lay between 369 and 406 ps, where the tree stage had
left them between 391 and 409 ps, since the routed latency of a register differed from
its estimate by -29 to +6 ps. The ECO stage therefore balances the subtrees once more
on the extracted routes, before it repairs timing. Each subtree whose mean lies more
than half a step from the ``core_clk`` mean at the slow corner gets delay buffers at its
top, or loses delay buffers from its top, until it lies within half a step. The top of
a gate's subtree is the first of the delay buffers that stand ahead of its clock pin
alone; the ungated registers of a net get added buffers only, since the delay buffers
above them can be shared with the gates of their branch. The pass
runs in the first of the ECO's two rounds only, so that the second round repairs on an
extraction that covers every clock wire.

Timing repair may use SLVT cells from the clock tree on. Hold is repaired in the
functional mode only, with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Rule
     - Reason
   * - SRAM clock pins ahead of the mean arrival over all ``core_clk`` registers by
       at least 40 ps at the fast corner
     - Covers the macros' 50 ps hold on every input and gives the read the same margin
   * - ``axi_clk`` mean insertion delay within 30 ps of the ``core_clk`` mean at
       every corner
     - Every crossing bit meets its same-edge hold check without repair
   * - Port registers on the west and east edges within 40.7 ps (5% of the period)
       of the ``core_clk`` mean
     - The port budgets hold at every port register, so the spine is balanced end
       to end
   * - Clock-pin slew under 60 ps at the typical corner
     - Limit of the sign-off clock check for ASAP7

The SRAM hold requirement is 50 ps plus 8 ps of hold uncertainty. With the SRAM clock
40 ps early, a launching register needs only 18 ps from its clock edge, which its
clock-to-output of about 40 ps at the fast corner exceeds, so none of the 764 SRAM
inputs needs a hold buffer. In the same way a skew of at most 30 ps between the two
clocks plus the 8 ps uncertainty stays below that clock-to-output. For this reason
``axi_clk`` is balanced to the ``core_clk`` mean and not given a short local tree,
which would leave hold to repair on every crossing bit. The skew of up to 20 ps between
the two clock pins (section Clock pins and skew) comes on top of that, so the crossing
bits whose registers lie on early and late branches of the two trees get hold buffers
from the flow's hold repair.

.. list-table:: Clock tree of the clean rebuild (r08), in ps
   :header-rows: 1
   :widths: 40 13 13 13 21

   * - Figure
     - Slow (WC)
     - Typical (TC)
     - Fast (BC)
     - Rule
   * - ``core_clk`` mean insertion delay
     - 384.4
     - 289.8
     - 236.5
     -
   * - ``core_clk`` spread over the registers
     - 49.3
     - 50.7
     - 52.3
     -
   * - ``axi_clk`` mean insertion delay
     - 395.3
     - 291.7
     - 231.4
     -
   * - ``axi_clk`` spread over the registers
     - 12.3
     - 9.2
     - 7.1
     -
   * - ``axi_clk`` mean less ``core_clk`` mean
     - +11.0
     - +1.9
     - -5.1
     - Met
   * - Largest distance of a port register from the ``core_clk`` mean
     - 0.4
     - 1.3
     - 0.4
     - Met
   * - SRAM clock lead over the ``core_clk`` mean (estimate)
     - 74.3 to 90.1
     - 60.3 to 66.4
     - 51.7 to 57.2
     - Met
   * - SRAM clock lead over the earliest ``core_clk`` register (estimate)
     -
     -
     - 35.4 to 41.0
     -
   * - Largest clock-pin slew
     - 33.2
     - 26.0
     - 23.3
     - Met

The figures come from the project's clock report (``make clocks``), which measures the
registers' clock pins and fails when the ``axi_clk`` mean is more than 30 ps from the
``core_clk`` mean at any corner, or when an SRAM clock leads the ``core_clk`` mean by
less than 40 ps at the fast corner, the two rules that sign-off does not measure for
this structure; sign-off's own clock check gave 26.0 ps as the largest
clock-pin slew at the typical corner and 22.2 ps as the largest distance of a
``core_clk`` port register from the mean at the slow corner, against 40.7 ps. The SRAM
figures rest on the typical-only SRAM model and are estimates. Against the earliest
register alone the SRAM clock leads by less than 40 ps, so that register, if it
launches an SRAM input, needs up to 22.6 ps from its clock edge, which is still below
its clock-to-output. In r06 the largest clock-pin slew was 114.9 ps at the typical
corner, at 22 pins on three leaf nets that ran round a macro; the leaf clustering
above mended them.

Timing budget
=============

Stage budget
------------

.. list-table:: One core stage at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 813.8
   * - Setup uncertainty, 3%
     - -24.4
   * - LVT scan-flop clock-to-output at 3 fF
     - -78 to -84
   * - Setup
     - -31 to -35
   * - 5% derate on clock-to-output, logic and wire and on unshared clock branches
     - about -45
   * - Left for logic and wire
     - about 625

An LVT XOR2 takes about 45 ps at the 3.7 fF it sees inside a tree, so a 4:2
compressor level, three XOR delays deep, costs about 135 ps.

.. list-table:: Multiplier stage (5 and 8)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Fan-out of the registered Booth digits
     - about 50
   * - Partial-product selection
     - about 80
   * - Three 4:2 levels at their loads
     - about 410
   * - Wire
     - about 20
   * - Total
     - about 560

This leaves about 65 ps. Booth encoding inside the stage, about 95 ps with its
fan-out, would leave about 20 ps, and a fourth 4:2 level would overrun by about 70 ps,
which is why recoding moves a stage earlier. A 12-bit gain gives six radix-4 digits and
a 14-bit drive seven, so the real or imaginary part of a complex product has 12 or 14
rows with their sign rows, at most 16, and three 4:2 levels reduce 16 rows to two.

SRAM paths
----------

The SRAM model is typical-only, so the figures in this section are estimates. Its
read takes 218 ps, or 240 ps with the 10% derate that applies to a typical-only view,
and its setup is 50 ps on every input. With the SRAM clock 65 ps ahead at the
slow corner, read data settle 175 ps after the registers' clock edge. The coefficient
register of stage 7 samples at 813.8 - 24.4 - 35 = 754.4 ps, which leaves about 580 ps
for the bank select and the wire to the channel. Address and write data leave a
register after 84 ps and must arrive 50 ps before an SRAM clock that is 65 ps early,
which leaves about 590 ps.

Port budgets
------------

Every data port is registered at the pin, with no logic between the flop and the pin.
All figures are in ps, and the derate column is 5% of a pin path of about 200 ps. The
inside figure is the time left for the pin buffer and the wire between the pin and its
register.

.. list-table::
   :header-rows: 1
   :widths: 22 12 13 13 18 10 12

   * - Ports
     - Period
     - Outside
     - Uncertainty
     - Register
     - Derate
     - Inside
   * - ``tx_*``
     - 813.8
     - 285
     - 24.4
     - setup 35
     - 10
     - about 460
   * - ``fb_*``
     - 813.8
     - 410
     - 24.4
     - setup 35
     - 10
     - about 335
   * - ``carrier_*``, ``peaking_*``
     - 813.8
     - 325
     - 24.4
     - clock-to-output 84
     - 10
     - about 370
   * - ``s_axi_*`` inputs
     - 1627.6
     - 900
     - 48.8
     - setup 35
     - 10
     - about 635
   * - ``s_axi_*`` outputs
     - 1627.6
     - 900
     - 48.8
     - clock-to-output 84
     - 10
     - about 585
   * - ``core_rst_n``
     - 813.8
     - 406.9
     - 24.4
     - setup 35
     - 10
     - about 340
   * - ``axi_rst_n``
     - 1627.6
     - 813.8
     - 48.8
     - setup 35
     - 10
     - about 720

Routed timing
-------------

The block is flat, so ``signoff`` times it as one netlist with its parasitics, and its
timing is already the flat timing of the whole block; the project has no hierarchy
script. The routed runs were timed with parasitics extracted from the routed design
and propagated clocks.

.. list-table:: Routed timing at sign-off, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Corner
     - r06 (no ECO)
     - r08
   * - Setup WNS
     - Slow
     - -21.4 at 14 endpoints
     - +3.4
   * - Setup TNS
     - Slow
     - -166
     - 0
   * - Hold WNS
     - Slow
     - +1.5
     - +6.6 (scan shift +2.9)
   * - Hold WNS
     - Typical
     - -2.1
     - +6.7
   * - Hold WNS
     - Fast
     - -6.5 at 27 endpoints
     - +3.6
   * - SLVT share of the cells
     -
     - 3.08%
     - 3.19%

SLVT is allowed from the clock tree on, because setup after the tree reached 0 only
with it and stood at -105 ps without it.

The block keeps design margins for the chip's own timing: setup at least 10 ps at the
slow corner in the functional mode, and hold at least 6 ps at the slow and fast corners
in both modes. On this kit the chip's flat timing has read hold inside a block 4 to
6 ps worse than the block's own run (sign-off tool help, section closing, asap7 at
20,000 cells and more), and the chip places eight instances of the block. The ECO
stage repairs to 12 ps of setup and 8 ps of hold, because sign-off read up to 2 ps below
the ECO's figures in r08.

The global-route stage repairs setup with a margin of 10 ps, since the detailed routes
cost 8.6 ps of setup against the global routes in r10. After its repair it routes every
net again, because an incremental route after the first repair left overflow in r11,
and the new routes differ from those that the repair timed: in r12 one register output
detoured to 24.5 fF, and setup fell from 0 to -72.7 ps. A second repair therefore works
on those routes, and only the nets that it changes are routed again.

The ECO stage works in two rounds. Each repairs a routed database with its own
extraction and routes the changes incrementally, round 1 from the route stage and round
2 from round 1. Round 1 times its new and moved cells on estimated wires, and in a trial
on r10's routed database sign-off read setup 6.6 ps and hold 2.2 ps below the ECO's own
figures (+12.0 and +8.0 ps). The ECO's legalization locks every unchanged cell and
holds the scripted registers at their sites, so in r12 24 upsized scripted registers
overlapped their locked neighbours. The cells within 3 um of a scripted register that
grew are therefore left free to move. Round 1 also puts a buffer between every input
port and each of its loads that is not a buffer (``axi_rst_n`` since the reset change),
and between an output port and any load inside. The ECO repairs slew with ``scan_en``
free, since the gates' clones joined the ``scan_en`` nets after the placement stage's
repair and left test-enable pins at up to 531 ps in r14, against the 320 ps limit.
``repair_design`` reads the slew misses from the extracted wires but buffers by its own
wire estimate, so a net whose extracted wire is slower than that estimate keeps its miss.
In r26 the 50 um net from ``u_memories.cell_1057`` across the carrier and peaking macros
to ``u_memories.cell_1058/B`` routed with 33 fF of wire (23 fF in r25) and reached
343 ps. After ``repair_design`` each round therefore moves every load pin still over its
limit behind a ``BUFx4f_ASAP7_75t_L`` placed halfway between the net's driver and the pin,
and legalization puts it on the nearest row. In r27 round 1 buffered that net and round
2 found none.

Before each detailed route, the ECO also routes again, from its global route, every net
whose kept route ends on a gcell line that crosses one of its cell pins while each access
point of that pin lies on the other side of the line. The detailed router finds such a
pin through the route's end when it works the region on the near side of the line, but
takes the pin's access points only from inside that region, and stops (DRT-1231). In
r22 and r23 the first round stopped so three times, at SE and SI pins of scan flops
that the ECO had not touched, which are about 1 um wide with one access point, and
routed only at its fourth attempt. On r23's round-1 database the pass reroutes 47 nets
and the first attempt routes with no violation. ``flow/eco.sh`` still reroutes the net
of any pin that the router names and tries again, up to four attempts.

``scan_in[7]`` is timed from the ``axi_clk`` mean in both modes, since scan shift
defines the test clock at each clock pin (section Clock pins and skew). Up to release
1.0 scan shift timed it from the mean of both clocks, and the hold repairs after global
routing and in the ECO took the earlier of the two means; they now take the functional
constraints as they stand.

The repairs read the functional constraints, so the crossing paths are repaired with
the 20 ps pin skew in (section Clock pins and skew), at SS and FF. The scan-shift
crossing paths are functional paths of the same registers with the same same-edge
hold check, so they are repaired with them.

The ECO stage repairs timing on the routed database, with the parasitics that the
route stage extracts after writing its database. In r08 the routed database missed
setup by 15.0 ps and hold by 10.6 ps. The ECO resized 5 cells for setup, with a 3 ps
margin, inserted 203 hold buffers and buffered 5 output ports, and its incremental
detailed route ended with no violation. In r06 the ECO's own extraction had rewritten
the routed wires, so its detailed route broke and the final views came from the
routed database without the repairs. The worst setup path at the slow corner runs
through the stage 8 partial-product tree of the peaking channel, and the worst hold
paths are the core-to-AXI read-data paths at the slow corner and a transmit-register
pair at the fast corner.

Size and memory depth
=====================

The cell count is set by the multipliers. At M = 2 the block has 2 splitter, 6 branch
and 2 engine complex multipliers, and M = 3 adds two branch multipliers. The first
synthesis of each depth (``make cells``) gave these figures, before scan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At synthesis
     - M = 2
     - M = 3
   * - Cells
     - 47,388
     - 55,778
   * - Cells without buffers
     - 45,075
     - 53,128
   * - Flops
     - 5,655
     - 6,561
   * - Cell area
     - 6,525 um²
     - 7,674 um²

M is set to the depth whose placed count is nearest 50,000. At M = 2 the first
placement run placed 48,489 cells after global placement and 48,675 after repair, about
48,700, while at M = 3 the synthesized count alone is further from 50,000.
``MEMORY_DEPTH`` is therefore 2, and the floorplan is sized from that count.

The first placement run was timed at the slow corner with placement parasitics and
ideal clocks.

.. list-table:: First placement run at M = 2
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Global placement
     - After repair
   * - Cells
     - 48,489
     - 48,675
   * - Utilization
     - 55.3%
     - 55.6%
   * - ``core_clk`` setup WNS
     - -18.5 ps
     - +0.3 ps
   * - Setup TNS
     - -456 ps
     - 0
   * - ``axi_clk`` setup WNS
     -
     - +387.7 ps
   * - Hold WNS, before the clock tree
     -
     - -7.7 ps
   * - SLVT share of the cells
     -
     - 0%

The hold figure is on the AXI input pins, which are not repaired before the clock tree
is built.

RTL freeze
==========

The RTL was frozen at commit 3f5abc0. Its synthesized netlist is byte for byte that of
commit 6b275cd, since 3f5abc0 added only assertions, which synthesis leaves out. From
here on an RTL change needs a reason from a report, a review row or a failing test,
named in its commit.

The first change after the freeze is for review rows I1 and I2 and the requirement that
no port accepts a transfer while the logic behind it is in reset. The second flop of the
core reset tree moves to ``axi_clk``, and the slave's ready outputs also read the AXI
reset port and the first flop of each reset tree (see Resets). It adds one AND4 cell and
no flop, which gives 47,389 synthesized cells and 6,524.8 um² of cell area. The outline
fixed at the freeze is kept. Review row I3 calls for no RTL change, since it is a
condition that the schedule meets (*Ludlow-DPD design review*).

Release 1.5 changes the RTL in three more ways: the clip flags of ``STATUS``, which
release 1.4 made in metal (section Metal-only change eco1), the clear of the AXI
responses during an AXI reset (section Resets), and the engine's assertions, which are
disabled in scan shift (section Test). *Ludlow-DPD design review* lists the findings
behind them in rows N1 to N3. The outline is kept.

.. list-table:: Figures at RTL freeze (``MEMORY_DEPTH`` = 2)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Synthesized cells
     - 47,388, of which 5,655 flops
   * - Synthesized cell area
     - 6,524.7 um² (Yosys, SS Liberty, before scan)
   * - Macro area
     - 7,724.6 um²: five 256x128 macros of 1,404.48 um² and one 256x64 macro of
       702.24 um²
   * - Cell area at the floorplan
     - 6,768.3 um², with each flop a scan flop and the taps placed
   * - Core
     - 232.200 by 116.100 um (2:1, 430 rows)
   * - Die
     - 240.840 by 120.420 um (2:1)
   * - Starting utilization
     - 54.19%, counting cells, taps and macros

The floorplan check (``make checks``, in CI) holds the die and the core to these
dimensions and fails on any other outline. Run on the floorplan of ``MEMORY_DEPTH`` = 3
(``make floorplan MEMORY_DEPTH=3``), whose outline is 250.020 by 125.010 um, it failed
on both the die and the core.
