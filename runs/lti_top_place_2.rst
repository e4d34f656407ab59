Top, second placement: the 54% lane with stitched chains
=========================================================

This run placed the top at commit ``1b5e468`` on views written from the placed lane and index of
the same commit (``make lane-views index-views VIEW_STAGE=3_place``), so its figures are estimates
until the views come from routed partitions. The lane is now 128.52 x 204.93 um with scan flops,
so the die grew to 543.24 x 336.69 um (1.61:1). The lane row is 540 um wide with 8.64 um channels,
and the index sits centred below it.

.. image:: lti_top_placed.png
   :width: 400

::

    worst slack max -190.7
    tns max -917.2
    worst slack min -5.7
    cells 32339 flops 5558 slvt 21.5% area 4132 um2
    failing     12   -190.7 ps     from u_lane3/scan_out[0]

    Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[12] (output port clocked by core_clk)
      286.4  286.4 v u_lane3/scan_out[0] (lti_lane)
      ...
             635.7   data arrival time
            -470.0   output external delay
            -190.7   slack (VIOLATED)

Every failing endpoint is a scan output. In the first placement the lanes' scan outputs were still
tied low, so they had no arc. Now each leaves the last flop of a chain, and the mission SDC gives
the top's ``scan_out`` ports the same 470 ps output delay as the index stream, while the pins sit
on the west edge, up to 500 um from the east lane. The scan outputs carry nothing in mission mode,
and the shift SDC times them at 100 MHz, where they pass. The mission budget of the scan ports
must be settled in the constraints (and in ``signoff/lti_top.toml``, whose ``*`` port entry covers
them in ``func``), and this run does not change it. Every other path of the top meets.

The global placer's overflow estimate was 248.6 (21% of tiles), most of it over the partitions,
whose views block their own layers, as in :doc:`lti_top_place_1`. Not done: clock tree, routing,
and the top's own scan chains.

Constraints after this run
--------------------------

The mission SDC now gives the scan outputs a 100 ps budget, and the flow SDC gives the scan
inputs and enable ten core periods, as the constraint notes explain. Timed again on the same
placed database with the flow SDC (``estimate_parasitics -placement``, not placed again):

::

    worst slack max 6.4
    tns max 0.0
    u_dispatcher.cin_data[490]$_DFFE_PP_/D  898.3  892.0    6.4 (MET)

``make top-check`` on this database is clean (no unconstrained endpoint and every constraint of
``func``, ``shift`` and the flow matches something).
