Index, placements with scan flops
=================================

The flow now replaces every flop of the index by a scan flop after the floorplan and stitches four
chains after the first global placement. The scan flop (SDFHx1) is larger and slower than the
plain flop, so the placement of the sixth run's netlist (:doc:`lti_index_place_4`) came out at
57.6% utilization on the 510 x 72 um core and lost 55 ps of slack. This is the eighth placement,
made on commit ``1b5e468``:

::

    worst slack max -79.3
    tns max -13980.8
    worst slack min -12.3
    cells 99344 flops 15672 slvt 6.3% area 13670 um2
    failing    169    -79.3 ps  g_bank.u_bank.u_pool                     from u_emitter.post_read[1]$_SDFF_PP0_/QN
    failing    324    -54.2 ps  g_bank.u_bank                            from g_bank[1].u_bank.pend_slot_q[0]$_DFFE_PP_/QN
    failing     29    -31.7 ps  u_emitter                                from m_axis_tready

Cause
-----

* All three groups end behind the bank's lane grant or the stream's ready. The emitter's read
  (``post_read``) and the pending record's slot decided whether each head was ready, the grant
  followed, and the page take then chose whether a released chain was linked behind the free tail.
  The link enable fanned out to all 32 page links, so about 500 ps of the cycle came after the grant.
* The allow and reserve registers (``allow_q``) and the Bloom mask register hung on the same grant.
* ``m_axis_tready`` arrives 520 ps into the cycle and passed three gates before the tree that
  drives the 256-bit output register's enable.

Fix
---

* The outline grows to a 538.92 x 75.6 um core in a 540 x 76.68 um die, the width of the lane
  row above it.
* The bank forms its grant for a free and for a busy posting port, and ``post_read`` selects one
  at the end. The pending record's slot is held one-hot, so the partner test needs no compare.
* A released chain is linked behind the free tail even when a take empties the list in the same
  cycle. The free tail is then the newest page of a slot, and its link is written again before any
  page follows it, so the extra write is harmless and the 32 link enables no longer wait for the
  grant.
* The Bloom port registers hold the four bit numbers and the row's valid bit, and the mask and
  data are decoded in front of the macro. This removes 103 flops per bank and adds no cycle.
* The output register loads on ``!out_valid_q || m_axis_tready``, which equals the old term and
  is one gate from the port.

The 12 bench runs pass with ``cycles_per_block`` at 559 and no dropped postings, and ``make
xcheck`` passes. No cycle was added to the uncontended descriptor path, and its assertion stays live.

Results
-------

The ninth placement (commit ``aed9947``) ran in 24 minutes on six threads. ``scripts/check_floorplan.py``
reports it clean at 51.3% utilization with 16 macros and four chains of 3,722 flops.

::

    worst slack max -105.8
    tns max -4611.6
    worst slack min -12.1
    cells 97962 flops 14888 slvt 5.8% area 13400 um2
    failing    137   -105.8 ps  g_bank.u_bank                            from arrival_q[0][9]$_SDFFCE_PP0P_/QN
    failing      1    -25.6 ps  g_bank.u_bank.g_queue[0].u_queue         from g_bank[7].u_bank.g_queue[1].u_queue.entry_q[0][44]$_DFFE_PP_/QN
    failing      2    -16.9 ps  g_bank.u_bank.g_queue[3].u_queue         from g_bank[7].u_bank.g_queue[2].u_queue.entry_q[0][44]$_DFFE_PP_/QN
    failing      6     -9.8 ps  g_bank.u_bank.u_pool                     from slot_release_slot[0]$_DFF_P_/QN

The global placer ended with a total routing overflow of 601 and 6.3% of its tiles overflowed.

.. list-table::
   :header-rows: 1

   * - Placement
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - eighth
     - 57.6%
     - -79.3
     - -14.0
     - 523
   * - ninth
     - 51.3%
     - -105.8
     - -4.6
     - 146

The three groups are gone and the total is a third of what it was, but a path that had met now
sets the worst slack. The opening vector is an OR of every bank's arrival bits, so bank 0's arrival
flop reaches bank 7's reserve registers across the whole core (330 ps of wire and weak drivers),
and the bank then adds up the lower lanes' openings into a rank and selects by it:

::

    125.6  125.6 ^ arrival_q[0][9]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    213.8  405.3 ^ _099175_/Y (AND4x1_ASAP7_75t_SL)
    110.9  516.2 ^ _099177_/Y (AO21x2_ASAP7_75t_R)
     59.4  605.9 v _099307_/Y (XNOR2x2_ASAP7_75t_R)
     53.1  659.0 ^ _111311_/Y (XNOR2x2_ASAP7_75t_R)
     ...
     23.8  997.4 v _175716_/Y (AO21x1_ASAP7_75t_SL)
          997.4 v g_bank[7].u_bank.reserve_q[1][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The core is 29 um wider than before, which lengthens this wire, and the placements of one netlist
vary by tens of picoseconds (:doc:`lti_index_place_4`). :doc:`lti_index_place_6` tried to take the
rank adder off this path.

What was not checked
--------------------

* Hold was not repaired (-12.1 ps), and no run went past placement.
* The top's outline still assumes the 73.17 um index height, so the top floorplan must grow by
  3.51 um before the next top placement.
* The report shows ``slot_release_slot`` driving a page pool. The synthesized netlist holds no
  ``bank_release_slot`` flop, so Yosys merged the per-bank copies of the release slot with the slot
  logic's copy despite the ``keep`` attribute, because their inputs are the same. Only the valid
  bits, whose resets differ, stay separate. This costs 9.8 ps here and is not fixed.

Outcome
-------

The ninth placement is worse than the eighth on WNS, although it has far fewer failing endpoints,
so its RTL and outline (commits ``aed9947`` and ``9fbb545``) were taken back out of the design
after they were joined. The index stands at the RTL and 510 x 72 um outline of the eighth placement,
with -79.3 ps and 57.6% utilization as its listed misses. The opening vector, a cycle for it, and
stronger drivers across the core are the next step.
