Release checks at d653d45
=========================

The three release checks outside CI were run on d653d45, whose RTL is that
of the full configuration at 45d3eb8 (the cluster's short-window fix, the
reset crossing mends and the flow record stamp). Each ran from a clean
worktree of that commit with ``make coverage`` (six simulations at a
time), ``make netlist-smoke`` and ``make four-state`` side by side, and
every check passes.

=============  =======  ================================================
Check          Variant  Result
=============  =======  ================================================
coverage       both     98.3% of 4,747 lines, all 41 cases pass
netlist smoke  inline   pass, 293 comparisons (RTL run 293)
netlist smoke  sensor   pass, 249 comparisons (RTL run 249)
four-state     inline   pass, no listed output unknown in 1,200 us
four-state     sensor   pass, no listed output unknown in 1,200 us
=============  =======  ================================================

Report lines::

  PASS coverage: 98.3% of 4747 rtl lines, at least 90%
  PASS inline smoke-netlist: compare 293 passed, 0 failed
  PASS sensor smoke-netlist: compare 249 passed, 0 failed
  four_state: inline, rtl elaborated by yosys (read_slang, proc), tree d653d45
  four_state: 4 heartbeat edges, 300000 txc[0] edges, 1 WE# edges, 1 RD# strobes, 0 WR# strobes
  four_state: PASSED
  four_state: 1791 s of wall time
  four_state: sensor, rtl elaborated by yosys (read_slang, proc), tree d653d45
  four_state: 4 heartbeat edges, 0 txc[0] edges, 1 WE# edges, 1 RD# strobes, 0 WR# strobes
  four_state: PASSED
  four_state: 1651 s of wall time

Least covered files of the merged data:

===================  =====  =======  =======
File                 Lines  Covered  Percent
===================  =====  =======  =======
mac_transmit.sv      55     46       83.6
clock_reset.sv       59     56       94.9
control_regs.sv      250    241      96.4
flow_engine.sv       509    491      96.5
host_bridge.sv       177    171      96.6
verifier_cluster.sv  919    896      97.5
===================  =====  =======  =======

The coverage runs took about 15 minutes, the netlist builds and runs about
26 minutes for both variants, and the four-state runs about 30 and 28
minutes.

Not run or not checked
----------------------

The planted faults of these checks were not run again on this tree. They
were shown at earlier trees (``doc/verification.rst``, Checks of the
checks). The four-state run covers the control outputs of the RTL as
Yosys elaborates it, not the data buses. Place and route and the
bitstream were not run, because the design does not fit the device.
