Full configuration at 22fedc4
=============================

The thirteen cases of ``python3 tb/run_top.py full`` were run for both
variants on an export of ``22fedc4``, one case per process and six at a
time. Against ``runs/full_config_a35052e.rst`` this tree adds the bounded
guard acknowledgement of the dispatcher (``8dbad46``), the cluster's timing
step (``29ab5ee``) and the egress landing registers (``162f8a2`` to
``80964fb``). Every case except ``load`` passes in both variants, and
``load`` compares clean and fails only its rate check, as before.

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
inline     load         fail    35,418, 0            17,604.1   745         300,545   4,873
inline     repeat-load  pass    36,416, 0            19,030.5   551         336,486   4,486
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
sensor     load         fail    32,149, 0            18,342.4   864         354,809   5,002
sensor     repeat-load  pass    32,408, 0            19,737.5   661         398,499   4,713
sensor     full-events  pass    2,624, 0             10,332.2   0           1,123     0
sensor     full-resets  pass    3,901, 0             7,905.2    3           1,246     0
=========  ===========  ======  ===================  =========  ==========  ========  ======

Every guard cancel ended in one counted guarded verdict. The three
unreceived frames of ``sensor full-resets`` began inside a reset.

.. code-block:: text

   inline load: 300545 programs, dispatcher busy 0.75, grants 2.85 and conflict stalls 0.43 per verify_clk cycle
   FAIL inline load: not at the stated rate, 745 frames refused for lack of room
     (rx_overflows 185, 182, 193, 185) and latency guard fired (4873 guard cancels, 4873 guarded verdicts)
   sensor load: 354809 programs, dispatcher busy 0.72, grants 3.13 and conflict stalls 0.58 per verify_clk cycle
   FAIL sensor load: not at the stated rate, 864 frames refused for lack of room
     (rx_overflows 206, 223, 205, 230) and latency guard fired (5002 guard cancels, 5002 guarded verdicts)

The rates are where they were at ``a35052e`` (726 and 871 frames refused,
4,842 and 5,015 guard cancels). The clusters still decide them.
