Lane, second placement: scan flops and the 54% outline
=======================================================

This run took the lane RTL of the first placement, with its later fixes, through placement with the
scan flops in. ``scan_replace.tcl`` swapped all 11,092 DFFHQN flops for SDFH after the floorplan,
and ``scan_stitch.tcl`` linked them into four chains of 2,773 after the first global placement.

::

    [INFO FLW-0203] 11092 flops replaced by scan flops
    [INFO FLW-0216] 4 scan chains stitched
    lane: core 127.4 x 203.8 um, utilization 0.540, 4 macros

The scan flops are larger than the plain ones, and on the first outline (118.8 x 190.1 um core) the
placed utilization came to 62.0%, eight points over the specification's 54%. We grew the core to
127.44 x 203.85 um, still 1.6 times as tall as wide, which gives 54.0% after placement.

The first try of the flow SDC put a setup false path on ``scan_en``, and the placed check then
counted all 11,092 SE pins as unconstrained endpoints. The SDC now gives the enable ten core
periods instead (see the constraint notes), and the check passes.

Timing at SS before the clock tree, from ``make lane-report``:

::

    worst slack max -266.8
    tns max -198254.6
    worst slack min -12.5
    failing    459   -266.8 ps  u_front.u_checker
    failing    599   -197.3 ps  u_front.u_aligner
    failing    167    -69.2 ps  u_tokenizer                              from core_rst

The decoder's paths are those of the first run, about 30 ps worse with the scan flops' setup time.
The pipelining that followed is in :doc:`lane_decoder_timing` and :doc:`lane_tokenizer_timing`,
and the placement on that RTL is :doc:`lti_lane_place_3`.
