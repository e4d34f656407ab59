Index, opening vector in per-bank flops
=======================================

The ninth placement (:doc:`lti_index_place_5`) removed the three groups of the eighth but failed
at -105.8 ps on the opening vector. The vector is an OR of the arrival flops of all eight banks,
and every bank selected its opening slot's reserve and permission by it, after adding up the
openings of the lower lanes into a rank. Bank 0's arrival flop therefore reached bank 7's
``reserve_q`` and ``allow_q`` across the whole core in the same cycle.

Cause
-----

The bank needs an opening in the same cycle only for a slot that opens in the bank itself. A slot
that opens in another bank has no record in this bank yet, because its first record here would
have opened it here. Its reserve is needed only when that record reaches the head of a lane queue,
a cycle later at the earliest.

Fix
---

We took the work of commits ``aed9947`` and ``9fbb545`` back (late grant select, one-hot pending
slot, free-tail splice, Bloom decode after the port flops, output enable one gate from the ready,
and the 538.92 x 75.6 um core) and changed the opening logic as follows.

* Every bank keeps its own copy of the open slots and registers the opening vector (``opened_q``).
  An arrival that opens a slot in the bank is found from the bank's own input flop.
* A slot that opened in the last cycle gets its reserve from the bank's total and the lower lanes
  that opened with it. This equals the reserve that the slot would have held since the opening,
  because the total then counts exactly the slots that opened before it.
* A slot that opens in the bank gets its first permission from the total alone. The permission
  is refused when a lower lane opens in the same cycle, and the opening vector enters only this
  last gate before the ``allow_q`` flop.
* The count of last cycle's openings is formed from ``opened_q`` in each bank. A registered count
  (the thirteenth placement) was shared by Yosys across the banks and crossed the core.

The placements also showed other paths that crossed the core or were shared by the banks, and
these were changed as well.

* The bank copies of the release slot load only with a release and clear with the bank's reset.
  Plain copies were merged by Yosys into one flop despite the keep attribute.
* Every bank registers the coming finish as one-hot bits of its own. Yosys had shared one decode
  of ``finish_slot`` across the banks, and in the twelfth placement an AND3x1 of bank 1 was placed
  100 um from its loads.
* The emitter registers the banks' skip requests with its own read, so its word selection starts
  from flops beside it. The slot side of an arrival is one AND-OR with no enable.

The 12 bench runs pass after every change with ``cycles_per_block`` at 559 and no dropped
postings. A local copy of the bank kept the former opening logic beside the new one and compared
the reserve and permission of every open slot in every cycle of the 12 runs, with no difference.
It reported differences at once when the late reserve was taken from ``reserve_q``, so the
comparison is live. ``make xcheck`` passes on commit ``903bb69``.

Results
-------

Every placement ran on four threads on the 538.92 x 75.6 um core, and ``make index-report`` gives
the figures. The fourteenth placement (commit ``903bb69``) reads:

::

    worst slack max -9.0
    tns max -36.4
    worst slack min -12.1
    cells 95003 flops 15085 slvt 6.0% area 13168 um2
    failing     12     -9.0 ps  u_emitter                                from g_bank[0].u_bank.word_valid_q$_DFF_P_/QN

The global placer ended with a total routing overflow of 411 and 4.5% of its tiles overflowed.

.. list-table::
   :header-rows: 1

   * - Placement
     - Commit
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - eighth
     - ``1b5e468``
     - -79.3
     - -14.0
     - 523
     - emitter read into the page pool
   * - ninth
     - ``aed9947``
     - -105.8
     - -4.6
     - 146
     - bank 0 arrival into bank 7's reserve
   * - eleventh
     - ``47dad47``
     - -56.7
     - -1.0
     - 63
     - ``opened_q`` into the head hold, then the grant
   * - twelfth
     - ``c225328``
     - -145.9
     - -6.0
     - 123
     - shared ``finish_slot`` decode into bank 1's reserve
   * - thirteenth
     - ``be75f5a``
     - -64.6
     - -0.3
     - 14
     - shared opening count into bank 7's ``pending_q``
   * - fourteenth
     - ``903bb69``
     - -9.0
     - -0.04
     - 12
     - bank 0's Bloom valid bit into the output register
   * - fifteenth, not kept
     - local change
     - -139.1
     - -1.8
     - 45
     - bank 0's queue head into its reserve

The eleventh placement first held the head of a slot that opened with a lower lane through a term
on ``slot_hold``, which put ``opened_q`` in front of the grant:

::

     82.1   82.1 ^ g_bank[1].u_bank.opened_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     76.2  158.2 ^ _096102_/Y (AND4x1_ASAP7_75t_SL)
     ...
     26.9  943.8 ^ _107818_/Y (XNOR2x2_ASAP7_75t_SL)
           943.8 ^ g_bank[1].u_bank.reserve_q[1][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The twelfth moved that term into the permission flop, and the thirteenth fixed the shared finish
decode, which left only the shared count:

::

     52.6   52.6 ^ arrival_q[1][29]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    160.6  364.7 ^ _112366_/Y (AND4x1_ASAP7_75t_SL)
     93.3  673.7 v _114256_/Y (XNOR2x2_ASAP7_75t_R)
    133.3  948.0 ^ _114258_/Y (AND2x2_ASAP7_75t_R)
           948.3 ^ g_bank[7].u_bank.pending_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

``scripts/check_floorplan.py`` reports the thirteenth placement clean at 50.8% utilization with 16
macros and four chains of 3,777 to 3,778 flops. It reports the
fourteenth clean at 50.7% utilization with four chains of 3,771 to 3,772 flops.

No failing path runs from one bank into another. The remaining 12 endpoints are the output register's data, 9.0 ps short, behind bank 0's
Bloom valid bit, which selects between the Bloom word and zero for all 64 bits of the read word
on its way to the emitter.

The index now stands 76.68 um high in a 540 um die, so the top floorplan's index slot must grow
from 73.17 um to 76.68 um before the next top placement.

The fifteenth placement tried to close the last group. The bank chose between the Bloom word, zero
and the posting word in front of one read register, so the read word left the bank from a flop and
512 flops fewer were needed. The bench and ``make xcheck`` passed, but the placement came out at
-139.1 ps on a path inside bank 0 that the change did not touch:

::

     71.7   71.7 ^ g_bank[0].u_bank.g_queue[2].u_queue.entry_q[0][44]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...
    132.8  632.1 ^ _110924_/Y (AO21x1_ASAP7_75t_R)
    127.3  759.4 ^ _110942_/Y (AO222x2_ASAP7_75t_R)
     ...
     46.7  890.1 v _110955_/Y (MAJx2_ASAP7_75t_R)
     ...
     45.8 1025.7 ^ _174732_/Y (XNOR2x2_ASAP7_75t_R)
          1025.7 ^ g_bank[0].u_bank.reserve_q[0][5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The change was taken out, and the fourteenth placement was run again on its commit. The rerun gave the same
figures to the tenth of a picosecond (-9.0 ps, TNS -36.4 ps, 95,003 cells), and
``scripts/check_floorplan.py`` reports it clean, so the build's placed database is that of
commit ``903bb69``.

The path runs from a queue head through the grant into the reserve, and the worst path of the
eleventh placement ended the same way. The reserve is written as an AND-OR select of the
value with and without the take, but the netlist still ends in a borrow chain (MAJ and XNOR cells)
after the grant, because synthesis merged the select into the decrement. Weak cells on this path
(AO21x1 and AO222x2 at 130 ps each) decide whether a placement passes, so the index closes at
placement only with little margin here. Registering the take and applying it to the reserve a
cycle later would remove the path and is the next step.

What was not checked
--------------------

* No bench run opens two lanes' slots in the same cycle, so the refused first permission and the
  rank of same-cycle openings were never exercised, in this RTL or in the former one.
* Hold was not repaired, and no run went past placement.
* ``scripts/check_floorplan.py`` was not run on the eleventh and twelfth placements.
