Dispatcher and egress area
==========================

The whole design synthesized to about 150,000 LUT4 against the 83,640 of the
device, and the dispatcher with its program store and the egress path were
two of the larger units. Both were reduced with the same ports and the same
unit test results. Areas are from ``synth_ecp5 -nowidelut`` of the unit
alone, counted as LUT4 plus two per CCU2C and three per TRELLIS_DPR16X4.
Clock rates are from ``syn/ooc.sh`` on seed 1, with 119 MHz for the
dispatcher and 125 MHz for both clocks of egress_path.

Cause and fix
-------------

In the program store, every depth group of a bank had a registered select
in front of a wide AND-OR, and the lane requests passed through a
three-level rotation before they reached the banks. The groups now clear
their outputs through the read reset of the blocks, which leaves a plain OR,
and the read addresses sit in a ring of eight seats that turns with the
store phase, so that seat b always addresses bank b. The return rotation of
the 36-bit words remains, because each cluster link must receive a word from
any bank. In the dispatcher core, the thread-to-slot map and the port and
frame of each slot moved to distributed memory, one context register
replaced the copy per cluster, guard cancels are looked up one slot per
cycle, and the slot counts take one-hot events with a single adder.

In egress, each sequencer kept its verdict flags in a 128-bit register with
a set and a clear port and two 128-to-1 reads. The flags are now two
single-write distributed memories, a set flag and a cleared flag, and an
entry is decided while they differ. They are swept to zero in the 16 cycles
after reset. The sensor no longer writes the tuple into its descriptor
words, the queue levels use one adder each, and the unpacker counts down.

The first out-of-context runs of egress_path failed core_clk, because the
descriptor intake and the line-job issue of each port passed combinationally
through the arbiters that all four ports share:

.. code-block:: text

   ERROR: Max frequency for clock   'core_clk': 77.89 MHz (FAIL at 125.00 MHz)

Each sequencer now holds its frame announcement and its line job in a
register of its own, and keeps the zero tests of its fetch counts as flags.
The baseline had the same shared paths and also failed core_clk in the
sensor. One sensor run later failed verify_clk at 116.18 MHz on the compare
behind the frame table, whose block output has no register, so the entry is
now copied to registers before it is compared.

Results
-------

=============  =======  ============  ===========  ======  ====
Unit           Variant  LUT4 before   LUT4 after   Target  EBR
=============  =======  ============  ===========  ======  ====
dispatcher     inline   6,717         5,163        3,500   48
dispatcher     sensor   7,323         5,451        3,800   64
egress_path    inline   8,736         6,785        4,000   10
egress_path    sensor   6,101         3,914        2,500   8
=============  =======  ============  ===========  ======  ====

=============  =======  ==========  ============  ===========
Unit           Variant  Clock       MHz before    MHz after
=============  =======  ==========  ============  ===========
dispatcher     inline   verify_clk  122.55        128.72
dispatcher     sensor   verify_clk  124.64        126.58
egress_path    inline   core_clk    76.66 (1)     133.92
egress_path    inline   verify_clk  132.50 (1)    151.31
egress_path    sensor   core_clk    118.05        146.41
egress_path    sensor   verify_clk  135.72        134.84
=============  =======  ==========  ============  ===========

(1) Estimate after placement. The router of the baseline inline run was
still resolving congestion after 40 minutes and was stopped.

.. code-block:: text

   Info: Max frequency for clock   'core_clk': 133.92 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock 'verify_clk': 151.31 MHz (PASS at 125.00 MHz)

Both unit testbenches pass in both variants and catch every planted fault.
The dispatcher bench reports the same dispatch, copy and busy-cycle counts
as before. The egress bench reports other cancel and block counts than
before, because the announcement and job registers move the traffic of its
random stimulus by a cycle here and there.

Open
----

No unit meets its area target. The return rotation of the store (about 860
LUT4), the descriptor and result selects of the dispatcher, the 32-bit
counters of the register map and the per-port sequencers with their
unpackers are most of what remains. Egress core_clk is short of the 166 MHz
aim. The top-level testbench was not run with these changes.
