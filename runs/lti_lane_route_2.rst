Lane, second full pass
======================

This run takes the lane of commit ``bafc755`` from synthesis to GDS. It carries the fixes that
the first pass (:doc:`lti_lane_route_1`) asked for:

* Grid. The history macros' M5 straps stood on columns of their own and touched nothing of the
  core grid, so the grid was in two pieces and the check started from the wrong one. Each macro
  now gets straps on the core grid's columns, and ``flow/scripts/pdn_bridge.tcl`` fills the gap of
  under a micron where a core strap stops short of a macro. At the floorplan, the only unconnected
  shapes left are the pins of cells not yet placed.
* Clock slew. The 20 pins over 60 ps at TT were on the leaf net that also carried the history
  macros' clock pins and the wire to them. Each macro clock pin now gets a BUFx12f of its own,
  driven from the net above the nearest register's leaf buffer.
* Data slew. Repair now aims 20% under the slew limit and 10% under the cap limit
  (``SLEW_MARGIN``, ``CAP_MARGIN``), since slews grew from the global route's estimate to the
  extracted layout.
* Setup. The aligner's source select drives one registered one-hot pick per output byte
  (:doc:`lti_lane_place_5`).
* RTL check. Synthesis maps register arrays to flops before ``synth`` and keeps state encodings
  and table read ports, so every flop keeps the RTL's name (:doc:`lane_rtl_check`).

Flow
----

::

    [INFO FLW-0230] 24 M5 strap bridges
    worst slack max -32.1     (placed, 97,155 cells, utilization 54.1%, SLVT 10.7%)
    [INFO FLW-0221] 8 macro clock pins taken off the tree
    [INFO FLW-0222] u_front.u_hist0.u_macro/wclk on lti_macro_clkbuf_0 from clknet_6_43_0_core_clk
      305.1 source latency u_front.u_parser.slot[4][0]$_DFFE_PP_/CLK ^
     -245.2 target latency u_front.u_aligner.s3_literal[40]$_DFF_P_/CLK ^
    repair after the tree ... final | setup +0.9 ps | 1,389 hold buffers
    Total          2710862       1149876           42.42%             0 /  0 /  0
    repair after global route ... final | setup +0.1 ps | hold +10.0 ps

A first detailed route of this lane was stopped by the kernel's out-of-memory killer while the
index was being routed beside it. Its clock tree and global route were then removed by the flow's
stage check, because the stages had run outside it and carried no stamp, and were built again.

The detailed route took 83 minutes on eight threads (30.2 GB) and ended with no violations. The
final report found both supply nets in one piece:

::

    5_2_route                       5004          30192
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off
--------

``signoff run signoff/lti_lane.toml -j 8`` on commit ``bafc755``'s lane, from main at ``ea29501``
(whose lane sources are those of ``bafc755``): ``SIGNOFF FAIL``, 19 checks passed. The grid, lvs,
clocks, electrical and rtl checks failed only because their rows in ``signoff/pending`` still
named them open, and those rows are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - First pass (``a6014c3``)
     - This pass (``bafc755``)
   * - setup at SS
     - -36.0 ps, 104 endpoints
     - -38.6 ps, 47 endpoints, TNS -0.29 ns
   * - hold
     - +0.8 ps
     - +3.6 ps
   * - clock slew at TT
     - 77.4 ps on 20 pins
     - 24.2 ps, passes
   * - data slew at SS
     - 33 pins over 320 ps
     - passes
   * - grid and lvs
     - cut at the macros, two supply opens
     - pass
   * - rtl
     - 3,404 registers differ
     - passes (42 of 36,062 points by random simulation)
   * - ir
     - not computed
     - 11.3% on VDD, 9.4% on VSS at ``u_hist0`` (0.5% allowed)
   * - mutants (lane draw)
     - 80% and 65%
     - 96.7% and 95%
   * - clock arrival, skew
     - 237 ps, 37 ps
     - 241 ps, 30 ps
   * - power
     - 62.1 mW
     - 63.3 mW

The new worst path starts at the tokenizer's ``a_index`` and reaches 119 loads through a
BUFx24 before the token data's select chain:

::

    0.3528 v u_tokenizer.a_index[3]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_L)
    0.5014 v wire18653/Y (BUFx24_ASAP7_75t_R)      fanout 119
    0.6516 v place15256/Y (BUFx2_ASAP7_75t_L)      fanout 20, 150 ps
    1.1637 ^ u_tokenizer.token_data[239]$_DFFE_PN_/D   slack -0.0386

The drop sits at the north-west history macro. Its own M5 straps join the core grid only through
the bridges at its south edge, and they are not supply pins, so the drop analysis feeds the macro
through 70 um of 0.12 um strap. Making the macro straps pins too, so that the top's M6 straps
reach them from above, is the next change. pdngen refuses ``-pins`` on a macro grid, so the
straps must be added to the supply terminals by odb after the grid is built; this has not been
written or run. The scan chains of this routed
lane (4 of 2,935 and 2,936 flops) shift in simulation, and a cut chain fails
(``make scan-shift LEVEL=lane NETLIST=.../6_final.odb``).

What was not checked
--------------------

* The lane's views were not written from this database, and no flat timing ran on it.
* The top-level drop with this lane's power (63.3 mW) was not computed.
