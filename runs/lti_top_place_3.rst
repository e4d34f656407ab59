Top, third placement: the taller index and views with clock trees
=================================================================

The index grew to a 540 x 76.68 um die (:doc:`lti_index_place_7`), so the top grew with it. The
index and its 1.08 um halo no longer fit in the old 541.08 um core (MPL-0006), and the die is now
545.4 x 340.2 um (1.60:1). The lane row is centred in the wider core with its 8.64 um channels.

This placement used views written from clock-tree databases, not placed ones, because a placed
view gives the clock pin the load of every register behind it and a clock tree delay of 2.6 ns
(a first attempt from placed views read -2,191 ps). The lane view came from ``4_cts`` of the lane
on commit ``bafc755`` (:doc:`lti_lane_route_2`). The index view came from a clock tree built in a
scratch folder on the fourteenth index placement (commit ``903bb69``). The top RTL and flow are
those of commit ``019ec28``, with its own two scan chains.

One repair buffer landed over ``u_lane0``, 122 um from the nearest channel, and the legalizer
stopped (DPL-0036). Its reach is now 3,000 sites (``DETAIL_PLACEMENT_ARGS``).

::

    top: die 545.40 x 340.20 um (1.60:1), lanes R0 R0 MY MY
    scan_out[20]: 5462 flops, clock core_clk, from scan_in[20]
    scan_out[21]: 86 flops, clock reg_clk, from scan_in[21]
    SLVT 6946 of 32654 cells, 21.3%
    check_floorplan: clean

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - placed (ideal clocks)
     - 32,654
     - -130.0
     - -4.76
     - -17.2
   * - clock tree, after repair
     - 36,014
     - -106.2
     - -2.53
     - -149.2

The placed miss starts at ``s_axis_tvalid``, whose 380 ps input budget leaves 505 ps for the
skid's valid logic. Its gates drive long wires (an OR2 at 121 ps and an OA21 at 148 ps). After the
tree, the top's own flops are clocked up to 808 ps after the port while the lane pins get the
clock at 254 ps, so setup skew reaches 567 ps:

::

      807.6 source latency u_dispatcher.cin_valid[2]$_SDFF_PP0_/CLK ^
     -254.1 target latency u_lane2/core_clk ^
    failing     77    -97.8 ps  u_input_skid     from s_axis_tvalid

This misses the placed target of -47 ps at the top and the 590 ps insertion limit. The tree
builder balanced the partition pins early against the insertion delay in their views (about
250 to 350 ps), and then reached the top's strips through long chains. The first top pass on
placed views (:doc:`lti_top_route_1`) had the top's flops at 334 to 508 ps.

What was not checked
--------------------

* Nothing past the clock tree ran on this floorplan. Global and detailed routing, the final views
  and flat timing on it are still to come.
* The top's tree needs a fix of its own before routing: the partitions' pins and the top's strips
  must be balanced within 100 ps and reached within 590 ps.
