Constraints and port budgets
============================

Every level is constrained in two modes. Mode ``func`` runs ``core_clk`` at 943 ps and, at the top,
``reg_clk`` at 4,000 ps. Mode ``shift`` runs both clocks at 10,000 ps with ``scan_en`` held at 1.
The files are in ``constraints/``, one per level and mode, all in ps and fF.

.. list-table::
   :header-rows: 1

   * - Level
     - Mission mode
     - Shift mode
     - Flow only
   * - lane
     - ``lti_lane_func.sdc``
     - ``lti_lane_shift.sdc``
     - ``lti_lane_flow.sdc``, ``lti_lane_views.sdc``
   * - index
     - ``lti_index_func.sdc``
     - ``lti_index_shift.sdc``
     - ``lti_index_flow.sdc``, ``lti_index_views.sdc``
   * - top
     - ``lti_top_func.sdc``
     - ``lti_top_shift.sdc``
     - ``lti_top_flow.sdc``

The flow SDC is the mission SDC with the scan enable (and at the top the test mode) left free, so that
placement and repair also see the shift paths. The views SDC is the flow SDC without driving cells,
because the top times its own drivers and a driving cell would be counted into every arc of the
abstract.

Common settings
---------------

* Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock.
* Cells and nets carry 5% early and late derates. The SRAM macros have only a typical view, so their
  cell delays carry 10%.
* Port delays count from the registers' mean clock arrival (``at_mean_arrival``). Before the tree this
  is the ideal clock edge. The flow reads the SDC again after clock tree synthesis, so the budgets then
  follow the tree.
* Partition inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF, as at the top.
* Hold budgets are 0 at the ports of every level, so each side fixes its own hold.

Partition budgets
-----------------

We keep every partition port registered on the inside and every top port registered in the top, so
each boundary path is one flop, one wire and one flop. The budget of such a path is set from its wire
length in the top's floorplan, and the time left over is split evenly between the two levels, so that
each side keeps the same margin for detours and repair.

The terms below were measured in OpenSTA at SS (0.63 V, 100 C) with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Basis
   * - available time
     - 915 ps
     - 943 ps less 28 ps setup uncertainty
   * - clock to output, t_cq
     - 100 ps
     - ``DFFHQNx2_ASAP7_75t_L`` into 11 fF
   * - setup, t_su
     - 20 ps
     - flop setup plus the last repeater's output slew
   * - wire inside the partition, t_in
     - 20 ps
     - port flop within about 20 um of its pin
   * - repeated top wire
     - 45 ps per 100 um
     - ``BUFx12f_ASAP7_75t_L`` every 100 um of M6 or M7 (31 ps a stage plus wire RC)
   * - skew allowance
     - 50 ps
     - half of the 100 ps skew limit across the hierarchy

For a top wire of W ps the need is t_cq + t_in + W + t_su + skew, and the spare is 915 ps less that
need. The partition's input delay is t_cq + W + skew plus half the spare, which reduces to
(1,025 + W) / 2 ps. Its output delay is W + t_su + skew plus half the spare, or (915 + W) / 2 - 25 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Longest top wire
     - W (ps)
     - Input delay (ps)
     - Output delay (ps)
   * - lane
     - ``cin_*`` (north)
     - 150 um, from an outer lane to the dispatcher at the centre of the north strip
     - 68
     - 550
     - 470
   * - lane
     - ``dsc_*``, ``cfg_*``, ``sts_*``, ``core_rst``, ``scan_*`` (south)
     - 300 um, from an outer lane to the farthest bank station, or from the register block to the far lane
     - 135
     - 580
     - 500
   * - index
     - ``ins_*`` (north), ``m_axis_*`` (south)
     - 50 um, from a bank station down to its column, or to the output registers
     - 23
     - 520
     - 440
   * - index
     - ``sts_*``, ``core_rst``, ``scan_*``
     - 400 um, from the index to the dispatcher or the register block
     - 180
     - 600
     - 520

The index's ``core_rst`` lands in a single flop beside its pin, like its other ports, and reaches the
units through a second stage of one flop per unit. The 600 ps budget therefore covers one short wire,
not the reset fan-out.

One lane SDC serves all four placements. Mirroring only reverses the order of a lane's pins along its
edges, and the 300 um case is the outer lane against the farthest bank, so the inner lanes and the
mirrored ones have shorter wires than the budget assumes.

In shift mode the scan ports of both partitions get 3,500 ps each way. This is the top's 3,000 ps scan
budget plus up to 400 um of top wire (180 ps) and the skew allowance, rounded up. The other ports keep
the floorplan budgets of mission mode (580 ps in and 500 ps out at the lane, 600 and 520 ps at the
index), far inside the 10 ns period. The budgets from flat timing below are for mission mode only.

The closed layouts of the first passes were built to these floorplan budgets. The mission SDCs still
carry them, and the port budgets from flat timing below are read after them, so the later figures
replace the earlier ones wherever they differ.

Rebudget from flat timing
-------------------------

Once every level was closed, we measured both sides of every partition port in flat timing
(``make flat-budget``, ``scripts/flat_budget.tcl``) on the final databases with their extracted
parasitics, in mission mode at SS. For each pin of each placement it gives two figures, counted like
the partitions' port delays from the mean clock arrival at the partition's registers:

* The top's use. For an input it is the latest arrival at the pin, and for an output the period
  less the latest time the data may leave the pin.
* The partition's room. It is the top's use plus the slack of the worst path through the pin, which
  is the largest port delay that the partition's own path would still meet.

An output's use and room both contain the 28 ps setup uncertainty, which the partition's SDC adds
again, so the rebudget takes it off both. One lane SDC serves all four placements, so the lane's
figures are the largest use and the smallest room over the four. Each bus gets the budget midway
between them, rounded down to 10 ps (``make rebudget``, ``scripts/rebudget.py``).

No single budget fits ``dsc_bank``. On ``u_lane1`` the top uses 755.1 ps on bit 1, while the lane's
own path on bit 2 leaves room for only 721.2 ps. Each bit of that bus gets a budget of its own,
again over all four placements. Every other bus fits one budget.

The new budgets are in ``constraints/lti_lane_rebudget.sdc`` and ``lti_index_rebudget.sdc``, which
``make rebudget`` generates. Sign-off reads each after its mission SDC, and the hand-off's mission
SDC carries it at its end. The figures below come from the flat budget runs ``build/flat9d`` (lane
buses) and ``build/flat9e`` (index buses) on the final closure of the top's seventh pass
(runs/lti_top_route_7.rst). The slack of each partition alone is from ``make port-slack`` on the
closed partitions' hand-off netlists and SPEF at SS, with the floorplan budgets and then with the
new ones. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Floorplan budget
     - New budget
     - Top use, binding pin
     - Partition room, binding pin
     - Top margin before / after
     - Partition alone, slack before / after
   * - lane
     - ``cin_valid`` in
     - 550
     - 380
     - 262.8 (``u_lane3/cin_valid``)
     - 508.7 (``u_lane3/cin_valid``)
     - 287.2 / 117.2
     - 22.4 / 192.4
   * - lane
     - ``cin_data[*]`` in
     - 550
     - 440
     - 287.4 (``u_lane3/cin_data[49]``)
     - 612.5 (``u_lane0/cin_data[116]``)
     - 262.6 / 152.6
     - 127.6 / 237.6
   * - lane
     - ``cin_last`` in
     - 550
     - 410
     - 225.5 (``u_lane3/cin_last``)
     - 610.8 (``u_lane3/cin_last``)
     - 324.5 / 184.5
     - 133.1 / 273.1
   * - lane
     - ``cin_credit`` out
     - 470
     - 540
     - 469.8 (``u_lane3/cin_credit``)
     - 622.2 (``u_lane0/cin_credit``)
     - 0.2 / 70.2
     - 172.6 / 102.6
   * - lane
     - ``dsc_credit[*]`` in
     - 580
     - 420
     - 203.5 (``u_lane3/dsc_credit[4]``)
     - 652.7 (``u_lane3/dsc_credit[4]``)
     - 376.5 / 216.5
     - 140.5 / 300.5
   * - lane
     - ``dsc_valid[*]`` out
     - 500
     - 680
     - 671.4 (``u_lane1/dsc_valid[0]``)
     - 690.3 (``u_lane1/dsc_valid[0]``)
     - -171.4 / 8.6
     - 202.2 / 22.2
   * - lane
     - ``dsc_bank[*]`` out
     - 500
     - 690 to 760, a bit each
     - 755.1 (``u_lane1/dsc_bank[1]``)
     - 721.2 (``u_lane1/dsc_bank[2]``)
     - -255.1 / 4.9
     - 220.0 / 10.0
   * - lane
     - ``dsc_data[*]`` out
     - 500
     - 550
     - 467.8 (``u_lane3/dsc_data[48]``)
     - 650.5 (``u_lane2/dsc_data[21]``)
     - 32.2 / 82.2
     - 180.5 / 130.5
   * - lane
     - ``cfg_we`` in
     - 580
     - 480
     - 369.9 (``u_lane3/cfg_we``)
     - 609.1 (``u_lane3/cfg_we``)
     - 210.1 / 110.1
     - 149.6 / 249.6
   * - lane
     - ``cfg_addr[*]`` in
     - 580
     - 490
     - 384.0 (``u_lane0/cfg_addr[3]``)
     - 608.6 (``u_lane0/cfg_addr[2]``)
     - 196.0 / 106.0
     - 136.6 / 226.6
   * - lane
     - ``cfg_wdata[*]`` in
     - 580
     - 510
     - 446.4 (``u_lane3/cfg_wdata[26]``)
     - 580.6 (``u_lane3/cfg_wdata[9]``)
     - 133.6 / 63.6
     - 126.8 / 196.8
   * - lane
     - ``sts_done`` out
     - 500
     - 700
     - 642.0 (``u_lane0/sts_done``)
     - 765.0 (``u_lane2/sts_done``)
     - -142.0 / 58.0
     - 225.7 / 25.7
   * - lane
     - ``sts_error`` out
     - 500
     - 560
     - 503.4 (``u_lane3/sts_error``)
     - 624.1 (``u_lane1/sts_error``)
     - -3.4 / 56.6
     - 94.2 / 34.2
   * - lane
     - ``sts_idle`` out
     - 500
     - 740
     - 738.4 (``u_lane0/sts_idle``)
     - 759.5 (``u_lane1/sts_idle``)
     - -238.4 / 1.6
     - 241.6 / 1.6
   * - lane
     - ``core_rst`` in
     - 580
     - 550
     - 336.3 (``u_lane3/core_rst``)
     - 769.3 (``u_lane2/core_rst``)
     - 243.7 / 213.7
     - 184.7 / 214.7
   * - index
     - ``ins_valid[*]`` in
     - 520
     - 390
     - 255.3 (``u_index/ins_valid[7]``)
     - 529.1 (``u_index/ins_valid[6]``)
     - 264.7 / 134.7
     - 48.7 / 178.7
   * - index
     - ``ins_lane[*]`` in
     - 520
     - 370
     - 239.6 (``u_index/ins_lane[15]``)
     - 508.5 (``u_index/ins_lane[11]``)
     - 280.4 / 130.4
     - 41.5 / 191.5
   * - index
     - ``ins_data[*]`` in
     - 520
     - 440
     - 368.2 (``u_index/ins_data[369]``)
     - 515.7 (``u_index/ins_data[239]``)
     - 151.8 / 71.8
     - 45.1 / 125.1
   * - index
     - ``ins_credit[*]`` out
     - 440
     - 560
     - 461.3 (``u_index/ins_credit[30]``)
     - 669.3 (``u_index/ins_credit[2]``)
     - -21.3 / 98.7
     - 236.1 / 116.1
   * - index
     - ``m_axis_tready`` in
     - 520
     - 350
     - 188.6 (``u_index/m_axis_tready``)
     - 519.7 (``u_index/m_axis_tready``)
     - 331.4 / 161.4
     - 37.9 / 207.9
   * - index
     - ``m_axis_tvalid`` out
     - 440
     - 530
     - 329.3 (``u_index/m_axis_tvalid``)
     - 749.5 (``u_index/m_axis_tvalid``)
     - 110.7 / 200.7
     - 298.4 / 208.4
   * - index
     - ``m_axis_tdata[*]`` out
     - 440
     - 600
     - 493.7 (``u_index/m_axis_tdata[251]``)
     - 722.1 (``u_index/m_axis_tdata[26]``)
     - -53.7 / 106.3
     - 258.1 / 98.1
   * - index
     - ``m_axis_tlast`` out
     - 440
     - 550
     - 348.8 (``u_index/m_axis_tlast``)
     - 754.7 (``u_index/m_axis_tlast``)
     - 91.2 / 201.2
     - 298.5 / 188.5
   * - index
     - ``sts_slot_free[*]`` out
     - 520
     - 620
     - 509.4 (``u_index/sts_slot_free[2]``)
     - 748.9 (``u_index/sts_slot_free[0]``)
     - 10.6 / 110.6
     - 231.5 / 131.5
   * - index
     - ``sts_drop[*]`` out
     - 520
     - 590
     - 472.8 (``u_index/sts_drop[5]``)
     - 717.4 (``u_index/sts_drop[3]``)
     - 47.2 / 117.2
     - 185.6 / 115.6
   * - index
     - ``sts_idle`` out
     - 520
     - 690
     - 628.0 (``u_index/sts_idle``)
     - 759.5 (``u_index/sts_idle``)
     - -108.0 / 62.0
     - 246.6 / 76.6
   * - index
     - ``core_rst`` in
     - 600
     - 390
     - 96.3 (``u_index/core_rst``)
     - 683.7 (``u_index/core_rst``)
     - 503.7 / 293.7
     - 116.6 / 326.6

The top margin is the budget less the top's use, so a negative figure is a path on which the top
took more of the cycle than the floorplan gave it. The rebudget leaves every margin positive on both
sides:

* On its inputs the top uses well under half of the cycle, so each partition input gets 30 to 210 ps
  more than before.
* On the lane's ``dsc_valid``, ``dsc_bank``, ``sts_done`` and ``sts_idle`` outputs the top takes 140
  to 255 ps more than the floorplan gave it, since the wire from the lanes' south edge runs into the
  crossbar stations' staging selects. The lane's own paths to these pins are short, so the
  lane still has room for it. The top also took 21 to 108 ps more on the index's ``ins_credit``,
  ``m_axis_tdata`` and ``sts_idle`` outputs, and 3 ps more on the lane's ``sts_error``.
* The narrowest windows between the top's use and the partition's room are ``dsc_bank[1]`` (14.6
  ps), ``dsc_valid`` (18.9 ps), ``dsc_bank[2]`` (19.6 ps) and the lane's ``sts_idle`` (21.1 ps). A
  change on either side of these boundaries needs flat timing again.
* Timed alone with the new budgets, the lane's worst port slack is 1.6 ps on ``sts_idle``, 18 ps
  less than flat timing gives the same path. Every other bus keeps at least 10 ps.

The layouts are unchanged, so flat timing is the same before and after the rebudget (mission mode at
SS: +15.9 ps worst, +18.9 ps across a boundary). Sign-off of the closed partitions with the new budgets
is in the table below.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, mission mode, floorplan budgets
     - Setup at SS, mission mode, new budgets
     - Hold at FF
     - Timing checks with the new budgets
   * - lane
     - +20.8 ps (``build/signoff/lti_lane.strap2``)
     - +1.5 ps at ``sts_idle`` (``build/signoff/lane_rebudget``)
     - +3.6 ps in both
     - slack, sdc, constrained, clocks, electrical, exceptions, corners and parasitics pass
   * - index
     - +30.6 ps (``build/signoff/lti_index.strap``)
     - +30.6 ps, inside the index (``build/signoff/index_rebudget``)
     - +1.2 ps in both
     - the same eight checks pass

The partitions in the table above were built to the floorplan budgets and are the rebudget's
"before". Since then every reader of a partition's mission constraints takes the same two files in
the same order, the mission SDC and then the rebudget SDC: the flow SDC (which also frees the scan
enable for hold repair), the closure stage through the flow's written SDC, sign-off and the hand-off
SDC. A partition built by ``make signoff`` is therefore closed against the constraints that are handed
off.

Top budgets
-----------

The top's port budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``core_clk``
     - 380 ps
     - 380 ps
   * - ``m_axis_*``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``csr_*``
     - ``reg_clk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_*`` in shift mode
     - ``core_clk``, ``reg_clk`` for chain 21
     - 3,000 ps
     - 3,000 ps

In mission mode the scan inputs and outputs get 100 ps outside on their clock: they carry nothing
there, and the small budget keeps their paths timed. ``scan_en`` and ``scan_mode`` keep 470 ps. Chains 0 to 20 shift on ``core_clk`` and chain 21 on
``reg_clk``.

Exceptions
----------

Every exception stands in the SDC with its reason above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0 scan_en`` (and ``scan_mode`` at the top)
     - func
     - Mission mode holds the scan enable low, and test mode low lets the synchronized resets through.
   * - ``set_case_analysis 1 scan_en`` (and ``scan_mode`` at the top)
     - shift
     - Every chain shifts, and test mode holds the synchronized resets released.
   * - ``set_max_delay -ignore_clock_latency 943`` between ``reg_clk`` and ``core_clk``, both ways
     - func, shift
     - The request crosses through a two-flop synchronizer while address and data are held, and the
       acknowledge returns through two ``reg_clk`` flops while the read data waits in a held register.
       The data must settle within one ``core_clk`` period, ahead of the synchronized handshake.
   * - ``set_false_path -hold`` between ``reg_clk`` and ``core_clk``, both ways
     - func, shift
     - The clocks are asynchronous, so a hold check between them has no meaning.
   * - ``set_max_delay -ignore_clock_latency`` from ``core_rst_n`` (943 ps) and ``reg_rst_n`` (4,000 ps)
     - func, shift
     - The resets assert asynchronously at the reset synchronizers, and the release is timed from their
       last stage. The bound is one period of the clock that the reset serves.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``reg_rst_n``
     - func, shift
     - The reset ports have no clock of their own.
   * - ``unset_case_analysis`` on ``scan_en`` (and ``scan_mode``)
     - flow SDC only
     - Placement and repair see the shift paths, so that scan hold is repaired in the flow.
   * - ``set_multicycle_path -setup 10`` (and ``-hold 9``) from ``scan_en``, top
     - flow SDC only
     - At the top the scan enable crosses the die to the lanes. It reaches a register only in shift
       mode, which runs at 100 MHz, so the flow gives it ten core periods. The scan inputs keep one
       period, since the partitions' views time them against ``core_clk`` in mission mode too.
   * - ``scan_out`` output delay and ``scan_in`` input delay of 100 ps instead of 470 ps, top
     - func
     - A scan output shows only the last flop of a chain in mission mode and is read only while
       shifting, where the shift SDC gives it 3 ns; a scan input reaches no flop's data while
       ``scan_en`` is low. The small budget keeps the paths timed. The ``*`` port entry of
       ``signoff/lti_top.toml`` in ``func`` states the same 0.1 ns.
   * - ``set_multicycle_path -setup 10`` (and ``-hold 9``) from ``scan_en``, lane and index
     - flow SDC only
     - The scan enable is a shift-mode signal. Mission mode holds it low, and shift runs at 100 MHz,
       so the flow buffers its tree to ten core periods instead of one. Neither sign-off mode times
       the enable's transition, since both hold it constant.
