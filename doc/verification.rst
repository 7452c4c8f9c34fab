Release checks
==============

CI runs the top-level testbench on short cases, synthesizes the design and
checks its reset-domain crossings.
A release also needs three checks that take too long for CI. Line coverage
is measured over the top-level testbench, the synthesized netlist runs a
smoke case of the same testbench, and a four-state simulation shows that
no control output is unknown after reset. Each check is a make target
defined in ``tb/release/release.mk``, writes its results under
``$(BUILD)/release/`` and exits nonzero when its criterion is not met, when
a run it depends on fails, or when it cannot run at all.

.. code-block:: text

   make coverage        # both variants, short and full cases
   make netlist-smoke   # both variants, synthesis included
   make four-state      # both variants

=================  ========================================  ===========================================
Target             Check                                     Pass criterion
=================  ========================================  ===========================================
``coverage``       line coverage of ``rtl/`` under the       at least 90% of the RTL lines, and every
                   top-level testbench                       case passes its comparison
``netlist-smoke``  smoke case on the synthesized netlist     the comparison with the model passes, for
                                                             the netlist and for the RTL alike
``four-state``     Icarus run of ``ips_top`` from reset      no listed control output is X or Z from the
                                                             release of every reset to the end of the run
=================  ========================================  ===========================================

Line coverage
-------------

``tb/release/coverage.py`` builds ``tb_top`` with the sources and options of
``tb/run_top.py`` and adds ``--coverage-line``. The simulator is linked
with ``tb/release/coverage_main.cpp`` instead of the generated main, so
that a case ending in ``$fatal`` still writes its ``coverage.dat``. Every
case of the chosen configurations (``short`` and ``full`` by default) is
run and compared with the model through ``run_top.run_case``, for both
variants. The files are merged with ``verilator_coverage`` and exported
in lcov form, and only the files under ``rtl/`` are counted. The testbench,
the board models and the primitive models are left out.

A line counts when Verilator places a coverage point on it, which it does
for the statements of procedural blocks and for each branch. Continuous
assignments and declarations carry no point, so a file built mostly of
``assign`` statements (``egress_path.sv``) has few counted lines, and the
packages and ``rgmii_mac.sv`` have none. A line is covered when its count
is nonzero in either variant. Merged data, the per-file table
(``coverage.txt``) and annotated sources are written to the ``--work``
folder (``$(BUILD)/release/coverage/`` from make). Each case keeps its data
in the ``data/`` folder there with the tree it was built from, and a
report over data of more than one tree fails, because line numbers move
between trees. The make target runs four simulations at a time, because
the simulations of one variant add up to about 65 minutes.

.. code-block:: text

   python3 tb/release/coverage.py --config short --variant inline
   python3 tb/release/coverage.py --report-only build/release/coverage/data/*.dat --work build/release/coverage

Netlist smoke test
------------------

``tb/release/netlist_smoke.py`` runs ``syn/synth.sh`` for the variant and
stitches the shell and the unit netlists with the same Yosys commands, but
keeps the hierarchy and writes ``write_verilog -noattr``. The testbench
taps ``u_flow_engine``, ``u_dispatcher`` and ``u_egress_path`` by their
ports, and those stay whole modules when the units are kept. Two small
wrappers are generated from the RTL headers of ``ips_top`` and
``egress_path``, so that ``tb_top`` sees the ``SENSOR`` parameter and the
typed ports it expects. The ``TB_*`` tap macros of ``tb_top.sv`` are
pointed one level down into the wrapper.

The netlist is simulated with the ECP5 cell models installed with Yosys,
its generic cells (``simcells.v``, for the ``$_TBUF_`` of the bidirectional
pins), and ``tb/models/ecp5_ddr.sv``, ``ecp5_pll.sv`` and ``ecp5_ebr.sv``
for ``IDDRX1F``, ``ODDRX1F``, ``EHXPLLL`` and ``DP16KD``. The installed
``cells_sim.v`` declares ``DP16KD`` as a black box, whose outputs simulate
as zero, so the script reads the cell files that it includes
(``common_sim.vh``, ``ccu2c_sim.vh``, ``cells_ff.vh``, ``cells_io.vh``)
instead. Before the build it lists the cell types of the netlist and fails
when one of them has no behavioural model in these files. The block RAM
model covers the modes that synthesis uses here (9, 18 and 36 bits, both
ports of one width, no output register) and stops the simulation on any
other. The receive taps of the testbench are flattened away in the netlist,
so the netlist build defines ``TB_NO_RX_TAP`` and every frame counts as
received. The smoke case is the ``ci`` traffic cut to 10 frames
per port (about 55 frames in all) with the edge rule set and no events. It
covers reset, the table load through the bridge and every frame compared
with the model. The same case is run on the RTL first, so that a failure
of the testbench or the model is not taken for a netlist fault.

Note that ``core_rst_n`` has no net of its own in the netlist, because
synthesis merges it into the datapath reset. The reset tap of the
testbench is bound to the datapath reset instead. The smoke case forces
no reset, so this does not change the run.

Four-state run
--------------

``tb/release/four_state.sh`` simulates ``ips_top`` in Icarus Verilog
(``iverilog -g2012``) with the testbench ``tb/release/four_state_tb.sv``.
Nothing is initialized beyond what the RTL declares, so every flop starts
at X. The board drives idle receive pins and free-running clocks, and the
host writes ``CONTROL`` (heartbeat and ports enabled) once the resets are
released. From the release of every reset to the end of the run, each
change of the following outputs is checked for X and Z.

===================  ===========================
Output               Pins
===================  ===========================
heartbeat            ``heartbeat``
PHY transmit         ``rgmii_tx_ctl``, ``rgmii_txc``
SRAM control         ``sram_we_n``, ``sram_adv_n``, ``sram_ce_n``
USB control          ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
===================  ===========================

Icarus 13 cannot read the RTL as written. The script tries it first,
keeps the messages in ``parse.log``, and then runs the same source
elaborated by Yosys (``read_slang``, ``proc``, ``bwmuxmap``) and written as
plain Verilog that keeps the hierarchical signal names. Yosys gives initial values only to
the flops that the RTL initializes, so the run is still four-state, but a
multiplexer with an unknown select yields X where the RTL ``if`` would
take the else branch. The rejected constructs are these:

==================================================  =======================================================
Construct                                           Files
==================================================  =======================================================
assignment pattern with member names,               ``control_regs.sv``, ``dispatcher.sv``,
``'{name: value, ...}`` (26 places at ``1d9e416``)  ``egress_export.sv``, ``egress_path.sv``,
                                                    ``egress_sequencer.sv``, ``flow_engine.sv``,
                                                    ``matcher.sv``, ``parser.sv``
``inside`` expression (3 places)                    ``flow_engine.sv``
packed array parameter (``HASH_ROWS``)              ``flow_engine.sv``
==================================================  =======================================================

The check starts once ``pll_lock``, ``core_rst_n``, ``verify_rst_n``,
``bridge_rst_n`` and ``core_cfg_rst_n`` are all high, and fails if that
takes more than 200 us. The receive domains are not waited for, because
they stay in reset for 1 ms after their clocks start and drive none of the
listed outputs. The plusarg ``+check_us=N`` sets the checked time
(1,200 us by default), which lets the heartbeat start after its 1 ms of
health.

Reset-domain crossings
----------------------

``tools/reset_cross.py`` (``make reset-cross``, part of ``make test``)
elaborates ``ips_top`` of each variant with the front end of
``syn/synth.sh`` (``read_slang`` with ``SYNTHESIS``, then ``hierarchy``,
``proc``, ``flatten`` and ``opt_clean``) and reads the netlist, written as
JSON under ``$(BUILD)/reset_cross/``, in Python. A receiver is a flip-flop
with an asynchronous reset whose data input, which after ``proc`` contains
its enable and synchronous reset, depends through combinational logic on a
flip-flop of the same clock whose asynchronous reset can assert while the
receiver's does not. Such an input can change at any point of a cycle,
because the reset clears its source at once.

Which resets imply which is derived from the netlist. A reset net is traced
back through its gates to the flip-flops that drive it. A flip-flop whose
input is a constant, or the output of such a flip-flop of the same clock
and reset, as in ``reset_sync``, only passes on the assertion of its own
reset. Every other flip-flop that drives a reset is a source of assertion
itself, such as ``por_n``, ``rx_arst_n``, ``core_arst_n`` and
``verify_arst_n`` in ``clock_reset.sv``. A flip-flop takes a crossing when
its input comes from a reset with a source that its own reset lacks. Two
declarations narrow this, and the tool checks both against the netlist and
fails if either no longer holds.

=================================  ==========================================================
Declaration                        Reason
=================================  ==========================================================
``verify_arst_n`` is the same      both are registered from the same ref_clk expression, so
source as ``core_arst_n``          the two datapath resets assert at the same edge
``cfg_release`` asserts only with  it is set once the PLL holds lock, and only ``por_n``
``por_n``                          clears it
=================================  ==========================================================

A receiver that is meant to take such a signal is listed by instance path,
with its reason, in the table ``INTENDED`` of the tool. Only the first flop
of a synchronizer and a single flop that settles whether a word arrived
qualify. Every other receiver fails the check, and so does a table entry
that matches no receiver. Each receiver is printed with its clock, the
reset sources that its own reset lacks and the registers it takes them
from. The check also fails when Yosys is missing or fails, or when the
netlist cannot be read or holds no flip-flop with an asynchronous reset.
Both variants are elaborated at the same time, and the check takes about
14 s.

Flip-flops without a reset, memories and EBRs are not checked. Most of
them hold data that is read only under a flag that a reset clears, and
about 1,400 of them in the inline variant take the output of a flip-flop
with a reset. Of these, only the output register of the receive FIFO
(``rd_data``) takes the receive reset at ``be2884b``. It is the settling
stage of the words, so ``taken_word`` of ``mac_receive.sv``, which samples
only ``rd_data``, is not a receiver. With the receive FIFO stage of
``50776ea`` the toggle of ``mac_event_cross`` joins it, because it keeps
its value through a source reset on purpose.

=================  ======================  ========  =======  =========================
Tree               Receivers per variant   Intended  Failing  Run time, both variants
=================  ======================  ========  =======  =========================
``be2884b``        144                     3         141      13.9 s
with ``50776ea``   36                      23        13       13.9 s
=================  ======================  ========  =======  =========================

At ``be2884b`` every port has 16 failing receivers in core_clk that take
the receive reset (the parser's ``take``, ``word``, ``flush_pending`` and
input queue pointers, the MAC's ``read_count``, ``taken`` and four frame
counters, ``armed`` of both event crossings, and the port's stall watch),
and 16 in rx_clk that take the core datapath reset through ``wr_ready`` of
the receive FIFO. The receive FIFO stage of ``50776ea`` leaves only the
five intended receivers of each port. Both variants list the same 13
receivers that remain, all on ``core_cfg_rst_n`` and taking the core
datapath reset:

======================================  =================================================
Receivers                               Taken through
======================================  =================================================
``clear_owed``                          ``flow_clear_req`` (``clear_at_core``,
                                        ``clear_at_core_q``)
``state``, ``m_tbl_addr``,              ``quiescent``
``m_tbl_data``, ``m_tbl_sel``,
``m_tbl_we``, ``table_error``,
``table_errors`` and ``rd_bin``,
``rd_gray``, ``rd_valid`` of
``u_cmd_fifo`` in ``control_regs``
``rsp.rdata`` in ``control_regs``       ``quiescent``, ``clear_pending`` and ``clearing``
                                        of the flow engine
``scan_index`` in ``control_regs``      ``snap_req``, ``snap_started`` and the snapshot
                                        acknowledge synchronizer
======================================  =================================================

Receive clock cut
-----------------

``tb/unit/mac/tb_rx_cut.sv`` runs with the MAC unit testbench
(``make unit-mac``). A zero-delay simulation cannot split a capture, but it
shows when an output changes. The testbench receives a whole frame and then
stops the receive clock inside a 600-byte frame, after 100 to 500 bytes,
while a reader that takes one word in four cycles leaves part of the frame
in the FIFO. The receive reset asserts 10 to 30 cycles later at a set time
after a core_clk rising edge, as a ref_clk edge would, and is released
about 70 cycles later at another phase, after the clock has restarted. Forty
cuts place the assertion from 0.1 to 7.9 ns after the edge in steps of
0.2 ns. Two whole frames follow each cut. The run fails if any of these
does not hold:

* ``rxf_valid``, ``rxf_flush`` and the counters change only at a core_clk
  rising edge, and ``rxf_data`` likewise while ``rxf_valid`` is high.
* Every cut gives exactly one flush to the reader, which, like the parser,
  takes no word while the flush is high.
* The cut frame is never closed with a good status.
* Every whole frame arrives with a good status and its exact bytes, and
  ``rx_frames`` and ``rx_bytes`` count exactly the whole frames, while
  ``rx_fcs_errors``, ``rx_length_errors`` and ``rx_overflows`` stay zero.

=================  ==================================================================
Tree               Result
=================  ==================================================================
``be2884b``        fail, ``rxf_valid`` and ``rxf_flush`` change between core_clk
                   edges at all 40 phases (80 errors), the frame checks pass with
                   120 good frames
with ``50776ea``   pass, 120 good frames, 40 cut frames partly read and dropped at
                   the flush
=================  ==================================================================

Results
-------

The figures below are from the tree named in each row. The run records
``runs/release_checks_b434521.rst``, ``runs/release_checks_5f5bd0f.rst`` and
``runs/release_checks_d653d45.rst`` keep the report lines, the run times
and the failures of each tree.

=============  =======  ===========  ===============================================
Check          Variant  Tree         Result
=============  =======  ===========  ===============================================
coverage       both     ``d653d45``  98.3% of 4,747 lines, all 41 cases pass
netlist smoke  inline   ``d653d45``  pass, 293 comparisons (RTL run 293)
netlist smoke  sensor   ``d653d45``  pass, 249 comparisons (RTL run 249)
four-state     inline   ``d653d45``  pass, no listed output unknown in 1,200 us
four-state     sensor   ``d653d45``  pass, no listed output unknown in 1,200 us
=============  =======  ===========  ===============================================

The counted lines that no case reaches are mostly error paths. The least
covered files are ``mac_transmit.sv`` (83.6%, the padding and underrun
branches, since egress never starves a frame), ``clock_reset.sv`` (94.9%,
the load of the stall hold, since no top-level case stalls a stage; the
shell unit testbench trips every watch) and ``control_regs.sv`` (96.3%).

The four-state run checks the RTL as Yosys elaborates it with
``SYNTHESIS`` defined, because Icarus rejects the RTL as written (80
messages), and it checks the control outputs only, not the data buses.
``por_n`` is a flop of its own that starts high, falls at the first
ref_clk edge and rises 16 cycles later, so every flop on ``por_n`` is reset
by an asserting edge, whether or not its own clock runs yet. Icarus sets
the declared value of a register before the run starts, without an event,
so a ``por_n`` that started low would never fall and would leave the
clock monitors unknown in this run, although the device resets on the
level.

Checks of the checks
--------------------

Each check was made to fail on a bad input:

Check           Bad input and outcome
==============  ==============================================================
coverage        a 30 us run of the inline simulator, reported with
                ``--report-only``, gives 16.0% and exit 1. No data at all
                also gives exit 1.
netlist smoke   the RTL run of the smoke case with ``--plant frame`` flips
                a bit of the first transmitted frame, and the comparison
                fails (292 passed, 1 failed), so the case counts as caught.
                The same plant on the netlist run of ``acf1037`` is caught
                (292 passed, 1 failed). The model check, given the installed
                ``cells_sim.v`` in place of the block RAM model, reports
                ``DP16KD`` and stops the build.
four-state      a copy of the elaborated inline design without the reset of
                the heartbeat flop fails (heartbeat first unknown at
                1.002 us), and so did the design with ``por_n`` starting
                low, in both variants.
coverage merge  data of two trees reported together gives exit 1.
reset crossing  the RTL of ``be2884b`` gives 141 failing receivers per variant
                and exit 1. A truncated netlist, a run without Yosys on the
                path, ``verify_arst_n`` taken from ``!pll_hold`` alone and
                ``cfg_release`` loaded with ``!pll_hold`` each give exit 1
                with the reason.
clock cut       the RTL of ``be2884b`` fails at all 40 phases. A copy of the
                stage of ``50776ea`` whose flush does not empty the stage
                delivers a later frame one byte too long and counts the
                byte in ``rx_bytes`` (61 errors).
==============  ==============================================================
=======
================  ==============================================================
Check             Bad input and outcome
================  ==============================================================
coverage          a 30 us run of the inline simulator, reported with
                  ``--report-only``, gives 16.0% and exit 1. No data at all
                  also gives exit 1.
netlist smoke     the RTL run of the smoke case with ``--plant frame`` flips
                  a bit of the first transmitted frame, and the comparison
                  fails (292 passed, 1 failed), so the case counts as caught.
                  The same plant on the netlist run of ``acf1037`` is caught
                  (292 passed, 1 failed). The model check, given the installed
                  ``cells_sim.v`` in place of the block RAM model, reports
                  ``DP16KD`` and stops the build.
four-state        a copy of the elaborated inline design without the reset of
                  the heartbeat flop fails (heartbeat first unknown at
                  1.002 us), and so did the design with ``por_n`` starting
                  low, in both variants.
coverage merge    data of two trees reported together gives exit 1.
reinstall-block   the flow engine of ``be2884b``, whose record generation is
                  an 8-bit install count, fails the case on the repetition
                  with 254 installs (its two later segments dropped, 2 of
                  2,335 stated verdicts not met) while the comparison passes
                  all 9,474. ``python3 -m ipsgen.reinstall`` fails on the
                  model's own operation log of the case, whose blocks come
                  before the SYNs, and on a log with one install too few.
reset crossing    the RTL of ``be2884b`` gives 141 failing receivers per variant
                  and exit 1. A truncated netlist, a run without Yosys on the
                  path, ``verify_arst_n`` taken from ``!pll_hold`` alone and
                  ``cfg_release`` loaded with ``!pll_hold`` each give exit 1
                  with the reason.
clock cut         the RTL of ``be2884b`` fails at all 40 phases. A copy of the
                  stage of ``50776ea`` whose flush does not empty the stage
                  delivers a later frame one byte too long and counts the
                  byte in ``rx_bytes`` (61 errors).
================  ==============================================================
