# Verifier cluster testbench

The testbench drives one `verifier_cluster` the way the dispatcher does: it starts a free thread with a frame context, copies the program one word per cycle with random gaps, and accepts results with random back-pressure. A payload-buffer model grants reads at random and returns each line exactly `RD_LATENCY` cycles after its grant. `cases.py` assembles every program from the program-word formats of the interface manual and computes the expected outcome and step count from its own reading of the rule semantics of the specification, so the RTL is compared against an independent model.

`run.sh` builds with Verilator into `verify/tb_verifier` under `$BUILD` (default `build`) and exits non-zero on any failure. The clean run must pass, and each planted fault and each mutant of the RTL must be caught.

## Cases

| Group | Covers |
| --- | --- |
| header | RULE protocol, HDR addresses with prefixes and ports with ranges, each negation |
| content | offset and depth, distance and within, nocase, case-exact failure, contents of 50 bytes, fast-pattern start, a fast content that comes once and fails its relative content |
| prefix | matches that start in the prefix, byte_test and byte_jump at negative positions |
| backtracking | resumed searches after a failing byte_test or relative content, exhausted first content |
| byte options | binary of 1, 2 and 4 bytes in both byte orders, decimal, hexadecimal and octal strings, invalid digits, reads past the payload, every operator and negation, byte_extract with shift and alignment, byte_jump with alignment, from_beginning and post_offset, values far beyond the payload |
| CONTV | offset and limit from byte_extract variables |
| step budget | a program that costs exactly 4,096 steps (no match) and one that costs 4,097 (incomplete), and a backtracking program that runs out |
| cancel | while the program is copied, in the cycle in which one of the frame's reads is granted, while a read waits for its grant, and at fixed times |
| cancel with grants withheld | two-line requests of a fast content and of a search that spans lines 0 and 1, cancelled while waiting for a grant or queued behind another request, and a request cancelled after its first line was granted |
| random | 300 programs of one to four options over small alphabets |
| stop time | all eight threads on one long scanning program of one frame, copied without gaps and cancelled at each of 40 delays after the last copy word at 100% and 70% grants, one cycle after the last start while its RULE word is held back 2 to 12 cycles, and with thread 7 on the next frame while the buffer grants nothing from 30 cycles before the cancel to 60 after it |
| light | 24 programs of the light mix (see load runs), whose fast content comes once in its frame |
| switch | a scan resumed straight into its search while the engine, idle after the cancel of a thread of another frame, stands at P_WIN2 with that thread's fast content, which comes once and whose window ends before its hit |

A case whose fingerprint (the last four bytes of its fast content, folded) ends at 0 or later exactly once is started with `hit_once` set, as the dispatcher starts a hit that the matcher did not mark again, and the model then ends the search of the fast content at its hit.

Every result is checked for outcome, sid, drop flag, port and frame number, and, except for cancelled threads, for the exact step count. Every read must address a line of a running case. A cancelled result must not be reported while a read of its thread is still in flight, the returning cycle included, and in the stop-time cases the last result of the frame must not be taken while any read of the frame is. A cancelled result must be reported within 100 cycles of its cancel or of the last withheld grant, whichever is later.

The stop-time cases take every result at once and check the bound of the specification: the last result of the frame's n threads is taken within 2n + 2 cycles of the cancel, and at least 9, and within 5 cycles of the last RULE word when that comes later. Every thread must show free again within 400 cycles of the last result.

A case with a hold withholds every grant of the buffer from its start until the cycle after its cancel. With hold 2 the grants stop only once the first line of the case is granted, so the second line of its request waits.

After the stop-time cases the two switch cases run again in rounds, alone on threads 0 and 1. The scan runs the rule `content "bbbB" nocase; content "406125805" offset 16` (fast pattern, hit at 274) with two byte_extract after it, on a payload of 329 bytes with `bbbB` at 289. It stops at every payload line, and the grant of its request for line 12 is held until the thread of the other frame has been copied. That thread runs four byte tests and then a fast content with offset 0 and depth 40 whose only hit ends at 206. Each round cancels it one cycle later than the round before, until it finishes ahead of its cancel, and the scan must match with its modelled step count in every round. The other thread may report its own outcome instead of cancelled when it finishes first. The testbench counts the rounds in which the scan is taken straight into its preparing phase while the idle engine stands at P_WIN2 after the other thread, and in which the instruction, frame context and window registers left by that thread would find the window short. The run fails unless at least one round does so.

## Planted faults and mutants

| Run | Bad input | Check that fails |
| --- | --- | --- |
| `+fault=1` | expected outcome of one case inverted | outcome |
| `+fault=2` | expected step count of one case off by one | steps |
| `+fault=4` | one bit of every returned line flipped | outcome |
| `+fault=5` | expected sid off by one | result fields |
| `+fault=6` | cancels withheld | outcome |
| `+fault=7` | last line of each case left out of the owned range | read inside frame |
| `+fault=8` | no read is ever granted | finishes |
| `+fault=9` | the switch cases start without `hit_once` | switch (no round reaches the short window) |
| `cancel_early` | cancelled threads report without waiting for their reads | reads back before cancel |
| `copy_wait` | a cancelled thread waits for the end of its program copy | stop time |
| `confirm_cost` | a candidate costs one step whatever its length | steps |
| `case_exact` | nocase no longer folds the payload | outcome |
| `no_discard` | a queued request of a cancelled thread leaves the queue without clearing its line slots | finishes (a thread never shows free) |
| `one_line` | an abandoned request clears only its first line slot | finishes (a thread never shows free) |
| `no_once` | the search of a fast content seen once runs on past its hit | steps |
| `always_once` | the search of every fast content ends at its hit | outcome |
| `window_end` | a window that ends before the hit of a fast content seen once is searched at the hit | steps |
| `switch_window` | the short-window check is armed by P_WIN2 also when the thread was switched in or the engine was idle | outcome |
| `pop_any_depth` | an exhausted content ends the program at any stack depth | steps |

## Load runs

`cases.py FILE COUNT load` writes programs shaped like the reference mix (header, four contents within a short distance of each other, two byte tests), `scan` writes programs without a header whose first content scans from the start of the payload, and `light` writes the programs of the light rate traffic: frames of 64 to 1,518 bytes at 64 programs per KB, each hit an 8-byte fast content with three rules behind it whose relative 4-byte content within 12 bytes is absent. Running the testbench with `+load` copies them back to back with every read granted and prints steps, copy words and cycles per program.
