Place-and-route rehearsal at 2ecbf67
====================================

Neither variant fits the device, so the flow of ``syn/pnr.sh`` was tried on
a reduced copy to find what place and route will meet once it does. The
copy is the inline variant of ``2ecbf67`` with two verifier clusters
instead of eight (``clusters()`` in ``rtl/ips_pkg.sv`` and the cluster count
in ``syn/synth.sh`` changed in an export, nothing committed). The payload
buffer then has three requesters instead of nine. This is not the design
and none of its figures stand for it. It shows what the shell, the
buffer, the dispatcher and the rest do on the die.

.. code-block:: text

   TRELLIS_COMB:  53497/ 83640    63%
   TRELLIS_FF:    34684/ 83640    41%
   TRELLIS_RAMW:   1098/ 10455    10%
   DP16KD:          166/   208    79%

Runs
----

Each run is nextpnr-ecp5 with ``--placer static``, seed 1, one thread.

=====  =============================  =========  ===================================================
Run    Placement                      Router     Result
=====  =============================  =========  ===================================================
a      free                           router1    ended after 14,916 s of routing with 38,503 of
                                                 255,710 arcs still to route
b      free                           router2    stopped after 10 iterations, 23,728 wires still
                                                 overused (75,650 after the first, 22,040 after the
                                                 eighth)
c      payload banks fixed            none       placement only, for the congestion estimate
d      payload banks fixed            router1    ended after 7,254 s of routing with 63,132 arcs
                                                 still to route
=====  =============================  =========  ===================================================

Placement took about 16 minutes with either floorplan. The placer's
estimates after placement were:

.. code-block:: text

   free:          core_clk 51.12 MHz (FAIL at 125.00)   verify_clk 43.03 MHz (FAIL at 89.29)
   banks fixed:   core_clk 54.58 MHz (FAIL at 125.00)   verify_clk 60.62 MHz (FAIL at 89.29)
   both:          rx_clk 134.6 to 175.7 MHz, usb_clk 127.7 to 140.8 MHz, osc_25m 65.6 MHz (PASS)

The picture ``pnr_rehearsal_2ecbf67.png`` is the placement of run c, one
colour per unit in the order of the unit table of ``syn/report.py``
(MAC red, parser green, flow engine orange, bridge blue, matcher purple,
crossings cyan, dispatcher magenta, payload buffer olive, clusters navy,
egress brown), with tile row 0 at the top.

Congestion
----------

A wire-density estimate over the placed design (half-perimeter of every
net of fanout up to 200, spread over its bounding box) put the densest
tiles of the free placement on block RAM row 46, where the placer had put
51 of the 64 payload RAMs, at 4.5 times the mean. The payload buffer's own
nets were 30% of the total wire length: the registered bank outputs (2,048
nets, mean span 31 tiles), the RAM outputs into those registers (2,048
nets, 16 tiles), the shared write word (144 nets, 124 tiles) and the read
and write addresses (about 80 tiles each).

With the banks fixed, eight in row 46 and eight in row 70 (``syn/floorplan.py``),
the buffer's wire length fell from 154,619 to 102,258 and the total from
513,809 to 494,371. Router1 then had 147,104 arcs left after 1,406 s of
routing against 175,047 after 1,403 s without the fixed banks, but it was
still far from done when both runs were ended, so no routed timing exists.
Runs a and d shared the machine with other jobs, so their times are only
comparable with each other. The densest tiles moved to row 82, where the placer
put the 48 RAMs of the program store, whose nets grew from 29,138 to
54,669. The program store is the next block to fix in place.

Several reset nets are inverted through a LUT and drive 900 to 3,000
flip-flops on general routing (the egress ``core_rst_n``, each parser's and
matcher's ``core_rst_n``, the dispatcher's ``verify_rst_n``).

What this decides
-----------------

- The bank floorplan goes into ``syn/pnr.sh`` as ``--pre-place
  syn/floorplan.py``. It stops with an error on a netlist without the 64
  payload RAMs, which was seen on a single matcher's netlist.
- The full design has three times the buffer's read ports and four times
  the clusters, so at its present structure the crossbar and the program
  store will dominate routing once the design fits. Their floorplan, and
  the reset trees, come before the first full run.

Not run
-------

A finished route, so no routed clock figure. Seeds other than 1, the full
design and the bitstream.
