Full configuration at a35052e
=============================

The thirteen cases of ``python3 tb/run_top.py full`` were run for both
variants on an export of ``a35052e``, one case per process and six at a
time. Against ``runs/full_config_0a75b1e.rst`` this tree has the area round
of ``runs/area_round_55a567f.rst``: the cluster that reads its lines from
the line RAM and keeps its stack in block RAM, the egress line store and
shared verdict bits, the dispatcher's slot context in block RAM and the
block RAM crossing, the flow engine's record lanes in block RAM and the
smaller parser. Every case except ``load`` passes in both variants, as
before, and ``load`` again compares clean and fails only its rate check.

Results
-------

=========  ===========  ======  ===================  =========  ==========  ========  ======
Variant    Case         Result  Compare              Simulated  Unreceived  Programs  Guard
                                (passed, failed)     (us)                               cancels
=========  ===========  ======  ===================  =========  ==========  ========  ======
inline     nearmiss     pass    27,031, 0            5,842.3    0           12,741    0
inline     straddle     pass    3,702, 0             4,615.7    0           1,178     0
inline     reorder      pass    1,433, 0             4,523.4    0           338       0
inline     churn        pass    568,211, 0           31,452.7   0           100,006   0
inline     case         pass    2,373, 0             4,559.3    0           1,180     0
inline     link         pass    933, 0               4,713.4    0           80        0
inline     repeat       pass    773, 0               4,816.4    0           40        0
inline     lockstep     pass    6,997, 0             6,315.4    0           3,660     0
inline     backtoback   pass    4,129, 0             5,773.3    0           796       0
inline     load         fail    35,527, 0            17,611.3   726         301,147   4,842
inline     repeat-load  pass    36,417, 0            19,019.8   550         336,714   4,456
inline     full-events  pass    3,357, 0             8,106.5    0           815       0
inline     full-resets  pass    4,687, 0             7,226.2    0           924       0
sensor     nearmiss     pass    38,582, 0            7,250.8    0           24,176    0
sensor     straddle     pass    3,343, 0             5,336.1    0           1,729     0
sensor     reorder      pass    1,283, 0             5,239.3    0           377       0
sensor     churn        pass    467,827, 0           32,097.8   0           133,343   0
sensor     case         pass    2,269, 0             5,282.3    0           1,316     0
sensor     link         pass    725, 0               5,372.8    0           80        0
sensor     repeat       pass    529, 0               5,479.4    0           40        0
sensor     lockstep     pass    6,916, 0             7,031.3    0           4,688     0
sensor     backtoback   pass    4,125, 0             6,487.4    0           796       0
sensor     load         fail    32,054, 0            18,349.6   871         354,348   5,015
sensor     repeat-load  pass    32,396, 0            19,744.7   671         397,559   4,677
sensor     full-events  pass    2,624, 0             10,332.2   0           1,123     0
sensor     full-resets  pass    3,901, 0             7,905.2    3           1,246     0
=========  ===========  ======  ===================  =========  ==========  ========  ======

Every guard cancel ended in one counted guarded verdict. The three
unreceived frames of ``sensor full-resets`` began inside a reset.

.. code-block:: text

   inline load: 301147 programs, dispatcher busy 0.75, grants 2.85 and conflict stalls 0.43 per verify_clk cycle
   FAIL inline load: not at the stated rate, 726 frames refused for lack of room
     (rx_overflows 180, 186, 180, 180) and latency guard fired (4842 guard cancels, 4842 guarded verdicts)
   sensor load: 354348 programs, dispatcher busy 0.72, grants 3.13 and conflict stalls 0.59 per verify_clk cycle
   FAIL sensor load: not at the stated rate, 871 frames refused for lack of room
     (rx_overflows 215, 227, 197, 232) and latency guard fired (5015 guard cancels, 5015 guarded verdicts)

Against 0a75b1e
---------------

=======================  =============  =============
Figure                   0a75b1e        a35052e
=======================  =============  =============
inline load refused      726            726
inline load guarded      4,930          4,842
sensor load refused      869            871
sensor load guarded      5,026          5,015
inline repeat-load       550, 4,529     550, 4,456
sensor repeat-load       673, 4,789     671, 4,677
=======================  =============  =============

The area round kept the rates where they were, which is what it set out
to do. The clusters still decide the rate. Their thread switches around
the line reads of scanning programs dominate, as before.

With the bounded guard acknowledgement
--------------------------------------

The cases that exercise the guard and the resets were run again on an
export of ``e4e860b``, which adds the dispatcher change of ``8dbad46``, the
egress line-store output register of ``162f8a2`` and a flow-engine test.
They compare clean and every cancel still ends in one counted guarded
verdict.

=========  ===========  ======  ===================  ==========  ======
Variant    Case         Result  Compare              Unreceived  Guard
                                (passed, failed)                 cancels
=========  ===========  ======  ===================  ==========  ======
inline     load         fail    35,470, 0            737         4,850
inline     repeat-load  pass    36,410, 0            547         4,465
inline     full-resets  pass    4,687, 0             0           0
inline     link         pass    933, 0               0           0
sensor     load         fail    32,149, 0            864         5,002
sensor     repeat-load  pass    32,408, 0            661         4,713
sensor     full-resets  pass    3,901, 0             3           0
sensor     link         pass    725, 0               0           0
=========  ===========  ======  ===================  ==========  ======

Not run
-------

The other nine cases on ``e4e860b``, and any case on the cluster and
egress timing changes that followed it (``29ab5ee``, ``b106e2d``).
