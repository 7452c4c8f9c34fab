Full configuration of the top-level testbench at ca37083
========================================================

The twelve cases of ``python3 tb/run_top.py full`` were run for both
variants on a clean export of ``ca37083``, one case per process and at most
six at a time, with Verilator 5.046. Each simulation finished within its
wall limit. Later commits up to ``1a65672`` change no RTL, model or
testbench source. The inline variant passes ten of its twelve cases, and
the sensor variant passes two.

Results
-------

Simulated time includes the table load and the flow-table clear (about
4.2 ms for the inline variant and 4.9 ms for the sensor) before traffic.
Overflows are ``rx_overflows`` of the four MACs, guard cancels are
``DISPATCH.guard_cancels``, and lost records are ``EXPORT.records_lost``.

=========  ===========  ======  ===================  =========  ======  =========  =====  ==========
Variant    Case         Result  Compare              Simulated  Wall    Overflows  Guard  Lost
                                (passed, failed)     (us)       (s)                       records
=========  ===========  ======  ===================  =========  ======  =========  =====  ==========
inline     nearmiss     pass    27,031, 0            5,745.5    122.3   0          0      0
inline     straddle     pass    3,702, 0             4,519.5    90.2    0          0      6
inline     reorder      pass    1,433, 0             4,428.5    90.0    0          0      0
inline     churn        pass    568,211, 0           31,357.5   680.4   0          0      950
inline     case         pass    2,373, 0             4,464.5    91.0    0          0      27
inline     link         pass    933, 0               4,617.5    97.0    0          0      0
inline     repeat       pass    773, 0               4,719.5    95.6    0          0      0
inline     lockstep     pass    6,984, 0             6,220.5    111.4   0          0      2
inline     backtoback   pass    4,129, 0             5,676.5    100.4   0          0      16
inline     load         fail    21,610, 14,231       17,516.5   387.3   742        6,060  0
inline     full-events  pass    3,357, 0             8,009.2    242.5   0          0      0
inline     full-resets  fail    4,234, 488           7,131.5    188.5   0          0      0
sensor     nearmiss     fail    16,648, 23,640       7,169.0    147.7   300        18     2,385
sensor     straddle     fail    1,739, 1,086         5,249.0    100.5   192        13     172
sensor     reorder      fail    1,004, 167           5,209.0    108.1   38         40     0
sensor     churn        fail    410,357, 56,490      32,001.0   671.8   433        18     33,761
sensor     case         fail    1,159, 398           5,226.0    101.5   178        32     83
sensor     link         pass    725, 0               5,278.0    104.0   0          0      0
sensor     repeat       pass    529, 0               5,383.0    106.0   0          40     0
sensor     lockstep     fail    6,894, 8             6,950.0    111.0   0          17     225
sensor     backtoback   fail    2,914, 437           6,410.0    95.8    192        17     0
sensor     load         fail    5,652, 9,862         18,372.0   391.9   6,128      25     34
sensor     full-events  fail    1,721, 825           10,236.4   309.1   32         26     207
sensor     full-resets  fail    3,173, 730           7,828.4    188.4   16         19     69
=========  ===========  ======  ===================  =========  ======  =========  =====  ==========

No case overflowed a hit queue or reached the step budget. The inline
records lost in the passing cases are accepted by the comparison because
their number equals ``EXPORT.records_lost``.

Load cases
----------

The traffic carries 64.0 (inline) and 80.0 (sensor) dispatched programs per
KB of payload, as ``scenario.json`` reports. Rates are taken over the
traffic window, from the first byte of the first frame to the end of the
last (13.10 and 13.14 ms, about 1.17 M cycles of the 89.2 MHz verify_clk).
The counters run from power-on, so the whole-run figures that
``run_top.py`` prints are also given. Verdict latency runs from the first
byte of a frame at the receive pins to the ``V`` line of the trace, where
egress or capture takes the verdict. The inline forwarding latency is the
time of the ``T`` line, taken as the end of the transmitted frame, less
the frame's own time on the transmit wire.

===============================================  ===============  ===============
Quantity                                         inline (64/KB)   sensor (80/KB)
===============================================  ===============  ===============
payload offered                                  450.4 MB/s       446.4 MB/s
programs per second offered                      28.2 M           34.9 M
programs per second dispatched                   19.7 M           8.2 M
programs per KB of offered payload dispatched    44.7             18.9
frames inspected (of 8,000)                      7,258            1,872
verify_clk cycles per program per cluster        36.3             108.5
dispatcher busy, window (whole run)              1.00 (0.75)      1.00 (0.72)
copy words per cluster per cycle, window         0.24             0.08
grants per cycle, window (whole run)             2.07 (1.55)      2.11 (1.51)
conflict stalls per cycle, window (whole run)    0.16 (0.12)      0.14 (0.10)
grants per dispatched program                    9.4              22.9
verdict latency, median, 99th pct., max          46.7, 59.7,      266, 353,
                                                 104.1 us         410 us
forwarding latency, median, 99th pct., max       48.5, 83.9,      none
                                                 104.4 us
guarded verdicts                                 6,057 of 7,258   25 of 1,872
stated rate met with 20% headroom                no               no
===============================================  ===============  ===============

The specification allows 19.3 cycles per program per cluster at 80%
utilization. The inline clusters delivered one program per 36.3 cycles
while the guard was cancelling the rest, so they carry about 70% of the
offered rate and none of the headroom. The customer's 50 us limit on added
inline latency is exceeded by 2,290 of the 7,258 forwarded frames (32%).

Causes
------

Inline ``load``. The guard fires from the first frames on (port 2 frame 0,
45.7 us after traffic starts) and then on 83% of the verdicts in every
millisecond of the run, so the verifier falls behind at once rather than
through a slowly growing backlog. The held regions stop the parsers, and
the receive FIFOs drop 742 frames, from frame 15 of port 1 on. A
dropped frame gets no frame number, so every later frame of the port is
compared with the wrong traffic frame. The first mismatch is ``log line
208: port 1 frame 29 status HIT, model NEW``, the first frame after the
flow rotation of 32 that the shift makes visible.

Inline ``full-resets``. The ``rx1`` reset ends at 4,239.682 us, and
traffic frame 29 of port 1 (64 bytes) starts 2 ns later, in the first
cycle after the release. It gets no descriptor. The next descriptor is the
runt frame 30 (54 bytes, bad), and because the testbench moves its match on
only for a good descriptor, it numbers frame 29 as 29 (``S 1 29 29``).
Port 1 is then compared one frame off, starting with ``port 1 frame 29
status HIT, model NEW``, and so is its forwarded traffic on port 0. No
other port fails.

Sensor cases. In every sensor case except ``link`` some frames stay
without a verdict until the guard cancels them. The guarded verdicts fall
within the first 360 us of traffic (``full-resets`` and ``full-events``
included), and in ``churn`` in one burst at 20.3 ms of traffic. During that time the receive FIFOs of all four ports overflow at
nearly the same frame (frames 47 to 56 in ``nearmiss``, ``straddle``,
``reorder``, ``case`` and ``backtoback``), and the numbering shift makes
the rest of each port fail. In ``nearmiss`` the first mismatch is ``log
line 349: port 0 lookups of frames 48 to 48 omitted or reordered``, the
frame after the first one dropped.

Sensor ``lockstep`` loses no frame and fails only on the alert records of
guarded frames (port 0 frame 9, port 1 frame 8, port 3 frames 4 and 47).
The device exports the records of rules matched before the cancel with
flag bit 2 clear, as the interface manual states. The model takes from the
device only the records of a guarded frame that carry bit 2, and expects
none for these frames. The model and the interface manual disagree here,
and every sensor case with a guard firing is exposed to it.

Sensor ``load``. After the early guard firings the guard stays quiet, yet
verdicts are taken at about 140 per millisecond against 610 frames per
millisecond offered, with a median latency of 266 us. 6,128 of the 8,000
frames overflow the receive FIFOs. Only 1,079 frames were exported and 517
reported as not exported, so as far as the counters show, the limit lies
behind the verdict, in the capture and export path, and not in the
clusters.

Not checked
-----------

No counter gives the busy share of a cluster. The table gives the
dispatcher's busy share (any frame outstanding) and the copy-link
occupancy instead, and the cycles per program assume that the clusters
were saturated, which the guard firings show for the inline variant only.
Frames were matched to descriptors by length to find the first dropped
frame, which is not reliable in ``churn``. The sensor stall at the start
of traffic and the capture limit were not traced into the RTL.
