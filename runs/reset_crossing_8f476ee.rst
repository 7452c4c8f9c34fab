Reset crossings of the receive FIFO and the configuration registers
===================================================================

A crossing cell holds both sides empty while either side is in reset, so a
reset of one side clears the other side at once, at any point of that
side's cycle. Where the logic behind the other side is not reset with it,
an edge inside the capture window of its registers can leave them split: a
queue count that disagrees with the words taken, a counter carry half
applied, a state machine between two states. Nothing repairs such a
register until the next datapath reset.

Cause
-----

When port p loses RXC, the receive domain reset asserts from a ref_clk
flop and the receive FIFO's read side (``rd_valid``, ``rd_in_reset``)
changes at any point of a core_clk cycle. The parser's input queue, its
``take`` and ``flush_pending``, the MAC's read count and receive counters,
the ``armed`` state of both event crossings and the port's core stall
watch took these two signals through logic. In the other direction a
core_clk datapath reset drops ``wr_ready`` and the FIFO level in the middle
of an rx_clk cycle, under the MAC receive state. The new structural check
(``tools/reset_cross.py``) found the same hazard in the configuration
registers, which are on the power-on reset: ``quiescent``, the flow
engine's clear flags, the snapshot handshake and the edge detector of the
flow-table clear level are cleared by a datapath reset and fed the table
write state, the command FIFO read side, the table error counters, the
status word, ``clear_owed`` and the counter scan index.

Fix
---

The MAC places one register stage between its receive FIFO and the parser,
whose valid flop is the only flop that samples ``rd_valid``, and takes
``rd_in_reset`` through a ``cdc_sync`` as the flush that drives
``rxf_flush``, empties the stage and clears the read count (50776ea). The
write side samples ``wr_ready`` and the level in one flop each and acts on
a refusal a cycle later. The toggle of ``mac_event_cross`` keeps its value
through a source reset, so a receive reset never arrives as an event. The
configuration registers settle ``quiescent`` and the clear flags in one
flop each, refuse a table word while inspection is enabled because the
settled level lags a cycle, and find the edge of the clear level on the
configuration reset (8f476ee). The counter scan index is a free-running
index in which every value is legal, so it is listed as an intended
receiver with that reason. The specification (Clocks and crossings) lists
the four crossing sides and the configuration levels with the flop that
takes each.

Results
-------

``make reset-cross`` elaborates both variants with Yosys and lists every
flop whose inputs depend on a flop of its clock that another reset clears.
It takes about 17 s for both variants.

===================================  =============================  ============================
Tree                                 Reset crossing check (each     MAC receive clock cut test
                                     variant)                       (40 phases)
===================================  =============================  ============================
be2884b                              141 failing, 3 intended        ``rxf_valid`` and
                                                                    ``rxf_flush`` change off the
                                                                    core_clk edge at all 40
                                                                    phases (80 errors)
50776ea (receive FIFO mended)        13 failing, 23 intended        passes
8f476ee (configuration mended)       0 failing, 26 intended         passes
===================================  =============================  ============================

The shell testbench (4c826d0) checks that table words sent right after the
CONTROL write that enables inspection are refused while ``quiescent`` is
held high, that a stall reset requests no flow-table clear and that power-on
requests exactly one, each with a planted fault that it catches. The clear
edge detector put back on the datapath reset passes the same checks,
because the clear level has fallen before the stall hold ends, so that
change is not told apart in simulation. The host path cannot send a table
word within the two cycles of the settled level's lag (the first arrives 46
core_clk cycles after ``inspect_enable`` rises).

At 45d3eb8 (the RTL of 8f476ee with the flow record stamp) the full case
``clock-cut`` compares 72,253 (inline) and 58,760 (sensor) with no failure,
the same counts as before the mends, and the MAC, parser and shell unit
testbenches, the short top-level runs and the whole full configuration
pass (``runs/full_config_45d3eb8.rst``). The receive path is one core_clk
cycle longer. The pack count rose by 150 (inline) and 361 (sensor)
TRELLIS_COMB against 6c0d8fa, together with the stamp.

What was not shown
------------------

Zero-delay simulation cannot place a reset edge inside a capture window,
nor produce metastability or a glitch, so the mends rest on the arguments
in the specification. The structural check shows that every remaining
receiver is a single settling flop, the first flop of a synchronizer or
the scan index, and the cut test shows that the signals the core logic
takes change only at core_clk edges. The check leaves out flops without a
reset and memories, so the unreset event toggle and the FIFO's read data
are covered only by the argument. ``fifo_open``, ``fifo_room`` and
``refused`` are three flops that sample the same ``wr_ready`` and can
disagree in the cycle of a core reset, and a reset that lands in the
settling window of a frame's status word can leave that frame out of
``rx_flushes``. Four-state and netlist runs were not repeated on this RTL.
