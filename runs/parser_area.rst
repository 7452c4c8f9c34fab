Parser area and timing out of context
=====================================

The parser synthesized to 3,547 LUT4-equivalents and 3,842 flip-flops per
port against an estimate of 1,000 LUTs, and closed at 160.7 and 156.8 MHz
on seeds 1 and 2 against the out-of-context target of 166 MHz. Most of the
logic sat in wide records that were copied from register to register with
a clear or a select in front of each copy. The flow key was held five
times, the flow tail six times, and every payload line passed through a
line register, a four-way line select and a two-entry line queue.

LUT4-equivalents count a CCU2C as two LUT4 and a TRELLIS_DPR16X4 as three.
Each step was synthesized with ``read_slang`` of ``ips_pkg.sv``,
``parser_queue.sv`` and ``parser.sv``, ``synth_ecp5 -nowidelut`` and
``stat``, and placed and routed as in ``syn/ooc.sh`` on seeds 1 and 2.

Cause and fix
-------------

The flow request took its key and frame number from copies kept for the
write-back, although the engine reads the key of a lookup only and the
write-back always follows the lookup of the same frame. The request fields
are now loaded by their own enables. The queues moved into distributed RAM,
and payload lines are assembled in place in four slots of one RAM per byte
lane, so the line register, the line select and the line queue are gone.

The tail merge shifted a copy of the saved tail and ORed it with a copy of
the payload tail. The request register now takes the saved tail and shifts
the kept payload bytes in after it from a 32-byte RAM, which reads them in
the order they arrived. The saved tail reaches the write side through a
16-byte prefix RAM, filled two bytes a cycle from the response, instead of
a 128-bit queue and a 16-to-1 byte select. The key of each frame is kept
once, in a four-entry RAM indexed by the frame number, for both the lookup
and the descriptor.

The write side found the end of the header and of the frame by comparing
its byte count with the queued lengths, which was also the critical path.
The hold buffer now carries a ninth bit that marks the last header byte of
an inspected frame and a status entry at the end of every frame.

The hold buffer was mapped as 1024 x 18 with a collision bypass in front of
the read register. It is now read in its native 2048 x 9 mode with
``no_rw_check``, and a fetch is held back while the only entry in the
buffer shares its word with the entry being written, so no collision
logic is needed in any mapping. The write is registered so that the
ninth bit no longer reaches the RAM through the header decode.

Results
-------

========================================  =========  ======  ===  ========  =====  ======  ======
Step                                      LUT4       CCU2C   DPR  LUT4-eq   FF     seed 1  seed 2
========================================  =========  ======  ===  ========  =====  ======  ======
start                                     2,739      404     0    3,547     3,842  160.7   156.8
request fields by their own enables       2,333      404     0    3,141     3,722  160.5   152.0
queues in distributed RAM                 1,775      404     168  3,087     2,418  153.6   154.6
lines assembled in lane RAMs              1,608      406     165  2,915     2,301  158.2   162.2
tail merged in the request register       1,405      409     169  2,730     1,923  155.8   166.0
prefix from the queue head, no clears     1,102      403     167  2,409     1,788  160.3   155.0
boundary marks in the hold buffer         1,032      391     165  2,309     1,770  157.1   159.7
prefix RAM, key RAM, free-line totals     1,023      388     109  2,126     1,866  175.1   168.8
arithmetic, one-hot write side, hold RAM  958        363     109  2,011     1,848  172.7   171.3
frame number from the frames counter      961        355     109  1,998     1,832  176.5   166.7
========================================  =========  ======  ===  ========  =====  ======  ======

The last row closes on seeds 1 to 4::

   Info: Max frequency for clock 'core_clk': 176.49 MHz (PASS at 166.00 MHz)
   Info: Max frequency for clock 'core_clk': 166.67 MHz (PASS at 166.00 MHz)
   Info: Max frequency for clock 'core_clk': 168.78 MHz (PASS at 166.00 MHz)
   Info: Max frequency for clock 'core_clk': 173.37 MHz (PASS at 166.00 MHz)

Seed 2 closes with 0.02 ns to spare. The paths that limit it run from the
write-side state through the byte pop to the write enables of the lane
RAMs, and they vary by about 10 MHz from one placement to the next.

The parser and matcher unit testbenches pass, and each planted fault still
fails them. Responses that arrive while the payload streams, before and
after 16 payload bytes, were added to the parser testbench, because the
tail merge now depends on that timing.

Open points
-----------

The target of 1,800 LUT4-equivalents is not met. The fourteen 32-bit
counters alone take 224 CCU2C (448 LUT4-equivalents), the tail merge and
the prefix copy each need a 128-bit load select, and the queues, lane RAMs
and key RAM take 109 DPR16X4. A smaller parser needs a cheaper counter
scheme or a narrower flow interface, and either changes a port.

The prefix copy holds the next lookup for up to eight cycles after an
in-order response with a saved tail. The write-back of the same segment
takes nearly as long, so the lookup chain grows by at most four cycles, for
segments of fewer than four payload bytes. The top-level testbench and
the rate runs were not run for this record.
