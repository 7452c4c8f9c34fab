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
       (every eighth frame a payload of one repeated fingerprint, at the
       stated load) passes in both variants at a35052e: the guard fires
       4,456 and 4,677 times, each cancel ends in one counted guarded
       verdict, and every frame compares.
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
       top-level run (0.01 to 0.05 in the short cases, 2.85 inline and 3.13
       sensor in the ``load`` cases, with 0.43 and 0.59 conflict stalls).
   * - R13
     - The 24.1-cycle budget ignores the copy link.
     - medium
     - A program holds its cluster for the larger of copy words and steps.
       The compiler reports words per rule.
     - Rate runs at 64 and 80 programs per KB in the full configuration.
       Not met: the clusters verify about 30% of the frames within the
       guard, and both ``load`` cases refuse frames.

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
       and a per-port register catches segments already past their lookup.
     - Egress unit test of the blocked register and flow-engine unit test of
       BLOCK pass. Open: a BLOCK served after a SYN has restarted the record
       blocks the new connection (model test kept as an expected failure).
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
     - A sequencer keeps at most 12 lines in flight, so a slot is written
       again only after 116 later lines of its port.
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
       are back. The slot stays taken until its stale entries are
       discarded. Many cancels behind a long backlog can still hold all 16
       slots and stall intake until the backlog moves.
     - Dispatcher unit test passes at 8 and 10 clusters. Out of context the
       dispatcher at 10 clusters reaches 121.1 MHz on seed 1 and 115.8 MHz
       on seed 2 (target 119).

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
