Lane, first full pass: clock tree, routing, GDS and a whole sign-off run
=========================================================================

This run took the lane of :doc:`lti_lane_place_3` (RTL of commit ``a6014c3``, scan flops, 54%
outline) through the clock tree, global and detailed routing, fill and GDS on eight threads, and
then ran ``signoff run signoff/lti_lane.toml`` whole. The decoder and back end have changed a
little since (the later descriptor buffer and tokenizer commits), so this is the lane's first full
pass, not the lane as it stands.

Flow
----

The clock tree is built with BUFx12f buffers and the clock wires estimated on M5
(``pre_cts.tcl``). The history macros' clock pins leave the clock net before the tree and hang on
the leaf net of the nearest register after it (``post_cts.tcl``).

::

    [INFO FLW-0221] 8 macro clock pins taken off the tree
    339.3 source latency u_front.u_hist0.u_macro/rclk ^
   -242.6 target latency u_front.land[0][35]$_DFFE_PP_/CLK ^
    repair_timing ... final | 1934 buffers | hold WNS +10.0 ps
    Global route: Total 38.81% usage, 0 / 0 / 0 overflow (M2 50%, M3 60%, M4 20%, M5 18%)
    [INFO DRT-0199]   Number of violations = 41802.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (after the optimization passes)
    [INFO ANT-0002] Found 0 net violations.
    5_1_grt     588 s    3,230 MB
    5_2_route  4472 s   30,633 MB

The flow's own final report stopped with PSM-0069 (VDD not connected), so the GDS was written with
its drop analysis left out (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty on the command
line). Sign-off then found the same fault in the grid check below.

Sign-off
--------

``SIGNOFF FAIL lti_lane``. The figures, from the run's own lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open
     - setup at SS (func) -36.0 ps, 104 of 22,983 endpoints, TNS -0.84 ns, from
       ``u_front.u_aligner.s3_src_hi[1]``; hold +0.8 ps; every other corner and mode passes
   * - clocks
     - open
     - mean arrival 237 ps at SS (limit 350 in a partition), skew 37 ps, port skew 11 ps; clock
       slew 77.4 ps at TT on 20 of 11,332 pins (at most 60)
   * - electrical
     - open
     - 33 pins over the 320 ps slew limit at SS, worst 341.5 ps
   * - grid, ir
     - open
     - VDD and VSS cut off at the west edge rows below the macros (2,000 pins and shapes shown),
       so the drop was not computed
   * - lvs
     - open
     - 2 of 98,753 nets open: VDD and VSS of ``u_hist0`` on M4 at the north edge do not reach
       the ports
   * - rtl
     - open
     - ``cin_credit`` and 3,404 of 10,398 registers (``u_dsc_buffer.entry``) differ between the RTL
       and the netlist; 889 RTL registers have no partner
   * - mutants
     - fail
     - 80% of all and 65% of control mutants caught, against 85% and 70%
   * - size
     - open
     - 89,421 cells, buffers and ties aside, against 66,000
   * - drc, routing, antenna, placement, macros, structure, equiv, gatesim, crossings, power,
       parasitics, corners, sdc, constrained, exceptions, coverage, bench
     - pass
     - DRC: 26,262 markers in 12 rules that stock blocks break too; power 62.1 mW

The checks listed as passing failed only because their rows in ``signoff/pending`` still named
them open. Those rows now name the index and the top alone.

What follows
------------

* Grid: the west edge rows and the north-west macro's supply pins are the only unconnected
  shapes, so the core grid's first M5 strap and the history grid's reach at the west edge are the
  first suspects. The flow's PSM-0069 in :doc:`lti_lane_place_1` was probably the same fault.
* Slack: the aligner's source select to the history write data misses by 36 ps after routing,
  although it met at placement. It needs a register or a one-hot source before the write mux.
* RTL check: the differing registers all sit in the descriptor buffer, whose entry format changed
  in this RTL. Whether this is another Yosys reading fault (:doc:`yosys_reading`) or a fault of the
  comparison has not been found. The gate-level bench passed on the same netlist.
* Mutants: the lane's own draw catches fewer than the top's. The survivors are listed in the run's
  ``mutants/mutants.csv``; they need better tests.
* Not done: the lane's views from the final database, flat timing with the top, and the
  insertion delay measured from the top's clock port.
