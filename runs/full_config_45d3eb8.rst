Full configuration at 45d3eb8
=============================

Every case of ``tb/run_top.py full`` passes in both variants at 45d3eb8,
21 inline and 16 sensor. The tree holds the cluster's short-window fix
(be2884b), the receive FIFO and configuration reset crossings (50776ea,
8f476ee) and the flow record stamp (1718de4), and the new inline case
``reinstall-block``. The cases ran as separate processes of ``run_top.py
full --variant V --case C``, ten at a time, on one prebuilt simulator per
variant. The two builds took about 4 minutes and the cases about 9.

The stamp alone (d064f5c, the tree of 1718de4 with its documents and model
tests) passed the 36 cases of the earlier configuration, and
``reinstall-block`` passed on it after the merge of the case (6d03d0e).

Results
-------

==========================  ============  ============
Case                        266738f       45d3eb8
==========================  ============  ============
inline load                 39,437        39,437
inline load-light           773           773
inline repeat-load          38,654        38,654
inline clock-cut            72,253        72,253
inline host-stall           3,702         3,702
inline syn-after-drop       214           214
inline reinstall-block      not present   9,474
sensor load                 37,751        37,751
sensor load-light           453           453
sensor repeat-load          35,633        35,633
sensor clock-cut            58,760        58,760
sensor full-events          2,569         2,588
other cases                 pass          pass
==========================  ============  ============

Figures are comparisons. Sensor ``full-events`` compares 19 more items at
45d3eb8, because its register reads and export stream land at other times
once the receive path is a core_clk cycle longer.

Report lines at 45d3eb8::

  inline load: no frame refused and the latency guard never fired
  inline load: worst latency 32.02 us (port 1 frame 1981) over 8000 forwarded frames, 0 over 50 us
  inline load: 368815 programs, dispatcher busy 0.73, grants 1.22 and conflict stalls 0.15 per verify_clk cycle
  sensor load: no frame refused and the latency guard never fired
  sensor load: 458164 programs, dispatcher busy 0.70, grants 1.17 and conflict stalls 0.18 per verify_clk cycle
  inline load-light: worst latency 19.79 us (port 2 frame 12) over 320 forwarded frames, 0 over 50 us
  inline repeat-load: 8000 frames (1000 repeated pattern), 0 refused for lack of room, 1000 guard cancels,
    1000 guarded verdicts counted, 1000 in verdicts.txt, 1000 of them on repeated-pattern frames
  inline reinstall-block: 2335 verdicts stated by the scenario met
  inline reinstall-block: ipsgen.reinstall 10 passed, 0 failed
  PASS inline clock-cut: compare 72253 passed, 0 failed
  PASS sensor clock-cut: compare 58760 passed, 0 failed

The pack of this RTL (``syn/synth.sh`` and ``syn/pack.sh``) gives 94,233
TRELLIS_COMB and 197 DP16KD inline and 104,234 and 208 sensor, against
94,083 and 103,873 at 266738f. No placement was run, because neither
variant fits, so this record has no placement picture.

Not run
-------

Line coverage, the netlist smoke test and the four-state run were not
repeated on this RTL. The last results are those of 5f5bd0f
(``runs/release_checks_5f5bd0f.rst``).
