Rule-option verification engine
===============================

The engine inspects four gigabit Ethernet ports. Each received frame is
parsed, its TCP flow is looked up in a table held in two external SRAMs,
its bytes are written once into an on-chip payload buffer, and its prefix
and payload are scanned by the port's fast-pattern matcher. Every
fingerprint hit dispatches the compiled programs of its rules to threads of
the verifier clusters, which re-read the payload through the bank-conflict
arbiter and evaluate the rule options. The verdicts decide what the inline
variant forwards and what the sensor variant exports. Formats, ports and
registers are defined in the interface manual (``doc/interface.rst``). The
pin and bank plan is in ``doc/pins.rst`` and the flow-engine protocol and
its models in ``doc/flow_protocol.rst``.

Variants
--------

=======================  ==========================  ==========================
                         inline                      sensor
=======================  ==========================  ==========================
ports                    two segments, 0 with 1 and  four receive-only taps
                         2 with 3
verifier clusters        8                           10
rule set                 2,000 rules                 3,000 rules
rule load                64 programs per KB          80 programs per KB
output                   forwards or drops, exports  exports alert records and
                         alert records               flagged frames
=======================  ==========================  ==========================

Both are built from ``rtl/ips_top.sv`` with the parameter ``SENSOR``. The
shell (MACs, SRAM interface, bridge, clocks, resets, heartbeat, pins and
constraints) is the same in both.

Sizing against the estimates
----------------------------

Three figures of the requirements' estimate table are overridden by
external figures, and the arithmetic is kept here.

Program store. The rule sets hold 2,000 and 3,000 rules. A rule takes one
map word and its program, which averages under ten 36-bit words in the
team's rule set, so the stores need about 21,000 and 31,000 words. The
store is interleaved over eight banks so that eight copy links can read it
in one cycle, which makes its depth a multiple of eight EBRs of 512 words:
48 EBRs (24,576 words) inline and 64 EBRs (32,768 words) sensor, against
24 and 32 in the estimate.

Read crossbar. A grant returns one aligned 16-byte line from any of 16
banks to any of 9 (inline) or 11 (sensor) requesters. A 16-to-1 select of
128 bits costs about 9 LUT4 per bit, about 1,150 LUTs per requester, so the
buffer and arbiter need about 11,600 and 14,000 LUTs against 5,500 and
6,200.

Matcher tables. Three exact hash tables of 1,024 entries of 35 bits take
six EBRs per matcher, as estimated. The per-frame hit list is kept in
registers rather than an EBR.

SRAM bus. Two independent 512Kx36 buses need 114 pins, more than banks 0
and 1 hold, so the two devices share address and control and act as one
512K x 72 memory (interface manual, SRAM port).

Measured LUT and EBR figures per unit are kept with each full run in
``runs/``.

Clocks and crossings
--------------------

=====================  ==========  =====================================
Clock                  Frequency   Source
=====================  ==========  =====================================
rx_clk[0..3]           125 MHz     PHY RXC, +/-100 ppm, PCLKT pin
core_clk               125 MHz     PLL CLKOP, VCO 625 MHz from 25 MHz
tx_shift_clk           125 MHz     PLL CLKOS, 90 degrees
verify_clk             89.29 MHz   PLL CLKOS3, VCO / 7
bridge_clk             60 MHz      USB bridge CLKOUT, general pin
ref_clk                25 MHz      oscillator
=====================  ==========  =====================================

verify_clk is set by the instruction rate. At the stated load a cluster
must finish a program every 24.1 verify_clk cycles (Load budget), and
625/7 MHz is the integer division of the 625 MHz VCO nearest to the
90 MHz that the verifier's loops allow.

Every crossing goes through one of the cells below. Each cell relies on a
routed delay for its crossing nets, and ``syn/report.py`` checks the worst
routed delay between every pair of clocks against one destination period,
which covers every bound in the table but one, noted below. The full design has not been routed,
because it does not fit the device, so these delays are not yet checked.

=====================  ===========================================  ===========================
Cell                   Method                                       Routed delay it relies on
=====================  ===========================================  ===========================
``cdc_fifo``           Gray-coded pointers through two flops, each  each pointer bit below the
                       word written in the edge that moves its      shorter of the two periods,
                       pointer                                      data below one period
``dispatch_cross``     two such FIFOs of one port in one EBR, the   as ``cdc_fifo``
                       hits and the closing descriptors
``cdc_pulse``          a toggle through two flops, pulses at least  toggle below one period
                       three destination cycles apart
``mac_event_cross``    a toggle through two flops, kept through a   toggle below one period
                       source reset, events held while the
                       destination is in reset and sent four
                       source cycles apart
``cdc_sync``           a level through two flops                    below one period
``shell_bus_sync``     a bus held still from its request toggle     toggles below one period,
                       until the acknowledge returns                bus below two
snapshot handshake     the counter index held still from its        toggles below one period,
                       request toggle until the acknowledge, the    index and sample below two
                       sample likewise until the next request
``reset_sync``         asynchronous assertion, release through two  release below one period
                       flops
dual-clock EBR         address ordering, below                      as ``cdc_sync``
=====================  ===========================================  ===========================

The bits of a Gray pointer must arrive within one source period of each
other, so that a sample is one of two neighbouring values, and within one
destination period. ``syn/report.py`` checks only the destination period,
which is the looser bound where a pointer leaves a faster clock (core_clk
into verify_clk or bridge_clk, verify_clk into bridge_clk). A bus
of ``shell_bus_sync`` or a snapshot is loaded two destination cycles after
its request toggle at the earliest, which leaves it a period to spare.
``dispatch_cross`` keeps a descriptor as five 36-bit words with only the
155 bits that the dispatcher reads, and its read side delivers a
descriptor and then exactly its hits, in the order in which the
dispatcher takes them.

Every level that crosses through ``cdc_sync`` leaves its domain from a
flop, except PLL lock, which comes straight from the PLL. A multi-bit
``cdc_sync`` carries independent levels or a Gray code. The host command
error can pulse in two consecutive bridge_clk cycles, closer than
``cdc_pulse`` allows, but it only sets a sticky status bit and at least one
of the two pulses arrives.

==================================  ==================  ==================  ==================================
Signal                              From                To                  Cell
==================================  ==================  ==================  ==================================
receive bytes, status and stamp     rx_clk[p]           core_clk            ``cdc_fifo`` 2048 x 18
receive overflow and flush events   rx_clk[p]           core_clk            ``mac_event_cross``
receive FIFO flush                  rx_clk[p] reset     core_clk            ``cdc_sync``
receive time base                   core_clk            rx_clk[p]           ``cdc_sync``, 13-bit Gray code
hits                                core_clk            verify_clk          ``dispatch_cross``, 64 per port
closing descriptors                 core_clk            verify_clk          ``dispatch_cross``, 16 per port
latency-guard cancels               core_clk            verify_clk          ``cdc_fifo`` 4
egress frame information            core_clk            verify_clk          ``cdc_fifo`` 16
egress read jobs (inline)           core_clk            verify_clk          ``cdc_fifo`` 4
program-store words                 core_clk            verify_clk          ``cdc_fifo`` 16
verdicts                            verify_clk          core_clk            ``cdc_fifo`` 16
forwarded lines (inline)            verify_clk          core_clk            dual-clock EBR, see below
payload lines                       core_clk            verify_clk          dual-clock EBR, see below
export work flag, step toggle       verify_clk          core_clk            ``cdc_sync``
verify idle flag                    verify_clk          core_clk            ``cdc_sync``
verify_clk counters                 verify_clk          core_clk            snapshot handshake
register requests, table words      bridge_clk          core_clk            ``cdc_fifo`` 16
host command error                  bridge_clk          core_clk            ``cdc_pulse``
register responses                  core_clk            bridge_clk          ``cdc_fifo`` 4
upstream packet bytes               verify_clk          bridge_clk          ``cdc_fifo`` 32
export cut                          verify_clk reset    bridge_clk          ``cdc_sync``
heartbeat and port enables          core_clk            ref_clk             ``cdc_sync``
stall flags                         core_clk,           ref_clk             ``cdc_sync``
                                    verify_clk
clock alive toggles                 core_clk,           ref_clk             ``cdc_sync``
                                    verify_clk,
                                    rx_clk[p]
PLL lock                            PLL                 ref_clk, core_clk   ``cdc_sync``
receive clock alive and running     ref_clk             core_clk            ``cdc_sync``
heartbeat level                     ref_clk             core_clk            ``cdc_sync``
flow-table clear level              ref_clk             core_clk            ``cdc_sync``
heartbeat counters                  ref_clk             core_clk            ``shell_bus_sync``
datapath reset of the other domain  core_clk,           verify_clk,         ``reset_sync``
                                    verify_clk          core_clk
resets                              ref_clk             all                 ``reset_sync``
==================================  ==================  ==================  ==================================

The receive time base is bits 15:3 of the core_clk cycle count as a Gray
code, held in a core_clk register. It changes in one bit every eight
cycles, so a receive domain that samples it while it changes takes one of
the two neighbouring values.

SRAM read data is captured in the I/O cells on the rising edge of
core_clk, because an ECP5 I/O cell has one clock for its input and output
registers, so that path is a synchronous transfer and not a crossing. The
budget is in the pin manual (SRAM capture phase).

The payload EBRs are written in core_clk and read in verify_clk. A line is
read only after the closing descriptor of its frame has passed through
``dispatch_cross``, which takes at least two verify_clk cycles after the write,
and a line is written again only after the frame's region has been
released in core_clk, which follows the last read by a ``cdc_fifo``
crossing. No address is therefore read and written in the same interval.

The forwarded lines of the inline variant pass through one more dual-clock
EBR, 128 lines per port, written by the frame reader in verify_clk and read
by the egress sequencers in core_clk. A port's write pointer advances in the
edge that writes its line and reaches core_clk in Gray code through
``cdc_sync``, so a line is read at least two core_clk cycles after its
write. A sequencer keeps at most 120 lines in flight and counts each one
until the unpack has taken it, which is after its read from the EBR, so a
line is never written again before it has been read.

A crossing cell holds both sides empty while either side is in reset, so
a reset of one side clears the other side at once, at any point of that
side's cycle. Where the logic behind the other side is reset in the same
instant, nothing it sampled in that cycle survives. This holds between
core_clk and verify_clk, whose datapath resets are asserted at the same
ref_clk edge, and for the bridge_clk and configuration resets, which are
asserted only at power-on together with every other reset. The sides and
levels below are cleared by a reset that does not clear the logic behind
them. Each is taken so that one flop settles every decision that depends
on it.

=================================  =====================  ====================================
Side cleared at once               By the reset of        Taken by
=================================  =====================  ====================================
receive FIFO read side             rx_clk[p]              the MAC read stage (``stage_valid``)
                                                          and a flush synchronizer
receive FIFO write side            core_clk datapath      one flop each for ``wr_ready``, the
                                                          admission level and the refusal
export FIFO read side              verify_clk datapath    the framer input register and a cut
                                                          synchronizer
program-store FIFO write side      verify_clk datapath    ``store_done`` in ``control_regs``
``quiescent``, flow clear flags    core_clk datapath      one flop each in ``control_regs``
flow-table clear level edge        core_clk datapath      found on the configuration reset
=================================  =====================  ====================================

The MAC places one register stage between its receive FIFO and the
parser. ``stage_valid`` is the only flop that samples ``rd_valid``, the
stage's data register is loaded whenever the FIFO may be read, and
``rd_data`` changes only at core_clk edges. ``rd_in_reset`` reaches
core_clk through a ``cdc_sync`` as the flush, which drives ``rxf_flush``,
empties the stage and clears the MAC's byte count of the frame. The parser,
the MAC receive counters and the port's stall watch see only these flops.
The stage takes no word while the flush is high. The read side leaves
reset at a core_clk edge R, so the flush falls exactly two edges later. A
new word must first be written, which takes two rx_clk edges after R for
the write side to see the read side up and a third for the write. Its
pointer then needs two core_clk edges and the fetch one more, so
``rd_valid`` rises after edge R+3 at the earliest, and a late pointer
synchronizer only delays it further. The parser therefore closes the old
frame before it takes the first word of the next.

A core_clk datapath reset drops ``wr_ready`` and clears the FIFO level at
any point of an rx_clk cycle. The MAC samples each of them in one flop and
acts on a refusal in the cycle after the FIFO made it. ``wr_ready`` stays
low for at least four rx_clk edges, so a word sent in that cycle is refused
as well and the frame is counted once in rx_flushes. The admission level
keeps the FIFO from filling, so ``wr_ready`` falls only in a reset.

The toggle of ``mac_event_cross`` keeps its value through a source reset,
so a receive reset never arrives as an event. After a destination reset
the pulse output is held off for three cycles while the synchronizer
catches up with the toggle.

The export framer takes every byte into one register and the cut through
a ``cdc_sync`` of its own. The crossing needs at least two edges more than
that synchronizer to show a byte after its reset, so a cut is always
handled before the next packet. ``control_regs`` settles a program-store
write in one flop before it pops the command.

The configuration registers are on the power-on reset, and a core_clk
datapath reset clears ``quiescent`` and the flow engine's clear flags at
any point of a cycle. ``control_regs`` settles each in one flop before the
table write decision and the status word use it, and because the settled
level lags a cycle it also refuses a table word while ``inspect_enable``
is set. The edge of the flow-table clear level is found by flops on the
configuration reset, and ``clear_owed`` keeps the request until the flow
engine has ended a clear. The counter scan index counts on through a
datapath reset, and any value it takes is a legal slot.

``tools/reset_cross.py`` (``make reset-cross``, part of ``make test``)
lists every flop whose inputs depend on a flop of its clock that another
reset clears, for both variants, and fails on any that is not named in its
table of intended receivers, each with its reason.

Zero-delay simulation can produce neither a reset edge inside a capture
window nor metastability or a glitch of a combinational term, so these
designs rest on the arguments above. It does show the order of a flush
and the words around it, which the MAC and parser unit tests and the
``clock-cut`` case check, and the cut sweep of the shell testbench shows
that every cut leaves whole packets.

Resets
------

Every domain has its own reset, asserted asynchronously and released by a
synchronizer in that domain. A ``cdc_fifo`` or ``dispatch_cross`` holds both sides empty while
either side is in reset and its write side is not ready until both sides
are out of reset, so no port accepts a transfer while the logic behind it
is in reset. Configuration registers are on a power-on reset of their own,
and the rule tables (matcher tables, program store) are EBR contents that
no reset touches.

====================  =====================================================================
Reset                 Effect
====================  =====================================================================
rx_clk[p]             The MAC receive logic and the receive FIFO are emptied. The parser
                      sees the flush, closes the frame in progress as bad, releases its
                      flow ownership and counts it in PARSER ``frames``, ``inspected`` or
                      ``uninspected`` and ``flushed_frames`` and in EGRESS ``dropped``,
                      not in ``bad_frames`` or the MAC error counters. Other ports, the
                      flow table and the other counters are unaffected. A clock lost
                      inside a frame has the same effect, because no stall watch counts
                      the parser's wait for the rest of the frame.
core_clk datapath     The verify_clk datapath is reset with it, because every frame in
                      flight has state in both. Frames in flight are lost and the payload
                      buffer is empty again. The flow engine clears its ownership table,
                      after the SRAM controller has finished the burst it started. The
                      flow records stay, and a clear that the reset cut short starts
                      again from the first bucket. The MACs discard the frame whose
                      bytes were refused until the next SFD and count it (rx_flushes).
                      Counters of the two domains restart from zero. Egress takes no
                      descriptor and no verdict in the first 16 core_clk cycles after
                      the reset, while it clears its verdict flags.
verify_clk datapath   Resets the core_clk datapath with it, for the same reason, with the
                      same effects.
bridge_clk            A host command in progress is lost and the bridge waits for the next
                      command byte. Export packets held in the bridge domain are lost.
                      Configuration, tables and traffic are unaffected.
ref_clk               Only at power-on, for 16 cycles from the first ref_clk edge. It holds
                      every other reset.
====================  =====================================================================

Counter totals
--------------

Every counter register reads a 32-bit total that the register file keeps in
one EBR. The register file takes only the low bits of each counter from its
unit, 8 bits for most and 12 bits for the wide ones below, so synthesis
keeps no more of a unit's counter than that field and whatever the unit
itself reads. A scan visits one core_clk counter per core_clk cycle in a
fixed order and adds the step since the previous visit, taken modulo the
field, to the total. The verify_clk counters are sampled in their own
domain through the snapshot handshake, one counter per round trip, and each
snapshot takes the scan's visit for one cycle. A register read answers the
total of the next visit of its counter.

A total is exact as long as no counter steps by a whole field between two
visits. The scan returns to a core_clk counter within 172 core_clk cycles,
which is 128 slots plus one snapshot in at most every four cycles. A
verify_clk counter is sampled again after 16 round trips of at most three
cycles of each clock, which is 83 verify_clk cycles.

=================================  =====  ====================================
Counters                           Field  Largest step between two visits
=================================  =====  ====================================
all that count by one per cycle    8      172 (core_clk), 83 (verify_clk)
records_lost                       8      2 per cycle, 166
rx_bytes, tx_bytes                 12     172 plus one frame of 2,047 bytes
copy_words                         12     10 per cycle, 830
grants, conflict_stalls            12     11 per cycle, 913
=================================  =====  ====================================

A counter that can step faster needs a wider field in ``control_regs``. In
simulation the register file compares every visit with the full counter
and stops on the first difference.

The counters restart from zero after a datapath reset, so the register
file loads each total from its counter instead of adding to it while the
reset is asserted, for the first whole pass of the scan after it and for the
first 16 snapshots after it. A read in that time answers the count since the
reset. The configuration reset at power-on comes with a datapath reset and
loads the totals the same way.

Heartbeat and recovery
----------------------

The heartbeat pin toggles every 50 us from ref_clk while the engine is
healthy. It stops when any of these holds:

* PLL lock is low.
* An enabled port has shown no rx_clk edge for 64 us.
* A stage has work pending and has made no progress for 64 us (receive
  FIFO, flow engine, dispatcher, egress and capture, each with its own
  ``stall_watch`` in its own clock).
* The core_clk or verify_clk alive toggle has not changed for 64 us.

================================  ===========  =====================================
Cause                             Detection    Heartbeat stopped after
================================  ===========  =====================================
PLL lock low                      < 1 us       at most 51 us
lost rx_clk                       64 us        at most 115 us
stalled stage                     64 us        at most 116 us
core_clk or verify_clk stopped    64 us        at most 115 us
================================  ===========  =====================================

Each figure adds at most one 50 us toggle interval and two ref_clk
synchronizer cycles, well inside the 1 ms that the bypass relays allow.
Overload is never a stall, because the latency guard keeps every stage
moving.

Waiting on a source outside the engine is not a stall either. The watch of
a port counts only while its receive FIFO offers a word, and the matchers'
watch only while bytes, hits or descriptors are offered to them. A parser
inside a frame whose rx_clk has stopped therefore waits without tripping a
watch until the lost clock resets the receive domain, however long the
detection takes. Export data that waits for the host (TXE# high) is not
egress work. The capture FIFO, the inline record queue and the bridge
domain keep what fits, and the rest is dropped and counted in the EXPORT
block (interface manual, Host bridge).

Recovery needs no reload. A lost rx_clk resets that port's receive domain
until the clock has run for 1 ms. A lost lock holds the PLL domains in
reset until relock, then the flow table is cleared (524,288 words at one
per cycle, 4.2 ms) while lookups answer CLEARING and are counted. A stall
resets the core_clk and verify_clk datapaths. The heartbeat resumes after
1 ms of health.

Load budget
-----------

At 1,518-byte frames a port carries 1,460 payload bytes every 12.30 us,
so four ports carry 474.6 MB/s of payload.

===========================================  ========  ========
Quantity                                     inline    sensor
===========================================  ========  ========
programs per second                          29.7 M    37.1 M
programs per cluster per second              3.71 M    3.71 M
verify_clk cycles available per program      24.1      24.1
cycles per program at 80% utilization        19.3      19.3
===========================================  ========  ========

A program holds its cluster for the larger of its copy words and its
steps. The reference program mix is taken from the team's rule sets by the
compiler report (``python3 -m ipsc compile``):

=====================================  ========  ========
Reference program                      inline    sensor
=====================================  ========  ========
rules                                  2,000     3,000
program words, average                 8.69      8.73
instructions, average                  3.23      3.23
steps on a 1,460-byte payload          6.49      6.40
=====================================  ========  ========

The step figure is the compiler's single-pass estimate without
backtracking. It holds for a program whose fast content matches at a hit
that comes once in the frame and whose later option fails, because the
search of the fast content ends at that hit (Step cost). The measured
cycles per program, payload reads per program and grants per cycle come
from the rate runs of ``tb/run_top.py`` and are kept in their run records
in ``runs/``.

Flow-engine bandwidth. At 64-byte frames the four ports bring 5.95 M
lookups per second. A lookup reads eight words and a write-back writes
four, which is 57% of the 125 MHz SRAM bus, or 76% when a miss installs
its record before the write-back.

Payload writes. Four ports write 31.25 M lines per second, a quarter of a
line per core_clk cycle, against a shared write bus that takes one line per
cycle.

Payload reads. Requester 0 takes about 0.35 lines per verify_clk cycle
when the inline variant forwards every frame. The clusters take what their
programs read. With ``k`` requests on random banks a cycle grants about
``16 * (1 - (15/16)^k)`` of them, 7.6 for ten requests, so the arbiter
keeps its 20% headroom while the clusters ask for fewer than about six
lines per cycle.

Inline latency
--------------

Latency runs from the first byte at the receive pins to the first byte at
the transmit pins. The first table is the budget of a 1,518-byte frame at
the stated load. Its verification share assumes that the clusters meet the
load budget, and the measured latencies of the rate runs are kept in their
run records.

=====================================  =============
Part, 1,518-byte frame                 Time
=====================================  =============
reception                              12.3 us
receive FIFO wait and matcher lag      up to 1 us
verification under the stated load     about 10 us
egress queueing behind one frame       up to 12.3 us
blocked-key search                     up to 3.1 us
whole frame read, transmit start       up to 5.0 us
total                                  about 44 us
=====================================  =============

A forwarded frame starts only when all of its lines are in the line store
of its port. A 1,518-byte frame is 97 line reads, and when all four ports
start such frames in the same cycle the last of them starts 5.0 us after
its decision in the egress testbench. The blocked-key search takes up to
384 cycles, when every one of the previous 128 frames of the port blocked
a flow (interface manual, Blocked-key list). A frame that waits behind another
is read while that one is sent, so the queueing row and the last row do
not both apply in full.

The latency guard bounds the latency when the clusters fall behind. It
measures a frame's age from its time stamp (interface manual, Frame
descriptor), so the time that the frame waits in its receive FIFO, the
parser and the matcher counts against it. The egress sequencer of the port
sends a cancel for its oldest inspected frame without a verdict once that
age passes ``GUARD_LIMIT`` (reset value 4,750 cycles, 38 us). The guard
acts on a frame once its descriptor has reached egress, so every inspected
frame must close within ``GUARD_LIMIT`` of its first byte. The dispatcher
issues the guarded verdict once every thread of the frame has stopped and
its reads have returned, and the frame is then released. The inline
variant forwards or drops it by ``CONTROL.overload_drop``. At the stated
load the guard never fires.

While verdicts and alerts are taken, the guarded verdict leaves the
dispatcher at most 22 ``verify_clk`` cycles after the dispatcher takes the
cancel, 5 after it takes the frame's descriptor, 5 after it takes the
frame's last hit and 6 after it takes the last result of the frame's
threads, whichever is latest, plus one cycle for each verdict ahead of it.
Each of these events follows the later of the cancel and the descriptor
within a fixed time, so the guarded verdict leaves at most 36 + 30C cycles
after the dispatcher has taken both (C clusters). This is 276 cycles
(3.1 us) inline and 336 cycles (3.8 us) in the sensor, whatever the
backlog.

=================================================================  ============
Step                                                               Cycles
=================================================================  ============
The cancel is looked up in the 16 slots and reaches the clusters.  22
Every thread of the frame is ready to report, at most 7 cycles     11
after the cancel reaches its cluster and 1 after its RULE word,
which comes at most 10 cycles after the cancel.
The cluster picks the thread and offers its result.                2
Ten results of the cluster are taken, each within 3C - 2 cycles.   10 (3C - 2)
The verdict leaves after the last result.                          6
Verdicts of other slots leave ahead of it.                         15
=================================================================  ============

The dispatcher takes one result per cycle from the clusters in turn and a
match no sooner than three cycles after the previous match. Ten results
cover the one that the cluster offers, the one that it holds and one pick
for each of its eight threads. A cancelled frame's hits are taken at least
one in four cycles, so its last hit is taken at most 21 + 4 x 32 cycles
after the cancel. A frame whose cancel comes ahead of its descriptor
starts no program, and its verdict leaves at most 134 cycles after its
intake. The last free slot is kept for such frames, so a backlog never
holds them back.

A cancelled thread reports as soon as none of its own reads is in flight,
also while its program is still being copied once its RULE word is in.
With its results taken at once, a cluster gives the last result of ``n``
threads of one frame within 2n + 2 cycles of the cancel (9 cycles for
fewer than four threads), and within 5 cycles of the last RULE word when
that comes later.

A cancel names its frame by port and frame number. The dispatcher takes a
frame up to 255 numbers before the last one taken on the port as already
taken and looks for it in the slots, and any other frame as still to come.
Frame numbers count the uninspected frames too, which never reach the
dispatcher, so the last frame taken is trusted only while the port holds a
slot and for 4,096 to 8,192 cycles after. A frame still to come could look
taken only after 65,281 frames of the port, which take at least 43.9 ms.

===========================================  =============
Part, guarded frame                          Time
===========================================  =============
first byte to cancel (``GUARD_LIMIT``)       38.0 us
cancel to guarded verdict (276 cycles)       up to 3.1 us
crossings, verdict bits and decision         under 0.3 us
blocked-key search                           up to 3.1 us
whole frame read, transmit start             up to 5.0 us
total                                        up to 49.5 us
===========================================  =============

Up to 11.5 us follow the cancel, when the blocked-key list is full and all
four ports start 1,518-byte frames together. The reset value of
``GUARD_LIMIT`` is 50 us less this time, rounded down to whole
microseconds, and the limit holds for every frame with any value up to
4,812 cycles (38.5 us). The stamp error only makes the guard act
up to 72 ns early, apart from a frame begun in the first three cycles after
a receive reset, for which it may act up to 16 ns late. A guarded frame
that waits behind earlier frames of its port gains no latency from them,
because each of them arrived earlier by at least its own transmission
time and its lines are read while they are sent.

The stall watch of egress sets the upper bound of ``GUARD_LIMIT``. Egress
counts as busy while its queue holds a frame and makes progress only when
it releases a frame or transmits a byte, so a guarded frame must be
released or start within 64 us of its first byte. That is ``GUARD_LIMIT``
plus 11.5 us inline and plus 4.1 us in the sensor, so ``GUARD_LIMIT`` may
be set from 0 to 6,562 cycles (52.5 us). A larger value is not allowed,
because a frame that the guard ends can then trip the watch and reset the
datapath. Inline, a value above 4,812 cycles lets a guarded frame pass the
50 us latency limit. A value below the time that a frame takes to its verdict at the
stated load (about 24 us) makes the guard fire at that load.

A step costs about nine ``verify_clk`` cycles, so 4,096 steps take about
400 us. Within the allowed range the guard therefore ends a program long
before it can spend its step budget, and such a frame shows ``guarded``
rather than the step-budget outcome.

Table writes
------------

Rule tables may be written only while inspection is disabled. Clearing
``CONTROL.inspect_enable`` takes effect at each port's next frame
boundary, and the inline variant then forwards every frame uninspected and
counts it. ``STATUS.quiescent`` is set once every port has passed its
boundary and no inspected frame is outstanding in a matcher, the
dispatcher, a cluster or egress. It then stays set until inspection is
enabled again, because every later frame is uninspected. A table word
written before that is discarded, counted in ``TABLE_ERRORS`` and flagged
in ``STATUS.table_error``.

Rule semantics
--------------

This section is normative for the compiler, the verifier and the model.

Rule text
~~~~~~~~~

A rule file holds one rule per line. Blank lines and lines starting with
``#`` are ignored. ``var NAME value`` defines an address variable and
``portvar NAME value`` a port variable; ``HOME_NET`` defaults to
``10.0.0.0/8`` and ``EXTERNAL_NET`` to ``!$HOME_NET``. A rule is

.. code-block:: text

   <action> <proto> <src> <sport> -> <dst> <dport> (<option>; ...)

================  ===========================================================
Element           Supported values
================  ===========================================================
action            ``alert``, ``drop``
proto             ``tcp``, ``udp``, ``ip`` (TCP or UDP)
address           ``any``, ``a.b.c.d``, ``a.b.c.d/n``, ``$VAR``, each with an
                  optional leading ``!``
port              ``any``, ``n``, ``n:m``, ``n:``, ``:m``, ``$VAR``, each with
                  an optional leading ``!``
direction         ``->`` only
================  ===========================================================

Supported options are ``content`` with ``|hex|`` escapes, ``nocase``,
``offset``, ``depth``, ``distance``, ``within``, ``fast_pattern`` (without
arguments), ``byte_test``, ``byte_extract``, ``byte_jump``, and the
descriptive options ``msg``, ``sid``, ``rev``, ``classtype``,
``reference``, ``metadata`` and ``priority``, which are ignored apart from
``sid``. Every other option, a negated content, address or port lists,
``<>``, a missing ``sid``, and a value outside the ranges of the program
format (interface manual, Program words) make the compiler reject the rule
by sid with the reason. A rule may have at most four contents, because the
verifier's backtrack stack holds four, and at most two variables. The
model rejects the same rules and never evaluates them.

Inspection buffer
~~~~~~~~~~~~~~~~~

The inspection buffer of a segment is its prefix (``P`` bytes, 0 to 16)
followed by its payload (``N`` bytes). Positions count from the first
payload byte, so the buffer is ``[-P, N)``. Only in-order TCP segments
have a prefix. The cursor starts at 0 and is the position after the end
of the last match, or where byte_extract or byte_jump left it.

Content
~~~~~~~

A content of length ``L`` may match at position ``p`` when all of
``[p, p+L)`` lies inside its window and the buffer. Case-sensitive content
compares bytes exactly; with ``nocase`` both sides are folded (``A`` to
``Z`` to lower case).

============================  ==============================================
Form                          Window
============================  ==============================================
no offset, depth, distance,   ``[-P, N)``
within
offset ``o``, depth ``d``     ``[o, o+d)``, ``o`` defaulting to 0 and ``d``
                              to the end of the buffer
distance ``x``, within ``w``  ``[max(c+x, -P), c+x+w)``, ``x`` defaulting to
                              0 and ``w`` to the end of the buffer
============================  ==============================================

A content with ``distance`` or ``within`` is relative; ``offset`` and
``depth`` may not be mixed with them. After a match the cursor is
``p + L``.

Byte options
~~~~~~~~~~~~

A byte option reads ``n`` bytes at ``pos = (relative ? cursor : 0) +
offset``. The option fails when any of them lies outside ``[-P, N)``.
Binary reads take 1, 2 or 4 bytes, big-endian unless ``little``. String
reads take 1 to 10 bytes, every one of which must be a digit of the base
(``dec``, ``hex`` with either case, ``oct``), or the option fails; the
value is accumulated modulo 2^32.

==============  ==============================================================
Option          Action
==============  ==============================================================
byte_test       compares the value ``x`` with the operand ``v`` (a constant
                or a variable): ``<``, ``>``, ``=``, ``<=``, ``>=`` as
                unsigned numbers, ``&`` true when ``x & v`` is not zero, ``^``
                true when ``x ^ v`` is not zero; ``!`` negates. The cursor is
                unchanged.
byte_extract    ``v = (x * m) mod 2^32`` with ``m`` a power of two, rounded up
                to a multiple of 2 or 4 with ``align``, stored in one of two
                variables. The cursor becomes ``pos + n``.
byte_jump       ``v = (x * m) mod 2^32``, rounded up to a multiple of 4 with
                ``align``. The new cursor is ``v`` with ``from_beginning``,
                otherwise ``pos + n + v``, plus ``post_offset``. The option
                fails unless ``-P <= cursor <= N``.
==============  ==============================================================

A variable may stand for the offset, depth, distance or within of a later
content, or the operand of a later byte_test. A rule has at most two
variables.

Fast pattern
~~~~~~~~~~~~

The fast pattern is the content marked ``fast_pattern``, otherwise the
longest content, the first of equal lengths. It must be at least four bytes
long. Its fingerprint is its last four bytes, folded. The fast-pattern
content can only match where its match ends at position 0 or later, because
a match that ends inside the prefix was found in the previous segment.

Matching
~~~~~~~~

A rule matches a frame when its protocol and header conditions hold and
some choice of match positions satisfies all its options in order. The
verifier and the model search for that choice depth first: options are
taken in order, a content takes its first possible position, and when an
option fails the search returns to the nearest earlier content and resumes
it at its last position plus one. The rule does not match when the first
content runs out of positions.

Each rule raises at most one alert per frame. Rules are evaluated only
when their fingerprint is among the first 32 distinct fingerprints of the
frame (interface manual, Fast-pattern matcher); a frame with more is
incomplete.

Step cost
~~~~~~~~~

A program may spend at most 4,096 steps; if the complete depth-first
search would cost more, its outcome is incomplete instead of match or no
match.

* byte_test, byte_extract and byte_jump cost one step each, also when
  their bytes fall outside the buffer.
* A content search that starts at position ``s``, with ``e`` its last
  possible start, costs nothing when ``s > e``. Otherwise it scans blocks of
  16 start positions, ``[s, s+15]``, ``[s+16, s+31]`` and so on, up to
  ``e``. Each block costs one step. Within a block each position whose
  first byte, and second byte when ``L >= 2``, match costs ``ceil(L/16)``
  steps, and the first full match ends the search.
* The start of every search is clipped to ``-P``, the start of the buffer.
* A resumed search is a new search from the last position plus one.
* The fast-pattern content starts its search at
  ``max(window start, hit_end - L + 1)``, where ``hit_end`` is the end of
  the first occurrence, ending at 0 or later, of its fingerprint in the
  folded buffer.
* When that occurrence is the only one of the fingerprint ending at 0 or
  later, the last possible start of the fast-pattern content, first or
  resumed, is at most ``hit_end - L + 1``. Only the step count changes,
  because any later match would end with another occurrence.

Verdicts
~~~~~~~~

The inline variant drops a frame when a matched rule has the action
``drop``, or when its flow is blocked. A frame that is incomplete and has
no such match is dropped when ``CONTROL.overload_drop`` is set and
forwarded otherwise. Frames that are not inspected are forwarded when good
and dropped when bad. The sensor exports an alert record for every
matched rule as soon as the rule matches, so its incomplete flag shows
only a hit-list overflow, and a frame made incomplete later shows in its
verdict and the counters.

A flagged frame is a frame with at least one alert record. The sensor
captures flagged frames in a 4 KB capture store, of which 64 words are
kept for records and notices, and a flagged frame that finds no room is
reported with 0xB3.

When the inline variant drops a TCP frame whose flow has a record (status
HIT or NEW), it blocks the record, and until a SYN restarts the record
every later payload segment of that flow on that port is dropped. Segments
already past their lookup are caught at their release by the port's
blocked-key list. Every drop that blocks a record adds a block entry with
the frame's key, and every forwarded SYN of a listed key adds a restart
entry. A good inspected TCP frame is checked against the entries of the
previous 128 frames of its port, and the newest entry of its key decides.
A block entry drops the frame unless it is a SYN, and a restart entry lets
it pass. The inline egress queue holds at most 112 frames, so a segment
looked up before the block of its flow reached the flow table follows the
blocked frame by at most 111 queue entries plus the few frames that the
parser holds past their lookup or that are looked up while the block waits
for the flow engine, well within 128. A flow whose record is evicted or
cleared after its block is no longer dropped once its entries are more
than 128 frames old.

A block changes only the record that its frame's lookup found, or for a
SYN the record that its write-back restarted. A record installed or
restarted later is left open, whether a SYN restarted it or it was
evicted or cleared and installed again. A block of an earlier connection,
served after the SYN in any order, therefore leaves the restarted record
open. The record keeps a stamp of frame numbers for this (interface
manual, Operations and ownership), which is exact while every lookup of
the port served before the block belongs to a frame numbered less than 128
after the blocked frame. The parser numbers every frame that it reads from
its receive FIFO, inspected or not. When the blocked frame leaves egress,
at most 111 frames of its port wait behind it and the parser holds at most
four more, three in its split queue and the one that it reads. The block
then waits in the block arbiter and the flow engine behind at most one
lookup of each port and the three probes already staged or reading, a few
hundred nanoseconds against the 672 ns of a minimum frame, so about 117
numbers fall between them. The wait of the block has no proof of its own.
The model reports every block served after a lookup of its port 128 or
more frames later, and the largest distance in the full configuration of
45d3eb8 was 6 frames.
