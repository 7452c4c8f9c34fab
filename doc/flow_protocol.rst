Flow-engine ownership protocol
==============================

Engine
------

The flow engine serves the four flow clients and the block requests of
inline egress in ``core_clk``. A request is seen one cycle after it is
presented. The engine takes at most one action per cycle, in this order
of priority:

#. issue the pending write (4 words) decided by a probe,
#. decide the oldest probe whose 8 bucket words have arrived and been
   compared,
#. serve a write-back, issuing its 4-word write, or a release, round
   robin over the ports,
#. begin a clear, answer a lookup or block during a clear, end a clear,
   or issue a sweep write,
#. issue the bucket read of the staged probe,
#. stage the next lookup or block, round robin over the four ports and
   egress, only while no write-back or release waits.

A lookup or block is a probe. It is staged with its tuple, hashed in the
next cycle and then issues its 8-word read into one of two probe slots.
The key, valid bit and age of both ways are taken from the read words as
they arrive, and the fields from the blocked bit up are kept in block RAM
lanes. The
oldest slot is compared with the owner table and the epoch in each cycle,
and the result is registered. It decides once its words are in and
compared, which gives the status and the way and updates the owner table
and the epoch. In the next cycle the record to
write, the response and the log entry are formed, and no other operation
is served in that cycle. A write-back is served in the cycle that the SRAM
controller takes its write, and releases its ownership there, so the next
lookup of the same port always reads the written record. A reset that
follows can no longer lose the write, and the log keeps the entry because
the log register has no reset.

The compare result lags the owner table, the epoch and the slot buffer by
one cycle. A decision therefore waits one cycle after any operation that
changes the owner table or the epoch, and after any write into the head
buffer.

The owner table has one entry per port with the bucket, way, age,
stamp and tuple of the owned record and a pending-block bit. The epoch advances on
every lookup served, CLEARING answers included, and both the epoch and
the owner table restart from zero at a reset of ``core_clk``.

Two rules keep a probe consistent with the service order:

* A probe issues its read only when no other probe of the same bucket is
  in flight and no decision is in its record cycle. One probe per bucket
  is in flight at any time. A pending write is always issued before a
  read, so a read never overtakes a write that was served before it.
* A write-back served while a probe of its bucket is in flight is also
  written into that probe's word buffer in the next cycle, and the way is
  marked patched. A read word that arrives for a patched way is dropped,
  and one that arrives in the cycle of the patch is overwritten by it, so
  the probe decides on the record that the write-back left.

Service order
-------------

The operation log lists the operations in the order they are served. A
lookup and a block are served when they decide, a write-back and a release
when they are taken, and ``CB`` and ``CE`` when the clear begins and when
its last sweep write has been issued. An entry leaves the engine one or
two cycles after its operation, and no other operation is served in
between. Every outcome follows from replaying
the log in order with the rules of the interface manual and the rules
below.

===================================  ==============================================
Case                                 Rule
===================================  ==============================================
block of an unowned record of its    ``blocked`` is set and the record is written
connection
block of an owned record of its      ``blocked`` is set and the record is written,
connection                           and the owner's write-back writes ``blocked``
                                     as the OR of its request and the block,
                                     unless it has ``restart`` set
block of an absent key or of         no change
another connection
write-back with ``restart``          ``stamp`` is the write-back's frame and
                                     ``blocked`` is the request's (0)
write-back or release without        served and logged, no change (a record
ownership                            orphaned by a clear)
clear begins                         every record is invalid and every owner
                                     entry is dropped
during a clear                       lookups answer CLEARING and count, blocks,
                                     write-backs and releases change nothing
lookup of a port that still owns a   BUSY, possible only for a client that
record                               breaks the hold rule
===================================  ==============================================

Because the receive port is part of the key, a lookup can only match a
record of its own port. With the hold rule of the flow clients BUSY is
therefore never answered, and the models confirm it.

A block carries the number of its frame, and the record's stamp decides
which connection it belongs to (interface manual, Operations and
ownership). A block that finds its record within 128 frames of its stamp
blocks it, also while the record is owned, and a later non-SYN write-back
keeps the block. A SYN write-back ends that connection, so it drops a
pending block and stamps the record with its own frame, and a block of the
earlier connection served after it finds the stamp ahead of its frame and
changes nothing. The stamp is compared with the slot's frame number and
moved up for a hit one cycle ahead of the decision, with the other compare
flags. It is taken from read word 1 of each way, and unlike the age it is
also written by a write-back patch, because a SYN write-back changes it.

Counters
--------

====  ======================  ==========================================
Reg   Counter                 Counts
====  ======================  ==========================================
+0    lookups                 every lookup served, CLEARING included
+4    hits                    HIT
+8    misses                  NEW and REFUSED
+C    installs                NEW
+10   evictions               NEW over a valid victim
+14   refused                 REFUSED
+18   busy                    BUSY
+1C   writebacks              write-backs served
+20   releases                releases served
+24   clears                  clears begun
+28   lookups_during_clear    CLEARING
+2C   blocks                  blocks served
====  ======================  ==========================================

Lookup latency
--------------

The SRAM controller takes the next command in the last cycle of a burst,
so bursts follow each other without a gap, except for one idle cycle
before a write that follows a read. A read word reaches the engine 7
cycles after it is issued, is registered with its slot and word, and is
in the slot buffer two cycles later. The bucket is compared in the next
cycle, the probe decides in the cycle after that, and its record,
response and log entry follow one cycle later.

The worst case at full load is a lookup presented just after another
probe has issued its read, with the write-backs of all four ports and the
lookups of the three other ports ahead of it. Each lookup ahead costs at
most 13 bus cycles (8 read, 1 turnaround, 4 write).

====================================================  ======
Item                                                  Cycles
====================================================  ======
read of the probe in flight                           8
turnaround before the writes                          1
write decided by the probe in flight                  4
four write-backs                                      16
three lookups ahead                                   39
own read                                              8
last word into the slot buffer                        9
compare, decision and response                        3
total                                                 88
====================================================  ======

The worst lookup latency is therefore 88 cycles (0.70 us, 88 byte times
at line rate). Without the probe in flight the sum is 75 cycles. The unit
testbench presents four write-backs and four lookups in one cycle,
measures 75 and fails above 75.

At 64-byte frames the four ports bring one lookup every 21 cycles. A
lookup with its write and a write-back need 17 bus cycles (81%).

SRAM controller
---------------

The controller forwards ``sram_clk`` inverted through ODDRX1F, so each
device samples in the middle of the address and data eye. Address,
control and write data leave through ODDRX1F registers, write data two
cycles after its address. Read data is captured by the rising-edge sample
(Q0) of an IDDRX1F on ``core_clk``, which reaches the flow engine without a
fabric register. The read delay of 7 cycles assumes that ODDRX1F drives its
input two edges after taking it and that IDDRX1F presents its rising-edge
sample at the next rising edge (pin manual, SRAM capture phase). The output enable is a
fabric register delayed to match.

The ready output is a register. The command registers load in every
cycle that the controller is ready, and only the burst count and the
turnaround flag wait for ``sc_cmd_valid``. The burst count steps down
through an adder rather than a hold select, so that synthesis makes no
clock enable of it and a take reaches it through one gate.

The burst engine has no reset. A core reset stops it from taking new
commands and from returning read words, but a burst it has started always
runs to its end. The pin model checks that every write after a read is
separated by an idle cycle, that control and write data are never unknown
on a selected cycle, that both forwarded clocks agree and that the
burst-advance mode is never used. The unknown-value checks work only in a
four-state simulator, so ``run.sh`` also drives each illegal sequence into
the model under Icarus and fails unless all six are flagged. The unit
testbench also fails if the controller enables its drivers while the SRAM
drives the bus.

Implementation results
----------------------

The figures below are from ``syn/ooc.sh`` at 166 MHz (seed 1), from the
synthesis statistics and from the packed count of ``nextpnr-ecp5
--pack-only`` after ``synth_ecp5 -nowidelut``. The SRAM controller cannot
be placed out of context, because its ODDRX1F and IDDRX1F cells must
drive pads. The path between the two units is timed in a pair build, in
which both are placed together with the I/O cells replaced by fabric
registers.

=================  =====  =======  =====  =====  ===  =======  ==========
Unit               LUT4   DPR16X4  FF     CCU2C  EBR  Packed   fmax (MHz)
=================  =====  =======  =====  =====  ===  =======  ==========
flow_engine        2,883  24       2,089  230    5    not run  174.6
sram_ctrl          264    0        640    10     0             not placed
both, pair build                                               166.6
=================  =====  =======  =====  =====  ===  =======  ==========

The engine figures are from the design with the record stamp (1718de4).
The packed count, the LUT sites in the full design, the pair build and the
DPR16X4 count below are from 2c1be5a, before the connection generation,
and were not measured again.

In the full design the unused bits of the log and of the counters are
removed, which leaves 2,798 LUT sites in the engine (LUT4, two per CCU2C
and six per DPR16X4) and 284 in the controller. The engine alone is
limited by the clock-to-output of the lane block RAMs (4.3 ns) and the
route to the response register. The pair build reaches 164.3 MHz with
seed 2, limited by the same outputs into the pending write register. The
same pair build of the engine with its record lanes in LUT RAM and the
controller with a burst count behind a hold select reached 140.1 MHz with
seed 1.

The probe buffers hold only what a decision needs. The key, valid bit and
age of each way are compared or copied as the read words arrive, and the
record fields of words 1 to 3 are written into three block RAM lanes
addressed by slot and way. The key of a HIT, NEW or block write is the
probe's own key, the valid bit of a record that is written is always set,
and the age of a block write is taken from the age registers, so lane one
keeps only the blocked bit and the fields from ``tail_len`` up (31 bits)
and each lane fits one or two block RAMs of 512 x 36. The lanes are read
at the decision edge with the slot and way that the result registers take
there, so the record is on the block RAM outputs in the record cycle. No
lane write reaches the head slot in a decision cycle, because a word or
patch for the head slot clears ``head_fresh`` for the next cycle and a
late patch lane is written one cycle after its patch. An install clears
the fields from ``tail_len`` up through the register reset of the pending
write, so the lanes load it without a gate. The owner tuples are in LUT
RAM, and one response register serves the four ports. A response is valid
only in the cycle of its ``rsp_valid``.

A write-back patch is held in its own register. In a lane that takes a
read word in the patch cycle, the patch is written one cycle later. This
is safe because patches are at least four cycles apart and a decision
follows its last word by at least two cycles. The patch register loads
the command data, which is the release record in every cycle that can
start a patch. The pending write register is zero whenever no write is
pending, so it also supplies the sweep.

The action select is one flat term per action, built from registered
state and the live requests, with one-hot round-robin picks. Registers
that matter only after a decision are loaded in every cycle. Because a
decision never follows a change of the owner table, the compare flags are
formed for the head probe alone from bucket compares registered a cycle
earlier. The ages are subtracted one cycle and compared the next, with the
epoch step of the first cycle applied in the second. The key compare also
takes two cycles. ``sc_cmd_valid`` is ``sc_cmd_ready`` and a term of
state, and the controller's ready is a register.

==========================================================  ==========
Change                                                      fmax (MHz)
==========================================================  ==========
first version, bit-serial hash                              54.6
hash as flat parity trees                                   71.1
compare registered ahead of the decision                    99.0
read words registered                                       93.8
requests seen a cycle late, simpler clash check             103.2
request picks and clash check registered                    110.3
pending write and CLEARING answers off the action           125.1
log events off the action                                   114.5
free stage and slot registers off the action                136.8
owner entries and counters off the action                   132.2
write-back write issued in its service cycle                118.4
patch match registered with the pick                        120.5
flat action terms, one response register                    140.9
age compare over two cycles                                 144.5
round-robin picks from one-hot masks                        148.7
write-back flag seen a cycle early, answering registered    151.6
key compare as the words arrive, record lanes in LUT RAM    146.9
lane write enables registered with the word                 157.0
receiving slot from collecting flags and one word counter   173.0
patch register apart from the pending write                 157.3
release terms without the write condition where not needed  175.9
bus valid as ready and a state term, key compare split      170.6
patch hold on one flag, pending write zeroed when idle      182.4
record lanes in block RAM, patch from the command data      172.3
connection generation in the owner table, probe slots and   167.8
compare, increment on the write-back record
record stamp compared and moved up a cycle ahead of the      174.6
decision, frame number on the write-back record
==========================================================  ==========

The figures move by several MHz between runs of similar logic, because
placement with one seed varies.

The write-back change is a correctness fix. A write-back whose write
waited one cycle in the pending register could be logged and then lost to
a reset in that cycle.

The packed count is above the estimate of 2,500 LUTs. The 26 DPR16X4 of
the owner tuples pack into 156 cells, and the record lanes take 5 EBRs of
the 4 that the estimate allows the unit.

Models
------

Both models have two ports, one bucket of two ways and three flows (a and
c on port 0, b on port 1), with the epoch cut to 2 bits. Clients present
one request at a time, take each response at once and may write back with
or without SYN. A frame of flow a may be dropped as it is written back,
which sends a block with the frame's number. Frame numbers of port 0 are
kept relative to the port's latest frame, and a frame of port 0 may also
be numbered without any flow operation, as an uninspected frame is. The
stamp rules of the interface manual are scaled down to ``FRAMES`` frame
numbers, a window of ``WINDOW`` and at most ``SPAN`` frames numbered while
a block waits (8, 4 and 3 in the message model, 4, 2 and 1 in the pipeline
model). A record installed or restarted by a later frame ``N + k``, with
``k`` at most ``SPAN``, is ``FRAMES - k`` behind the block, and one
refreshed by it ``WINDOW - k``, so the rules hold whenever ``SPAN`` is at
most ``WINDOW`` and ``WINDOW`` is below ``FRAMES - SPAN``. The design (124,
128 and 256) and both models meet this, each model with the largest
``SPAN`` it allows. In the pipeline model only flow a writes back with
SYN, and a clear takes one step between probes. ``formal/run.sh`` runs
both with rumur and fails on any error or after five minutes.

================  ====================================  ==========  =======
Model             Contents                              States      Time
================  ====================================  ==========  =======
flow_messages     messages (lookup, response,           958,516     14 s
                  write-back, release, block, clear)
                  served atomically, a message that
                  the receiving state does not expect
                  is an error
flow_pipeline     one clock per step, with the owner    5,626,428   91 s
                  table, epoch, stage, two probe
                  slots with their word buffers and
                  patch bits, the registered compare,
                  the record cycle, the pending write
                  and the SRAM, against a reference
                  table updated in service order
================  ====================================  ==========  =======

=====================================  ===========================================
Check                                  Property
=====================================  ===========================================
one owner per record                   no two ports own one way
owned record kept                      an owned way holds the owner's flow
block kept                             a block of the owner's connection served
                                       during an ownership survives the owner's
                                       write-back unless it is a SYN write-back
restarted connection open              a SYN write-back never leaves its record
                                       blocked
block only of the found record         a block changes no record but the one
                                       that its frame's lookup found, or that
                                       its own SYN write-back restarted, through
                                       eviction, reinstall, clear and restart
block of the found record applied      a block served while that record is
                                       present sets ``blocked``
found record kept                      the ghost of the found record always
                                       names a record of flow a or none
record at every decision               each decision sees exactly the reference
                                       record of both ways, never torn, stale or
                                       misplaced
SRAM against the reference             with the decided write applied, the SRAM
                                       equals the reference table
write-backs first                      no lookup is staged while a write-back or
                                       release waits
liveness                               every request, block and clear completes
busy                                   BUSY is never answered
=====================================  ===========================================

Counterexamples
---------------

``formal/mutants.sh`` plants 29 faults in copies of the models, at least
one for every check, and fails unless each is reported. The rows below are
the faults that a design change could plausibly introduce, with the error
that the model reported. Each trace became a directed test in
``tb/unit/flow_engine``, and ``tb/unit/flow_engine/mutants.sh`` plants the
same faults in copies of the RTL.

=====================================  ==============================  ==========================
Fault planted                          Model result                    Directed test
=====================================  ==============================  ==========================
write-back not written into a probe    stale record at a decision      write-back during a block
in flight                                                              read, 16 delays
read word written over a patch         torn record at a decision       write-back during a lookup
                                                                       read, 16 delays
block not kept through the write-back  block lost to a write-back      block
no bucket interlock                    stale record at a decision      block and lookup of one
                                                                       record
lookup staged ahead of a waiting       lookup taken ahead of a         release ahead of lookups
write-back                             write-back
decision without the wait after an     decision differs from the       release against a compare,
owner-table change                     reference                       40 delays
owned way taken as victim              two owners of one record        refused
owner kept across a clear              owned record not kept           clear
stamp not compared at a block          block reached a record that     late block after an eviction
                                       its frame did not find          and a reinstall as the 256th
                                                                       install
block compared for an equal stamp      block of the found record lost  blocks at distances 0 and
                                                                       128
no refresh at a hit                    block of the found record lost  hits 128 and 129 frames
                                                                       ahead
SYN write-back keeps a merged block    restarted connection blocked    block merged into a SYN
                                                                       owner's write-back
SYN write-back keeps the owner's       block reached a record that     block of an earlier frame
stamp                                  its frame did not find          after a SYN write-back
block waits one frame past the bound   block reached a record that     (the model's bound check in
                                       its frame did not find          every top-level run)
=====================================  ==============================  ==========================

One planted fault gave no error and is equivalent. A compare taken in
the cycle of a patch is never stale, because a write-back leaves the key,
valid bit and age of its record unchanged.

What the models leave out
-------------------------

The models have one bucket, so the second probe slot and the epoch order
between buckets are exercised only by the unit testbench. The pipeline
model returns a bucket in four half-record words instead of eight words,
issues reads after a nondeterministic wait for the command port and
returns words one per step, and it blocks only flow a. The hash, the key
compare width and the counters are not modelled. The frame-number bound is
an assumption of both models (``SPAN``), and a model with ``SPAN`` one
above its limit fails. The design's bound rests on the argument in the
specification (Verdicts) and on the model's check of every block in the
top-level runs.
