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
