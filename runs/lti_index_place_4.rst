Index, sixth placement
======================

After the fifth placement (:doc:`lti_index_place_3`) two kinds of path still crossed the 510 um core
and then did arithmetic in every bank.

Cause
-----

* The emitter's release register fanned out to all eight page pools, the bank state and the slot
  logic. In each pool it selected the released slot's page count and added it to the free count.
  The fan-out tree alone took 320 ps.
* The opening vector left the slot logic in the middle of the core, and each bank counted the
  openings and added eight pages per opening into its total, behind the ranks.

Fix
---

* Every bank and the slot logic take the release through a flop of their own, a cycle after the
  emitter's flop, and the emitter clears its own slot state a cycle late to match. The slot credit to
  the lane keeps its timing, since a new block's first descriptor needs several more cycles.
* A lane opens at most one of its two slots in a cycle (the specification's Index timing section
  gives the reason, and the bank's RTL asserts it). Each bank therefore forms ranks 0 to 3 from the
  opening vector by lanes, and adds the openings into its total a cycle later. Meanwhile it counts
  them in a three-bit register, and every use reads the total with them.

The assertion was seen to fail once: with the arrival bits of a lane's two slots both set for its
first descriptor, the workload run stops at 38 ns in bank 0. The 12 bench runs pass with
``cycles_per_block`` at 561.

Results
-------

Placement ran in 16 minutes on four threads. ``make index-check`` and ``scripts/check_floorplan.py``
report the placement clean (54.0% utilization, 16 macros, no unconstrained endpoint).

::

    worst slack max -24.8
    tns max -1267.6
    worst slack min -16.6
    cells 97641 flops 15672 slvt 6.4% area 12366 um2
    failing    117    -24.8 ps  g_bank.u_bank                            from g_bank[2].u_bank.pend_slot_q[0]$_DFFE_PP_/QN
    failing      4     -4.9 ps  g_bank.u_bank.u_pool                     from g_bank[4].u_bank.g_queue[3].u_queue.entry_q[0][44]$_DFFE_PP_/QN
    failing      1     -1.7 ps  u_emitter                                from g_bank[0].u_bank.word_valid_q$_DFF_P_/QN

The global placer ended with a total routing overflow of 539 and 5.7% of its tiles overflowed.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - fifth
     - -127.2
     - -52.8
     - 1,427
   * - sixth
     - -24.8
     - -1.3
     - 122

The worst path is now inside one bank: the pending record's slot decides whether a head may merge,
the lane grant follows, and the granted lane's four Bloom bit indices are selected and decoded into
the 64-bit write mask (``bloom_mask_q``).

.. image:: lti_index_placed.png
   :width: 600

Seventh placement
-----------------

We then decoded each lane's Bloom bit indices by halves before the grant, so that one gate of decode
was left after it. The 12 bench runs and the four-state check passed, but the placement, which took
27 minutes on a loaded machine, came out worse:

::

    worst slack max -55.4
    tns max -4035.0
    cells 100339 flops 15672 slvt 6.2% area 12623 um2
    failing    241    -55.4 ps  g_bank.u_bank                            from finish_slot[0]$_SDFF_PP0_/QN
    failing      8    -27.7 ps  u_emitter                                from u_emitter.turn_q[1]$_SDFFE_PP0P_/QN
    failing     34    -16.2 ps  g_bank.u_bank.u_pool                     from slot_release_slot[1]$_DFF_P_/QN

The Bloom mask paths were gone, but the finish slot from the slot logic now reached every bank's
reserve subtractors 55 ps late, a path that the sixth placement had met. The change added about
2,700 placed cells and was not kept.

What was not checked
--------------------

* The finish event still crosses the core and then selects and subtracts a shortfall in every bank.
  Taking it through a flop per bank, as the release now is, is the next step, and the seventh
  placement shows that the sixth one met it with little margin.
* Hold was not repaired (-16.6 ps at every placement), and no run went past placement.
* The slack figures vary between placements of nearly the same netlist by tens of picoseconds, so
  the sixth placement's -24.8 ps is one sample, not a bound.

Cells per unit
--------------

The counts below come from the flow's synthesis with the hierarchy kept (``SYNTH_HIERARCHICAL=1``),
once on commit ``54f5780`` and once on the RTL of the sixth placement. They add up to a little
more than a flat synthesis, which shares logic across the units. A bank includes its four insert
queues and its page pool.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - bank (each of 8)
     - 9,981
     - 9,860
     - 1,488
     - 1,508
   * - emitter
     - 15,195
     - 16,343
     - 1,987
     - 2,260
   * - slot logic and block fields
     - 5,735
     - 6,488
     - 1,121
     - 1,408
   * - index
     - 100,778
     - 101,711
     - 15,012
     - 15,732

The timing work added 0.9% of cells. The emitter grew by its sixth credit (one more 256-bit beat
register) and the slot logic by the registered reserve mask, the block fields of the selected slot
and the arrival bits. We found no structure that was both simpler and faster in this pass, so the
index stays about five times the planned 21,000 cells. Most of it is 64-bit datapath per bank
(pending word, posting and Bloom write registers, the four lanes' head words and the first-record
registers) and the emitter's 256-bit beat registers.
