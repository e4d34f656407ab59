Index, second and third placements
==================================

The second placement moved the index to the 510 x 72 um core that sits under the row of lanes, with
newer RTL, and its timing at SS before the tree got worse than on the first core:

::

    worst slack max -308.8
    tns max -675.3 ns

The worst paths started at the ``core_rst`` port and at ``ins_lane_q``, both longer across the wider
core. The record of that run was not kept, so only these lines and the start points survive.

Cause
-----

``core_rst`` arrived 600 ps into the cycle and fed about 3,000 control flops spread over all eight
bank columns, the slot logic and the emitter. The buffer tree that placement built for it was longer
than the 315 ps left.

``ins_lane_q`` is the lane field of a bank's input flop. Each bank turned it into a slot number
through its own slot state, the slot logic in the middle of the index decoded the eight slot numbers
into the opening vector and its ranks, and every bank then added the ranks into its page reserves
and permissions. Such a path crossed the core twice in one cycle.

Fix
---

* The port now lands in a single flop beside its pin, and one flop per bank, one for the slot logic
  and one for the emitter take it from there. Every unit leaves reset in the same cycle, two edges
  after ``core_rst`` falls. The specification's Resets section says why no credit is lost.
* Each bank follows the current slot of every lane at its port, so the slot of an arrival is
  registered with the descriptor, as a number and as one-hot bits for the opening vector.
* The reserve and permission of an opening slot are formed for every rank ahead of the opening
  vector, which only selects one at the end of the cycle.

The descriptor path keeps its six edges, and the 12 bench runs pass with ``cycles_per_block`` at 561
as before.

Third placement
---------------

Placement ran in 14 minutes on four threads (``make index-place FLOW_THREADS=4``, then ``make
index-report FLOW_THREADS=4``).

::

    worst slack max -130.8
    tns max -130351.0
    worst slack min -16.6
    cells 99199 flops 15054 slvt 9.5% area 12458 um2
    failing   1405   -130.8 ps  u_emitter                                from _179621_/QN
    failing    461    -93.9 ps  g_bank.u_bank                            from older_q[6][6]$_DFFE_PP_/QN
    failing    874    -91.5 ps  g_bank.u_bank.u_pool                     from g_bank[7].u_bank.allow_q[4]$_SDFF_PP0_/QN
    failing     16    -61.3 ps                                           from m_axis_tready

The global placer ended with a total routing overflow of 549 and 5.8% of its tiles overflowed.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Worst start points
   * - second
     - -308.8
     - -675.3
     - ``core_rst``, ``ins_lane_q``
   * - third
     - -130.8
     - -130.4
     - emitter slot, slot age, bank grant

Neither ``core_rst`` nor ``ins_lane_q`` starts a failing path any more. The start point ``_179621_``
is a copy of the emitter's slot register that synthesis made. It reached the record counts of all
eight banks and the block fields of the slot logic, and the emitter loaded them in the next cycle.
The other paths are the next record's subject.
