Lane, first placement
=====================

The first synthesis of the lane gave 95,003 cells against the 22,000 of the plan, with 9,163 flops
and 11,074 um2 of standard cells. At 54% utilization, macros included, the planned 72 x 103 um outline
could not hold it. We sized the core to 118.8 x 190.1 um, 1.6 times as tall as wide, and kept the
four history macros in the north 70 um, flush with the west and east edges and with the west column
mirrored.

.. image:: lti_lane_placed.png
   :width: 240

Placement ran in 13 minutes on four threads. The floorplan check passed: 57.8% utilization after port
buffering, no cell inside a macro keep-out, every pin on its edge. Timing at SS before the tree:

::

    worst slack max -235.3
    tns max -244727.1
    worst slack min -16.5
    u_front.u_checker.out_count[0]$_SDFFE_PP0P_/D  907.9 1143.2 -235.3 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Module
     - Failing endpoints
     - Worst slack (ps)
     - Worst start point
   * - ``u_front.u_checker``
     - 453
     - -235.3
     - ``u_front.u_parser.pos[3]``
   * - ``u_front.u_parser``
     - 67
     - -222.2
     - ``u_front.u_parser.pos[3]``
   * - ``u_front.u_planner``
     - 123
     - -166.4
     - ``u_front.u_checker.head[0]``
   * - ``u_front.u_aligner``
     - 586
     - -153.5
     - ``u_front.u_aligner.s3_src_hi[3]``
   * - ``u_crc0``, ``u_crc1``
     - 314
     - -106.3
     - ``u_crc0.hash[0]``
   * - ``u_tokenizer``
     - 1,706
     - -94.3
     - ``u_crc0.hash[0]``
   * - ``u_dsc_buffer``
     - 166
     - -92.8
     - ``u_crc0.hash[0]``
   * - ``u_front.u_fill``
     - 31
     - -85.1
     - ``core_rst``

The worst path runs from the parser's position register through the literal and match lengths into
the checker's output count, 32 cells deep after the source flop. Most stages take 20 to 40 ps, and the
two fanout buffers behind the source flop add 145 ps.
This is over twice the 12 to 16 levels that the clock allows, so it must be pipelined in the RTL. The
flow cannot recover 235 ps by sizing.

Not done: clock tree, routing and the CI grid trace. ``check_power_grid`` reports PSM-0069 on both
supplies of this grid and also of the kit's own block grid, with every via stack present in the
database, so the grid trace is left out of the CI check until the cause is found.
