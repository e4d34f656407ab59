Partitions' static IR drop on VSS
=================================

The clean build's partitions miss the static IR drop limit inside a partition (0.5% of 0.7 V,
3.5 mV) on VSS: the lane by 0.52% and the index by 0.53%, in sign-off's whole runs of the closed
layouts (``build/signoff/lti_lane.c1`` and ``lti_index.c1``, signoff 1.6d). Every other check of
those runs passed. This record gives the cause, the attempts and the fix in the flow.

Where the drop is
-----------------

The worst nodes of sign-off's ``ir/VSS.voltage.csv``:

.. code-block:: text

   lti_macro_clkbuf_3,VSS,M1,116.8560,202.5000,0.003665      (lane)
   lti_macro_clkbuf_2,VSS,M1,116.8560,202.5000,0.003665
   clkbuf_leaf_109_core_clk,VSS,M1,87.3720,44.8200,0.003688  (index)
   clkbuf_6_22__f_core_clk,VSS,M1,87.3720,44.8200,0.003688
   clkbuf_6_21__f_core_clk,VSS,M1,87.3720,16.2000,0.003637
   clkbuf_6_20__f_core_clk,VSS,M1,87.3720,16.2000,0.003637

Each hot spot is a pair of BUFx12f clock buffers in two rows that abut at a ground rail (one in R0,
one mirrored), at the end of that rail beside a macro. The lane's pair drives two history macros'
clock pins (``lti_macro_clkbuf_2`` and ``_3``, placed at the pins by ``post_cts.tcl``); the
index's are tree buffers that the tree builder put at a row end beside a Bloom macro. The rail
ends beyond the last strap of its net, so the pair's current (19.5 uW each in the lane) flows along
1.75 um of M1 and M2 rail to one via stack. The earlier closure of the lane read 2.62 mV at the same
pair with the same power and the same supply shapes there; why the solver now reads 3.67 mV was not
found. The cause that both layouts share is the pair on one rail end.

Attempts
--------

1. Carry the rail on at its other end. The closure's rail step (``close_rails.tcl``) joins each rail
   to the nearest strap of its net beyond one end. Run on the closed lane with both ends
   considered, all 80 east-side VSS stacks were blocked, at the hot rail by the macro pins' M2 and
   M3 wires in the halo (a scratch run on the closed database, not committed). The drop stayed
   3.67 mV.
2. Move one buffer of each pair to the next row on its other side, on a copy of the closed database
   and with sign-off's own drop script from the run above (the moved buffers' wires were not
   routed again, which the drop analysis does not read). The lane's worst VSS drop fell to 1.84 mV
   (0.26%); the index's to 3.46 mV (0.49%), where the worst node is then at the Bloom macros, as in
   the earlier closure (0.49%).
3. A step in the flow since the commits after the ``v1.0`` tag, written after the release build's
   partitions were closed and kept out of release 1.0: after the partitions' tree and its repair, ``post_cts.tcl`` moves one of
   each pair of clock buffers that share a ground rail within 3 um to the nearest row, up to four
   away, whose rail is free of clock buffers within reach, and legalizes. At the tree stage of the
   clean build's placements (``make lane-cts`` and ``index-cts`` with the step, in a separate build
   folder):

   .. code-block:: text

      [INFO FLW-0260] 13 clock buffers moved off a ground rail shared with another within 3 um, 0 such pairs left
      [INFO FLW-0260] 23 clock buffers moved off a ground rail shared with another within 3 um, 0 such pairs left

   The first form of the step, which always took the row next to the rail, left one pair in the
   lane and four in the index, where legalization put the buffer back; the step now skips a row
   that it has tried.

Not done
--------

The partitions were not routed and closed with the fix, so sign-off has not judged it: the release
build's partitions keep the miss (lane 0.52%, index 0.53%). A partition rebuilt from its tree
changes its views, which rebuilds the top from synthesis, and the whole chain with its sign-off runs
takes about eight hours on this machine. The index's margin with the fix is small (0.49% in the
experiment), since its Bloom macros' rails read nearly the same drop.
