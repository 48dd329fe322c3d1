========================
Ludlow-DPD design review
========================

The plan was reviewed before design work by readers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it (area and
pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards), recomputed its budgets, and
reported only faults they could show with a failing case. Every fault was fixed in the
specification, and no requirement was eased. The message and pipeline models named
below are described in *Ludlow-DPD protocol models*.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``RUN`` = 1 both banks hold G at bin 37. Software writes G' into the
       shadow and an update follows. The pass leaves G'+Δ and swaps it in, the
       replay leaves G+Δ in the other bank, and every later swap steps the gain by
       G'-G. A lone ``SWAP`` or a start-up load of one bank does the same.
     - high
     - The banks of a branch are equal whenever the engine is idle. With ``RUN`` = 0
       a coefficient write reaches both banks in one cycle. With ``RUN`` = 1 it goes
       to the shadow, is swapped in at a sample boundary and is written again to the
       new shadow. A pass is committed only by ``SWAP`` or ``AUTO_SWAP``. ``SWAP``
       with no pass waiting, and ``UPDATE`` or a coefficient write while one waits,
       are refused.
     - Message model started from unequal banks. Testbench run swap, which writes
       tables while running and reads both banks back after each commit, and run
       registers for the refusals.
   * - R2
     - ``ALIGN`` = 100 with ``PASS_LEN`` = 256. For n = 156 to 255 the feedback
       address wraps to words 0 to 99, 156 samples older than x(n), and those 100
       updates push every gain the same way. At n = 0 tap 1 needs the drive and bin
       of a sample that was never captured.
     - high
     - The pass covers n = M-1 to M-2+``PASS_LEN``. An ``UPDATE`` with ``PASS_LEN``
       = 0 or ``PASS_LEN`` + ``ALIGN`` + M - 1 above 256 is refused. The history of
       the first sample is loaded from words 0 to M-2 for the pass and for the
       replay.
     - Testbench run limits, at both ends of the range and one step beyond it.
   * - R3
     - The core alone is reset while ``carrier_valid`` = 1 and ``carrier_i`` =
       0x1234. The reset clears the valid bits, the stage gates close, and the output
       and tap-sum flops get no clock edge, so ``carrier_i`` keeps 0x1234 and the
       first M-1 outputs after the reset carry products from before it.
     - high
     - A gate whose flops have a reset value also opens while its local reset is
       asserted.
     - Testbench run core_reset, in mid-traffic, checking the outputs and the first
       M-1 samples after the reset. The four-state reset simulation.
   * - R4
     - Idle after a ``SWAP``, with both handshake flags at 1. ``axi_rst_n`` falls
       on an AXI edge. The core's flag clears at the next core edge while the AXI
       flag still reads 1, so the running core sees a new request and commits the
       held ``SWAP`` a second time.
     - high
     - The core takes a request only when the flags differ and neither reset is
       asserted, and answers by copying the request flag. A core reset clears both
       flags. After an AXI reset the core completes a command it has taken, drops
       the answer and then clears its own flag.
     - Message model with resets. Testbench runs axi_reset, with the AXI reset in
       each cycle of a transfer, and resets.
   * - R5
     - Branch stage 8 at M = 3 has about 625 ps. Booth encoding with its fan-out
       (95 ps), selection (80 ps), three 4:2 levels at their loads (about 410 ps)
       and wire (20 ps) leave no margin. The envelope's two Booth squarers give 18
       to 19 rows, which need a fourth level (about 680 ps).
     - high
     - Booth digits are formed a stage early and registered, from the shaping gains
       at stage 4 and from the rounded drives at stage 7, so stages 5 and 8 hold
       selection and three levels (about 560 ps). The coefficient word stays raw
       after the bank select. The envelope is a folded squarer without recoding, its
       compression split across stages 1 and 2.
     - Placed timing at the slow corner.
   * - R6
     - M = 3 with b(n) = 37, b(n-1) = 12 and b(n-2) = 37. All three reads leave
       before the first write lands, and the write-back register holds the word of
       bin 12 when the third read returns. The last write stores G+δ2 over
       G+δ0+δx, so two updates are lost in the pass and the replay alike, and the
       banks still compare equal.
     - medium
     - Every read is compared with every write still in flight, and the youngest
       match supplies the word.
     - Pipeline model. Testbench run bins, with b(n) = b(n-1), b(n) = b(n-2) and
       three equal bins, against the reference model.
   * - R7
     - Both clocks rise together on every second core edge. With a core tree about
       300 ps deep and a local AXI tree of about 100 ps, the bits crossing from AXI
       to core miss hold by about 130 ps at the slow corner and 90 ps at the fast
       corner, which takes 300 to 500 hold buffers.
     - medium
     - The ``axi_clk`` tree is built beside the core spine from the same cells and
       balanced to within 30 ps of the ``core_clk`` mean at both corners. The first
       routed run gives +5.7 ps at the slow corner and -8.9 ps at the fast one.
     - Clock skew report after the clock tree, at both corners.
   * - R8
     - ``ALIGN`` = 20 and ``tx_valid`` low for one cycle at cycle 100. The entries
       after the gap are written a cycle late, so x(80) to x(99) are paired with the
       feedback of x(81) to x(100). A cycle with ``fb_valid`` low stores whatever the
       feedback register holds.
     - medium
     - A capture needs 256 consecutive cycles with both valid bits high. A gap aborts
       it, sets ``CAPTURE_ERROR`` and runs no pass.
     - Testbench run gaps, with a gap in each stream during a capture.
   * - R9
     - At M = 3 the carrier channel holds four complex products (about 1,240 um²),
       tap sums, rounding and registers (290 um²) and the read-modify-write
       (260 um²), about 1,790 um² in 28 by 84 um. That is 76% before scan and repair
       add to it, and the splitter region is near 65%.
     - medium
     - After the first synthesis each region's width comes from the area of its
       units, with local density at placement of at most about 55%. Logic may extend
       into the north strip, and the East region shrinks to its 14 um minimum.
     - Floorplan check in CI. Density map at placement.
   * - R10
     - M = 2 with a swap between samples s-1 and s. In transposed form y(s) takes tap
       0 and the cross term from the new bank and tap 1 from the old one. A reference
       model that switches banks between outputs differs by up to 16 LSBs for M-1
       outputs after every swap.
     - low
     - Product k of output n comes from the bank that was active for sample n-k, and
       the specification and the reference model say so.
     - Testbench run swap under traffic, bit-exact against the model.
   * - R11
     - Two abutted 256x128 macros are 33.44 um wide, not 33, so the macro row needed
       210.6 um of a 210 um core. A 25 um West region left an 8.28 um row beside the
       shaping table, which gets no tap.
     - low
     - The West region keeps 14 um of rows west of the table, and the region widths
       add up to the core width.
     - Floorplan check in CI.

Review of the revised plan
==========================

The revised plan was reviewed in the same way, and three more cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An update is accepted with ``STEP`` = 4, and software writes ``STEP`` = 2
       before the ``SWAP``. The pass applied its deltas at 2^-4 and the replay
       applies them at 2^-2, so the banks end unequal with nothing to show it. A new
       ``ALIGN`` or ``PASS_LEN`` makes the replay use other samples in the same way.
     - high
     - The engine latches ``STEP``, ``ALIGN`` and ``PASS_LEN`` when it accepts
       ``UPDATE``, and the pass and its replay use only those copies. Later writes are
       accepted and take effect at the next ``UPDATE``.
     - Testbench run swap, which rewrites ``STEP``, ``ALIGN`` and ``PASS_LEN`` before
       the commit.
   * - S2
     - The core is reset during a pass, a replay, or a live coefficient write between
       its shadow write and its second write. The SRAMs keep what was written, so the
       two banks of a branch differ and the next swap changes the gain. An AXI reset
       that made the core abandon a live write it had taken would leave the same
       state.
     - high
     - Every core reset sets ``SYNC_REQUIRED``, and ``RUN`` = 1 is refused until a
       ``SYNC`` has copied bank 0 into bank 1. On an AXI reset the core completes the
       command it has taken and drops only the answer.
     - Testbench runs core_reset and axi_reset.
   * - S3
     - ``RUN`` is cleared while a capture runs. The forward registers keep their last
       sample while feedback goes on arriving, so the capture goes on storing stale
       drives and bins beside new feedback. An ``UPDATE`` written with ``RUN`` = 0
       starts such a capture.
     - medium
     - ``UPDATE`` is refused unless the written ``RUN`` is 1, and ``RUN`` = 0 before
       the last capture word is written aborts the capture with ``CAPTURE_ERROR``.
     - Testbench run gaps, which clears ``RUN`` during a capture and while one waits.
       ``UPDATE`` with ``RUN`` = 0 is refused in run registers only before ``SYNC``,
       where ``SYNC_REQUIRED`` refuses it as well.

Weaknesses of the implementation
================================

The RTL, the testbench and the layout runs left these weaknesses, which are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The slave launches AWREADY and WREADY, or ARREADY, at the last AXI edge
       before it sees a core reset. The master completes the handshake in that
       cycle, up to two core cycles into the core reset, so a transfer is accepted
       while the core is in reset.
     - low
     - The second flop of the core reset tree is clocked by ``axi_clk``, so the core
       enters reset only at AXI edges, and READY also reads the tree's first flop.
       READY falls at the AXI edge at which the core reset falls, and a handshake at
       that edge is the last one. Every core flop still samples its reset high there,
       so zero core cycles of reset remain in the window. The transfer has no effect
       and gets SLVERR with RDATA 0.
     - Testbench run core_reset, with the reset in each cycle of a table write and of
       a read, and an assertion of the window that *Ludlow-DPD specification*,
       section Resets, gives: handshakes up to AXI edge a, and none after it before
       AXI edge b+2.
   * - I2
     - ARVALID is still high in the first cycle of a two-cycle AXI reset. ARREADY is
       high in the first cycle after the reset ends, while the slave is still in
       reset, and a read started in that cycle completes its address handshake and
       gets no response.
     - low
     - READY also reads the AXI reset port and the first flop of the AXI reset tree,
       so it is low after every AXI edge that samples the port or either flop low. A
       handshake can still complete at the first AXI edge that samples the port low,
       two AXI cycles before the slave enters reset, and the reset abandons it. READY
       rises again only when the slave is out of reset, and every transfer accepted
       after the reset gets exactly one response.
     - Testbench run axi_reset, with VALID held high through an AXI reset and with
       VALID raised in the first cycle after the reset.
   * - I3
     - The engine compares each read only with the address of the previous update,
       while the rule compares every write in flight. A schedule with two writes in
       flight at one read, for example with reads one cycle apart, would lose an
       update whenever the older write matches.
     - medium
     - The schedule keeps reads at least two cycles apart and each write 4 cycles
       after its read, so only the previous update can be in flight at a read. The
       specification states this as the condition for the single comparison.
     - Pipeline model, which compares with the previous read in the same way.
       Testbench run bins, against the reference model.
   * - I4
     - The Liberty views have one clock-to-output arc for each output. At SS they
       give the earliest output change up to 20.6 ps late and the latest up to
       11.7 ps early against the flat timing of the same database.
     - medium
     - The views take each output's earliest and latest arrivals and slews at the
       port from the block's own timing, as tables over clock transition and load, and
       each input's checks as tables over both transitions.
     - ``make views-check`` inside ``make signoff``: passed at SS, TT and FF in r16, r18,
       r19 and r20 with every port slack within 0.05 ps of the flat timing.
   * - I5
     - The routed block meets setup at SS by 3.4 ps and hold by 2.9 ps (scan shift,
       SS) and 3.6 ps (FF) in r10, below the design margins of 10 ps and 6 ps that
       *Ludlow-DPD specification*, section Routed timing, sets for the chip's flat
       timing. In r11 the ECO aimed above those margins and broke placement and
       setup instead.
     - medium
     - Clock gates drive their registers straight, so the ``core_clk`` mean at WC
       fell from 384.4 to 300.1 ps. The global-route stage repairs again on its final
       routes, and the ECO repairs in two rounds on extracted routes. r16 meets setup
       by 12.1 ps and hold by 6.6 ps (FF, both modes), and r20, with the end
       straps, by 11.7 ps and 7.6 ps.
     - Sign-off runs r10, r11, r12, r16, r18, r19 and r20.
   * - I6
     - Release 1.0 was timed with both clocks at their pins with aligned edges and no
       skew between them. Its core-to-AXI hold is +13.1 ps at FF (r19), so an
       ``axi_clk`` that reaches a copy's pin 10 ps after ``core_clk`` leaves +3.1 ps,
       below the 6 ps hold margin, and one 13.1 ps late fails hold. AXI-to-core hold
       (+8.5 ps at FF) fails at 8.5 ps early. The chip cannot hold the two pins of
       eight copies within that 10 ps window at every corner.
     - high
     - *Ludlow-DPD specification*, section Clock pins and skew, allows ``axi_clk`` up
       to 20 ps earlier or later than ``core_clk`` at a copy's pins, at every corner and
       in both modes, and the constraints carry it as inter-clock uncertainty in both
       directions on top of each clock's own. Timed so, the release 1.0 database
       misses hold on the crossing paths by up to 11.5 ps (FF). The flow's hold repair
       reads the same constraints and buffers the crossing paths. Scan shift defines
       the test clock at each pin as a clock of its own, so the same skew is timed
       while shifting.
     - Run r21, the sign-off timing of the release 1.0 database with the new
       constraints, and sign-off runs r22 and r23 (*r21 to r23: A 20 ps skew between
       the two clock pins, and release 1.1*).
   * - I7
     - Release 1.1 draws 29.0 mW of standard-cell power on the workload at TT (r23,
       estimate), 9.0 mW of it in the clock network: every subtree of the tree carried
       its own delay buffers, 1,347 ``BUFx4f_ASAP7_75t_L`` that drew 4.5 mW, although
       the gates below one leaf buffer shared most of their steps, and every buffer of
       the trees below the taps was ``BUFx12f_ASAP7_75t_L`` (2.6 mW) where most drive a
       few clock gates close by.
     - medium
     - The balance puts the delay steps that all subtrees below a net need once ahead of
       the net's driver, the delay buffer is ``BUFx2_ASAP7_75t_L`` (21 ps a step at SS),
       and every tree buffer starts at ``BUFx4f_ASAP7_75t_L`` and moves up only while a
       pin of its net sees an edge slower than 45 ps at the slow corner
       (*Ludlow-DPD specification*, section Clock structure). The sign-off
       configuration holds standard-cell power (``power_mw`` less ``macro_power_mw``) to
       at most 26.07 mW, 90% of r23's.
     - The goal ``standard_cell_power_mw`` in sign-off runs r24 and r25 (*r24 and r25:
       Standard-cell and clock power, and release 1.2*).
   * - I8
     - The ECO's first detailed route stopped three times on DRT-1231 in r22 and r23,
       at SE and SI pins of scan flops that the ECO had not touched, and routed only at
       the fourth and last attempt that ``flow/eco.sh`` allows.
     - low
     - Before each detailed route the ECO routes again, from its global route, every
       kept net whose route ends on a gcell line across one of its cell pins with each
       access point of that pin on the other side of the line (*Ludlow-DPD
       specification*, section Routed timing). The retry stays as a fallback.
     - r23's round-1 ECO database routed at its first attempt with the pass (47 nets);
       r24 and r25 routed both rounds at their first attempt.
   * - I9
     - Release 1.2 has no spare cells. A fix found once the base layers are fixed
       needs a new placement of the block and new masks on every layer, for all eight
       copies.
     - medium
     - The place stage lays 76 clusters of spare gates and scan flops on a grid of
       about 18 um over the standard-cell rows, with more cells where the logic is
       denser than the core's mean, every input tied low, every output open, the
       flops off the clock tree and out of the scan chains (*Ludlow-DPD
       specification*, section Spare cells). Every standard cell lies within 18.10 um
       of a cluster in r27, and each control unit has at least 70 spare gates and 13
       spare flops within 20 um.
     - ``make spares`` inside ``make signoff`` (r26, r27 and r28), and its fault
       ``untied_spare``. Release 1.4 (level ``ludlow_dpd_eco1``) makes the clip
       flags of ``STATUS`` from 36 of the spares in metal alone.
   * - I10
     - The ECO's ``repair_design`` reads the slew misses from the extracted wires but
       buffers by its own wire estimate (EST-0027), so a net whose extracted wire is
       slower than the estimate keeps its miss. In r26 the 50 um net into
       ``u_memories.cell_1058/B`` reached 343 ps against the 320 ps limit, and
       sign-off's electrical check failed.
     - medium
     - After ``repair_design`` each ECO round reads the pins still over their slew
       limit and moves each behind a buffer halfway between the net's driver and the
       pin (*Ludlow-DPD specification*, section Routed timing).
     - Sign-off's electrical check in r27 and r28; r27's round 1 buffered one net.
   * - I11
     - The first mapping of the clip flags read each branch's overflow from the
       rounding cells' nets and set the flag one edge after them, from a flop on the
       clock gates' leaf (``clknet_leaf_6_core_clk_carrier``). The overflow decision
       ends about 60 ps before the result registers' required time, and that leaf
       arrives about 75 ps early, so the path to the peaking flag missed setup by
       173 ps at SS. Rerouting every tapped net from scratch, and loading the weak
       ``OR4x1`` at the end of the overflow chain, also took 19 ps from the carrier's
       result registers (+2.6 ps).
     - medium
     - The overflow is registered beside the result (``clip_result``) and counted at
       the output edge with the output valid bit. The two ``clip_result`` registers
       are clocked behind a spare ``BUFx2`` from an ungated leaf, and the taps are
       the nets with the strongest drivers and the most slack (*Ludlow-DPD
       specification*, section Metal-only change eco1).
     - Setup at SS +10.4 ps in run r30 against +12.4 ps in r28; the result registers
       of each part lose 4.2 to 8.3 ps, and the ``clip_result`` inputs have 31 ps and
       97 ps of slack.

Review of the metal-only change eco1
====================================

The change (*Ludlow-DPD interface*, section Clip flags, and *Ludlow-DPD specification*,
section Metal-only change eco1, with its RTL patch) was reviewed in the same way by a
reader who had only the requirements and that plan. The reader found no functional
fault: the gate equations agreed with the RTL for every input combination of the clip
term, the flag's next state and the read bit.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The two ``clip_result`` registers are stage-11 registers of the forward path,
       but a metal-only change cannot place them in the slice columns. The carrier's
       is a spare flop about 4.8 um west of its stage's column, and the peaking one
       lies on its column's x about 45 um south of the column's end. The slice report
       of the level lists the 3,274 scripted registers of release 1.3 only.
     - medium
     - None in metal, since no cell may move, so the rule that every forward-path
       register stands in a column is missed for these two registers at release 1.4.
       The 2 um bound of the scripted registers holds. Release 1.5 builds both as
       scripted slice registers (row N3).
     - ``make slices-final`` at the level (scripted registers); the distances in the
       mapping table. For release 1.5, row N3.
   * - E2
     - The plan named the peaking branch's Q tap only as the buffered select
       ``net5353``, which reads as a copy of ``_22716_``, and gave no active level for
       the reset and the clear nets. Read so, a peaking Q saturation alone sets no
       flag, and keep_n with the active-high reset would clear both flags in every
       cycle.
     - low
     - The mapping table names each tapped net with its function and active level.
     - ``+test=clip`` saturates each part of each branch alone, in both directions, and
       reads the flags later; the level's ``equiv`` check.
   * - E3
     - The plan said that each function is one spare cell, and named g0705 both as the
       carrier's rounding cluster and as a cluster of the read terms.
     - low
     - The specification gives the cells of each term and the mapping table.
     - The mapping table in *Ludlow-DPD specification*, section Metal-only change eco1.
   * - E4
     - The comments of the RTL patch were sentences joined by semicolons, and one
       restated the code.
     - low
     - Bare labels, with one sentence on the set that meets the clear.
     - The RTL patch.

Review of the speed grade fast
==============================

The grade's plan (*Ludlow-DPD specification*, section Speed grade fast, with its
constraints, flow settings, design file, sign-off configuration and make targets) was
reviewed in the same way by a reader who had only the requirements and that plan. Its
periods, uncertainties, port, reset and scan budgets, stage and SRAM budgets, latency
and power goal recompute to the figures stated. The faults are in what checks them.
The review's serious findings are rated high and its minor ones low.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The power workload of the level's sign-off is given as
       ``test=workload +period_ns=0.7398``. That is neither the name of a bench run
       (``test=workload,period_ns=0.7398``) nor a plusargs string. The power check
       stops with a configuration error, so the 28.67 mW goal is never measured and
       the level can't pass.
     - high
     - The workload names the run ``test=workload,period_ns=0.7398``.
     - ``signoff run`` with ``--only power`` on the level, which no longer reports
       the workload.
   * - F2
     - The ±20 ps pin skew and the chip's ±20.6 ps pin budget come from a port-register
       window of 40.7 ps less 20.1 ps. At 739.8 ps the window is 37.0 ps. In the same
       slot with the same chip budget, a port register may lie only 16.4 ps from its
       mean at SS (13.4 at TT, 11.9 at FF). The grade allowed 37.0 ps, so a build at
       30 ps would sign off and miss the neighbours' port budgets in the chip by up to
       13.6 ps.
     - high
     - The grade holds its port registers to 16.4, 13.4 and 11.9 ps at SS, TT and FF,
       which keeps the release's pin budget and skew. *Ludlow-DPD integration notes*
       state the grade's figures.
     - ``make clocks`` at the level, with a fault that moves one port register's clock
       by 20 ps.
   * - F3
     - The design margins of the grade (setup +10 ps at SS, hold +6 ps at SS and FF)
       were checked nowhere, because sign-off bars slack at zero. The multiplier
       stages are planned at about -5 ps, so a build that closes them at +1 ps would
       sign off.
     - high
     - Goals on ``setup_slack_ns`` (at least 0.010) and ``hold_slack_ns`` (at least
       0.006) in the level's sign-off configuration.
     - The level's ``goals`` check.
   * - F4
     - CI ran no check of the grade. It had no lock, design and bench run, no early
       sign-off and no placed-design check, and the level lacked the release's four
       floorplan faults. A change under which the grade's patches no longer apply, or
       its bench fails at 0.7398 ns, would land unseen.
     - high
     - ``make ci`` runs lock, design and bench on the grade, and the level's
       configuration has the four floorplan faults on its own databases. CI does not
       place the grade, which would add about six minutes; its placement is checked by
       the floorplan faults and the level's sign-off.
     - ``make ci``. A dry run of it names the level.
   * - F5
     - ``make GRADE=fast synth``, the selection that the Makefile describes, builds
       release 1.3's RTL at 1351.68 MHz into the release's own build folder. Beside a
       release run it overwrites that run's netlist and databases.
     - high
     - GRADE selects the grade's own build folder and its patched copies of the RTL
       unless both are given. The thread count stays in two places, the Makefile's
       for the tools' command lines and the grade's settings for the scripts, both 6.
     - A dry run of ``make GRADE=fast synth`` names ``build/ludlow_dpd_fast``.
   * - F6
     - ``make crossings`` starts six sessions of two threads whatever the level's
       thread count is. That is 12 threads at a level of 6, and up to 24 when
       ``make signoff`` runs the grade beside the release on 15 cores.
     - low
     - The grade's six crossing sessions take one thread each.
     - A dry run of ``make fast-checks``.
   * - F7
     - The grade's port-register window setting is read by no flow step. The clock
       report prints it as a limit that it never checks, and the limits were
       rounded up (36.99 to 37.0 ps, 73.98 to 74.0 ps).
     - low
     - The clock check fails on the limits of F2 where a grade sets them. The window
       of 37.0 ps stays as printed, since sign-off measures it.
     - The fault of F2.
   * - F8
     - A dry run of ``make fast-signoff`` or ``make signoff`` runs the real sign-off
       and empties the levels' report folders, because each command shares a recipe
       line with a recursive make.
     - low
     - None. GNU make runs a recipe line that names ``$(MAKE)`` even in a dry run, and
       the levels' recipes keep their status across the line. Left as it is and listed.
     - Not covered.
   * - F9
     - Sign-off read the release's scan-shift constraints, while the flow reads the
       grade's. The two are equal today only because one sources the other.
     - low
     - The level's scan-shift mode names the grade's constraints.
     - The level's ``sdc`` check.
   * - F10
     - The drop-in comparison of the grade's abstract with release 1.4's had no fault
       to show that it fails. The plan also named the committed abstract where make
       compares the built one.
     - low
     - A fault that moves one pin shape of the built abstract. The text names the
       built file.
     - The level's ``faults`` check.
   * - F11
     - The plan gave ``scan_en`` a 148.0 ps budget in functional mode, but case
       analysis holds it constant in both modes, so no path from it is timed.
     - low
     - The text says that ``scan_en`` is held in both modes and has no timed budget.
     - The specification.
   * - F12
     - The grade's RTL list was the release's list in the grade's folder. A grade
       patch that adds a module file would not be synthesized.
     - low
     - None yet, since the grade has no RTL patch. A patch that adds a file must add it
       to the grade's list too. Left as it is and listed.
     - Not covered.
   * - F13
     - The grade's constraint, settings and sign-off files opened with summary
       headers, against the team's style.
     - low
     - Left as they are. The headers state where each file's values come from, in the
       style of the release's files of the same kind.
     - Not covered.

Weaknesses fixed in release 1.5
===============================

These weaknesses of release 1.4 are fixed in release 1.5, and each fix has a test or a
run of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - An AXI reset, with e the first AXI edge that samples ``axi_rst_n`` low and r the
       first that samples it high again. The response registers clear only with the
       slave's own reset, from AXI edge e+2. A response that falls due at edge e or
       e+1 is shown, and one already shown stays, in the first two cycles of the
       reset. At the minimum length of two AXI cycles that response still stands after
       ``axi_rst_n`` is high again, although a slave must drive BVALID and RVALID low
       during reset (*AMBA AXI and ACE Protocol Specification*, section A3.1.2 Reset).
     - medium
     - BVALID, BRESP, RVALID and RRESP are cleared at every AXI edge at which the
       ``axi_rst_n`` port or either flop of the AXI reset tree is low, so BVALID and
       RVALID are low after AXI edge e up to AXI edge r+2 (*Ludlow-DPD
       specification*, section Resets). RDATA still clears from AXI edge e+2.
     - ``reset_responses``, the second part of the testbench run ``+test=axi_reset``.
   * - N2
     - A scan shift started 300 to 400 core cycles into an update with ``PASS_LEN``
       = 20 stops the simulation on ``write_address_of_read`` at M = 2 and on
       ``bin_shift_after_reads`` at M = 3. Scan shift opens every clock gate, and the
       schedule's rules that the engine's assertions check do not apply to shifted
       data.
     - low
     - The assertions of ``dpd_engine`` and ``dpd_engine_schedule`` are disabled
       while the core reset is asserted or ``scan_en`` = 1. After a shift the flops
       hold shifted data until the functional reset, as after power-up (*Ludlow-DPD
       specification*, section Test). They can still fire when ``scan_en`` falls
       with the resets high, before the core reset reaches the engine, so the bench
       leaves scan shift with both resets already low.
     - ``scan_pass``, the second part of the testbench run ``+test=clip``.
   * - N3
     - Row E1. At release 1.4 the two ``clip_result`` registers stand in spare
       clusters off their slice columns, about 4.8 um west of the carrier's column
       and 45 um south of the end of the peaking one, outside the slice report.
     - medium
     - Release 1.5 builds them from synthesis as scripted slice registers in their
       stage-11 columns, so the slice report covers them among 3,276 scripted
       registers held to the 2 um bound (*Ludlow-DPD specification*, section Slice
       placement).
     - The slice report of release 1.5's run r39.
