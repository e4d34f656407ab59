Lane, third placement: pipelined decoder and tokenizer
======================================================

This run placed the lane with the pipelined decoder (:doc:`lane_decoder_timing`), the tokenizer,
descriptor buffer and reset distribution of :doc:`lane_tokenizer_timing`, the scan flops and the
54% outline of :doc:`lti_lane_place_2`, on six threads.

.. image:: lti_lane_placed.png
   :width: 240

::

    [INFO FLW-0203] 11332 flops replaced by scan flops
    worst slack max 1.6
    tns max 0.0
    worst slack min -12.0
    cells 95528 flops 11332 slvt 9.4% area 12614 um2
    lane: core 127.4 x 203.8 um, utilization 0.529, 4 macros
    check_floorplan: clean

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Flops
     - SLVT
     - Utilization
   * - :doc:`lti_lane_place_2`
     - -266.8
     - -198.3
     - 101,554
     - 11,092
     - 5.9%
     - 54.0%
   * - this run
     - +1.6
     - 0.0
     - 95,528
     - 11,332
     - 9.4%
     - 52.9%

The worst path now runs inside the checker, from a registered literal length through 19 cells to
an entry of its output queue. The global placer's routing overflow estimate rose from 16.4 to 37.4
(4.0% of tiles), which the clock tree and global route must confirm. Hold before the tree is -12 ps
with ideal clocks and is repaired after the tree. Not done in this run: clock tree, routing, and the
partition's views.
