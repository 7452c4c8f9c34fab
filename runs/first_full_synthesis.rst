First full synthesis, pack and placement attempt
================================================

Both variants were synthesized from a clean checkout of commit ca37083 with
``syn/synth.sh`` and packed with ``syn/pack.sh``, as ``make test`` does. The
inline netlist of the same RTL was then given to ``syn/pnr.sh inline 1``.
The run decided that the design must shrink before any clock can be
closed: it needs 142% (inline) and 157% (sensor) of the device's LUT sites.

Resources
---------

Synthesized resources per unit, from ``syn/report.py`` (LUT counts LUT4
plus two per CCU2C and four per TRELLIS_DPR16X4):

===============================  =====  ==============  ==============  ========  ========
Unit                             Count  LUT inline      LUT sensor      Estimate  EBR
===============================  =====  ==============  ==============  ========  ========
RGMII MAC                        4      3,476           2,320           8,000     8
Parser and flow client           4      8,376           8,376           4,000     4
SRAM controller and flow engine  1      6,488           6,488           2,500     0
Host bridge and register bus     1      4,903           4,943           1,800     1
Fast-pattern matcher             4      6,616           6,616           8,000     24
Matcher to dispatcher crossings  4      1,169           1,172           0         4
Dispatcher and program store     1      5,236           5,525           2,200     48 / 64
Payload buffer and arbiter       1      15,724          18,932          11,600    64
Verifier cluster                 8/10   49,256          61,570          17,600    8 / 10
Inline egress or alert capture   1      7,046           3,644           2,800     10 / 8
Clock, reset and heartbeat       1      902             827             600       0
Total                                   109,704         120,982         59,100    171 / 187
===============================  =====  ==============  ==============  ========  ========

The packer's figures for the device:

.. code-block:: text

   inline  TRELLIS_COMB:  119388/  83640   142%
           TRELLIS_FF:     48143/  83640    57%
           DP16KD:           171/    208    82%
   sensor  TRELLIS_COMB:  131390/  83640   157%
           TRELLIS_FF:     48794/  83640    58%
           DP16KD:           187/    208    89%

Placement
---------

The static placer ran 89 iterations and its overlap stayed at the level
below, because the cells cannot fit the sites. The run was stopped by hand,
so there is no legal placement, no placement picture, no timing figure and
no bitstream for the full design.

.. code-block:: text

   Info: overlap: COMB=99.4%, FF=98.4%, RAM=95.3%, MUL=0.0%

Cause and next step
-------------------

The verifier clusters take 45% of the inline LUTs. The rewrite that moved
thread state into distributed RAM brought a cluster from about 10,200 to
6,000 LUT4-equivalents (commit dda6ad8), still far above the 2,200 of the estimate. Its remaining logic is
spread over some 60 small adders and comparators, the 32-position compare
and the byte shifter, and the next step is a datapath that shares one
adder and comparator across micro-operations. The crossbar of the payload
buffer costs about 11 LUT4 per bit per requester without wide multiplexers.
The parsers, the dispatcher and the egress path were reduced by 44%, 23%
and 14% and stay above their estimates.

Not run: place and route of the sensor, the other three seeds, the timing
and crossing checks of ``syn/report.py`` on a routed design.
