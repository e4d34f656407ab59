Top: nets across the index
==========================

The top's global route allows overflow over the index, and a stage script moves the guides of nets
across it to M7 (``lti_top_guides.tcl``). We listed those nets, asked why each crosses, and tried
whether the router or a placement change keeps them off the index.

Nets
----

``make top-crossings`` on the seventh pass's tree database (``4_cts.odb``) and on the closed top
(``close/6_final.odb``) lists the same 13 nets::

    CROSSING clknet_4_2__leaf_core_clk clock pins 3 south 23 north
      from 1: core_clk
    CROSSING net9573 pins 1 south 2 north
      from 1: scan_en
    CROSSING net8443 pins 1 south 1 north
      from 1: {u_output_skid.out_data\[159\]}
      to 1: {u_station5.ins_data\[12\]}
    CROSSING net9492 pins 2 south 1 north
      from 1: top_rst
      to 2: u_csr.sent_pulse u_output_skid.spare_valid
    CROSSINGS 13 nets cross the index

They fall into the groups of the specification's floorplan section (Nets across the index): the
clock (3), the reset with its scan bypass (5), the scan enable (1), scan chain 20 (1), the CSR's
status (2) and one skid state flop that the placer put in the band (1).

Global route
------------

Each variant read ``4_cts.odb`` of the seventh pass and ran one ``global_route -congestion_iterations
10 -allow_congestion`` on three threads (about 12 s), then listed the layers of every guide over the
index's interior. The script was a scratch file outside the repository::

    read_db $::env(ODB)
    set_thread_count 3
    set_routing_layers -signal M2-M7 -clock M2-M7
    if {$::env(EXP) ne ""} { source $::env(EXP) }
    global_route -congestion_iterations 10 -verbose -allow_congestion

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow M3 / M5 / M7
     - Layers of the 13 nets over the index
   * - as in the flow
     - 1,618 / 135 / 0
     - M3 (11 nets), M5 (1), M2 and M3 (1)
   * - ``set_global_routing_layer_adjustment M7 0.0``
     - 1,619 / 135 / 0
     - the same
   * - M2 to M6 adjusted to 1.0 over the index (``set_global_routing_region_adjustment``)
     - 1,618 / 135 / 0
     - the same
   * - signal and clock layers M4 to M7
     - 0 / 1,485 / 270
     - M5 (11 nets), M7 (2)

Total overflow is 1,755 in the first three. M7 keeps 2.5 million tracks of capacity with 0.02% used,
yet the router's layer assignment leaves every net on the lowest vertical layer that its 2D route
allows, over capacity. No router setting that we found sends them to M7, so the guide script stays.

Skid state flops held in the south strip
----------------------------------------

The input skid's handshake flops are held under ``s_axis_tvalid`` during global placement. We held the
output skid's three state flops (``held_valid``, ``ready_flop``, ``spare_valid``) above
``m_axis_tvalid`` the same way and ran the top to its tree on the same partition views (commit
573022b plus that change, build outside the main tree, four threads).

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across the index
     - Global route overflow
   * - seventh pass
     - 13
     - 1,755
   * - skid state flops held south
     - 15
     - 2,025

With the flops south, the handshake gates that the CSR's status shares were split across the index
instead, the scan chain crossed twice more and the clock once more. The change was not kept.

Not done
--------

* Moving the output skid into the crossbar band, with the index's ``m_axis`` pins on its north edge,
  would keep all 13 nets off the index. It changes the top's architecture and pin plan, so it was not
  tried.
* The experiments stopped at global route. Detailed routing of the guides on M7 is recorded in the
  seventh pass (``lti_top_route_7.rst``).
