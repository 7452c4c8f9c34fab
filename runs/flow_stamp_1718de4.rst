A late block after a reinstall
==============================

The inline variant blocks the flow record of a dropped TCP segment, and a
block of an earlier connection served after a SYN must leave the restarted
record open (specification, Verdicts). The record held an 8-bit connection
generation, which a SYN write-back advanced and an install took from an
8-bit count of installs, and a block acted on a record of its frame's
generation.

Cause
-----

A record that is evicted and installed again takes its generation from the
install count, which is unrelated to the generation of the evicted record
and equal to it once in 256 installs. When a dropped segment's block was
served after a SYN had installed its flow again as the 255th install after
the flow's first, the block found its own generation and blocked the new
connection, so its later segments were dropped. A wider count only makes
this rarer, because the number of installs between a flow's install and
its reinstall has no bound.

Fix
---

The record keeps a stamp of frame numbers in place of the generation
(1718de4). Every request carries its frame number, and with ``n`` its low
byte an install writes ``n``, a hit moves a stamp that is more than 128
frames behind up to ``n - 128`` in the record write that it already makes,
and a SYN write-back writes ``n``. A block acts only while ``n - stamp`` is
at most 128. The key holds the receive port, so the frames of a record are
frames of one port, numbered in order. While every lookup served before a
block belongs to a frame numbered less than 128 after the block's frame,
the record that the frame's lookup found is 0 to 128 frames behind the
block, and any record installed or restarted after that lookup is 129 to
255 behind, whether a SYN, an eviction or a clear came between. The
specification (Verdicts) bounds that distance at about 117 by argument,
with no proof of the block's wait in the flow engine, and the model checks
it at every block. The largest distance in the full configuration of
45d3eb8 was 6. The
descriptor, the flow response and the block request lose their ``conn``
field. The model applies the same rules and reports a block served after a
lookup of its port 128 or more frames later.

Results
-------

The new inline full case ``reinstall-block`` repeats a slow drop whose
block is served after a SYN that installs the evicted flow again, with 250
to 258 installs between the flow's install and the SYN's, and states the
verdict of every frame. Its flow-log check fails the case if a repetition
no longer reaches that order and count.

=======================================  =================================  ===========================
Run                                      be2884b                            6d03d0e and 45d3eb8
=======================================  =================================  ===========================
``reinstall-block``, 254 installs        two later segments dropped, 2 of   pass
                                         2,335 stated verdicts not met
``reinstall-block``, 250 to 253 and      pass                               pass
255 to 258
comparisons                              9,474 passed                       9,474 passed
flow-log check                           10 passed                          10 passed
the other 36 full cases                  pass (266738f)                     pass
flow engine out of context, seed 1       167.8 MHz (87c2960)                174.6 MHz (1718de4)
=======================================  =================================  ===========================

The drop's verdict came 8.8 us (46 ``B``) to 12.4 us (70 ``B``) after its
last byte and the SYN's 7.2 us after it, so every block was served after
the SYN's write-back. The model tests (b6a1d6a) cover each stamp rule at
its boundaries, with both wraps, a reinstall as the 256th install, a clear
and a reset, and replay a block served 127 and 128 frames late to see the
bound check pass and fail. Six planted model faults (M07 to M12 of
``tests/mutants.tsv``) are caught.

The flow-engine unit testbench (655ab10) reads the stamp back from the
SRAM for every rule, including a late block after an eviction whose
reinstall is the 256th install and after a clear, and catches seven new
planted stamp faults. The Murphi models (476a4dd) follow the found record
through eviction, reinstall, clear and restart with scaled frame numbers
and pass with 958,516 and 5,626,428 states, and all 29 planted faults are
reported, among them a block that waits one frame longer than the scaled
bound allows.

The case does not probe the 128-frame window itself, because only one
frame of the port lies between the dropped segment and the SYN, and no
top-level case fills the egress queue behind a dropped frame.
