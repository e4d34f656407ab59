Top, first placement
====================

The top was placed for the first time on abstracts of the lane and the index. Both partitions were
run through placement from this checkout (commit ``7008d63``, lane and index RTL as in ``54f5780``),
and ``make lane-views index-views VIEW_STAGE=3_place`` wrote their LEF and one Liberty per corner,
each corner in a session of its own and without driving cells. The partitions were not taken past
placement, so their clocks are ideal and their arcs carry no insertion delay. Every figure below that
crosses a partition boundary is therefore an estimate. The partitions themselves missed timing inside
at this stage (``make lane-report`` and ``index-report``: lane -317.6 ps over 100,214 cells, index
-238.8 ps over 100,620 cells). Those paths stay inside them and enter the views only where they end at
a port.

.. image:: lti_top_placed.png
   :width: 480

Floorplan
---------

The index's width sets the die. The index (511.056 um) leaves 1.5 um at each side of a 514.08 um
core, and the die is 516.24 x 322.92 um (1.60:1). The lanes stand in a centred row under an 8.4 um
north strip, ``u_lane0`` and ``u_lane1`` in R0 and ``u_lane2`` and ``u_lane3`` in MY, with channels
of 8.6 um and 4.3 um left at each end. The index sits 6.2 um above the core's south edge, which leaves a
crossbar band of 41.9 um. Holding 1.6:1 makes the band about twice as tall as the top's logic needs,
and the top's cells fill 11% of the area that the partitions leave.

The core grid carries M1 and M2 rails, M5 to M7 straps and M8 and M9 straps at 21.6 um, and the M9
straps are the block's supply pins. M6 straps cross each lane's M5 supply pins, and M7 straps at
10.8 um cross the index's M6 pins.

The placer gathered the eight crossbar stations in the middle of the band, not above their index
ports. Each station reads all four lanes' 96 descriptor bits and sends only 48 bits to its bank, so
the middle is the shorter choice, and timing holds there.

Timing
------

The first placement kept the flow SDC's free ``scan_mode``. Timing at SS was then:

::

    worst slack max -451.4
    tns max -189685.9
    s_axis_tready (output) from scan_mode
    failing    524   -359.4 ps  u_dispatcher      from scan_mode
    failing    129   -316.9 ps  u_input_skid      from scan_mode

Test mode reaches the skid buffers' handshakes through the reset synchronizers' bypass, and from
there ``s_axis_tready`` and ``m_axis_tvalid``. With 470 ps of input delay and 380 ps of output
delay, such a path has 65 ps inside the block. No mode has this path, because ``scan_mode`` is
constant in each, so the flow SDC now holds it low and leaves only ``scan_en`` free. The same
database read with the mission-mode SDC had a worst slack of +26.7 ps.

The second placement (``make top-place``, then ``make top-report``):

::

    worst slack max 36.8
    tns max 0.0
    worst slack min -5.7
    u_input_skid.ready_flop$_SDFF_PP0_/D  894.1  857.3  36.8 (MET)
    cells 32188 flops 5558 slvt 21.6% area 4094 um2

The worst path runs from ``s_axis_tvalid`` through the dispatcher's admission logic into the input
skid buffer's ready flop, 159 ps of it in one buffer on the wire from the north pin. No top RTL
change was needed.

The worst slack through each partition's ports shows how the outer and mirrored lanes compare
(``get_property slack_max`` on the instance pins, mission mode at SS):

.. list-table::
   :header-rows: 1

   * - Instance
     - ``cin`` (ps)
     - ``dsc`` out (ps)
     - ``dsc_credit`` (ps)
     - ``cfg`` (ps)
     - ``sts`` out (ps)
   * - ``u_lane0`` (R0, west)
     - 187.7
     - 157.7
     - 688.1
     - 682.2
     - 154.9
   * - ``u_lane1`` (R0)
     - 237.7
     - 181.1
     - 721.8
     - 622.9
     - 232.2
   * - ``u_lane2`` (MY)
     - 178.5
     - 188.8
     - 749.4
     - 398.4
     - 158.3
   * - ``u_lane3`` (MY, east)
     - 101.0
     - 99.6
     - 649.6
     - 331.5
     - 83.9

The east lane is the tightest on every port, by about 60 ps against the west lane. The index's ``ins``
ports had 382.8 ps, its ``m_axis`` outputs 555.6 ps and ``m_axis_tready`` 124.2 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - GPL overflow
     - Cells
     - Area (um2)
   * - First placement, ``scan_mode`` free
     - -451.4
     - -189.7
     - -5.5
     - 285.1 (22.4% of tiles)
     - 32,262
     - 4,104
   * - Second placement, ``scan_mode`` low
     - +36.8
     - 0.0
     - -5.7
     - 252.2 (22.4% of tiles)
     - 32,188
     - 4,094

Checks
------

``make top-check`` is clean: no unconstrained endpoint, every constraint of the ``func``, ``shift`` and
``flow`` SDCs matches an object, the five partitions are fixed, inside the core and apart, and every
supply pin is connected. The grid trace reports every shape of VDD and VSS connected once the M9
straps became pins (before that it gave PSM-0025, no terminals).

The first check counted 57 unconstrained endpoints. They are partition pins that nothing inside the
partition times, so their timing models have no arc on them: the scan inputs and scan enables of all
five partitions, their scan outputs (tied low inside until the chains are stitched) and 12 ``ins_data``
bits that the index does not read (bits 2:0 of banks 4 to 7). The check now counts such pins apart
and traces a port through its buffers to the pin that drives it. It still reports them (57), and the
partitions' own checks cover their insides.

``make check-floorplan FLOORPLAN_LEVELS="lane top"`` is clean for the top: 1.60:1, lanes R0 R0 MY MY,
three channels of 8.6 um, the index south of the lanes, pins on their edges. Run on the database
before macro placement it failed with 12 findings (orientations, placement status, channels).

Not done or not checked
-----------------------

* Clock tree, hold repair, routing and IR drop. Hold before the tree is -5.7 ps.
* The GPL overflow counts the tiles over the partitions, whose abstracts block M1 to M5 (lane) and
  M1 to M6 (index). A global route probe outside the flow (M2 to M7, the platform's 0.25 adjustment)
  used 7.6% of the resources and left 1,032 overflowed gcells, all on eight control nets between the
  crossbar band and the south strip (``top_rst``, ``core_rst_sync_n`` and the CSR's sent pulse to and
  from the output skid buffer). Over the index they were put on M3 and M5, which the abstract blocks,
  while M7 there is almost unused. This must be solved before detailed routing.
* The partitions' views are placement estimates with ideal clocks. The top's timing against them moves
  once the views come from the final databases with their clock latency.
* The top's own views were not written. Shift mode was read once on the placed database
  (``lti_top_shift.sdc``): its worst slack is 211.7 ps, on the 943 ps crossing into the
  configuration registers, and the shift clocks have over 6 ns to spare. Mission mode alone gives the
  same +36.8 ps as the flow SDC.
