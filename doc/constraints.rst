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
their mission-mode figures, which are far inside the 10 ns period.

The budgets above are an estimate from the floorplan, and the partitions' SDCs still carry them.

Measured use of the budgets
---------------------------

``make flat-budget`` (``scripts/flat_budget.tcl``) reads the three final databases flat with their
extracted parasitics, in mission mode at SS, and prints for each partition placement and port group
what the top side uses of the cycle, counted like the partitions' own port delays from the mean clock
arrival at the partition's registers: for an input, the latest arrival at the boundary; for an output,
the period less the latest time the data may leave the boundary. The figures below come from the
final closure of the top's seventh pass (commit ``a6ed62b``, runs/lti_top_route_7.rst, run folder
``build/flat8b``) on the closed lane and index. The binding placement is the one with the largest
use. The third pass's measured budgets (commit ``ad9c2c2``) are kept for comparison.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget now (ps)
     - u_lane0 / 1 / 2 / 3 (ps)
     - Binding placement
     - Third pass budget (ps)
     - Measured budget (ps)
   * - lane ``cin_*`` in
     - 550
     - 217.4 / 195.2 / 201.6 / 287.4
     - ``u_lane3`` (``cin_data[49]``)
     - 250
     - 310
   * - lane ``cin_credit`` out
     - 470
     - 404.3 / 278.5 / 362.1 / 497.8
     - ``u_lane3``
     - 560
     - 520
   * - lane ``dsc_*`` in (credits)
     - 580
     - 201.4 / 116.7 / 130.0 / 203.5
     - ``u_lane3`` (``dsc_credit[4]``)
     - 160
     - 230
   * - lane ``dsc_*`` out
     - 500
     - 667.4 / 783.1 / 691.1 / 692.9
     - ``u_lane1`` (``dsc_bank[1]``)
     - 820
     - 810
   * - lane ``cfg_*`` in
     - 580
     - 384.0 / 266.1 / 356.6 / 446.4
     - ``u_lane3`` (``cfg_wdata[26]``)
     - 400
     - 470
   * - lane ``sts_*`` out
     - 500
     - 766.4 / 697.6 / 526.9 / 565.3
     - ``u_lane0`` (``sts_idle``)
     - 830
     - 790
   * - lane ``core_rst`` in
     - 580
     - 313.2 / 158.8 / 148.4 / 336.3
     - ``u_lane3``
     - 250
     - 360
   * - lane ``scan_*`` in, mission mode
     - 580
     - 205.8 / 262.0 / 389.4 / 540.2
     - ``u_lane3`` (``scan_in[1]``)
     - see below
     - see below
   * - lane ``scan_*`` out, mission mode
     - 500
     - 275.4 / 437.3 / 526.2 / 601.0
     - ``u_lane3`` (``scan_out[0]``)
     - see below
     - see below
   * - index ``ins_*`` in
     - 520
     - 368.2
     - ``u_index`` (``ins_data[369]``)
     - 390
     - 390
   * - index ``ins_credit`` out
     - 440
     - 489.3
     - ``u_index`` (``ins_credit[30]``)
     - 590
     - 510
   * - index ``m_axis_tready`` in
     - 520
     - 188.6
     - ``u_index``
     - 140
     - 210
   * - index ``m_axis_*`` out
     - 440
     - 521.7
     - ``u_index`` (``m_axis_tdata[251]``)
     - 420
     - 550
   * - index ``sts_*`` out
     - 520
     - 656.0
     - ``u_index`` (``sts_idle``)
     - 720
     - 680
   * - index ``core_rst`` in
     - 600
     - 96.3
     - ``u_index``
     - 50
     - 120
   * - index ``scan_*`` in / out, mission mode
     - 600 / 520
     - 363.2 / 489.9
     - ``u_index``
     - see below
     - see below

The measured budget is the binding use plus 20 ps for the top's next repair, rounded up to 10 ps.
Four things follow from it:

* The top still takes less than its half of the 943 ps cycle on the inputs that it registers
  (``cin_*``, credits, ``cfg_*``, ``core_rst``, ``ins_*``, ``m_axis_tready``), so those partition
  inputs can get more of the cycle. ``u_lane3`` binds most of them, and its ``cfg_*`` and
  ``core_rst`` uses grew by 73 and 155 ps since the third pass.
* The credit outputs (``cin_credit`` of ``u_lane3``, ``ins_credit``) use 490 to 500 ps, more than
  their 440 to 470 ps budgets, though less than in the third pass (540 to 570 ps).
* On the descriptor and status outputs the top uses 670 to 780 ps, well over its half: the wire
  from the lanes' south edge runs into the crossbar stations' head and tail selection before their
  flops. Those budgets would leave a lane 130 to 150 ps from its clock to its pin, which the lane's
  own output paths (about 200 ps) do not meet, so the fix belongs in the top (a flop at the
  boundary, or the stations nearer the lanes) and not in the lane's SDC. The index's ``m_axis_*``
  outputs now use 522 ps against a budget of 440 (400 in the third pass). Flat timing passes on
  all of them, since the partitions' own paths are shorter than their budgets assume.
* The scan ports are timed in mission mode by the partitions' views as one-cycle paths, which the
  top's third pass had not repaired (it gave them ten periods). Their mission-mode figure is not a
  budget to keep: in mission mode ``scan_en`` is low and the scan input reaches no flop's data.
  The fourth pass timed them in one period with 470 ps outside and missed by 36 ps at SS into
  ``u_lane3``; from the fifth pass the top gives its scan inputs 100 ps outside in mission mode, as
  its scan outputs.

These measured budgets are not yet in the partitions' SDCs: the lane and the index were closed
against the floorplan budgets above, and rebuilding them on new budgets is the next step.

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
