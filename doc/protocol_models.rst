==========================
Ludlow-DPD protocol models
==========================

The coefficient bank swap, the replay of an update and the engine's read-modify-write pipeline form a memory
protocol with ordering and replay rules. Two Murphi models in ``model/`` check it at the smallest size at which
requests collide. ``bank_protocol.m`` holds the messages between the AXI slave, the core registers, the update
engine and the forward path, with both resets striking at any step. ``engine_pipeline.m`` runs one pass and its
replay cycle by cycle on the engine schedule, with the shadow bank, the update pipeline and its forwarding.

Running the models
==================

``make model`` (``model/model.mk``, run from the repository root) translates each model with rumur, compiles the
verifier with ``-std=c11 -O2 -mcx16`` on two threads and runs it under ``build/model/``. The pipeline model is run
at M = 2 and at M = 3. The target fails on any error, on a cover that is never reached, or when rumur is missing.
It is not part of CI.

.. list-table:: Results (rumur 2025.02.02, two threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``bank_protocol``
     - 3,559,020
     - 21,193,352
     - 88 s
     - no error, all covers reached
   * - ``engine_pipeline``, M = 2
     - 98,613
     - 1,138,092
     - 2 s
     - no error, all covers reached
   * - ``engine_pipeline``, M = 3
     - 849,225
     - 9,926,844
     - 24 s
     - no error, all covers reached

The time of ``bank_protocol`` includes the liveness check, which takes more than half of it.

Message model
=============

Contents
--------

Software starts one transfer at a time. The slave toggles the request flag, and the core takes the request when
the flags differ, neither reset is asserted, it executes no command and no pulse to the engine is pending. The
address and data held by the slave are chosen when the core takes them, since nothing reads them earlier. The
core executes CTRL writes (every combination of RUN, UPDATE, SWAP and AUTO_SWAP), writes of STEP, ALIGN and
PASS_LEN, table writes of any gain to any bin, shadow reads, bank reads and SYNC, with the refusal rules of the
specification. A table write with RUN = 1 is three steps (shadow write, bank toggle, write of the new shadow),
and SYNC copies one word per step. The core answers by copying the request flag into the acknowledge flag.

The engine takes ``update_start`` with the settings of the accepted UPDATE, waits for a sample with both valids,
captures three consecutive samples, runs the pass one sample per step on the shadow bank, waits for the commit,
toggles ACTIVE_BANK and runs the replay into the new shadow. The history bin is reloaded from word 0 at the start
of the pass and of the replay. A sample of the forward path reads the active bank in one step.

Each reset is the output of its reset tree as both domains see it. The core applies its reset in the step that
asserts it, and the AXI domain applies its reset in a later step. Each domain takes the other domain's reset in
a step of its own, and a reset is released only after both domains have taken it, which stands for the minimum
reset lengths. A rule that may fire once stops all further
resets, so that progress can be checked.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - Expected in
     - Error otherwise
   * - request (flags differ)
     - a transfer that the slave started and the core has not taken
     - phantom request, request run twice
   * - answer (flags equal again)
     - the slave waiting for a transfer that the core executed and answered
     - answer without execution, request answered twice
   * - ``update_start``
     - idle engine
     - update_start reaches a busy engine
   * - ``swap_request``
     - engine waiting for the commit
     - swap_request reaches an engine that waits for no commit

Size
----

The model has one branch, two bins, gains of 2 bits with saturation (-2 to 1), M = 2 and a capture of three
words standing for 256. A captured word holds only its bin. The error of sample n is +2 when word n + ALIGN is in bin 1 and -2
otherwise, and the delta is that error rounded by STEP (0 or 1) with ties away from zero. Tap 0 and the cross gain
of sample n update word b(n) and tap 1 updates word b(n-1). STEP, ALIGN and PASS_LEN are written together as one
of three settings. Settings 0 and 1 differ in every field, and setting 2 overruns the capture, so UPDATE is
refused. At power-up the banks differ in both bins and SYNC_REQUIRED is set.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - one owner per bank
     - The forward path claims the active bank while RUN = 1, the engine claims the shadow bank while it is busy,
       and a table command claims the banks it still has to access. No bank has two claimants, and every access
       is made by the only claimant.
   * - banks equal when idle
     - With the engine idle, SYNC_REQUIRED = 0 and no coefficient write with RUN = 1 between its two writes,
       both banks hold equal words.
   * - active bank holds the committed words
     - With SYNC_REQUIRED = 0 the active bank equals the words that software wrote and the last commit made.
       The commit's words are computed from the capture with the settings of the accepted UPDATE.
   * - no update lost or applied twice
     - Each run of the pass or the replay writes its bank once, and when BUSY falls both banks have been written
       exactly once.
   * - request answered at most once and never run twice
     - The message errors above, and the flags are equal whenever no transfer waits and no reset is asserted.
   * - swap request never lost
     - ``swap_request`` reaches the engine only while it waits for the commit, and the liveness property below.
   * - capture only while running
     - The engine waits for or takes capture words only while RUN = 1.
   * - no deadlock
     - Rumur's deadlock detection, and a liveness property: from every state, a state with both resets
       released, the slave idle, no command executing and the engine idle is reachable without further resets.

Left out
--------

The peaking branch is left out. It shares ACTIVE_BANK, the addresses and the ownership rules with the carrier
branch, and with both branches the model passes 22 million states after four minutes. Also left out are the
fields within a word and the per-update read-modify-write (both in the pipeline model), the shaping table and the
capture buffer reads, CAPTURE_DONE, CAPTURE_ERROR and PASS_CYCLES, the response codes as seen on the bus, the AXI
handshake signals (software is taken to hold BREADY and RREADY high), the staging registers TABLE_INDEX and
TABLE_DATA, and the forward path's history.

Pipeline model
==============

Contents
--------

The model follows the engine schedule register by register. Slot j starts at cycle jP with P = 2M + 3, the
history slots j < M - 1 only load the bin and drive histories, and every later slot is a sample. The capture
buffer is read at t = 0 (word n) and t = 1 (word n + ALIGN), the drive history shifts at t = 1 and the bin history
at t = 3. The multiplier is a delay line of four registers. The cross operand is selected at t = 3 and issued at
t = 4, its delta is held at t = 8, and tap k is selected at 4 + kM and issued at 5 + kM. Update u_k reads word
b(n-k) at r = 6 + kM, registers the raw word at r + 1, merges at r + 2, adds and saturates at r + 3 and writes at
r + 4. The read address is compared with the last-read register, and on a match the merge takes the write
register. The write address is copied from the last-read register at the merge. The previous-read valid bit is
cleared at the start of the pass and of the replay, while the write register and the last-read address keep the
values of the pass. Read data is defined only in the cycle after an access.

A captured word holds its bin (three bins, taken as symmetric), the sign of the carrier drive and the sign of the
feedback. Every word is chosen when it is first read, and the replay reads the same words. A tap delta is e(n)
d(n-k) and the cross delta is e(n) d_other(n), all ±1, with the other branch's drive taken as the inverted own
drive. Fields are 2 bits (-2 to 1) and start at -1. PASS_LEN is 1, 2 or 3, and ALIGN is 1. After the last write of
the pass the swap follows, and the replay runs the same schedule into the other bank.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - merged word
     - At every merge the word equals the word after all earlier updates in sample order.
   * - update order and delta
     - The adds come in sample order and tap order, and every add gives the word that the sequential update
       gives.
   * - write address
     - The write address equals the address that the update read.
   * - final banks
     - At the last write of the pass the shadow bank equals the sequential application of all updates to the
       initial words, and the active bank is unchanged. After the replay both banks equal it.
   * - schedule
     - At most one access per cycle to the shadow bank and to the capture buffer, at most one multiplier issue
       per cycle, nothing in flight after the last write, and the last write at cycle (M - 2 + PASS_LEN) P + T
       with T = 10 + M (M - 1).

Covers confirm forwarding within a sample and across samples, b(n) = b(n-2) with b(n-1) different, three equal
bins in a row and a completed replay, at both values of M.

Left out
--------

The peaking branch (same schedule and addresses), the arithmetic of the delta and STEP, ALIGN values other than 1,
the capture, a core reset during the pass (the message model covers its effect on the banks), the wait for the
commit, which the model takes as one step, and field 3 at M = 2.

Modelling decisions
===================

The following points were not fixed by the specification and were decided for the models.

1. The core clears its acknowledge flag in every cycle in which it sees the AXI reset, also while it executes a
   command, and the completion of that command does not write the flag. The answer of a command is also dropped
   when it completes in a cycle in which the AXI reset is asserted.
2. BUSY is 1 from the acceptance of UPDATE, and COMMIT_PENDING is 0 from the acceptance of SWAP, so no second
   command can meet a pulse that the engine has not taken yet. The core takes no request while such a pulse is
   pending, which the RTL meets because a new request needs at least two AXI cycles.
3. A CTRL write with SWAP = 1 and AUTO_SWAP = 1 while COMMIT_PENDING commits once. With AUTO_SWAP = 1 at the end
   of the pass the commit follows without COMMIT_PENDING being seen.
4. RUN = 0 after the capture does not stop the pass. SWAP with RUN = 0 commits, and the replay runs without
   samples.
5. The equality of the banks excludes a coefficient write with RUN = 1 between its first write and its second.

Findings
========

These findings change the specification or need an RTL check.

1. The specification says that after an AXI reset the core completes the command it has taken, drops its answer
   and then clears the acknowledge flag. If the flag is cleared only when the command completes, the flags differ
   (request 0, acknowledge 1) once the AXI reset ends. The next transfer then toggles the request to 1 and the
   slave takes the stale flag as its answer, although the core never executed it. The flag must be cleared while
   the AXI reset is seen (decision 1). See counterexample C2.
2. The statement that the banks of a branch hold equal words whenever the engine is idle and SYNC_REQUIRED = 0 does
   not hold during a coefficient write with RUN = 1, between its shadow write and the write after the toggle. The
   specification should add "and no coefficient write is executing", and the testbench must not compare the banks
   in that window.
3. The schedule's forwarding (compare with the previous read only) is correct at M = 2 and M = 3 for pass lengths
   1 to 3 and every bin pattern over three bins, so it meets the rule that every read is compared with every
   write in flight. It depends on four details, each of which fails when changed: the previous-read valid bit is
   cleared at the start of the replay (C13), the write address is copied at the merge and not at the add (C14),
   the bin history shifts at t = 3 and not earlier at M = 3 (C15), and reads are at least two cycles apart (C16).
   These deserve assertions in the engine RTL.
4. The fixes of S1 (latched settings, C4), S2 (SYNC_REQUIRED after a core reset, C3) and S3 (abort on RUN = 0,
   C5) hold in the model, and so do those of R1 (unequal banks at power-up) and R4 (phantom request, C1).

Counterexamples
===============

Each check was shown to fail once by a planted change in a scratch copy of the model. The steps below are the
shortest traces found on one thread, written as testbench steps. "Reset release" stands for the first cycle after
both resets end at power-up. In the pipeline traces, bins A and B are any two different bins and cycles
count from the first engine access of the run.

.. list-table::
   :header-rows: 1

   * - Case
     - Planted change
     - Failing check
   * - C1
     - the core takes a request while the AXI reset is asserted
     - request run twice
   * - C2
     - the acknowledge flag is cleared when the command completes
     - flags equal unless a transfer waits
   * - C3
     - a core reset leaves SYNC_REQUIRED as it was
     - banks equal when idle
   * - C4
     - the replay uses the live STEP, ALIGN and PASS_LEN
     - banks equal when idle
   * - C5
     - RUN = 0 does not abort a waiting capture
     - capture only while running
   * - C6
     - a coefficient write with RUN = 1 writes both banks at once
     - one owner per bank
   * - C7
     - the engine waits for a commit again after the replay
     - update applied twice
   * - C8
     - SWAP is accepted while the engine is busy
     - swap_request unexpected
   * - C9
     - COMMIT_PENDING is never set
     - no deadlock (liveness)
   * - C10
     - the replay keeps the bin history of the pass
     - banks equal when idle
   * - C11
     - no forwarding
     - merged word
   * - C12
     - the read is compared with the write register instead of the last read
     - merged word
   * - C13
     - the previous-read valid bit is not cleared at the replay
     - merged word
   * - C14
     - the write address is taken at the add
     - final banks
   * - C15
     - the bin history shifts at t = 2 (M = 3)
     - final banks
   * - C16
     - reads of one sample one cycle apart (M = 3)
     - write address
   * - C17
     - the cross add uses the tap 0 delta
     - update delta
   * - C18
     - the shadow index is not toggled at the swap
     - merged word

C1, phantom request after an AXI reset (R4):

1. Reset release. Write CTRL = 0, and let the core take it.
2. Assert axi_rst_n before the core answers. The core drops the answer.
3. The request flag still differs from the acknowledge flag until the AXI domain clears it at its next edge, so
   the core takes the same CTRL write again.

C2, stale acknowledge after an AXI reset:

1. Reset release. Write CTRL = 0 and take its response (both flags 1).
2. Start a second write (request 0) and let the core take it. A long command such as SYNC keeps it executing.
3. Assert axi_rst_n for its minimum length while the command runs, then release it.
4. The slave is idle with request 0 and acknowledge 1. A transfer started now ends at once with the old answer.
   The testbench should start a STATUS read in the first cycle after the AXI reset and check that it is answered
   only after SYNC completes, with the value after SYNC.

C3, core reset during a coefficient write (S2):

1. Reset release. SYNC, then write CTRL with RUN = 1.
2. TABLE_CMD WRITE to carrier bin 0 with a new gain. The core writes the shadow bank.
3. Assert core_rst_n before the toggle and release it.
4. The banks differ in bin 0 with the engine idle. The testbench checks SYNC_REQUIRED = 1, that CTRL with
   RUN = 1 and UPDATE end with SLVERR, and that both banks read back equal after SYNC.

C4, settings changed before the commit (S1):

1. Reset release. Write STEP = 0, ALIGN = 1, PASS_LEN = 1. SYNC.
2. Write CTRL with RUN = 1, UPDATE = 1 and AUTO_SWAP = 1.
3. Write STEP = 1, ALIGN = 0, PASS_LEN = 2 before the capture starts.
4. Capture samples in bins 0, 0 and 1. The pass, the commit and the replay follow.
5. The banks differ when BUSY falls. The testbench reads both banks (RUN = 0, TABLE_SEL 4 to 7) and checks them
   against the reference model with the settings of step 1.

C5, RUN = 0 during the capture (S3):

1. Reset release. Write the settings, SYNC, then CTRL with RUN = 1 and UPDATE = 1.
2. Write CTRL with RUN = 0 while the capture waits. The engine keeps waiting.
3. The testbench checks CAPTURE_ERROR = 1, BUSY = 0 and unchanged banks, here and after a RUN = 0 in the middle of
   the capture.

C6, coefficient write with RUN = 1 on the active bank:

1. Reset release. SYNC, then CTRL with RUN = 1.
2. TABLE_CMD WRITE to carrier bin 0. Both banks are written at once while the forward path owns the active bank.
   The testbench checks that the outputs change to the new gain exactly at a sample boundary.

C7, replay applied twice:

1. Reset release. Write the settings, SYNC, then CTRL with RUN = 1, UPDATE = 1 and AUTO_SWAP = 1.
2. Capture three samples in bin 0. The pass, the commit and the replay follow.
3. After the replay write CTRL with RUN = 0 and AUTO_SWAP = 1. A second commit runs the replay into the pass's bank.
   The testbench checks that ACTIVE_BANK toggles once per update and that SWAP after BUSY falls ends with SLVERR.

C8, SWAP during the capture:

1. Reset release. Write the settings, SYNC, then CTRL with RUN = 1 and UPDATE = 1.
2. Write CTRL with SWAP = 1 while the capture waits. The engine receives a swap request it does not expect.
   The testbench checks SLVERR and an unchanged ACTIVE_BANK for SWAP in every busy state before COMMIT_PENDING.

C9, pass waiting for ever:

1. Reset release. Write STEP = 0, ALIGN = 1, PASS_LEN = 1, a table write to bin 1, SYNC, then CTRL with RUN = 1
   and UPDATE = 1.
2. Capture three samples in bin 0, then write CTRL with RUN = 0. The pass ends and the engine waits for the
   commit. An AXI reset follows, after which no reset strikes.
3. No SWAP is accepted, so the engine never becomes idle. The testbench checks COMMIT_PENDING = 1 after the pass,
   also with RUN = 0.

C10, history not reloaded for the replay:

1. Reset release. Write STEP = 0, ALIGN = 1, PASS_LEN = 1. SYNC. Write CTRL with RUN = 1, UPDATE = 1 and
   AUTO_SWAP = 1.
2. Capture bins 0, 1 and 0. The pass updates b(1) and, by tap 1, b(0).
3. The replay takes b(1) as the history, so tap 1 updates bin 1, and the banks differ when BUSY falls.
   The testbench needs b(0) different from b(1) at the start of a pass.

C11, no forwarding (M = 2, PASS_LEN = 1):

1. Words 0 and 1 in bin A, so b(1) = b(0).
2. u_0 of sample 1 reads bin A at cycle 13 and writes it at cycle 17.
3. u_1 reads bin A at cycle 15 and merges at cycle 17 with the old word, so the tap 0 and cross updates are lost.

C12, compare with the write register (M = 2, PASS_LEN = 1): the words of C11. At the read of u_1 (cycle 15) the
write register does not yet hold u_0 (its add is at cycle 16), so the match is missed and u_1 merges the old word.

C13, previous-read valid kept for the replay (M = 2, PASS_LEN = 1): the words of C11. The first read of the
replay (u_0, bin A, cycle 13) matches the last read of the pass (u_1, bin A) and merges the pass's final word
instead of the replay bank's word, so the replay applies the pass twice.

C14, write address taken at the add (M = 2, PASS_LEN = 1):

1. Word 0 in bin A, word 1 in bin B.
2. u_0 reads bin B at cycle 13. u_1 reads bin A at cycle 15, which reloads the last-read register.
3. u_0 adds at cycle 16 with the address from that register and writes bin A, so bin B misses its update.

C15, early bin history shift (M = 3, PASS_LEN = 2):

1. Word 0 in bin B, words 1 to 3 in bin A.
2. Sample 2 starts at cycle 18 and sample 3 at cycle 27. Sample 3 shifts the bin history at cycle 29.
3. u_2 of sample 2 reads at cycle 30 and takes b(1) instead of b(0), so tap 2 of sample 2 updates bin A instead
   of bin B.

C16, reads one cycle apart (M = 3, PASS_LEN = 1): words 0 and 1 in bin A and word 2 in bin B. u_0 of sample 2
reads bin B at cycle 24, u_1 and u_2 read at cycles 25 and 26, and at the merge of u_0 (cycle 26) the last-read
register holds the address of u_1, so u_0 would write bin A.

C17, cross delta not held (M = 2, PASS_LEN = 1): words 0 and 1 in bin A. The add of u_0 at cycle 16 adds the
tap 0 delta to the cross field, and the two deltas differ because the two drives differ.

C18, shadow index not toggled (M = 2, PASS_LEN = 1): the words of C11. The replay reads bin A from the bank that the
pass wrote, and the first merge of the replay (cycle 15) holds the pass's word instead of the initial word.
