Lane back-end timing and reset distribution
===========================================

The first lane placement (:doc:`lti_lane_place_1`) failed in the hash units, the tokenizer and the
descriptor buffers from one start point, ``u_crc0.hash[0]``, and in the fill from the ``core_rst``
port. We placed the lane four more times while fixing them, each time with ``make lane-place
FLOW_THREADS=4`` from a clean flow folder and ``make lane-report FLOW_THREADS=4``, at SS with 5%
derates, 28 ps of setup uncertainty and placement parasitics. The decoder front was not changed in
these runs, and the lane's WNS stays set by it.

Cause
-----

The stall that holds the tokenizer, both hash units and the hash stages was taken from the
descriptor buffers' ready, and the ready came from the bank of each push, which is ``hash[2:0]``.
The path ran from the hash flop through the bank compare, the write count, the room check and an
8-way OR into about 3,500 flop enables:

::

    u_crc0.hash[0]  ... 314 endpoints in u_crc0 and u_crc1   -106.3
    u_crc0.hash[0]  ... 1,706 endpoints in u_tokenizer        -94.3
    u_crc0.hash[0]  ... 166 endpoints in u_dsc_buffer         -92.8

The ``core_rst`` port arrives 580 ps into the cycle and went straight to every reset flop of the
lane, so the buffer tree across the lane did not fit in the remaining 335 ps
(``u_front.u_fill`` -85.1 ps from ``core_rst``).

Fix
---

* ``core_rst`` is registered beside its pin and fanned out through one flop per region (front,
  tokenizer, descriptor buffers, the lane's own control), all kept apart in synthesis. Every unit
  leaves reset in the same cycle, two cycles after the port. The specification's reset section
  gives the reasons that no credit is lost across a core reset.
* A push that the buffers refuse moves into a one-entry skid, and the stall is the skid's full
  flag. It holds the stages above from the next cycle on, so it starts at a flop. The stall flop
  and the two skid selects (bank bits, data bits) are separate flops.
* The buffers look up each push's room in its own bank, need two free entries only when the bank
  takes two writes, and prepare every level outcome so that the ready selects last.
* The send picks run side by side from a registered round-robin mask instead of one after the
  other.
* The timestamp recognizers encode the length beyond their word and a found flag beside the
  length, so the tokenizer no longer subtracts and compares after them. Slot 0's pending ends are
  counted by prefix flags.
* The held summaries are tracked by two pointers with a wrap bit instead of a count that added the
  decoder's late ``text_valid`` and the late ready.

Two cheaper fixes were tried and dropped, because throughput must hold. A ready taken from the
fill levels alone gave 564 cycles per block on the workload, and four entries per bank gave 574.

Results
-------

Worst slack in ps per group of endpoints (failing endpoints in parentheses). The lane's own flops
are the reset, skid, summary and hash-stage flops in ``lti_lane``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lane WNS
     - ``u_tokenizer``
     - ``u_crc0``, ``u_crc1``
     - ``u_dsc_buffer``
     - Lane's own flops
     - ``u_front.u_fill``
   * - placement 1
     - :doc:`lti_lane_place_1`
     - -235.3
     - -94.3 (1,706)
     - -106.3 (314)
     - -92.8 (166)
     - not listed
     - -85.1 (31), from ``core_rst``
   * - 2
     - ``816ec0b``
     - -262.4
     - -7.3 (2)
     - met
     - -117.1 (76)
     - -90.7 (``held_count``)
     - -54.2, from ``base_word``
   * - 3
     - ``07ad698``
     - -288.1
     - -2.3 (1)
     - -17.3 (3)
     - -54.9 (216)
     - -40.3 (``held_count``)
     - -24.2, from ``base_word``
   * - 4
     - ``dbe014f``
     - -320.3
     - -23.4 (30)
     - met
     - -12.8 (32)
     - +50.9
     - -80.3, from ``base_word``
   * - 5
     - ``14255d0``
     - -240.4
     - +21.4
     - +126.1, +72.5
     - -1.0 (1)
     - +18.8
     - -70.7, from ``base_word``

Run 5 reports, from ``make lane-report`` and a query of the worst path per group on the same
database:

::

    worst slack max -240.4
    failing    459   -240.4 ps  u_front.u_checker        from _190081_/QN
    failing      1     -1.0 ps  u_dsc_buffer             from skid_select$_DFF_P_/QN
    worst core_rst-port    297.9 ps to rst_port$_DFF_P_/D
    worst from rst_front   347.4 ps to u_front.u_planner.keep_pos[10]$_SDFFE_PP0P_/D
    worst from skid_full   153.3 ps to u_crc1.length_constant[22]$_SDFF_PP0_/D

The ``core_rst`` port now meets its 580 ps input budget with 298 ps to spare, and no path from it
fails. The remaining failures are in the decoder front. The three unnamed flops that fail at the
lane's top level (``_190081_`` to ``_190083_``) also start the front's checker and parser paths.
They have no name in the netlist, which suggests state registers that synthesis re-encoded, and
they were not traced further.

Size
----

Cells per unit from the flow's synthesis script run with each unit as the top, before (``54f5780``)
and after (``14255d0``). ABC's mapping moves these counts by a few hundred cells from one run to the
next.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
     - Area before (um2)
     - Area after (um2)
   * - ``lti_tokenizer``
     - 22,630
     - 22,680
     - 2,555
     - 2,509
     - 2,671
     - 2,647
   * - ``lti_crc32c``, each of two
     - 4,781
     - 4,781
     - 161
     - 161
     - 653
     - 653
   * - ``lti_dsc_buffer``
     - 20,739
     - 20,455
     - 3,315
     - 3,128
     - 2,633
     - 2,523
   * - ``lti_lane``, whole
     - 100,424
     - 101,045
     -
     -
     - 12,934
     - 12,959

The 45-bit buffer entries and the tokenizer's start plane, which is now found from the stop plane,
save 233 flops. The skid (97 flops), the reset flops and the restructured selects spend about as
much again, so the lane did not shrink. It stays far above the plan, and the tokenizer's
look-ahead is still one of its largest units.

Not checked
-----------

* No clock tree or routing. The hold figure before the tree (-16.4 ps) was not examined.
* The testbench cannot see ``hash[2:0]`` of a token or bits 46:44 of a marker at the lane port,
  because the index takes the logical bank from the physical bank and the lane number. The 45-bit
  entries were checked with a temporary monitor on ``dsc_data`` against ``dsc_bank`` over the
  workload, timestamps and errors runs. It found no difference, and it reported errors when the
  token restore was broken on purpose while the bench still passed. The monitor is not in the
  repository.
* The margin of one edge between a lane leaving reset and the top's first beat rests on the top's
  dispatcher as it stands. The resets run covers it, with no assertion of its own.
