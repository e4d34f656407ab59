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
