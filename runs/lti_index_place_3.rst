Index, fourth and fifth placements
==================================

The third placement left four groups of failing paths (:doc:`lti_index_place_2`). Each crossed the
510 um core and then went through logic that a late signal had to pass.

Cause
-----

* The emitter chose a slot and loaded, in the next cycle, the record counts of all eight banks and
  the slot's end-marker fields, through an eight-way select at each bank. The slot register's fan-out
  tree alone took 370 ps.
* ``m_axis_tready`` arrives 520 ps into the cycle, and it shifted the five-entry output FIFO, 1,280
  flops, and also let a plan take the credit that the pop returned.
* The reserve mask was decoded from the slot ages in the middle of the index and used in every bank
  in the same cycle, behind the finish choice.
* A page take, which the lane grant settles late in the cycle, linked the page behind the slot's tail
  through a 32-entry write decode in the page pool.

Fix for the fourth placement
----------------------------

* A packet starts with a select cycle, in which each bank registers the record count and the index
  registers the end-marker fields.
* The stream leaves an output register, with a five-entry buffer behind it. ``m_axis_tready`` reaches
  the register's enable and the buffer pointers only. A plan no longer uses the pop of the same
  cycle, so the credits went from five to six to keep one beat per cycle.
* The reserve mask is registered from the next slot state, and the finish is chosen a cycle before it
  takes effect.
* The pool links a taken page behind the old tail a cycle later, from registers.
* Each bank forms its permissions with a take as the last gate.

Fourth placement (16 minutes):

::

    worst slack max -137.8
    tns max -72654.1
    cells 99538 flops 15635 slvt 5.6% area 12575 um2
    failing   1140   -137.8 ps  g_bank.u_bank                            from g_bank[0].u_bank.allow_q[7]$_SDFF_PP0_/QN
    failing    423   -112.2 ps  g_bank.u_bank.u_pool                     from g_bank[0].u_bank.allow_q[7]$_SDFF_PP0_/QN
    failing     36    -60.0 ps  g_bank.u_bank.g_queue[2].u_queue         from g_bank[5].u_bank.pend_slot_q[0]$_DFFE_PP_/QN
    failing     10    -13.4 ps  u_emitter                                from g_bank[7].u_bank.post_wanted$_SDFF_PP0_/QN

The emitter and the mask were fixed, and the failing endpoints halved, but the worst path was now the
bank's own loop: a page permission, the lane grant, and then the take through the reserve subtractors.
Yosys had moved the take in front of the arithmetic (a select between ``x - 1`` and ``x`` becomes
``x - take``), so the take went through a carry chain after the grant.

Fix for the fifth placement
---------------------------

* Each slot's head decision is formed from flops, and a lane's head picks one of its two slots.
* The round robin is a fixed priority per turn, and the turn register picks one.
* Every reserve, the total and the pool's free count are formed with and without the take, and the
  take selects between them as a sum of terms, which Yosys keeps.
* The pool takes a one-hot slot of the take, so the per-slot writes need no decode after the grant.
* Each insert queue entry forms its next value for a pop and for no pop, and the pop selects.

Fifth placement (19 minutes):

::

    worst slack max -127.2
    tns max -52782.9
    worst slack min -16.6
    cells 99314 flops 15635 slvt 7.1% area 12553 um2
    failing   1103   -127.2 ps  g_bank.u_bank.u_pool                     from u_emitter.release_slot[0]$_DFF_P_/QN
    failing    278   -122.4 ps  g_bank.u_bank                            from arrival_q[0][11]$_SDFFCE_PP0P_/QN
    failing     23    -71.3 ps                                           from u_emitter.release_slot[0]$_DFF_P_/QN
    failing     23    -16.7 ps  u_emitter                                from g_bank[1].u_bank.post_wanted$_SDFF_PP0_/QN

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Routing overflow (tiles)
   * - third
     - -130.8
     - -130.4
     - 2,756
     - 549 (5.8%)
   * - fourth
     - -137.8
     - -72.7
     - 1,615
     - 460 (4.8%)
   * - fifth
     - -127.2
     - -52.8
     - 1,427
     - 489 (5.4%)

The bank grant no longer leads. Two paths still cross the core and then do arithmetic: the emitter's
release into every page pool's free count, and the opening vector into the total of every bank. The
12 bench runs pass at every step with ``cycles_per_block`` at 561, and the four-state check passes on
the fifth placement's RTL.
