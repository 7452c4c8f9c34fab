Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and read only the requirements and the plan. Each fault below comes
with the case that shows it. The architecture was changed as listed, and
no requirement was eased. The last column names the test or run that
covers the case and its state at commit a35052e, whose full
configuration is recorded in ``runs/full_config_a35052e.rst``, unless
another commit is named. Unit testbenches run in CI (``make test``); the scenarios of the
full configuration run outside it, and their results are in the run
record ``runs/full_config_*.rst``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - R1
     - Back-to-back in-order segments of one flow on one port. The next
       lookup comes about 58 byte times after the previous frame ends,
       while that frame still owns its record because its write-back waits
       for the matcher, so a straddling pattern is missed.
     - high
     - Write-back at the FCS status. A flow client holds its next lookup
       until the previous write-back or release is issued, and the engine
       serves each port in order.
     - Parser unit test ``tb_straddle`` (73 segments, every straddle found,
       no out-of-order count) passes. Top-level scenario ``backtoback``
       passes in both variants, judged at the stated rate with no frame
       refused and no guard firing.
   * - R2
     - Port 2 owns Q, port 0 evicts P for X, port 1 looks up Y early or
       late. The lookup order is the same, but Y is refused in one case
       and evicts X in the other, so the model cannot follow the lookup
       order alone.
     - high
     - The testbench logs every flow-engine operation in service order.
       The model replays the interleaving and computes every outcome
       itself.
     - Flow-engine unit test of the cross-port case passes. The short
       top-level runs compare every flow operation of the log. Top-level
       scenario ``churn``.
   * - R3
     - A store of 24 and 32 EBRs holds 12,288 and 16,384 words, but the
       rule sets need about 21,000 and 31,000.
     - high
     - The store is sized from the rule sets (48 and 64 EBRs, arithmetic in
       the specification). The compiler reports words per rule and names
       the sids that do not fit.
     - Compiler tests with the oversize set (214 sids named) and the team's
       sets (whole, 89% and 79% of the stores) pass. Loading the full sets
       into the device is part of the full configuration.
   * - R4
     - ``content:"user"; nocase`` as fast pattern against ``USER admin``.
       The folding matcher hits, a case-exact confirm fails, and the alert
       is lost.
     - high
     - The confirm uses the content's own case mode.
     - Verifier unit test of nocase passes, with a planted fault that
       removes folding caught. Top-level scenario ``case``.
   * - R5
     - Region bases on multiples of 16 lines make four ports fed the same
       traffic in step write one bank every cycle.
     - medium
     - Line ``k`` of port ``p`` is in bank ``(k + 4p) mod 16``. Parsers
       write whole lines under a rotating grant.
     - The four parsers now share one write bus at four times their line
       rate, so the bank of a line no longer matters for writing. Payload
       buffer unit test of the write arbitration passes. Top-level scenario
       ``lockstep`` passes in both variants with no frame refused and no
       guard firing.
   * - R6
     - A payload of one repeated fast pattern gives 1,457 dispatches. The
       guard frees the region while threads still read it and the late
       verdict is taken by the next frame.
     - high
     - Verdicts carry port and frame number. The guard cancels, and the
       region is freed only after the guarded verdict. A rule is dispatched
       once per frame and a program has a step budget.
     - Egress unit test of cancel and guarded verdicts passes. The
       dispatcher unit test has directed cancel cases (ahead of the
       descriptor, queued, running, mixed, finished, and sweeps around
       intake and the verdict), which pass since 8dbad46 with the slowest
       acknowledgement at 39 cycles. Top-level scenario ``repeat-load``
       (every eighth frame a payload of one repeated four-byte fast
       pattern whose program reaches its step budget, at the stated load)
       passes in both variants: the guard fires on exactly the 1,000
       repeated frames, each cancel ends in one counted guarded verdict,
       and every other frame compares.
   * - R7
     - A 1 us receive-domain reset at byte 600 of frame F makes the parser
       read the next frame G as the rest of F and forward a spliced frame.
     - high
     - The receive FIFO flags its flush, the parser closes the frame as bad,
       and the MAC discards a refused frame until the next SFD.
     - MAC and parser unit tests of flush pass. The short top-level
       ``resets`` case resets each domain in mid-frame with an access in the
       first cycle after each reset, and passes in both variants.
   * - R8
     - The host disables inspection mid-frame and writes tables at once,
       so the frame's programs run partly against new programs.
     - medium
     - ``STATUS.quiescent`` gates table writes, and early writes are
       refused with an error status.
     - Shell unit test of refusal passes. The short ``ci`` case disables
       inspection in mid-frame and requires the refused words and the error
       status, and passes in both variants.
   * - R9
     - A hung stage keeps frames out of the buffer, so no frame ages and the
       heartbeat never stops; sensor overload is mistaken for a stall.
     - medium
     - A 64 us progress watchdog per stage fires only with work pending.
       The latency guard keeps overload moving in both variants.
     - Shell unit test of trip and recovery (stall, lost receive clock, lost
       lock) passes. The short ``resets`` case stops a PHY clock and checks
       that the heartbeat stops within 1 ms and resumes. The ``load`` and
       ``repeat-load`` cases run overloaded without a heartbeat stop, since
       a cancel that arrives before its frame's descriptor is kept per port
       (dd2cdac). Before that the inline ``load`` case of ad01d7c stopped
       the heartbeat.
   * - R10
     - A stall reset between the words of a write-back leaves a record with
       one flow's key and another's tail.
     - medium
     - The SRAM controller completes a started burst before its reset
       takes effect. After a lost lock the table is cleared.
     - Flow-engine unit test of a reset at each word of a write-back and of
       a read passes.
   * - R11
     - A 16-byte window at any offset needs a bank select and byte rotate
       per output bit, far over the LUT estimate.
     - high
     - A grant returns one aligned line and the cluster aligns bytes.
     - The buffer is 11,467 and 13,772 LUT sites, within the estimate,
       and routes out of context at 118.8 MHz against 119 MHz. Not met for
       the cluster, 5,324 sites each against 2,200
       (``runs/area_round_55a567f.rst``).
   * - R12
     - A 17-byte scan touches two banks every step, and a rotating arbiter
       grants about 4.9 of 10 requests.
     - high
     - A thread keeps its last two lines and reads one new line per step.
     - Verifier unit tests pass. Grants per cycle are reported by every
       top-level run (0.01 to 0.05 in the short cases, 1.22 inline and 1.17
       sensor in the ``load`` cases at 266738f, with 0.15 and 0.18 conflict
       stalls).
   * - R13
     - The 24.1-cycle budget ignores the copy link.
     - medium
     - A program holds its cluster for the larger of copy words and steps.
       The compiler reports words per rule.
     - Rate runs at 64 and 80 programs per KB in the full configuration.
       Both ``load`` cases take every frame with no guard cancel at 266738f
       (``runs/full_config_266738f.rst``), since a fast content's search
       ends at a hit whose fingerprint does not come again in the frame
       (``runs/rate_attempts_a2f2952.rst``). Before that the clusters
       verified about 30% of the frames within the guard.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - S1
     - Inline. S2 completes a straddling pattern and is dropped, but its
       tail was already written to the record. TCP retransmits S2, which is
       now behind the expected sequence number, is inspected alone and is
       forwarded.
     - high
     - A drop of a TCP frame with a record blocks the record. Later
       payload segments of the flow are dropped until a SYN restarts it,
       and the port's blocked-key list catches segments already past their
       lookup. A block changes only the record that its frame's lookup
       found, told apart by a stamp of frame numbers that a SYN write-back
       or a new install moves past the block's frame.
     - Egress unit test of the blocked-key list (two and three flows
       blocked close together, a full list of 128 entries caught at 128
       frames and passed at 129) and flow-engine unit tests of BLOCK pass,
       and so do the flow-engine cases of a block after, merged into and
       before a SYN write-back, the model tests of a block in every order
       around one or two SYNs, and the full case ``syn-after-drop``
       (87c2960), which on 1aeb15f compares 214 frames and meets its 21
       stated verdicts.
   * - S2
     - A duplicate of an old segment rewrites the record, so the next
       in-order segment loses its prefix.
     - high
     - Sequence numbers are compared modulo 2^32. An older segment leaves
       the record unchanged, a newer one replaces it, a SYN restarts it.
     - Parser unit test of every row of the sequence table and model tests
       pass. Top-level scenario ``reorder``.
   * - S3
     - A flow seen on two ports shares one record, so each port's in-order
       stream looks out of order.
     - medium
     - The receive port is part of the stored key. The bucket hash stays
       on the 5-tuple.
     - Model test of one 5-tuple on two ports passes. Identical traffic on
       four ports still needs four records in a two-way bucket, so two ports
       are refused (listed as a known issue).
   * - S4
     - The model replays the engine's own log, so a flow client that
       issues operations in the wrong order or kind passes.
     - medium
     - The model derives each port's operations from its frames and fails
       on any missing, added, changed or reordered operation, taking only
       the interleaving from the log.
     - Model tests with omitted, added, changed and reordered operations
       pass, and the top-level run with a dropped log line fails as it
       must.

Changes of the area rounds
--------------------------

These changes moved state into block RAM or shortened a path to make the
design fit. Each was read against the plan in the same way, by working
concrete cases through it, and the cases found are listed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - A1
     - The cluster reads the running thread's lines from its line RAM
       instead of a held copy. A thread that ran with a line read pending
       would compare against a line being written.
     - none
     - A thread runs only with no read pending, so no case fails.
     - Verifier unit test and its planted faults pass. The short runs of
       both variants pass. The inline ``load`` case compares clean.
   * - A2
     - The backtrack stack is in a second EBR per cluster, read every cycle
       at the running thread's top. A pop in the cycle after a push, a pop
       or a thread switch would read the old top.
     - medium
     - A pop comes at least three cycles after a push, a pop or a switch.
       A later change that lets a newly switched-in thread fail at once
       breaks this.
     - Verifier unit test, in which a stack read one cycle late gives 19
       errors.
   * - A3
     - The cluster keeps one tuple register for the latest start. A start
       of another thread between a thread's start and its HDR word, or an
       HDR program shorter than six words, would check the header against
       the wrong tuple.
     - medium
     - The dispatcher frees a copy lane two reads before its copy ends and
       an HDR program has at least eight words. A simulation assertion
       stops any run in which an HDR word follows another thread's start.
       Hardware has no check.
     - The assertion is live in every unit, short and full run, and was seen
       to fire on a planted fault.
   * - A4
     - Forwarded lines cross into core_clk through one dual-clock EBR store
       of 128 lines per port. A slot rewritten before it was read would
       send the wrong bytes.
     - none
     - A sequencer keeps at most 120 lines in flight and counts each one
       until the unpack has taken it, after its read, so a slot is never
       written again before it has been read.
     - Egress unit test and its planted faults pass. Short runs pass.
   * - A5
     - The verdict bits of the four ports share one EBR. A port's head waits
       up to eight more core_clk cycles per inspected frame.
     - low
     - Accepted, because egress takes every verdict within a few cycles
       (``runs/full_config_0a75b1e.rst``).
     - Egress unit test passes. Full configuration of ``a35052e``.
   * - A6
     - The dispatcher keeps the wide slot context in four EBRs, written a
       cycle after intake and read without a bypass. A start in the cycle
       after intake would read the old context.
     - none
     - A slot is written only before its first start.
     - Dispatcher unit test passes its context check.
   * - A7
     - ``dispatch_cross`` carries a port's hits and closing descriptors in
       one EBR and hands over a descriptor and then exactly its hits. A
       descriptor whose hit count disagreed with the hits sent would
       misalign the port until a reset, as with the two FIFOs before.
     - low
     - The matcher writes the count and the hits from one list. A port's
       next descriptor waits for its last hit, about 7 verify_clk cycles
       per frame.
     - Crossing unit test at three clock ratios with resets on either side
       and five planted faults. Dispatcher unit test and short runs pass.
   * - A8
     - The flow engine keeps record words 1 to 3 in five EBRs read at the
       decision edge. A lane write to the head slot in the decision cycle
       would be read stale.
     - medium
     - A word or patch for the head slot blocks the decision in the next
       cycle.
     - Flow-engine unit test passes its case of a block that decides just
       after the write-back patch of its record while the next probe's words
       take the same lane. The planted fault ``compare_before_patch`` is
       caught there. Both Murphi models pass.
   * - A9
     - The sensor now uses all 208 EBRs, so the later flowbits change has
       no block RAM left.
     - medium
     - Open. Reverting A6 frees four EBRs for about 160 LUT sites.
     - Pack of both variants (``runs/area_round_55a567f.rst``).
   * - A10
     - A cancel of a frame whose hits wait behind another frame's hits was
       answered only when those hits had been walked, so with the clusters
       busy the acknowledgement had no bound (dispatcher test ``queued``,
       1,027 cycles).
     - high
     - The dispatcher counts waiting entries and running threads of a slot
       apart and answers a cancel once the frame is closed and its threads
       are back. A cancel kills the frame's entries where they wait in the
       queues and the map walk, so the slot is freed with the guarded
       verdict, and the last free slot is kept for a frame cancelled ahead
       of its descriptor. A cancelled thread reports without waiting for
       its copy or its queued reads, and the bound in the specification
       has a figure for every term.
     - Dispatcher unit test passes at 8 and 10 clusters, including the
       backlog, wrap (65,281 uninspected frames) and intake-full cases, each
       guarded verdict checked against the dispatcher's terms of the bound,
       and the verifier stop-time cases pass (1aeb15f). Out of context the
       dispatcher at 10 clusters reaches 124.0 MHz on seed 1 and 120.8 MHz
       on seed 2 (target 119).

Mends after the full configuration of 22fedc4
---------------------------------------------

These faults were mended after the full configuration of 22fedc4. Each
row gives a case that shows the fault, the change and the test that
covers it, with the commit of the change. Unlike the plan, the changes
have had no independent review. The full cases named here were run with
each change before the changes were merged, and only those marked
1aeb15f were run again on the merged tree.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - M1
     - A read sent while the answer of the previous read still waits for
       room upstream (TXE# high, or behind an export packet) is answered
       with the previous read's data, and a read of 0x0180 to 0x01FF
       answers a MAC register. In the sensor a steady export stream keeps
       the bus writing, and a read is never answered.
     - high
     - The decoder takes the next command only once the previous answer
       has entered the upstream buffer, page 0x01 decodes only the MAC
       blocks, and the bus turns after at most 63 cycles in one direction.
     - Shell unit test batches under TXE# held, TXE# runs and export
       packets, and reads of every unmapped hole, pass in both variants.
       On the old decoder 3 of 12, 4 of 7 and 1 of 8 reads were answered,
       and on the old bus sequencer 0 of 4 behind a steady export stream
       (078e4da, 8db2273). The short ``ci`` case reads registers in batches
       under TXE# flow control and behind alert packets. On 1aeb15f its
       reads pass in both variants and the inline case passes (2,651
       comparisons). The sensor case then fails, with no answer to a read
       of 0x001C at 1,758.9 us and the disable checks after it, because
       the ``stall`` event of ``tb_top.sv`` takes its duration from a
       variable that the ``slow`` line behind it has overwritten, which lets
       the host hold TXE# for 600 us instead of 30.
   * - M2
     - A verify_clk datapath reset clears the export crossing's read side
       at any point of a bridge_clk cycle. An edge inside the capture
       window of the cycle that writes a packet's last byte leaves some
       commit flops old and some new, and stale packet memory goes to the
       host. The receive alive bits, the flow-clear level, the export work
       flag and the verify idle flag were combinational terms sampled by
       synchronizers, and a glitch of the clear level starts a second
       flow-table clear after a relock.
     - medium
     - The framer takes each byte into one register and the cut through a
       ``cdc_sync`` of its own, ``control_regs`` settles a program-store
       word in one flop, and each of these levels leaves its domain from a
       flop.
     - Neither such an edge nor a glitch can be produced in zero-delay
       simulation, so these rest on the argument in the specification
       (Clocks and crossings). The shell unit test sweeps 24 cuts and
       requires whole packets, with the planted fault ``cutshort`` caught,
       and a simulation check stops a run in which a byte arrives before
       its cut (e802945, c8718ad, 7b60f8d, ab7f820).
   * - M3
     - The parser stamped a frame when it took the first word, so a frame
       that waited in its receive FIFO was guarded late. In the inline
       ``load`` case 958 forwarded frames took more than 50 us, the worst
       64.78 us.
     - high
     - Each MAC stamps the frame at its first byte from a Gray time base
       and carries the stamp in the status word. The stamp follows the time
       base for three cycles after a receive reset.
     - MAC unit test ``tb_stamp`` passes with every stamp 0 to 9 cycles
       before the first byte and at most 2 late after a receive reset, and
       fails every frame on the old MAC and parser (031ae68, 363e11b). The
       latency check of the inline ``load`` case gave a worst 46.85 us
       with this change and the SRAM capture below, before the egress
       start rule, and 32.38 us over 8,000 frames at 266738f.
   * - M4
     - With the pin manual's figures a read word is valid at the pins from
       9.1 to 13.9 ns after the falling edge that clocks the SRAMs, so the
       falling-edge sample at 8 ns takes the previous word or a mixture.
       The full ``straddle`` case at the slow corner fails 1,518 of 3,702
       comparisons.
     - high
     - Read data is taken with the rising-edge sample (Q0) of IDDRX1F at
       12 ns, and the read delay stays 7.
     - Flow-engine unit test with the SRAM pin model delayed as in the
       budget passes, where the falling-edge capture fails 1,713 checks
       (ea33607). The full ``straddle`` case passes at both corners with
       3,702 comparisons.
   * - M5
     - A PHY clock lost inside a frame leaves the parser waiting for the
       rest of the frame, and its stall watch races the 64 us lost-clock
       detection. When the watch wins, both datapaths are reset and frames
       of other ports are torn. A host that holds TXE# high for 64 us keeps
       egress busy through the export and trips the egress watch.
     - high
     - A port's watch counts only while its receive FIFO offers a word and
       the matchers' watch only while something is offered to them. Export
       data that waits for the host is not egress work.
     - Export unit test (egress watch tripped on the old RTL in both
       variants) passes with the losses equal to the counters, and a
       planted stall still trips (fac9107, fc67e82). The full case
       ``clock-cut`` passes inline (72,103 comparisons) and ``host-stall``
       in both variants (3,702 and 3,343).
   * - M6
     - Inline, one port sends in-order segments behind 65- to 138-byte
       headers while three ports send back-to-back 1,518-byte frames whose
       jobs come together. The payload's first line reaches the sequencer
       after the last header byte has left, and the MAC sends 0x00 with
       TX_ER.
     - high
     - A frame is handed to the MAC only when all of its lines are in the
       line store, and the read credit is 120 lines. The transmit start
       grows to at most 5 us.
     - Egress unit phase with four MACs passes (12 underruns before). The
       full case ``prefix-load`` fails with TX_ER on phy0 before and passes
       after with 5,260 comparisons (3b5d51c).
   * - M7
     - Inline, flows A and B of one port are dropped in turn before A's
       next segment, looked up before A's block reached the table, is
       released. The one-register catch holds B, so A's segment is
       forwarded.
     - high
     - A ring of 128 blocked keys and SYN restarts per port in one EBR,
       searched before each decision over the previous 128 frames. The
       inline queue stops at 112 frames so that the window covers every
       such segment.
     - Egress unit cases of two and three flows and a full list of 128
       pass (8599084). The full cases ``block-two`` and ``block-three``
       pass with 229 and 280 comparisons at 266738f, with a model that
       keeps the same list (bf34faa).

Mends after the full configuration of 266738f
---------------------------------------------

These faults were found after the full configuration of 266738f. The full
configuration of 45d3eb8, which holds all three changes, passes every case
(``runs/full_config_45d3eb8.rst``). As above, the changes have had no
independent review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - M8
     - Both variants. A thread resumed straight into its search while the
       idle cluster stood at P_WIN2 found its search empty, because the
       short-window check of a fast content seen once read the previous
       thread's window. A rule that matches gave no match (169 of 170
       matches inline, 1,068 of 1,071 sensor, in runs outside the
       repository).
     - high
     - The check is armed only by the running thread's own window phase
       (be2884b).
     - The cluster testbench's switch rounds reach the stale window and
       fail on the RTL of 6c0d8fa and on the mutant ``switch_window``
       (ab02275, ``runs/cluster_switch_window_ab02275.rst``).
   * - M9
     - Both variants. A lost PHY clock clears the receive FIFO's read side
       at any point of a core_clk cycle under the parser's queue, the MAC
       counters, the event crossings and the stall watch, and a datapath
       reset clears its write side under the MAC receive state and
       ``quiescent`` and the clear flags under the configuration
       registers, any of which an edge inside the capture window can
       split.
     - medium
     - A read stage and a flush synchronizer in the MAC, one settling flop
       for each level on the write side and in ``control_regs``, the event
       toggle kept through a source reset, and the clear edge found on the
       configuration reset (50776ea, 8f476ee).
     - ``make reset-cross`` lists 141 receivers per variant at be2884b and
       none outside its intended table after the mends. The MAC receive
       clock cut test fails at all 40 phases before and passes after, and
       the shell testbench checks the table refusal and the clear requests
       (4c826d0, ``runs/reset_crossing_8f476ee.rst``). An edge inside a
       capture window cannot be simulated, so the mends rest on the
       specification's argument.
   * - M10
     - Inline. A flow evicted and installed again by a SYN as the 255th
       install after its first took the generation of its dropped segment,
       so the segment's late block blocked the new connection.
     - high
     - The record keeps a stamp of frame numbers, moved up by a hit, set by
       an install and a SYN write-back, and a block acts only while the
       stamp is at most 128 frames behind its frame (1718de4).
     - The full case ``reinstall-block`` with 250 to 258 installs fails on
       be2884b at 254 and passes after, with its flow-log check of the
       order. Model tests of every stamp rule and the model's check of the
       128-frame bound, flow-engine unit tests and the Murphi models
       (``runs/flow_stamp_1718de4.rst``).

Protocol models
---------------

The two Murphi models of the flow-engine ownership protocol
(``doc/flow_protocol.rst``) found no error in the final design. Writing them
settled three points that are now in the interface manual: a BLOCK that
finds its record owned is merged into the owner's write-back, a clear drops
every ownership so that a late write-back or release has no effect, and
BUSY cannot occur once the receive port is part of the key. Every fault
that the models reported during their development became a directed test
of ``tb/unit/flow_engine``, and ``formal/mutants.sh`` shows each check of
the models failing on a planted fault.
