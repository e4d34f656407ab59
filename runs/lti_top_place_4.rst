Top of the present RTL on estimated partition views
====================================================

This run takes the top of the present RTL (the input admission and register acknowledge fixes,
and the rewritten crossbar stations) through placement, the tree and global route, to judge it
before the partitions are closed. The partitions' views were written from databases that are not
final: the lane's from its routed base (``make lane-views VIEW_STAGE=5_route``, placement
parasitics) and the index's from its tree stage (``make index-views VIEW_STAGE=4_cts``). The top's
final build reads the views of the closed partitions and redoes every stage from synthesis, since
its stamps count the views. All steps ran with ``FLOW_THREADS=4`` beside the partitions' routes.

.. code-block:: text

   make lane-views VIEW_STAGE=5_route; make index-views VIEW_STAGE=4_cts
   make top-place; make top-report STAGE=3_place
   make top-cts; make top-report STAGE=4_cts
   make top-grt

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - placement (ideal clocks)
     - +1.3
     - 0
     - -21.2
     - worst at ``s_axis_tready``; the stations' ring flops +15.9
   * - tree, after its repair
     - +3.8
     - 0
     - +13.0
     - 4,044 hold buffers; top registers from 520.0 to 664.2 ps at SS
   * - global route, after repair
     - +0.2
     - 0
     - +0.8
     - 207 repair buffers, 349 hold buffers, 15 guide segments over the index moved to M7

The tree and route figures are OpenSTA on the stage's database with the flow's clock wire model
(``set_wire_rc -clock -layer M5``), and placement or global route parasitics. ``make top-report STAGE=4_cts`` reads the same database with
the platform's clock wire model, 51 ohm/um against 19 on M5, and gives -106.4 ps from
``u_input_skid.held_valid`` into the dispatcher's lane input registers, with the launch clock at
724.1 ps and the capture at 516.9. With the flow's model the same path meets timing, and the
worst setup path at the tree stage runs from lane 3 into ``u_station0``.

At global route the worst endpoints are the stations' ring and insert registers (+0.2 ps at
``u_station7.ins_count[1]``), and the dispatcher's lane input registers, which the admission
path that the input fix lengthened reaches, follow at +4.4 ps (``u_dispatcher.cin_data[5]``).
The stage script's own summary gives +14.7 ps of hold, where OpenSTA on its database with global
route parasitics gives +0.8 ps.

Not checked
-----------

* Only estimated views were read, so these figures do not judge the top's closure. Detailed
  routing, the closure stage, flat timing and sign-off were not run on this top.
