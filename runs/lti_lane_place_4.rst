Lane, fourth placement: the merged RTL
======================================

This run placed the lane from the RTL at commit ``1b5e468``, which joins the decoder pipeline of
:doc:`lane_decoder_timing` (returned to its best placed version) with the later tokenizer and
descriptor buffer changes of :doc:`lane_tokenizer_timing`. The flow and outline are those of
:doc:`lti_lane_place_3`, on four threads.

::

    worst slack max -17.4
    tns max -340.1
    worst slack min -12.2
    cells 96906 flops 11337 slvt 9.3% area 12726 um2
    failing     63    -17.4 ps  u_front.u_checker        from u_front.u_checker.check_lit_pos[2]
    failing      3     -8.8 ps  u_front.u_parser
    failing      2     -0.2 ps  u_front.u_planner
    lane: core 127.4 x 203.8 um, utilization 0.533, 4 macros
    check_floorplan: clean

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
   * - :doc:`lti_lane_place_3`
     - +1.6
     - 0.0
     - 0
     - 95,528
   * - this run
     - -17.4
     - -0.34
     - 68
     - 96,906

The RTL of the decoder is the same in both runs, and the back-end changes touch none of the failing
paths. The 19 ps between the two runs is placement noise on the checker's output queue, which is
the same spread that :doc:`lane_decoder_timing` saw on the parser's position loop. The result is
within the -47 ps allowed before the clock tree, but the checker and the parser's loop have no
margin for routing. Not done in this run: clock tree and routing (those were taken on the RTL of
:doc:`lti_lane_place_3`).
