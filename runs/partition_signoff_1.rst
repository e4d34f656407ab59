Sign-off of the closed partitions of the present RTL
====================================================

``make signoff`` resumed at ``be740d2`` on the build folder of :doc:`lti_lane_close_2` and
:doc:`lti_index_route_3`, whose stamps kept both partitions' closures (the RTL is that of
``7989201``). It wrote both partitions' views again, then ran the lane's and the index's record runs
(``signoff run signoff/lti_LEVEL.toml -j 4 --record``, ``build/signoff/lti_LEVEL.full``) beside the
top's build. Neither partition passes.

Lane (14:51 to 16:07)
---------------------

Every check passes but ``electrical``; ``size`` is open (``signoff/pending``), and ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply to a record run of a block.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 34 pins over; worst _106662_/B1 0.3301 ns (at most 0.32)
     fail slew/func/TT: 5 pins over; worst _138719_/A 0.3224 ns (at most 0.32)
     fail slew/func/FF: 28 pins over; worst _138719_/A 0.3414 ns (at most 0.32)
     (the same in shift mode)
   setup +13.2 ps (func, SS), hold +5.05 ps (func, FF), utilisation 55.9%

In an OpenSTA session on the run's own layout, parasitics and constraints, the pins over the limit
are all loads of five nets driven by placement buffers: ``net12466`` (53 loads), ``net12604`` and
``net12605`` (64 each), ``net16157`` (46) and ``net17026`` (84, a BUFx10 already at SLVT). On the
flow's extraction of the lane's base route only ``net12466`` read over the limit, which is why the
closure's repair, which has no slew step for the lane, left them.

Index (16:07 to 17:38)
----------------------

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.000807 ns, g_bank[7].u_bank.read_word[57]$_DFF_P_/QN to
          g_bank[7].u_bank.g_queue[1].u_queue.entry_q[0][17]$_DFF_P_/SI; 1 of 29660 endpoints
     (the same in shift mode)
   FAIL  clocks       8 of 10 items passed
     fail slew/func/TT: 60.466 ps (at most 60), g_bank[1].u_bank.pend_word_q[25]$_DFFE_PP_/CLK;
          3 of 13966 pins over
     (the same in shift mode)
   setup +22.2 ps (func, SS), hold -0.8 ps (func, FF), utilisation 55.8%

The hold miss is the one that the closure's trim left in the flow's reading (:doc:`lti_index_route_3`).
The three clock pins over 60 ps are loads of ``clknet_leaf_94_core_clk`` (21 loads, BUFx12f LVT),
whose far loads read 59.5 to 60.5 ps at TT against 28 ps at its near ones.

Fixes
-----

* Lane: the closure now splits the five nets by name and, as the index does, every net of more than
  24 loads with a pin over its slew limit (``lane_close_options`` in ``flow/flow.mk``). Its repair
  read the same -45.5 ps and ended at +10.1 ps and +2.7 ps of hold as before, with the split buffers
  added (42 cells grown or added, 91 nets routed again). The closure ran in a build folder of its
  own, so that the top's build and the index's run kept theirs. Its first incremental route stopped
  on DRT-1231 at two scan enable pins in ``u_dsc_buffer``, after which the closure's unroute step
  freed all 327 scan enable nets (FLW-0263, its first use in a route). The second route had no
  violation (12,569 after the first pass, then 1,540, 844, 36, 2, 2 and 0; 1 h 22 min, 31.3 GB).
  The routed extraction read -56.1 ps of setup (TNS -0.813 ns) and +5.4 ps of hold, against -7.0 ps
  on the closure before the splits, and 135 threshold swaps took setup to +20.1 ps, with hold
  +5.4 ps, in the flow's reading. The closure's database was then moved into the main build
  folder, whose closure key it matches. Its threshold ECO (``make lane-eco``) found 28 clock pins
  over 59 ps on three clock nets (65.45 ps the worst) and swapped their drivers to SLVT, after which
  the worst clock slew reads 59.26 ps, with setup +20.1 ps and hold +5.4 ps unchanged. Its views
  were written again; its record run has not run.
* Index: a threshold ECO stage on the closed database (``make index-eco``,
  ``flow/scripts/eco_vt.tcl``), which moves no wire. On the closed layout's own parasitics at SS, TT
  and FF, it found 203 clock pins over 59 ps on 28 clock nets, and swapped 27 of their drivers from
  LVT to SLVT; one, ``clkbuf_1_0_0_core_clk``, was left because its swap lowered the worst setup or
  hold. It reads 157 clock pins over 59 ps after the swaps, and a worst clock slew of 161.75 ps
  (162.54 before) on a pin that is not among sign-off's 13,966 clock pins. With the clock swaps
  the worst hold reads +2.0 ps, so no register needed a slower threshold, and setup +23.8 ps. The
  flow's report and GDS stages then wrote the final database again.

The top's build on the closed partitions was stopped in its detailed route (15,846 violations after
the initial pass, 3,186 after the first optimization pass, 2,968 at 30% of the second, 1 h 43 min
at eight threads) to give the lane's route the memory it needs (31.7 GB). The index's views written
after its ECO changed the top's synthesis stamp (``scripts/flow_stamp.py``), so the top is rebuilt
from synthesis in any case.

.. image:: lti_lane_close_3.png

The lane's new closure, 128.52 x 194.40 um (``flow/scripts/layout_image.tcl`` on
``build/flow/lti_lane/results/asap7/lti_lane/close/6_final.odb`` at 600 pixels, the command of
``make lane-image`` with the closure's database): the two history macros at the north-west and
north-east edges and the filled core.
