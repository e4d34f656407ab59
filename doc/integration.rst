Sibia-LTI integration notes
===========================

Sibia-LTI is delivered as one hardened block, ``lti_top``, which holds four placements of one lane
database and one index database, in an outline of 545.4 x 340.2 um. The chip holds two
instances, and both use the same views. The block has two clocks, two resets, two AXI4-Stream
ports, a register port and scan. Its ports, registers and reset behaviour are defined in the
interface specification, and its structure and budgets in the Sibia-LTI specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in mission mode
     - Period in shift mode
     - Pin edge
     - Serves
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - North, centre
     - Both streams and all engine logic
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - West
     - Register port

The insertion delay from the ``core_clk`` port to any flop is at most 590 ps, to match the ingest
DMA and the NoC bridge on either side. The chip's clock tree should be balanced to the block's
measured latency, which will be given in the Liberty view. Skew across the block's hierarchy is
within 100 ps.

Resets
------

Both resets are active low and may be asserted asynchronously. Their release is synchronized
inside the block, so the integrator needs no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``reg_clk`` cycles
     - Blocks in flight, lanes, index, counters and registers
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 4 ``core_clk`` cycles
     - Register port handshake state only

Both clocks must run during a reset for the minimum length to hold. A reset of one domain alone
is allowed, and its effect on the register port is given in the interface specification.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Neighbour
   * - Block input
     - ``s_axis_*``
     - North, centred
     - ``core_clk``
     - NoC bridge, adjacent
   * - Index output
     - ``m_axis_*``
     - South, centred
     - ``core_clk``
     - Segment writer, across the die
   * - Register port
     - ``csr_*``
     - West
     - ``reg_clk``
     - Register requester
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[21:0]``, ``scan_out[21:0]``
     - West
     - Shift mode
     - Test controller
   * - Clocks and resets
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - North, west
     -
     -

The input and output delays of each interface, with the assumed driver and load, are given in the
constraint notes. The chip must keep its side of each path within what is left of the period.
``csr_ack`` and ``csr_rdata`` leave ``reg_clk`` flops, and the register port expects a four-phase
requester that holds address and data until the acknowledge.

Scan
----

The block has 22 scan chains, each within one clock domain. Chains 0 to 15 are in the lanes, 16
to 19 in the index, 20 in the top's ``core_clk`` logic and 21 in its ``reg_clk`` logic. In shift
mode both clocks run at 10 ns (100 MHz) with ``scan_en`` = 1. ``scan_mode`` = 1 holds the
synchronized resets inactive and must stay at 1 during shift and capture. In mission mode both are
0.

The chains are stitched after placement. Until then ``scan_out[21:20]`` are tied low and the
chain lengths are not known.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supplies
     - ``VDD`` and ``VSS``, one domain
   * - Block supply pins
     - M9, at the bump positions of the block's grid
   * - Layers used by the block
     - M1 to M7 for signals, M8 and M9 for power
   * - Static IR drop inside the block
     - at most 2.5% per rail (2.0% in the top grid, 0.5% in each partition)
   * - Macro power (estimate)
     - 66.4 mW for the 32 macros
   * - Total power
     - to be measured from the sustained workload's activity

The block's IR budget is counted from its M9 pins. The drop of the chip's grid above those pins
is not part of it and must be budgeted at chip level. The lanes are the densest region (about
1.3 W/mm2 from their macros alone), so the chip's bumps over the north half of the block carry
the larger share.

Hand-off views
--------------

The views below are built by the Makefile from a clean checkout (``make signoff``), each from the
final database of its level, and land in ``build/views/lti_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Target
   * - GDS
     - Block layout, lane and index included
     - ``make top-handoff VIEW_STAGE=6_final``
   * - LEF
     - Abstract with pins, obstructions and the supply pins (M9)
     - ``make top-views VIEW_STAGE=6_final``
   * - Liberty
     - Slow (SS), typical (TT) and fast (FF), each written in a session of its own
     - ``make top-views VIEW_STAGE=6_final``
   * - Netlist
     - Verilog, after routing, with scan stitched
     - ``make top-handoff VIEW_STAGE=6_final``
   * - SPEF
     - Extracted parasitics of the routed block (one extraction rule set, copied per corner)
     - ``make top-handoff VIEW_STAGE=6_final``
   * - SDC
     - One per mode (``func`` and ``shift``)
     - ``make top-handoff VIEW_STAGE=6_final``

The block's Liberty is written from ``constraints/lti_top_views.sdc``: the flow SDC with ideal input
drivers, because ``write_timing_model`` would count a driving cell into every arc, and the chip
times its own drivers. The Liberty timing rests on the macros' typical-only views with a 10%
derate, so its figures are estimates until those macros have corner views. The design is not
signed off (see the README), so these views are not yet a release.

Partition abstracts
~~~~~~~~~~~~~~~~~~~

The top is floorplanned and placed on abstracts of its partitions, one LEF and one Liberty per
corner (slow, typical and fast) each. They are written by the targets below, from the database of
the stage that ``VIEW_STAGE`` names (``3_place``, ``4_cts``, ``5_route`` or ``6_final``, default
``6_final``). The database must exist already, because the targets never run the flow themselves.
A floorplan database cannot serve, because the pins are placed with the global placement, and the
script stops on a database with unplaced pins. The earliest database with its pins is
``3_2_place_iop``, a few minutes into placement, which gives the final outline and pins with rough
timing.

::

    make lane-views index-views VIEW_STAGE=3_place
    make top-place
    make top-report top-check
    make check-floorplan FLOORPLAN_LEVELS="lane top"

* Each corner is written in an OpenROAD session of its own. With both corners loaded, the fast view
  takes the slow clock-to-output and hides hold at the top.
* The views are written from ``constraints/lti_lane_views.sdc`` and ``lti_index_views.sdc``. These
  read the flow SDC without its driving cells, because ``write_timing_model`` would count the clock
  port's driver into every arc, and the top times its own drivers. The flow SDC leaves the scan
  enable free, so the views also carry the scan enable's arcs for the top's shift mode.
* Views from before ``6_final`` are estimates. Before the clock tree the partition's clock is ideal,
  so its arcs carry no insertion delay, and before routing its wires are estimated from placement.
  The stage is written beside the views (``build/views/lti_LEVEL/lti_LEVEL.stage``), and the top's
  flow prints it.
* A pin that nothing inside the partition times has no arc in its model (scan ports before the chains
  are stitched, and the index's unread ``ins_data`` bits). The top's placed check counts these apart.
* The partitions' supply pins are their straps (lane M5, index M6), which the closure's last step
  (``flow/scripts/close_strap_ends.tcl``) cuts back from the die's edge to 0.1 um outside the core
  and writes as pin pieces of at most 5.4 um. At the die's edge the lane's straps stood 24 nm from
  its signal pins, where the top's wire on a pin broke M5's wide-metal spacing. The top's drop
  analysis feeds each supply pin shape an equal share of the partition's current at the shape's
  middle, so a whole strap as one shape put its current into the top's grid at one point, where
  the partition's cells draw it all along the strap.

The netlist, a SPEF for each corner and the SDC of each mode are written beside the views by
``make lane-handoff index-handoff``, from the same ``VIEW_STAGE``. A partition's mission-mode SDC
carries its port budgets from flat timing (``constraints/lti_lane_rebudget.sdc`` and
``lti_index_rebudget.sdc``) at its end. ``make top-handoff`` writes the top's own, for flat timing. ASAP7 has one extraction rule set, so the three SPEFs of a level are
copies of one extraction. Before routing they are estimated from the placement, and
``lti_LEVEL.handoff`` records the stage and whether the SPEF was extracted or estimated.

::

    make lane-handoff index-handoff top-handoff VIEW_STAGE=6_final

Flat timing
-----------

``signoff`` times one level at a time, and reads each partition by its Liberty view. The paths
that cross a partition's edge and the clock tree through both levels are timed by two scripts of
our own, ``scripts/flat_timing.tcl`` and ``scripts/flat_clocks.tcl``, in OpenSTA. Both share
``scripts/flat_read.tcl``, which reads the ASAP7 Liberty of one corner, the three netlists, links
``lti_top``, reads the top's SPEF and each partition's SPEF once for every placement
(``read_spef -path u_lane0`` and so on), and then the top's SDC of the mode. The SRAM macros get
the same 10% derate as in the partitions' own SDCs.

::

    make -j 2 flat-timing flat-clocks
    make -j 2 flat-timing FLAT_FINAL=0 FLAT_LANE=... FLAT_INDEX=...

The inputs are the hand-off folders ``build/views/lti_LEVEL`` (``FLAT_TOP``, ``FLAT_LANE``,
``FLAT_INDEX``). Each session runs one mode and corner and prints the SPEF it read for every
instance, with its stage and origin. The default needs extracted parasitics at every level, and
``FLAT_FINAL=0`` also accepts estimates from placed databases. Clocks are propagated only when every
level has its clock tree, and ideal before. A session takes about 5 minutes and 4.7 GB with ideal
clocks, and about 20 minutes and 8.4 GB with propagated clocks, so ``-j 2`` needs 17 GB free.
Next to a partition's detailed route (about 36 GB) on this machine, a session must wait.

Each figure is one line. The slack lines are worst setup and hold for each mode (``func``,
``shift``) and corner (SS, TT, FF), with the start and end point on the two lines after it:

.. list-table::
   :header-rows: 1

   * - Line
     - Paths
   * - ``FLAT func SS setup whole -104.1 ps``
     - every path
   * - ``FLAT func SS setup top -> u_lane2 -22.7 ps``
     - paths through an input of the partition
   * - ``FLAT func SS setup u_lane2 -> top 183.9 ps``
     - paths through an output of the partition, to the top or on to the index
   * - ``FLAT func SS setup u_lane2 inside -13.4 ps``
     - register to register inside one partition, or inside the top

The clock lines are taken in mission mode at every corner, from the late arrival at every
register and macro clock pin, and each is judged against the specification's limit:

.. list-table::
   :header-rows: 1

   * - Line
     - Figure
     - Limit
   * - ``CLOCK SS core_clk insertion u_lane2 ...``
     - latest arrival from the top's clock port, per level
     - 590 ps (``CLOCK_INSERTION_PS``)
   * - ``CLOCK SS core_clk partition u_lane2 ...``
     - latest arrival inside the partition, from the first cell on its clock net
     - 350 ps (``CLOCK_PARTITION_PS``)
   * - ``CLOCK SS core_clk skew top+u_lane2 ...``
     - spread of arrivals over the top's registers and one partition's, and over all (``all``)
     - 100 ps (``CLOCK_SKEW_PS``)

Each level's earliest arrival is printed beside its latest (``earliest``), and each partition's
first arrival on its clock net (``entry``). ``reg_clk`` is measured the same way, on the top's
registers. A partition's own insertion is
counted from its first cell, because the boundary pin is no timing node in a flat netlist, so the
wire from the pin to that cell is left out.

A script fails when an input is missing, when a driver with a load has no parasitics (a SPEF of
another netlist), when a boundary or level holds no path, and, for the clock figures, on any FAIL.
``make flat-check`` runs both on a small three-level case that ``tests/cases/flat/make_case.py``
writes. They must pass on it, and fail on a missing SPEF, on the lane's SPEF in place of the
index's, on an index that no path leaves and on a partition limit of 10 ps. It takes under a
minute.

Open items
----------

* The block is not signed off. Its open items stand in the README and in ``signoff/pending``, with
  the run that measured each.
* The partitions' port budgets were set again from flat timing of the closed levels, and sign-off
  and hand-off use them. The partitions were built to the floorplan budgets, which their flow SDCs
  still carry, and four buses keep less than 22 ps between the top's use and the partition's room
  (constraint notes).
* The supply pins are the M9 straps of the block's grid (2.0 um wide, each rail at a 10.8 um
  pitch). The drop analysis feeds the block at bumps on every fourth strap of each rail (43.2 um,
  the two rails' columns 21.6 um apart) in rows 43.2 um apart, each bump over three points 6 um
  apart on its strap (``scripts/bump_sources.py``). The chip's bump map must give the block at
  least that feed.
