====================
Ludlow-DPD interface
====================

``ludlow_dpd`` has two sample inputs on its west edge, two drive outputs on its east
edge and an AXI4-Lite slave on its north edge. Every data port is registered at the
pin. The arithmetic, the pipeline and the update engine behind these ports are given
in *Ludlow-DPD specification*, which also derives the time left inside the block for
each port budget below.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 6 10 11 14 29

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (delay outside the block)
   * - ``tx_valid``, ``tx_i``, ``tx_q``
     - in
     - 1, 16, 16
     - ``core_clk``
     - west, north half
     - 285 ps
   * - ``fb_valid``, ``fb_i``, ``fb_q``
     - in
     - 1, 16, 16
     - ``core_clk``
     - west, south half
     - 410 ps
   * - ``carrier_valid``, ``carrier_i``, ``carrier_q``
     - out
     - 1, 16, 16
     - ``core_clk``
     - east, north half
     - 325 ps
   * - ``peaking_valid``, ``peaking_i``, ``peaking_q``
     - out
     - 1, 16, 16
     - ``core_clk``
     - east, south half
     - 325 ps
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - north
     - 900 ps
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``,
       ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - north
     - 900 ps
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - north
     - 900 ps
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - north
     - 900 ps
   * - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``
     - out
     - 2, 2, 32
     - ``axi_clk``
     - north
     - 900 ps
   * - ``core_clk``, ``axi_clk``
     - in
     - 1
     -
     - north, middle
     -
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - north, middle
     - half the period
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - north, middle
     - half the period
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - test clock
     - south
     - 20% of the period
   * - ``scan_out``
     - out
     - 8
     - test clock
     - south
     - 20% of the period

``core_clk`` runs at 1228.8 MHz and ``axi_clk`` at 614.4 MHz from the same source, with
the rising edges of ``axi_clk`` aligned with every second rising edge of ``core_clk``.
In scan shift both clock pins carry a 10 ns test clock and ``scan_en`` is 1. The
budgets above hold in functional mode, and every port has 20% of the test clock
period outside in scan shift. Samples are two's complement Q1.15 in I and Q. The
AXI4-Lite slave has no AWPROT or ARPROT.

Sample streams
==============

Both input streams are sampled at every rising edge of ``core_clk``. They have no
ready, and the block never stalls. A transmit sample is taken when ``tx_valid`` is 1
while ``RUN`` = 1 and the core is out of reset. A sample taken at edge t appears on
``carrier_*`` and ``peaking_*`` after edge t+12, with both valid outputs at 1 in the
same cycle. The output valid pattern repeats the input valid pattern, gaps included.
In every cycle in which a valid output is 0 the data outputs of that stream are 0.

A feedback sample is taken when ``fb_valid`` is 1 while the core is out of reset. It is
used only by the capture, which pairs it with the transmit sample taken at the same
edge.

While ``RUN`` = 0 the transmit stream is dropped and both outputs are invalid and zero.
A ``CTRL`` write that changes ``RUN`` takes effect on the streams at the core edge at
which its BVALID rises, which is the sixth core edge after its address handshake.
When ``RUN`` is set, the first transmit sample that can be taken is the one sampled at
that edge, and it starts with zero history. When ``RUN`` is cleared, no sample is taken
at that edge, both outputs are invalid and zero from it, and any sample that has not
left the block before it is lost.

AXI4-Lite slave
===============

The slave serves one transfer at a time and registers its VALID inputs at the pins.
When AWVALID and WVALID are both high in cycle 0 and the slave is idle, AWREADY and
WREADY are high together in cycle 2 only, and the handshake is at the end of cycle 2.
ARREADY is high in the same way when ARVALID is high and AWVALID and WVALID are not
both high, so a write that is valid in the same cycle as a read goes first. A write
holds back a read only when both its VALIDs are high, and AWVALID alone does not.

A master that lowers AWVALID, WVALID or ARVALID in a cycle in which the slave's READY
is high, as a master that is reset alone may do, has its attempt dropped. The slave
checks in cycle 3 that the VALIDs were still high in the handshake cycle, and a write
is dropped whole when only one of AWVALID and WVALID was still high. A dropped attempt
has no effect and gets no response. The slave is idle again from cycle 4, as after a
response handshake in cycle 3. The next transfer is served normally.

BVALID and RVALID are held until BREADY and RREADY. RDATA is not defined while RVALID
is low. The slave is idle from the cycle after the response handshake, and if the next
VALID is already high then, READY is high in the second cycle after the handshake
cycle. A register access with BREADY or RREADY held high therefore occupies the slave
for at least 6 cycles from one READY to the next. Every access, to a register or to a
table, is executed in the core domain, and its response follows its execution, as
given in Transfer latency.

Addresses are byte addresses with bits [1:0] ignored. BRESP and RRESP are OKAY (0b00)
or SLVERR (0b10), and RDATA is 0 with SLVERR. An access that is refused ends with
SLVERR and changes nothing at all, so no field of the written register changes.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 8 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0x0
     - see below
   * - 0x004
     - ``STATUS``
     - ro
     - 0x10
     - see below
   * - 0x008
     - ``STEP``
     - rw
     - 0x0
     - [3:0] power-of-two step S
   * - 0x00C
     - ``ALIGN``
     - rw
     - 0x0
     - [7:0] feedback offset A, in samples
   * - 0x010
     - ``PASS_LEN``
     - rw
     - 0x0
     - [8:0] samples per pass L
   * - 0x014
     - ``PASS_CYCLES``
     - ro
     - 0x0
     - [15:0] core cycles of the last completed pass
   * - 0x020
     - ``TABLE_SEL``
     - rw
     - 0x0
     - [2:0] table, see Table access
   * - 0x024
     - ``TABLE_INDEX``
     - rw
     - 0x0
     - [7:0] word index
   * - 0x028
     - ``TABLE_DATA0``
     - rw
     - 0x0
     - staged word bits [31:0]
   * - 0x02C
     - ``TABLE_DATA1``
     - rw
     - 0x0
     - staged word bits [63:32]
   * - 0x030
     - ``TABLE_DATA2``
     - rw
     - 0x0
     - staged word bits [95:64]
   * - 0x034
     - ``TABLE_DATA3``
     - rw
     - 0x0
     - staged word bits [127:96]
   * - 0x038
     - ``TABLE_CMD``
     - wo
     - 0x0
     - [1:0] command, reads 0

Unused bits read 0 and are ignored on write. Every offset not listed (0x018, 0x01C and
0x03C to 0xFFC) ends with SLVERR. The reset values are those after a core reset, and an
AXI reset alone changes no register.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 8 16 12 64

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - ``RUN``
     - rw
     - Forward path running
   * - 1
     - ``UPDATE``
     - w1, reads 0
     - Start an update
   * - 2
     - ``SWAP``
     - w1, reads 0
     - Commit the pass that waits
   * - 3
     - ``AUTO_SWAP``
     - rw
     - Commit every pass as soon as it ends

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``BUSY``
     - The engine is not idle. It waits for the capture to start, captures, runs a
       pass, waits for the commit or replays.
   * - 1
     - ``CAPTURE_DONE``
     - The capture of the last accepted ``UPDATE`` completed. Cleared when an
       ``UPDATE`` is accepted.
   * - 2
     - ``COMMIT_PENDING``
     - A pass has ended and waits for ``SWAP``
   * - 3
     - ``ACTIVE_BANK``
     - The bank that the forward path reads, for both branches
   * - 4
     - ``SYNC_REQUIRED``
     - Set by every core reset, cleared by a completed ``SYNC``
   * - 8
     - ``CAPTURE_ERROR``
     - The last capture was aborted. Cleared when an ``UPDATE`` is accepted.
   * - 9
     - ``CARRIER_CLIP``
     - Sticky, cleared by a read of ``STATUS``: a carrier output sample saturated its
       I or its Q part since the last read (see Clip flags). From release 1.4 on;
       reads 0 in release 1.3.
   * - 10
     - ``PEAKING_CLIP``
     - The same for the peaking output. From release 1.4 on; reads 0 in release
       1.3.

Clip flags
----------

``CARRIER_CLIP`` and ``PEAKING_CLIP`` exist from release 1.4 on and read 0 in release
1.3. They tell software that a branch's output saturated, the clipping monitor that a
transmitter's calibration needs.

A branch's flag is set at each core edge at which that branch's output registers
(stage 12) take a sample with valid high whose rounding to 16 bits saturated its I or
its Q part at stage 11, that is, where rnd(v, 8) of the tap sum lies outside -32768 to
32767. The flag therefore reads 1 from the first cycle in which the saturated sample
stands on ``carrier_*`` or ``peaking_*``. A sample that rounds exactly to 32767 or
-32768 does not saturate and sets nothing. A saturating tap sum whose valid bit is 0,
and a saturated result that ``RUN`` = 0 or a core reset keeps from the outputs, set
nothing. A flag that is set stays set until it is cleared.

A read of ``STATUS`` clears both flags. The core captures the read data at core edge
T+2 of Transfer latency, with the flags as they stand before that edge, and clears both
flags at that same edge. A saturation that sets a flag at edge T+2, or at any later
edge, leaves the flag at 1 after the read, and the next read returns it. Every
saturation is thus returned by exactly one read, the first whose capture edge comes
after it, and none is lost between the value that a read returns and the clear.

Clearing on read was chosen over clearing by writing ones:

- It needs no change to the write rules. A write to ``STATUS`` is still refused with
  SLVERR and changes nothing, so no flag is cleared by a write. Clearing by writing ones
  would lift that refusal and change the decode and refusal logic of every write, which
  in release 1.4's metal-only change took four or five more spare gates and their nets.
- The clear is the read itself, so no saturation can fall between the read and the
  clear. With write-one-to-clear, a saturation between the read and the write of a flag
  that already reads 1 would be cleared unseen.
- It costs one shared term (the read enable of the response register and the decoded
  ``STATUS`` select, with the core reset) and, for each flag, a set term, a hold term
  and an OR into bit 9 or 10 of the read data. Release 1.4 made them from spare gates
  and flip-flops, listed in *Ludlow-DPD specification*, section Metal-only change eco1.

Its side effects: every read of ``STATUS`` takes the flags, a debugger's read included,
so software that shares the register with a debugger loses the flags that the
debugger's read returned. A ``STATUS`` read that the core has taken completes with all
its effects, as every command caught by an AXI reset does (see Resets): if an AXI reset
then drops its answer, the flags are cleared and the values that the read returned are
lost with the answer. A read that the core has not taken clears nothing. Software that
resets the AXI side during a ``STATUS`` read must take both flags as possibly set.

A core reset clears both flags at every core edge at which the core flops take their
reset values; an AXI reset alone changes neither. The flags are scan flops like every
other register, so after scan shift they hold whatever was shifted in, and a core
reset clears them again.

Write rules
-----------

Every write needs WSTRB = 0b1111, and a write to ``STATUS`` or ``PASS_CYCLES`` is
refused. Writes to ``STEP``, ``ALIGN``, ``PASS_LEN``, ``TABLE_SEL``, ``TABLE_INDEX``
and ``TABLE_DATA0`` to ``TABLE_DATA3`` are otherwise always accepted.

A ``CTRL`` write is judged on the written value as a whole, and it is refused in any
of these cases:

- ``UPDATE`` and ``SWAP`` are both 1.
- ``RUN`` is 1 while ``SYNC_REQUIRED`` = 1.
- ``UPDATE`` is 1, unless the written ``RUN`` is 1, ``BUSY`` = 0, ``SYNC_REQUIRED``
  = 0, ``PASS_LEN`` is at least 1 and ``PASS_LEN`` + ``ALIGN`` + M - 1 is at most 256.
  M is ``MEMORY_DEPTH``, set to 2.
- ``SWAP`` is 1 while ``COMMIT_PENDING`` = 0.

An accepted ``CTRL`` write also writes ``RUN`` and ``AUTO_SWAP``. Writing ``AUTO_SWAP``
= 1 while ``COMMIT_PENDING`` = 1 commits at once, and a write with both ``SWAP`` and
``AUTO_SWAP`` set commits once. With ``AUTO_SWAP`` = 1 at the end of a pass the commit
follows without ``COMMIT_PENDING`` being seen. An accepted ``UPDATE`` latches ``STEP``,
``ALIGN`` and ``PASS_LEN`` for its pass and replay, and ``BUSY`` reads 1 from the
response of that write on.

Table access
============

Software reaches the memories through ``TABLE_SEL``, ``TABLE_INDEX``, the staged word
in ``TABLE_DATA0`` to ``TABLE_DATA3`` and a command written to ``TABLE_CMD``. A command
uses these registers as they are when it is written. A shaping word uses
``TABLE_DATA0`` (carrier gain) and ``TABLE_DATA1`` (peaking gain). The word layouts
are given in *Ludlow-DPD specification*, section Memories.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``TABLE_SEL``
     - Memory
   * - 0
     - Shaping table
   * - 1
     - Carrier coefficients, both banks
   * - 2
     - Peaking coefficients, both banks
   * - 3
     - Capture buffer
   * - 4, 5
     - Carrier bank 0, carrier bank 1
   * - 6, 7
     - Peaking bank 0, peaking bank 1

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - Command
     - ``TABLE_SEL``
     - Accepted when
     - Effect
   * - WRITE (1)
     - 0
     - ``RUN`` = 0, also with ``BUSY`` = 1
     - ``TABLE_DATA1``:``TABLE_DATA0`` written to the shaping word
   * - WRITE (1)
     - 1, 2
     - ``BUSY`` = 0 and ``RUN`` = 0, also with ``SYNC_REQUIRED`` = 1
     - The staged word is written to both banks of the branch in the same cycle.
   * - WRITE (1)
     - 1, 2
     - ``BUSY`` = 0 and ``RUN`` = 1
     - The staged word is written to the shadow bank, ``ACTIVE_BANK`` toggles for
       both branches at a sample boundary, and the same word is written to the new
       shadow bank. The response follows the second write.
   * - WRITE (1)
     - 3 to 7
     - never
     -
   * - READ (2)
     - 0
     - ``RUN`` = 0, also with ``BUSY`` = 1
     - The shaping word is loaded into ``TABLE_DATA0`` and ``TABLE_DATA1``, and
       ``TABLE_DATA2`` and ``TABLE_DATA3`` are set to 0.
   * - READ (2)
     - 1, 2
     - ``BUSY`` = 0
     - The word of bank 1 - ``ACTIVE_BANK`` of the branch, which is the shadow bank,
       is loaded into ``TABLE_DATA0`` to ``TABLE_DATA3``. This holds with ``RUN`` = 0
       as well.
   * - READ (2)
     - 3
     - ``BUSY`` = 0
     - The capture word is loaded into ``TABLE_DATA0`` to ``TABLE_DATA3``.
   * - READ (2)
     - 4 to 7
     - ``RUN`` = 0 and ``BUSY`` = 0
     - That bank's word is loaded into ``TABLE_DATA0`` to ``TABLE_DATA3``.
   * - SYNC (3)
     - any
     - ``RUN`` = 0 and ``BUSY`` = 0
     - Every word of bank 0 is copied into bank 1 in both branches, then
       ``SYNC_REQUIRED`` is cleared. The staging registers are left unchanged. The
       response follows the last copy, 516 core cycles after the core takes the
       command.
   * - 0
     - any
     - never
     -

Every command not accepted ends with SLVERR. A READ loads the staging registers before
its response.

After a core reset the tables are loaded with ``RUN`` = 0 in this order:

#. Write every shaping word.
#. Write every carrier and peaking word with ``TABLE_SEL`` = 1 and 2, which writes both
   banks.
#. Issue ``SYNC``, which clears ``SYNC_REQUIRED``. It may also come before step 2.
#. Write ``CTRL`` with ``RUN`` = 1.

``SYNC`` is needed even when every word has been rewritten, because only ``SYNC``
clears ``SYNC_REQUIRED``.

Resets
======

Each reset port passes two registers. Both registers of ``axi_rst_n`` are clocked by
``axi_clk``. ``core_rst_n`` is registered on ``core_clk`` and then on ``axi_clk``, so
the core reset begins and ends at AXI edges. Both domains read the second register at
the edges of their own clocks. The slave's ready outputs also read the AXI reset port
and the first register of each reset, and its response outputs the AXI reset port and
the first register of the AXI reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every register takes its reset value (``SYNC_REQUIRED`` = 1, ``RUN`` = 0,
       ``ACTIVE_BANK`` = 0), the engine returns to idle, and the forward path and its
       history are cleared. ``tx_*`` and ``fb_*`` samples are dropped and both
       outputs are invalid and zero. The slave holds AWREADY, WREADY and ARREADY low
       and ends a transfer already handed to the core with SLVERR. SRAM contents
       survive.
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - The slave state is cleared, and every response, shown or not yet given, is
       dropped. The slave accepts nothing and drives all its outputs low. The core keeps
       running, and a command that it has already taken is completed, with only its
       answer dropped.

No port accepts a transfer while the logic behind it is in reset. An access offered in
the first cycle after a reset ends waits until the slave raises its ready outputs.

Reset timing
------------

For each reset, e is the first edge of the reset's clock at which the port is sampled
low, and r the first edge at which it is sampled high again. For ``core_rst_n``, a is
the first AXI edge after core edge e and b the first AXI edge after core edge r, so a
is core edge e+1 or e+2 and b is core edge r+1 or r+2. An offset counts cycles of the
clock that names the edge.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Reset
     - Outcome
     - Edges
   * - ``core_rst_n``
     - All core flops with a reset take their reset values.
     - Core edges a+1 to b
   * - ``core_rst_n``
     - ``carrier_*`` and ``peaking_*`` are invalid and zero.
     - From core edge a+1
   * - ``core_rst_n``
     - AWREADY, WREADY and ARREADY are low, and no handshake completes.
     - After AXI edge a, up to AXI edge b+1. The last handshake is at AXI edge a
       and the first after the reset at AXI edge b+2.
   * - ``core_rst_n``
     - The slave clears its request flag. A transfer that it has accepted gets
       SLVERR, with RDATA 0, at the first of these edges.
     - AXI edges a+1 to b
   * - ``axi_rst_n``
     - AWREADY, WREADY and ARREADY are low, and no handshake completes.
     - After AXI edge e, up to AXI edge r+2. The last handshake is at AXI edge e
       and the first after the reset at AXI edge r+3.
   * - ``axi_rst_n``
     - BVALID, RVALID, BRESP and RRESP are low.
     - After AXI edge e, up to AXI edge r+2
   * - ``axi_rst_n``
     - All slave outputs are low.
     - From AXI edge e+2 up to AXI edge r+2
   * - ``axi_rst_n``
     - The core takes no command.
     - After AXI edge e+1, up to AXI edge r+1

A command that the core took before an AXI reset completes with all its effects, and
one that it had not taken has none, so a command caught by an AXI reset takes effect
completely or not at all. A response to a transfer accepted before the reset that falls
due at or after AXI edge e is never shown, one already shown is withdrawn at edge e,
and no response stands on the bus when ``axi_rst_n`` is high again. RDATA clears from
AXI edge e+2, with the slave's own reset.

READY is registered, so a handshake can still complete at AXI edge a, at which the
core reset falls. Every core flop still samples its reset high at that edge, so no
transfer is accepted while the core is in reset. The transfer is not passed to the core,
has no effect and gets SLVERR with RDATA 0 at AXI edge a+1. In the same way a handshake
can still complete at AXI edge e of an AXI reset, two AXI cycles before the slave enters
reset, and the reset abandons it.

AWVALID, WVALID and ARVALID must be low while ``axi_rst_n`` is low, as AXI requires. A
VALID that is held high through an AXI reset, or raised in the first cycle after it,
waits for READY after the reset and its access is then served normally.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A write and a read valid in the same cycle
     - The write is taken first and the read after the write's response.
   * - An access while another is in progress
     - It waits, because the slave serves one transfer at a time.
   * - A table command and the engine on a shadow bank or the capture buffer
     - They never meet. Every coefficient and capture command is refused while
       ``BUSY`` = 1, and the engine starts only on an accepted ``UPDATE``.
   * - ``SWAP`` while the engine waits for a capture, captures, runs a pass or
       replays, or is idle
     - Refused, and nothing changes. ``SWAP`` is accepted only while
       ``COMMIT_PENDING`` = 1.
   * - ``SWAP`` after a pass that ended with ``AUTO_SWAP`` = 1
     - Refused, because the pass was committed as it ended.
   * - ``UPDATE`` while a capture waits or runs, or while ``BUSY`` = 1 for any other
       reason
     - Refused, and the engine carries on unaffected.
   * - ``STEP``, ``ALIGN`` or ``PASS_LEN`` written while ``BUSY`` = 1
     - Accepted and stored. The pass and its replay keep the values latched by their
       ``UPDATE``, and the next ``UPDATE`` is judged on the new values.
   * - A shaping table command while ``RUN`` = 1
     - Refused.
   * - A shaping table command while ``RUN`` = 0 and ``BUSY`` = 1
     - Accepted, because the engine does not use the shaping table.
   * - A coefficient READ (``TABLE_SEL`` 1, 2) while ``RUN`` = 1 and ``BUSY`` = 0
     - Returns the shadow bank's word, and the forward path is not affected.
   * - A capture READ (``TABLE_SEL`` 3) while ``RUN`` = 1 and ``BUSY`` = 0
     - Returns the word of the last capture. Only the capture of an accepted
       ``UPDATE`` writes the buffer.
   * - A bank READ (``TABLE_SEL`` 4 to 7) while ``RUN`` = 1
     - Refused.
   * - A coefficient WRITE (``TABLE_SEL`` 1, 2) while ``RUN`` = 1 and ``BUSY`` = 0,
       against samples in flight
     - The shadow write affects no sample. After ``ACTIVE_BANK`` toggles, every
       product uses the word of the bank that was active at its own sample's
       coefficient read, so samples read before the toggle keep the old word, and
       each of the M-1 outputs after it combines old and new products. Once the
       response is given both banks hold the new word.
   * - ``RUN`` cleared while a capture waits or runs
     - The capture is aborted. ``CAPTURE_ERROR`` = 1, ``BUSY`` = 0, no pass runs and
       both banks are unchanged.
   * - ``RUN`` cleared during a pass, a wait for the commit or a replay
     - The engine runs on to the end, and the commit still needs ``SWAP`` or
       ``AUTO_SWAP``. Coefficient commands stay refused until ``BUSY`` falls, and
       shaping table commands are accepted.
   * - ``RUN`` set while ``BUSY`` = 1
     - Accepted unless ``SYNC_REQUIRED`` = 1. The forward path restarts with zero
       history on the active bank.
   * - Core reset during a capture, a pass, a replay or a coefficient WRITE
     - The engine or the command stops where it is, and the banks may differ.
       ``SYNC_REQUIRED`` = 1 refuses ``RUN`` = 1 until a ``SYNC`` has completed.
   * - AXI reset during a capture, a pass or a replay
     - The engine carries on. A waiting pass is committed by ``SWAP`` or
       ``AUTO_SWAP`` after the reset.

A core reset that cuts a pass or its replay leaves each bank as if every update of the
samples before some sample n had been made, together with any subset of the M updates
of sample n. The carrier and peaking banks of one number stop at the same sample with
the same updates, because both branches run one schedule on the same addresses. Sample
n can differ between bank 0 and bank 1, so the two banks of a branch may hold different
words, which is why the reset sets ``SYNC_REQUIRED``.

Resets during a transfer
------------------------

A transfer passes through these phases: accepted by the slave, taken by the core, then
answered by the core, then presented on the B or R channel. The core takes a request
at the first core edge at which it sees the flags differ with neither reset asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Phase
     - ``core_rst_n`` alone
     - ``axi_rst_n`` alone
     - Both resets
   * - No transfer
     - The ready outputs stay low, and an offered access waits.
     - The slave accepts nothing and its outputs are low.
     - As both.
   * - Accepted, not yet taken
     - SLVERR, read data 0. The command is not executed.
     - Abandoned, with no response. The command is not executed.
     - Abandoned, with no response.
   * - Taken, executing
     - SLVERR. The command stops and SRAM writes already made stay. A table command
       still makes a write due at core edge a+1, and the engine makes none from that
       edge. ``SYNC_REQUIRED`` = 1.
     - Completed with all its register and SRAM effects, with no response. A new
       access waits until it completes, up to 516 core cycles for a ``SYNC``, and the
       core takes it at the core edge after that command's answer.
     - The command stops, with no response.
   * - Answered, not yet seen by the slave
     - SLVERR if the slave sees the reset no later than the answer. The command has
       taken effect, apart from register fields, which the reset clears.
     - No response.
     - No response.
   * - Response presented
     - Kept unchanged until its handshake.
     - Withdrawn at AXI edge e, BVALID and RVALID low.
     - Dropped.

Transfer latency
================

The core takes a command at core edge T, the third core edge after the address
handshake, and judges it on the values of the cycle that starts at T. The slave
presents the response at the first AXI edge after the core has answered. The next
READY follows the response handshake as given in AXI4-Lite slave.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Access
     - Core answer
     - BVALID or RVALID, AXI edges after the address handshake
   * - Register write or read
     - T+2
     - 3
   * - Refused access
     - T+2
     - 3
   * - WRITE with ``RUN`` = 0
     - T+2
     - 3
   * - WRITE of a coefficient word with ``RUN`` = 1
     - T+3
     - 4
   * - READ
     - T+4
     - 4
   * - ``SYNC``
     - T+516
     - 260

.. list-table:: Effects in the core
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Effect
   * - Register write
     - The register holds the new value from edge T+2.
   * - Register read
     - Returns the value held in the cycle before edge T+2.
   * - ``UPDATE``
     - The engine latches ``STEP``, ``ALIGN`` and ``PASS_LEN`` at edge T+3, and the
       capture waits from the cycle that starts there.
   * - ``SWAP``, or ``AUTO_SWAP`` written while ``COMMIT_PENDING`` = 1
     - ``ACTIVE_BANK`` toggles at edge T+4.
   * - WRITE with ``RUN`` = 0
     - The SRAM write, to both banks for ``TABLE_SEL`` 1 and 2, is made at edge T+2.
   * - WRITE of a coefficient word with ``RUN`` = 1
     - The shadow write is made and ``ACTIVE_BANK`` toggles at edge T+2, and the
       second write is made at edge T+3. A forward coefficient read at edge T+2 or
       earlier gets the old word, and one at edge T+3 or later the new word.
   * - READ
     - The SRAM is read at edge T+2, and ``TABLE_DATA0`` to ``TABLE_DATA3`` are
       loaded at edge T+4.
   * - ``SYNC``
     - One bank 0 word is read in each cycle, the 256 carrier words first and then
       the 256 peaking words, and each is written to bank 1 two cycles after its
       read. ``SYNC_REQUIRED`` clears at edge T+516.
   * - Capture and pass of an accepted ``UPDATE``
     - ``CAPTURE_DONE`` is set at the edge that writes capture word 255, which starts
       the pass's first cycle. ``COMMIT_PENDING`` and ``PASS_CYCLES`` take their
       values ``PASS_CYCLES`` edges later, at the edge at which the pass's last write
       is made. With ``AUTO_SWAP`` = 1 in the cycle before that edge, ``ACTIVE_BANK``
       toggles at the next edge instead, and ``COMMIT_PENDING`` stays 0.
   * - Replay
     - ``BUSY`` falls ``PASS_CYCLES`` edges after ``ACTIVE_BANK`` toggles for the
       commit.
   * - Aborted capture
     - An aborted capture sets ``CAPTURE_ERROR`` and clears ``BUSY`` at the edge that
       ends the aborting cycle.
