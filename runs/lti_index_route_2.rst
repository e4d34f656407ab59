Index, second full pass
=======================

This run takes the index of commit ``903bb69`` (the RTL of :doc:`lti_index_place_7`, unchanged on
main since) from synthesis to GDS on the 538.92 x 75.6 um core. The first full pass
(:doc:`lti_index_route_1`) ran on older RTL and failed on setup, input hold, clock and data
slew, port skew and 12 unread inputs. We aimed the flow at each of these before routing.

* Unread inputs. Bits 2:0 of a token descriptor are its logical bank, which the index recovers
  from the physical bank and ``ins_lane``. The index reads them only as marker fields, and the
  markers that carry data there (``block_id`` and R) reach physical banks 0 to 3 only. At banks 4
  to 7 the bits are redundant by construction, so the specification now says so and
  ``signoff/lti_index.toml`` lists the 12 bits under ``[[allow]]`` with that reason. The RTL is
  unchanged.
* Clock slew. The first pass hung the 24 macro clock pins on register leaf nets. ``post_cts.tcl``
  now gives each macro clock pin a BUFx12f of its own, as in the lane's second pass.
* Data slew. Repair aims 20% under the slew limit and 10% under the cap limit from placement on.
  The first pass had these margins only from global routing on.
* Input hold. The first pass met hold at +10 ps at global routing and missed by 5.3 ps at FF on
  37 ``ins_data`` paths after extraction. The port registers are clocked up to 50 ps after the
  mean arrival that the budget counts from. The flow SDC now sets the inserts' minimum input
  delay 20 ps below the budget's, so repair leaves those paths 30 ps of margin.
* Setup. The first pass lost 50 ps of setup from global routing (-6.5 ps) to extraction
  (-56.2 ps). Repair now works to 25 ps of setup margin after the tree and at global routing.

Clock tree
----------

We first built the tree with leaves of at most 12 sinks within 30 um, to shorten the leaf nets.
That gave 1,257 leaf buffers, and 16 of them
ended 60 to 76 um from their drivers. The skew after the tree rose from 97 to 112 ps, and hold
repair stopped on an insert port register behind one of those leaves:

::

    [INFO CTS-0100]  Leaf buffers 1257
      364.6 source latency g_bank[0].u_bank.post_word_q[57]$_DFF_P_/CLK ^
      111.9 setup skew
        final |       0 |     218 |            0 |    +1.8% |  -6.607 | -33.864 | ins_data_q[21]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tree builder's own clustering, with the macro clock pins on buffers of their own, gave
590 leaves and met every hold check within margin, so we kept it and routed that tree:

::

    [INFO FLW-0221] 24 macro clock pins taken off the tree
    [INFO CTS-0100]  Leaf buffers 590
      348.8 source latency g_bank[0].u_bank.post_word_q[39]$_DFF_P_/CLK ^
     -272.8 target latency u_emitter.buffer_data_q[0][103]$_DFFE_PP_/CLK ^
       96.7 setup skew
        final |       0 |    2807 |            0 |    +1.7% |  10.001 |   0.000 | ...walk_word_q[1]...
    global route  Total  4403856  1256428  28.53%  0 / 0 / 0
    repair_design ... Found 22 slew violations ... Inserted 26 buffers in 22 nets.
    repair after global route ... setup +24.8 ps (margin 25) | 376 hold buffers | hold +10.0 ps

The placement read -7.8 ps at SS (TNS -45.2 ps, 11 endpoints in the emitter), with 95,022
cells at 6.0% SLVT, close to the fourteenth placement's -9.0 ps.

Routing
-------

The detailed route took 62 minutes on eight threads (33.7 GB) and ended with no violations.
Fill, the final report and GDS followed with the stock steps:

::

    [INFO DRT-0199]   Number of violations = 6145.   (second pass)
    [INFO DRT-0199]   Number of violations = 0.      (last pass)
    5_2_route                       3724          33673
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The routed layout holds 101,657 cells, taps and fill aside (15,085 scan flops, 6.7% SLVT), in
13,823 um2 of standard cells.

Sign-off
--------

``signoff run signoff/lti_index.toml -j 4`` on commit ``e0837f3``: ``SIGNOFF FAIL``, 20 checks
passed. The structure and clocks checks failed only because their rows in ``signoff/pending``
still name them open. Both now pass on their own figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``1a44eaa``)
     - This pass (``e0837f3``)
   * - setup at SS
     - -56.2 ps, 912 endpoints, TNS -10.94 ns
     - -27.0 ps, 17 endpoints, TNS -0.18 ns
   * - hold at FF
     - -5.3 ps on 37 ``ins_data`` inputs
     - -1.1 ps on 2 posting macro write data pins
   * - clock slew at TT
     - 112.6 ps on 130 pins
     - 39.1 ps, passes
   * - port skew
     - 54.7 ps at SS (47.2 allowed)
     - 30.2 ps at SS, 28.8 ps at FF, passes
   * - clock arrival and skew at SS
     - 291 ps, 101 ps
     - 285 ps, 60 ps
   * - data slew
     - 25 pins at SS, worst 413 ps
     - passes at SS and TT; 29 pins at FF, worst 328 ps
   * - unread inputs
     - 12, unlisted
     - 12, listed with their reason, passes
   * - cells, buffers and ties aside
     - 90,104
     - 88,675 (63,000 allowed)
   * - overflow, DRC
     - 0, 0 judged
     - 0, 0 judged (44,633 markers in 15 stock rules)
   * - cell area, utilization
     - not recorded
     - 13,823 um2, 52.7% with macros
   * - power, IR drop
     - 116.2 mW, 0.49%
     - 112.9 mW, 0.49% (3.5 mV)
   * - index-level mutants
     - 22 of 30
     - 22 of 30 (bench unchanged)

The worst setup path now runs from a bank's ``word_bloom_q`` across the core into the emitter's
output data. Two long wires take most of the miss:

::

    0.5751 v place16302/Y (BUFx5_ASAP7_75t_L)      fanout 4, 32.5 fF
    0.7288 v _123372_/Y (OA211x2_ASAP7_75t_R)      153.6 ps with 0.6 fF of load
    1.0757 v place14033/Y (BUFx3_ASAP7_75t_L)      fanout 6, 21.6 fF
    1.1935 v _123395_/Y (AO222x2_ASAP7_75t_R)      117.8 ps
    1.1936 v u_emitter.m_axis_tdata[185]$_DFFE_PP_/D   slack -0.0270

Global routing had put this path 25 ps inside its margin, so the extracted wires cost about
50 ps more than the global route's estimate, as in the first pass. The slew misses are the loads
of one BUFx10 with 95 loads (``net18969``), which repair had taken as 20% under the limit. The
hold misses are 1.1 ps on the write data of bank 6's posting macro, whose view is typical only
and carries 10% derates.

The routed scan shift passes on all four chains (3,771 to 3,772 flops each) and a cut chain
fails (``make scan-shift LEVEL=index NETLIST=.../6_final.odb``). Views from this database are in
``build/views/lti_index`` (``make index-views VIEW_STAGE=6_final``).

What was not checked
--------------------

* No ECO was tried on this database for the three misses above, and the flow has no fanout limit
  that would have split ``net18969`` before routing.
* The record check needs ``runs/signoff.csv``, which was not written.
* The deck ran on 87 of the die's 432 windows, and the top has not been rebuilt on these views.
