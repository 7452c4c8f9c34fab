Area round at 55a567f
=====================

The verifier cluster, the inline egress and sensor capture, the dispatcher
with its crossings, the parsers and the flow engine were reworked for LUT
sites once more, mostly by moving LUT RAM and wide registers into spare
EBRs. Both variants were then synthesized with ``syn/synth.sh`` and packed
with ``syn/pack.sh`` from an export of ``7b6e955`` with the crossing change
of ``55a567f`` applied, which is the RTL of ``55a567f``. Neither variant fits
yet. The inline variant needs 108.8% of the LUT sites and the sensor
121.9%, and the sensor now uses every EBR of the device.

.. code-block:: text

   inline  TRELLIS_COMB:   91012/  83640   108%     was 100207  119% (0a75b1e)
           TRELLIS_FF:     49567/  83640    59%
           TRELLIS_RAMW:    1453/  10455    13%
           DP16KD:           193/    208    92%     was 172
   sensor  TRELLIS_COMB:  101954/  83640   121%     was 110837  132% (0a75b1e)
           DP16KD:           208/    208   100%     was 188

Resources per unit
------------------

LUT sites from ``syn/report.py`` (LUT4, two per CCU2C and six per
TRELLIS_DPR16X4) on the stitched netlist. The before column takes each
reworked unit as measured the same way on the tree of ``2ecbf67`` (the
clusters from the report of ``0a75b1e``, which has the same RTL), and the
units that were not reworked from ``runs/area_round_24315ee.rst``, so its
total is a sum and not one synthesis.

===============================  =====  ========  ========  ========  ========  ===========
Unit                             Count  inline    inline    sensor    sensor    EBR added
                                        before    after     before    after     (inline,
                                                                                sensor)
===============================  =====  ========  ========  ========  ========  ===========
Verifier cluster                 8/10   48,088    42,592    60,110    53,240    8, 10
Inline egress or alert capture   1      7,356     5,439     3,902     3,642     4, 1
Dispatcher and program store     1      5,006     4,788     5,250     5,090     4, 4
Matcher to dispatcher crossings  4      1,504     964       1,483     1,002     0, 0
Parser and flow client           4      5,604     5,320     5,604     5,320     0, 0
SRAM controller and flow engine  1      3,651     3,039     3,651     3,037     5, 5
Units not reworked                      24,237    24,160    25,596    25,461    0, 0
Sum                                     95,446    86,302    105,596   96,792    21, 20
===============================  =====  ========  ========  ========  ========  ===========

The units not reworked are the MACs, the register file and bridge, the
matchers, the payload buffer, the clock and reset unit and the top level.
The crossing's block RAM replaces the one that the hit FIFO already took.

Changes
-------

=================  ========================================================================  ==========
Unit               Change                                                                    Commits
=================  ========================================================================  ==========
verifier cluster   compare reads the running thread's lines from the line RAM, backtrack     b7ef545,
                   stack in a second EBR, one tuple register for the latest start            ef4dcae
egress, capture    forwarded lines in a dual-clock EBR store of 128 lines per port that is   c4af982,
                   the crossing into core_clk, verdict bits of four ports in one EBR         21210af
dispatcher         wide slot context in four EBRs, cancel race after a verdict fixed         a4f75df
crossing           hits and closing descriptors of a port in one EBR (``dispatch_cross``)    7b6e955,
                                                                                             55a567f
flow engine        record lanes in five EBRs read at the decision edge                       2c1be5a
parser             head queue in LUT RAM, constant compares without carry chains             4f971dc
=================  ========================================================================  ==========

Out-of-context timing
---------------------

``syn/ooc.sh`` on seed 1 unless named, against 166 MHz for core_clk units
and 119 MHz for verify_clk units.

=============================  ==================  ==================
Unit                           Before (MHz)        After (MHz)
=============================  ==================  ==================
verifier cluster               107.8, seed 2 92.8  110.8, seed 2 115.4
egress core_clk, inline        144.5               158.9
egress core_clk, sensor        142.5               152.4
egress verify_clk, inline      174.4               173.9
egress verify_clk, sensor      155.0               151.3
dispatcher, 10 clusters        127.0               127.0
crossing, core / verify                            202.7 / 187.7
parser                         182.4               178.9
flow engine alone              182.4               172.3
=============================  ==================  ==================

The flow engine and its SRAM controller placed together, with the SRAM I/O
cells replaced by fabric registers, reach 166.6 MHz on seed 1 and 164.3 MHz
on seed 2. That harness gives 140.1 MHz for the tree of ``6da9492``, not
the 151.8 MHz recorded earlier with the I/O cells in place, so the two
figures are not comparable.

What limits the fit
-------------------

The clusters are still 42,592 and 53,240 sites against estimates of
17,600 and 22,000. The reworked cluster spreads its sites over the thread
table and result path (983 before the round), the next-state logic and
record write (961), the byte options (829), the compare array (759) and
the distributed RAM (906 before, 708 after). A further clean-sheet design
started from the 4,691-site cluster reached 5,457 TRELLIS_COMB, 47.8 cycles
per program on the unit testbench's load mix against 51.8, and 103.0 MHz,
and gave no gain on the inline ``load`` case (742 frames refused, 4,921
guard cancels), so it was not taken.

Every EBR of the sensor is now in use, so a later change that needs block
RAM (flowbits) must first free some. Reverting the dispatcher's slot
context frees four EBRs for about 160 LUT sites in the sensor.

Not run
-------

Place and route of either variant, because neither fits. The four-state
run and the netlist smoke test were started on ``a35052e`` and are
recorded in the README.
