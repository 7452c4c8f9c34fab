Interfaces and data formats
===========================

This manual fixes every format that crosses a unit boundary, the pins of the
board, the host protocol and the register map, and the files that the
testbench, the compiler and the model exchange. Bit 0 is the least
significant bit. Multi-byte fields on the wire and in files are
little-endian unless the protocol they come from (Ethernet, IPv4, TCP) says
otherwise. Sizes shared by RTL and software are defined once in
``rtl/ips_pkg.sv`` and repeated here.

Variants
--------

One top level, ``ips_top``, builds both variants from the parameter
``SENSOR``.

========================  ========  ========
Parameter                 inline    sensor
========================  ========  ========
``SENSOR``                0         1
verifier clusters         8         10
threads per cluster       8         8
payload read requesters   9         11
program store words       24,576    32,768
program store EBRs        48        64
rule load (programs/KB)   64        80
========================  ========  ========

The program store is interleaved over eight banks so that copies to
different clusters proceed in parallel. Its depth is a multiple of eight
EBRs of 512 words, which is why the inline store has 48 EBRs rather than
the 44 that its rule set alone would need.

Clock domains
-------------

=====================  ==========  ===================================
Clock                  Frequency   Logic
=====================  ==========  ===================================
``rx_clk[p]``          125 MHz     RGMII receive, FCS check, FIFO write
``core_clk``           125 MHz     parser, flow engine, SRAM, matcher,
                                   buffer write, egress, register bus
``tx_shift_clk``       125 MHz     forwarded TXC only (90 degrees)
``verify_clk``         89.29 MHz   dispatcher, store, buffer read,
                                   arbiter, clusters, frame reader,
                                   capture
``bridge_clk``         60 MHz      USB FIFO and command decoder
``ref_clk``            25 MHz      reset sequencer, monitors, heartbeat
=====================  ==========  ===================================

Each domain has an active-low reset ``<domain>_rst_n`` that is asserted
asynchronously and released synchronously by ``reset_sync``. Every
crossing, its cell and the routed delay that it relies on are listed in
the specification (Clocks and crossings). A
``cdc_fifo`` takes both resets, holds both sides empty while either is in
reset and reports ``wr_ready`` low until both sides are out of reset.

Flow table
----------

Record
~~~~~~

A record is 288 bits, ``R[287:0]``, held in four consecutive 72-bit SRAM
words. Word ``i`` is ``R[72*i+71:72*i]``. SRAM A carries bits 35:0 of a
word and SRAM B bits 71:36.

=============  ===========  =============================================
Bits           Field        Meaning
=============  ===========  =============================================
31:0           src_ip       IPv4 source address
63:32          dst_ip       IPv4 destination address
79:64          src_port     TCP source port
95:80          dst_port     TCP destination port
103:96         stamp        low byte of a frame number of the connection
                            (every record is TCP, so the protocol is not
                            stored)
105:104        rx_port      receive port of the frames of this record
106            valid        record holds a flow
107            blocked      a drop verdict was applied to this flow
113:108        age          epoch of the last install or hit
118:114        tail_len     saved tail bytes, 0 to 16
127:119        flowbits     reserved, zero
159:128        next_seq     next expected TCP sequence number
287:160        tail         tail byte ``j`` at ``R[160+8*j +: 8]``
=============  ===========  =============================================

The tail is right-aligned: the newest byte is ``j = 15`` and the valid
bytes are ``j = 16 - tail_len`` to 15. Bytes outside the valid range are
written as zero. The key of a record is the 5-tuple together with the
receive port, held in bits 105:104 and 95:0, and a lookup compares only
these bits.

Bucket and hash
~~~~~~~~~~~~~~~

The table has 65,536 buckets of two ways. Way ``w`` of bucket ``b`` starts
at SRAM word address ``8*b + 4*w``. The bucket of a 5-tuple is computed
from the 13 key bytes in network order (src_ip, dst_ip, src_port,
dst_port, proto):

.. code-block:: text

   h      = CRC-32/IEEE of the 13 bytes (as zlib.crc32, initial value
            0xFFFFFFFF, reflected, final complement)
   bucket = h[15:0] xor h[31:16]

The receive port is not hashed, so a flow seen on two ports has two
records in one bucket.

Operations and ownership
~~~~~~~~~~~~~~~~~~~~~~~~

===========  =============================================================
Operation    Action
===========  =============================================================
LOOKUP       read both ways, match the key, hit, install or refuse
WRITEBACK    write tail, tail_len, next_seq, blocked and stamp to the owned
             way, release ownership
RELEASE      release ownership, record unchanged
BLOCK        set ``blocked`` in the record of a key if present and of the
             block's connection (inline)
CLEAR        invalidate every record (512K words), lookups meanwhile
             answer ``CLEARING``
===========  =============================================================

A BLOCK that finds its record owned sets ``blocked`` in the owner's entry,
so the owner's write-back keeps it, unless the write-back has ``restart``
set.

The stamp ties a record to the frames of its connection. Every request
carries the number of its frame (``frame_no``), and ``n`` below is its low
byte, with all arithmetic modulo 256.

===========================  ==============================================
Operation                    Stamp
===========================  ==============================================
LOOKUP that installs         ``n``
LOOKUP that hits             ``n - 128`` if ``n - stamp`` is above 128,
                             otherwise unchanged, written with the hit
WRITEBACK with ``restart``   ``n``, the SYN's own frame
WRITEBACK without            the stamp that the owner's lookup left
BLOCK                        changes the record only if ``n - stamp`` is at
                             most 128, otherwise served and logged without
                             effect
===========================  ==============================================

The parser sets ``restart`` on the write-back of every SYN segment, and
egress sends the number of a dropped frame with its BLOCK. Because the
receive port is part of the key, every frame of a record has the same
port and the frames are numbered in order. Every lookup of the port
served before the BLOCK belongs to a frame numbered less than 128 after
the BLOCK's frame (specification, Verdicts). The record that the frame's
lookup found (or that its own SYN write-back restarted) therefore has
``n - stamp`` between 0 and 128 when the BLOCK is served. A record that was
installed or restarted after that lookup, by a SYN, after an eviction or
after a clear, was stamped by a frame 1 to 127 numbers later and has
``n - stamp`` between 129 and 255.

A CLEAR drops every ownership, and a
write-back or release of an orphaned frame is served without effect. A
reset of the flow engine drops every ownership and restarts the epoch at
0, and the records stay. Because the receive port is part of the key, a
frame never finds its record owned by another port, so BUSY cannot occur
and is kept only as a code.

An epoch counter of 6 bits advances by one on every LOOKUP after it is
served. A hit or an install writes ``age = epoch``. The older of two valid
ways is the one with the larger ``(epoch - age) mod 64``; a tie selects way
0. A miss installs into an invalid way (way 0 first), otherwise into the
older way. A way owned by a frame is never chosen. If no way can be chosen
the lookup is ``REFUSED``. A hit on a record owned by a frame of another
port is ``BUSY``. Ownership is held in an on-chip table of one entry per
port, because a flow client issues its next lookup only after the
write-back or release of its previous frame.

==============  ==============================================================
Lookup status   Meaning for the frame
==============  ==============================================================
HIT             owner of the record, record data returned
NEW             owner of a freshly installed record (tail_len 0), eviction
                of a valid victim counted
BUSY            inspected alone, no ownership, nothing written
REFUSED         inspected alone, no ownership, nothing written
CLEARING        inspected alone, no ownership, nothing written
==============  ==============================================================

Sequence rules
~~~~~~~~~~~~~~

Only inspected TCP frames look up the flow table. A frame that is not
inspected, inspection disabled included, makes no flow operation. The
parser classifies a TCP segment when both the lookup response and the
FCS status are known. ``d = (seq - next_seq) mod 2^32``.

================================  ===========  ========================  ============
Case                              Prefix       Flow operation            Counter
================================  ===========  ========================  ============
bad FCS or length                 none         RELEASE if owner          bad_frames
status BUSY, REFUSED, CLEARING    none         none                      flow_busy etc.
status NEW                        none         WRITEBACK                 new_flows
SYN set (HIT)                     none         WRITEBACK, blocked 0,     syn_restarts
                                               restart
HIT, d = 0, payload > 0           saved tail   WRITEBACK                 in_order
HIT, d = 0, payload = 0           saved tail   RELEASE                   in_order
HIT, 0 < d < 2^31                 none         WRITEBACK                 out_of_order
HIT, d >= 2^31                    none         RELEASE                   out_of_order
================================  ===========  ========================  ============

A WRITEBACK stores ``next_seq = seq + payload_len (+1 if SYN)`` and the
last ``min(16, n)`` bytes of the bytes inspected, where the inspected bytes
are the prefix followed by the payload for an in-order segment and the
payload alone otherwise. An install writes ``next_seq`` 0 and
``tail_len`` 0. A HIT with ``blocked`` set marks the frame
``blocked`` unless SYN is set. The prefix is the saved tail, so prefix byte
positions run from ``-tail_len`` to -1.

SRAM port
~~~~~~~~~

The two 512Kx36 pipelined NoBL SRAMs share address and control and act as
one 512K x 72 memory with two cycles of read and write latency at
125 MHz. The controller takes bursts of four (write) or eight (read) words
and always completes a burst that it has started, also through a reset of
``core_clk``.

Payload buffer
--------------

Lines and banks
~~~~~~~~~~~~~~~

A line is 16 bytes, byte ``i`` at bits ``8*i+7:8*i``. The buffer has 16
banks of 512 lines, each bank four EBRs of 512 x 36 with one parity bit per
byte (even parity, bit 8 of each 9-bit lane). Port ``p`` owns a circular
region of 2,048 lines. Its line ``k`` (0 to 2047) is held in

.. code-block:: text

   bank  = (k + 4*p) mod 16
   index = 128*p + (k >> 4)

A read address is ``{p[1:0], k[10:0]}``.

Frame layout
~~~~~~~~~~~~

A frame starts at a line boundary, ``start_line``. Its bytes 0 to
``hdr_len - 1`` (Ethernet, VLAN, IPv4 and TCP or UDP headers) fill lines
from ``start_line``. The next line, ``pfx_line``, is the prefix line: the
saved tail right-aligned, prefix position -1 at byte 15, the rest zero.
Bytes ``hdr_len`` to ``frame_len - 1`` (payload, then any Ethernet padding)
fill lines from ``pfx_line + 1``. A frame that is not inspected has
``hdr_len = frame_len`` and an unused prefix line. ``frame_len`` excludes
the FCS. Line numbers wrap modulo 2,048.

A buffer position ``q`` (``-pfx_len <= q < payload_len``) is in line
``pfx_line + 1 + (q >> 4)`` (arithmetic shift), byte ``q & 15``.

Ports
~~~~~

The write side is in ``core_clk``. Each parser presents one whole line with
``wr_req``; ``wr_gnt`` accepts it in that cycle. The four parsers share one
write bus that takes one line per cycle, four times the rate at which the
parsers fill lines, and the grant rotates among the parsers that request
it. A shared bus needs no per-bank write multiplexers, which saves about
9,000 LUTs, and makes the bank of a line irrelevant to writing.

The read side is in ``verify_clk``. Requester 0 is the frame reader
(egress or capture) with fixed priority; requesters 1 to N are the
clusters, rotating. A bank grants at most one read per cycle and a
requester gets at most one grant per cycle. ``rd_valid`` and ``rd_data``
follow a grant after exactly ``RD_LATENCY`` = 4 cycles, and
``rd_parity_error`` is valid with ``rd_valid``.

Receive FIFO and parsing
------------------------

The receive FIFO carries 18-bit ``{kind[1:0], data[15:0]}`` words: the
frame bytes without FCS (kind 0, the byte in ``data[7:0]``), then one
status word, kind 1 for a good frame or kind 2 for a bad one with
``data[0]`` FCS error, ``data[1]`` length error (runt or oversize) and
``data[2]`` receive error. ``data[15:3]`` of the status word is the frame's
time stamp in steps of eight ``core_clk`` cycles. The receiver accepts an
SFD only after at least one 0x55 byte. ``tx_bytes`` counts the bytes taken
from egress, without padding or FCS.

Egress leaves a gap of 12 bytes between frames, 11 while another frame
waits to be forwarded, so that a transmit clock up to 200 ppm slower than
the receive clock loses no frame.

A frame is not inspected when its IPv4 version is not 4, its IHL is below
5, its total length is below the IP and L4 headers, its TCP data offset is
below 5, or it ends before its L4 header does. A payload cut short by the
end of the frame is inspected over the bytes present. A descriptor leaves
the parser only after every line of its frame has been written.

Frame descriptor
----------------

The parser closes every frame with a descriptor (``frame_desc_t``). It goes
to the egress sequencer of its port in ``core_clk`` and, for inspected good
frames, to the matcher, which forwards it with the hit count to the
dispatcher.

==============  =====  ==================================================
Field           Bits   Meaning
==============  =====  ==================================================
port            2      receive port
frame_no        16     per-port count of frames read from the receive FIFO,
                       the first frame after power-on or a datapath reset
                       is 0
start_line      11     first line of the frame in the region
lines           7      lines used, header, prefix and payload together
frame_len       11     bytes without FCS
hdr_len         11     bytes before the payload
pfx_line        11     line index of the prefix line
pfx_len         5      prefix bytes, 0 to 16
payload_len     11     payload bytes
tuple           104    src_ip, dst_ip, src_port, dst_port, proto
tcp             1      TCP (else UDP)
syn             1      TCP SYN flag
good            1      FCS and length good
inspect         1      inspected (IPv4 TCP or UDP, not fragment, enabled)
flow_status     3      0 none, 1 HIT, 2 NEW, 3 BUSY, 4 REFUSED, 5 CLEARING
in_order        1      prefix applied
blocked         1      record was blocked (inline drops it)
hit_count       6      hits that follow on the hit channel (matcher only)
hit_overflow    1      more than 32 distinct fingerprints (incomplete)
timestamp       16     ``core_clk`` cycle count at the frame's first byte
                       at the receive pins, a multiple of 8
==============  =====  ==================================================

The time stamp is taken on the receive side. The top level keeps a 16-bit
count of ``core_clk`` cycles and gives bits 15:3 of it to every MAC as a
Gray code, which the MAC synchronizes through two ``rx_clk`` flops. The
MAC keeps the value of the last ``rx_clk`` cycle before the rising-edge
sample of a frame's first byte arrives and writes it into the frame's
status word, and the parser puts it into the descriptor times 8. The stamp
is therefore never later than the first byte at the receive pins and at
most 9 cycles (72 ns) earlier: 7 for the step of eight, and 2 because the
synchronizer samples the time base less than 16 ns before the byte reaches
the pins (one ``rx_clk`` period and a routed delay below one period). This
assumes, as the SRAM budget does, that IDDRX1F presents its rising-edge
sample one edge after it takes it. The synchronizer holds its reset value
for two cycles after a receive reset, so the MAC follows it through the
third cycle whatever it receives, and a frame whose first byte comes in
those cycles may be stamped up to 2 cycles late. A frame closed by a
receive FIFO flush carries 0, and it is bad, so no guard acts on it. The
stamp does not depend on how long the frame waits in the receive FIFO.

Inspection stream
-----------------

The parser feeds its matcher one byte per cycle: first the prefix bytes,
then the payload bytes, each with its position (``-16`` to ``1499``, 12
bits signed), then a close carrying the descriptor. A frame that is not
inspected sends only the close, with ``inspect = 0``, and the matcher does
not forward it.

Fast-pattern matcher
--------------------

The matcher folds ``A`` to ``Z`` to lower case. At each stream byte
``i`` with at least four bytes of the frame seen, the window
``W = b[i-3], b[i-2], b[i-1], b[i]`` (folded) is hashed:

.. code-block:: text

   x      = CRC-32/IEEE of the four bytes (zlib.crc32)
   idx0   = x[9:0]     tag0 = x[31:10]
   idx1   = x[19:10]   tag1 = {x[31:20], x[9:0]}
   idx2   = x[29:20]   tag2 = {x[31:30], x[19:0]}

Table ``t`` has 1,024 entries of 35 bits, ``{valid, fpid[11:0],
tag[21:0]}`` (two EBRs of 1024 x 18). A window hits table ``t`` when its
entry at ``idx_t`` is valid with tag ``tag_t``. The CRC is a bijection of
the four bytes, so index and tag together identify the window and a hit
is exact. The compiler places each fingerprint in one of its three
candidate entries.

The fingerprint of a rule is the last four folded bytes of its fast
pattern; rules whose fast patterns share it share one fingerprint id
(``fpid``). A hit whose window ends at a negative position is suppressed.
The hit list of a frame holds each fpid once, in order of its first
occurrence, with ``hit_end``, the position of the last byte of that first
occurrence. A frame has at most 32 hits; a 33rd distinct fpid sets
``hit_overflow`` and is dropped.

Each hit carries an ``again`` mark, set exactly when another window with
the same fpid ends later in the frame at a checked position (0 to 2,047,
which covers every payload). A window
that overlaps the hit (a repeat in the next byte) counts, and so does one
that comes after the hit list is full. The mark of a hit is final only at
the close, and the hits of a frame leave the matcher only after its close.
A hit with ``again`` clear is the only place where the fast content can
end, which bounds its search in the verifier (specification, Step cost).

Hit channel word (``core_clk`` to ``verify_clk``, per port): ``{again,
fpid[11:0], hit_end[10:0]}``.

Program store
-------------

The store holds 36-bit words, word address ``a`` in bank ``a mod 8``, row
``a >> 3``. Addresses ``0`` to ``F-1`` hold the map head of each fpid,
further map words follow, then the programs.

Map word:

=========  ==============================================
Bits       Field
=========  ==============================================
35:21      program address
20:15      program length in words, minus one
14:0       next map word of the same fpid, 0 = last
=========  ==============================================

Program words
~~~~~~~~~~~~~

A program is at most 64 words, so it fits the thread's slot. Bits 35:32 of
an instruction word hold the opcode. Pattern and value words that follow an
instruction carry data in bits 31:0 and zero in bits 35:32.

RULE, opcode 1, always the first word:

=========  ====================================================
Bits       Field
=========  ====================================================
31         action drop (inline drops the frame), else alert
30:29      protocol, 0 any (TCP or UDP), 1 TCP, 2 UDP
23:0       sid
=========  ====================================================

HDR, opcode 2, four value words follow (saddr, daddr, ``{sport_lo,
sport_hi}``, ``{dport_lo, dport_hi}``, ``lo`` in bits 31:16):

=========  ====================================================
Bits       Field
=========  ====================================================
23         source port range negated
22         destination port range negated
21         source address negated
20         destination address negated
17:12      source prefix length, 0 to 32
5:0        destination prefix length, 0 to 32
=========  ====================================================

CONT, opcode 3, followed by ``ceil(len/4)`` pattern words, pattern byte
``i`` in word ``i/4`` at bits ``8*(i mod 4)+7:8*(i mod 4)``:

=========  ====================================================
Bits       Field
=========  ====================================================
31         relative (distance and within), else offset and depth
30         nocase
29         fast pattern of the rule
28:23      length minus one (1 to 64 bytes)
22:11      offset or distance, signed
10:0       depth or within, 0 = none
=========  ====================================================

A content without offset, depth, distance or within is written as a CONT
with offset -16 and depth 0. Every window start, absolute or relative, is
clipped to ``-P`` before the search, so that encoding gives the window
``[-P, N)`` and offset 0 would exclude the prefix.

CONTV, opcode 4, is CONT with variables. Word 0 has bits 31:23 as CONT,
bit 22 offset from variable, bit 21 its variable, bit 20 limit from
variable, bit 19 its variable. Word 1 holds the constant offset in bits
31:16 (signed) and the constant limit in bits 15:0. Pattern words follow.
A constant limit of 0 means no limit, but a limit taken from a variable is
always a limit, so a variable of 0 gives an empty window.

BTEST, opcode 5, one value word follows:

=========  ====================================================
Bits       Field
=========  ====================================================
31         relative
30         little-endian (binary only)
29:28      format, 0 binary, 1 decimal, 2 hexadecimal, 3 octal
27:24      bytes, 1, 2 or 4 binary, 1 to 10 string
23:21      operator, 0 ``<``, 1 ``>``, 2 ``=``, 3 ``&``, 4 ``^``,
           5 ``<=``, 6 ``>=``
20         negate (``!``)
19:8       offset, signed
7          compare against variable (value word ignored)
6          variable
=========  ====================================================

BEXT, opcode 6, no value word: bits 31:24 as BTEST, 23:22 align (0 none,
1 to 2, 2 to 4), 21 variable, 20:16 multiplier as a left shift, 15:4
offset signed.

BJUMP, opcode 7, one value word (post_offset, signed, bits 31:16): bits
31:24 as BTEST, 23 align to 4, 22 from_beginning, 20:16 multiplier as a
left shift, 15:4 offset signed.

The variables of a rule are numbered 0 and 1 in the order of their
byte_extract options. A CONTV constant whose field comes from a variable is
zero, and so is the value word of a BTEST that compares against a variable.
The little-endian bit is set for binary reads only. HDR is present when an
address has a prefix or negation, or a port range is narrower than 0 to
65535 or negated.

Option semantics, the step cost and the fast-pattern rule are defined in
the specification under Rule semantics.

Dispatch and results
--------------------

The dispatcher starts a thread with a context and copies the program, one
word per cycle per cluster:

==============  =====  ================================================
Context field   Bits   Meaning
==============  =====  ================================================
port            2
frame_no        16
pfx_line        11     prefix line in the region
pfx_len         5
payload_len     11
hit_end         11     end of the first occurrence of the fingerprint
hit_once        1      the hit came without ``again``
tuple           104
tcp             1
==============  =====  ================================================

Copy words reach a cluster four cycles after the store read. A start may
reach a cluster before the last copy words of its previous program, so a
cluster routes words by ``copy_thread``. In the sensor, clusters 8 and 9
share the copy lanes of clusters 0 and 1, so their ``copy_word`` wires are
the same and only ``copy_valid`` tells them apart.

A result is ``{cluster, thread, port, frame_no, outcome[1:0], sid[23:0],
drop}``, outcome 0 no match, 1 match, 2 incomplete (step budget), 3
cancelled. A cancelled result carries the sid and drop flag of its RULE
word. A cancelled thread can report before its program copy has ended,
and it shows free in ``thread_free`` only once the copy has ended and its
queued reads have left.

A verdict (``verify_clk`` to ``core_clk``) is ``{port, frame_no[15:0],
drop, alerted, incomplete, guarded}``. An alert is ``{port, frame_no,
sid, drop, incomplete}``. A cancel (``core_clk`` to ``verify_clk``) is
``{port, frame_no}``. The verdict of a cancelled frame carries ``guarded``
and is the acknowledgement of the cancel. Frame numbers are consecutive
per port, and a verdict may reach egress up to 127 frames ahead of its
descriptor.

Inline egress
-------------

Each port has an egress sequencer in ``core_clk``. It takes the
descriptors of its parser in frame order, at most 112 waiting frames in the
inline variant and 128 in the sensor, and decides the head frame once its
verdict bits are in. A forwarded frame is read from the payload buffer into
the line store of its port through the job arbiter and the frame reader
that all ports share, in jobs of at most 8 lines, with at most 120 lines
read ahead of the MAC.

The head frame is handed to the MAC of the other port of its segment only
when every line of its header and payload is in the line store. The MAC
then takes one byte in every cycle of the frame, so egress never causes
``TX_ER``. The MAC sends seven bytes 0x55 and 0xD5, the frame, zero padding
up to 60 bytes and the FCS.

Blocked-key list
~~~~~~~~~~~~~~~~

The inline sequencer keeps a ring of 128 entries of three rows in one EBR.

=====  =======  ===============================================
Row    Bits     Field
=====  =======  ===============================================
0      35       1 restart entry, 0 block entry
0      34:27    ``frame_no[7:0]`` of the frame that added it
0      26:0     ``tuple[103:77]``
1      35:0     ``tuple[76:41]``
2      32:0     ``tuple[40:8]``
=====  =======  ===============================================

The protocol byte is left out because every entry and every frame checked
is TCP. A good inspected TCP frame that would otherwise be forwarded reads
the list from the newest entry back, one row per cycle, and stops at the
first entry of its key or at the first entry more than 128 frames older
than itself. Its decision therefore waits up to 3 cycles for each entry of
the previous 128 frames. A datapath reset empties the list.

Host bridge
-----------

The bridge is a synchronous 245-style FIFO: ``usb_clk`` 60 MHz from the
bridge, ``usb_data[7:0]``, ``usb_rxf_n`` (host data available),
``usb_txe_n`` (room for upstream data), ``usb_rd_n``, ``usb_wr_n``,
``usb_oe_n`` and ``usb_siwu_n``.

Host commands:

=====  ==============================================  =================
Byte   Command and arguments                           Response
=====  ==============================================  =================
0x52   ``R`` address[15:0]                             0xA1 status data[31:0]
0x57   ``W`` address[15:0] data[31:0]                  none
0x54   ``T`` table[7:0] address[23:0] count[15:0],     none
       then count words of 8 bytes
0x00   no operation                                    none
=====  ==============================================  =================

Any other command byte sets ``STATUS.command_error`` and is skipped.

The bridge decodes the next command only once the answer of the previous
read has entered its upstream buffer, and a write only once the register
file has applied it. Every read is therefore answered exactly once and in
the order of the reads, also while TXE# is high or an export packet is
going up. An answer waits for the end of the export packet in progress.
When host bytes and upstream bytes both wait, the bridge turns the bus
after at most 63 cycles in one direction, so a steady export stream cannot
hold off host commands.

Upstream packets, register responses first:

=====  ===========================================================
Byte   Packet
=====  ===========================================================
0xA1   status (0 ok, 1 no register), data[31:0]
0xB1   alert: port, frame_no[15:0], sid[31:0], flags, frame_len[15:0]
0xB2   frame: port, frame_no[15:0], length[15:0], bytes
0xB3   frame not exported: port, frame_no[15:0]
=====  ===========================================================

Port and flags are one byte each in 0xB1, and port is one byte in 0xB2
and 0xB3.

Alert flags: bit 0 drop, bit 1 incomplete (the frame's hit list
overflowed), bit 2 guarded (zero, because an alert is exported as soon as
its rule matches, before a guard can act). A frame made incomplete by the
step budget or the guard shows in its verdict and the DISPATCH counters.

An export packet is held in the bridge domain (2,048 bytes) until its last
byte is in, and only whole packets go upstream. A datapath reset that cuts
a packet short drops it, so the host never loses packet alignment.

Export never holds back verdicts, releases or forwarded frames. A host that
stops reading (TXE# high) fills the bridge domain, the export crossing (32
bytes) and then the capture FIFO of the sensor (specification, Verdicts)
or the record queue of the inline variant (16 records). What does not fit
is dropped and counted in the EXPORT block:

=======================  ===================================================
Counter                  Counts
=======================  ===================================================
``alert_records``        alert records queued (0xB1)
``frames_exported``      flagged frames queued whole (0xB2, sensor)
``frames_not_exported``  flagged frames queued as 0xB3, because the frame did
                         not fit or was not found
``records_lost``         alert records dropped for lack of room, plus the
                         flagged frames for which neither 0xB2 nor 0xB3
                         could be queued
=======================  ===================================================

Every alert, and in the sensor every alerted verdict, is queued or counted
exactly once. Inline, ``alert_records`` + ``records_lost`` equals the
alerts. In the sensor, ``alert_records`` + ``frames_exported`` +
``frames_not_exported`` + ``records_lost`` equals the alerts plus the
alerted frames. A queued packet reaches the host unless a bridge or
datapath reset cuts it.

Tables
~~~~~~

=====  ==========================  ===============  ====  ======================
Table  Contents                    Words            Bits  Written to
=====  ==========================  ===============  ====  ======================
0      matcher table 0             1,024            35    all four matchers
1      matcher table 1             1,024            35    all four matchers
2      matcher table 2             1,024            35    all four matchers
3      program store               24,576 / 32,768  36    dispatcher
=====  ==========================  ===============  ====  ======================

A table word is accepted only while ``STATUS.quiescent`` is set.
Otherwise it is discarded, ``TABLE_ERRORS`` counts it and
``STATUS.table_error`` is set.

Register map
------------

Registers are 32 bits at byte addresses. A read of an address that the
table does not list answers status 1 with data 0 (for example 0x0180 to
0x01FF, 0x023C, 0x0424 or 0x0800), and a write to it changes nothing.
Counters wrap and are cleared only by a reset of their domain. CONTROL
resets to 0x000000F0 (every port enabled, inspection off). A counter of the
verify_clk domain is read by a snapshot request, and a read whose snapshot
does not return within 4,096 core_clk cycles answers status 1.
``rx_frames`` and ``rx_bytes`` count good frames without their FCS; a
receive error (``E``) counts as an FCS error; a frame shorter than 64 or
longer than 1,518 bytes (1,522 with a tag), FCS included, is a length
error. The parser counts every frame as inspected or uninspected and counts
bad frames also in ``bad_frames``; the payload of a segment ends at the
IPv4 total length or at the last byte, whichever comes first.
``hit_overflows`` of a port is counted by its matcher. ``fragments`` counts
fragments also while inspection is disabled. EGRESS ``forwarded`` counts
every frame transmitted, inspected or not, and ``dropped`` includes bad
frames. The EGRESS block of port ``p`` and PARSER ``flushed_frames`` belong
to the receive port ``p``, and MAC ``tx_frames`` and ``tx_bytes`` to the
transmit port. The EXPORT counters are defined under Host bridge. The
sensor transmits nothing, so its EGRESS blocks count only ``guarded``. A
receive domain stays in reset until its clock has run for 1 ms, after
power-on as after a lost clock, and frames that arrive meanwhile are lost
without a count, so the host waits for ``STATUS.rx_running`` before it
sends traffic to a port.

=========  ===============  ====  ============================================
Address    Name             Type  Contents
=========  ===============  ====  ============================================
0x0000     ID               R     0x49505300 plus ``SENSOR``
0x0004     CONTROL          RW    0 inspect_enable, 1 overload_drop,
                                  2 heartbeat_enable, 7:4 port_enable
0x0008     STATUS           R     0 quiescent, 1 pll_lock, 2 heartbeat
                                  (an edge within the last 100 us),
                                  3 flow_clear_busy, 7:4 rx_clock_alive,
                                  8 table_error, 9 command_error (sticky),
                                  13:10 rx_running (receive domain out of
                                  reset)
0x000C     SCRATCH          RW
0x0010     FLOW_CLEAR       W     1 starts a clear of the flow table
0x0014     GUARD_LIMIT      RW    ``core_clk`` cycles from the first byte at
                                  the receive pins, reset 4,750 (38 us),
                                  0 to 6,562 allowed (specification,
                                  Inline latency)
0x0018     STATUS_CLEAR     W     1 to clear the sticky bits of STATUS
0x001C     TABLE_ERRORS     R     refused table words
0x0100     MAC              R     port ``p`` at ``0x0100 + 0x20*p``:
                                  +0 rx_frames, +4 rx_bytes,
                                  +8 rx_fcs_errors, +C rx_length_errors,
                                  +10 rx_overflows, +14 rx_flushes,
                                  +18 tx_frames, +1C tx_bytes
0x0200     PARSER           R     port ``p`` at ``0x0200 + 0x40*p``:
                                  +0 frames, +4 inspected, +8 uninspected,
                                  +C fragments, +10 bad_frames,
                                  +14 in_order, +18 out_of_order,
                                  +1C new_flows, +20 flow_busy,
                                  +24 flow_refused, +28 hit_overflows,
                                  +2C flushed_frames, +30 blocked_frames,
                                  +34 syn_restarts, +38 flow_clearing
0x0300     FLOW             R     +0 lookups, +4 hits, +8 misses,
                                  +C installs, +10 evictions, +14 refused,
                                  +18 busy, +1C writebacks, +20 releases,
                                  +24 clears, +28 lookups_during_clear,
                                  +2C blocks
0x0400     DISPATCH         R     +0 frames, +4 programs_dispatched,
                                  +8 programs_retired, +C rules_matched,
                                  +10 programs_incomplete,
                                  +14 guard_cancels, +18 verdicts,
                                  +1C copy_words, +20 busy_cycles
0x0480     ARBITER          R     +0 grants, +4 conflict_stalls, +8 cycles
0x0500     EGRESS           R     port ``p`` at ``0x0500 + 0x10*p``:
                                  +0 forwarded, +4 dropped,
                                  +8 uninspected_forwarded, +C guarded
0x0600     EXPORT           R     +0 alert_records, +4 frames_exported,
                                  +8 frames_not_exported, +C records_lost
0x0700     HEARTBEAT        R     +0 last trip cause, +4 trips
=========  ===============  ====  ============================================

Test files
----------

Traffic
~~~~~~~

One file per receive port, ``rx_p<n>.txt``, one frame per line:

.. code-block:: text

   <gap> <kind> <hex bytes>

``gap`` is the idle time before the frame in byte times (at least 12),
``kind`` is ``G`` (good), ``F`` (bad FCS) or ``E`` (receive error at the
middle byte), and the bytes are the frame from the destination address to
the end of the payload or padding, without preamble or FCS. The PHY model
adds preamble, SFD and the FCS. Lines starting with ``#`` are comments.

Flow-engine operation log
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench writes one line per flow-engine operation in the order the
engine serves them:

.. code-block:: text

   L <port> <frame_no> <status> <way>     lookup, status HIT NEW BUSY
                                          REFUSED CLEARING
   W <port> <frame_no>                    write-back
   R <port> <frame_no>                    release
   B <port> <frame_no>                    block
   CB                                     clear begins
   CE                                     clear ends
   RST                                    flow engine reset

The model derives each port's own sequence of operations from its input
frames and fails when the log omits, adds, changes or reorders any of
them. It takes only the interleaving between ports from the log and
computes every status itself.

Outputs
~~~~~~~

=================  ===========================================================
File               Lines
=================  ===========================================================
``tx_p<n>.txt``    ``<hex bytes>`` of each frame transmitted on port ``n``,
                   without preamble and FCS
``verdicts.txt``   ``<port> <frame_no> <drop> <alerted> <incomplete>
                   <guarded>``
``alerts.txt``     ``<port> <frame_no> <sid> <flags>``
``frames.txt``     ``<port> <frame_no> <hex bytes>`` (sensor exports),
                   ``<port> <frame_no> -`` for a 0xB3 packet
``counters.txt``   ``<name> <value>`` for every register at the end
=================  ===========================================================

Compiler output
~~~~~~~~~~~~~~~

The compiler writes ``tables.hex``, one table word per line as
``<table> <address> <hex data>`` (table and address decimal, data nine hex
digits), the host command stream
``tables.bin`` that loads it through the bridge, and ``report.txt`` with
words, steps and store use per rule, the totals and every rejected sid
with its reason.
