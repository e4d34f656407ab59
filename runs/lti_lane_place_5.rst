Lane, fifth placement: aligner write data
=========================================

After routing, the lane of :doc:`lti_lane_route_1` missed setup at SS by 36.0 ps on 104
endpoints. Every one of them started at the aligner's registered source select and ended at the
history write data or the aligner's ``previous`` word:

::

    0.3231 v u_front.u_aligner.s3_src_hi[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.4749 v place16078/Y (BUFx6f_ASAP7_75t_SL)        fanout 65 through two buffers
    0.7668 v _113463_/Y (OA21x2_ASAP7_75t_R)           source and rotation selects
    1.0129 ^ _117134_/Y (NAND2x1_ASAP7_75t_R)          byte index select
    1.1595 ^ u_front.wr_data[1][12]$_DFF_P_/D          slack -0.0360

Each source select flop drove all 64 bits of a source word, and the assembled byte then passed
three more select levels (rotation, lane kind, byte index) before the write mux at the macros.

Fix
---

* The one-hot source selects are held in one flop per byte of the word (packed vectors kept apart
  in synthesis). A first version used unpacked arrays, which Yosys read as a memory and merged back
  into one flop per select, so the copies are packed.
* Each output byte's index, lane kind and rotation are folded in stage 2 into one registered
  one-hot pick among the previous word, the current word, the literals and the 15 bytes of each
  match window. The assembly is then one and-or level behind the source select.

The decoder's function and throughput are unchanged: ``signoff run signoff/lti_top.toml --only
lock,design,bench`` passed all runs with 559 cycles per block. The aligner holds 1,842 flops
against 1,362 before, and the lane's synthesized area grew from 13,133 to 13,435 um2.

Results
-------

Placed with ``make lane-place FLOW_THREADS=4`` and read with ``make lane-report``. The placed
figures use placement parasitics and ideal clocks. The global-route figures were read from
``5_1_grt.odb`` (clock tree built, global-route parasitics, after the flow's repair) for this run
and for the database of :doc:`lti_lane_route_1`. Slack in ps at SS.

.. list-table::
   :header-rows: 1

   * - RTL
     - Stage
     - Source select to write data
     - Fill to write data
     - WNS
     - TNS (ns)
     - Failing
   * - ``a6014c3``
     - placed
     - +46.2
     - +39.9
     - +1.6
     - 0.0
     - 0
   * - ``a6014c3``
     - global route
     - +7.4
     - +4.1
     - -1.8
     - -0.006
     - 11
   * - ``a6014c3``
     - routed
     - -36.0
     -
     - -36.0
     - -0.84
     - 104
   * - ``fc9def8`` (copies only)
     - placed
     - +50.5
     - +19.5
     - -33.1
     - -0.30
     - 42
   * - ``fc9def8`` (copies only)
     - global route
     - +26.6
     - +5.1
     - -0.5
     - -0.002
     - 4
   * - ``6f82d2b`` (copies and picks)
     - placed
     - +202.8
     - +21.5
     - -44.8
     - -1.05
     - 97
   * - ``6f82d2b`` (copies and picks)
     - global route
     - +147.6
     - +10.2
     - -0.1
     - -0.0001
     - 1

The copies alone gained 19 ps at global route, less than the 43 ps that the routed database lost
against its own global-route figure, so the picks were added. With both, the aligner has about
150 ps at global route. The placed WNS of ``6f82d2b`` comes from the checker into the planner
(``u_front.u_checker.entry[0][17]`` to ``u_front.u_planner.slice_end[3]``, -44.8 ps) and the
checker's own output queue (-32.2 ps), whose RTL did not change. The flow's repair after global
routing closes them to one endpoint at -0.1 ps.

Not done
--------

Detailed routing and sign-off of this RTL. The fill's path into the write data
(``u_front.u_fill.base_word`` to ``u_front.wr_data``) has only 10 ps at global route and is the
next one to watch after routing.
