A search emptied by another thread's window
===========================================

A verifier cluster ends the search of a fast content at its hit when the
hit's fingerprint does not come again later in the frame, and finds a
window that ends before the hit empty in the cycle after P_WIN2
(``window_short``). The check was armed by ``after_window``, a register set
whenever the previous cycle was P_WIN2, and it read the instruction, the
frame context and the window registers. None of these belongs to a thread.

Cause
-----

A thread that stopped inside a search for payload lines is taken straight
into P_PREP (``take_fast``). In that cycle the instruction and the window
registers still hold the values of the thread that ran before, and ``fr``
is loaded from the frame RAM only at its end. The phase register also
steps on while the cluster is idle. When the idle cluster stood at P_WIN2
after another thread had decoded a fast content of an unmarked hit whose
window ended before the hit, the entering thread found ``window_short``
true, its search was given a last start of -4096 and ended empty, and a
rule that matches gave no match (its alert was lost, and a drop rule would
have forwarded the frame).

Fix
---

``after_window`` is now set only by the running thread's own P_WIN2, with
``run && !take``, and is cleared by the verify_clk reset (be2884b). The
other terms that P_PREP and the following P_DECIDE read in the first
cycles after a take were read through: the fetch addresses come from the
switch copies while ``entered`` is set, the line checks, the step charges,
the stack entry, ``content_final``, ``past_one`` and ``past_two`` come from
the thread's record, its tags and ``last_ram``, and the view bit and the
pattern group are loaded at the take. ``low`` and ``payload`` follow ``fr``
a cycle later, and the first phase that reads them (P_WIN2 or P_WIN1) comes
at least three cycles after a take. No other term was found.

Results
-------

The cluster testbench has new switch rounds (ab02275): a scan whose rule
is the one of the failing run is held at payload line 12 and resumed
straight into its search while the idle cluster stands at P_WIN2, after
another frame's thread was cancelled as it decoded a fast content of an
unmarked hit whose window (offset 0, depth 40) ends before its hit at 206. The testbench
requires that one round reaches that state.

==========================================  ===========================================
Cluster RTL (``tb/unit/verifier/run.sh``)    Result of the switch rounds
==========================================  ===========================================
6c0d8fa                                     ``FAIL outcome: case 390 (switch scan)
                                            outcome 0 expected 1``, 12 steps against 24
be2884b                                     392 cases pass, one round (cancel delay
                                            43) reaches the stale window
be2884b with the fix reverted               caught as mutant ``switch_window``
(``switch_window``)
be2884b, ``+fault=9`` (no ``hit_once``)     fails the reach check, nothing else fails
==========================================  ===========================================

Only one round of the fifty reaches the one-cycle window. A change of the
cluster's timing can move it or lose it, and the reach check then fails
the run, so the case would need retuning rather than pass without effect.
The top-level runs in which the miss was first seen (inline, 169 of 170
matches; sensor, 1,068 of 1,071) were not part of the repository and were
not rerun. The full configuration on the merged RTL is in the run record
of that configuration.
