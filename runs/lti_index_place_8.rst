Index in the 540.0 x 70.20 um outline
=====================================

The reduced index RTL (:doc:`index_cell_reduction_1`) filled 48.0% of the 538.9 x 75.6 um core
after placement, under the floorplan window of 50% to 60% for its 52% target
(``check_floorplan``: ``FAIL utilization 0.480, target 0.52``). The macros, standard cells and
wires need no more height than the cells give them, so the die was cut from 76.68 to 70.20 um (12
rows fewer). The macro rows keep their 10 um south band, the north band falls from 23 to 17 um, and
the top's crossbar band takes the 6.48 um (59.13 um now).

Runs
----

All runs used four threads, on a machine shared with the lane's route and the bench jobs.

.. code-block:: text

                                   utilization   placed WNS / TNS     tree stage (report)
   old outline, RTL f1941cf        0.480 FAIL    -39.2 ps / -0.35 ns  -2.3 ps / -0.00 ns
   new outline, RTL f1941cf        0.526 clean   +0.5 ps / 0          -31.0 ps / -1.67 ns
   new outline, present RTL        0.535 clean   -76.2 ps / -0.68 ns  -14.4 ps / -0.08 ns

The tree stage's report reads the platform's clock wire estimate (51 ohm/um), while the tree and
its repair use M5's, so the report is pessimistic on long leaf wires. In the second row one leaf
net of the tree, ``clkbuf_6_12__f``, drove 15 leaf buffers over long wires, and its leaves read 163
ps on one buffer in the report, which put 458 ps on their flops. The tree's own repair ended at
+25.4 ps in that run and at +25.1 ps in the third.

The present RTL carries the page pool change (:doc:`page_pool_rule_2`) and the wait for a
finishing slot's pages. Its worst placed path runs from a slot-opening flag at the index's top
level into a bank's permission flop:

.. code-block:: text

   arrival_q[0][9] -> g_bank[1].u_bank.allow_q[7]
     arrival_q QN 133.7, two wire buffers 136.5, AND4x1 142.3, then eight gates and two buffers
   slack -76.2 ps (ideal clocks, placement parasitics)

The specification lets the opening vector into the permission only at its last gate (Index timing),
and this path passes eight gates after the AND4, so synthesis has not kept that structure in the
changed permission. After the tree stage the worst path is the pending record's valid flag at -14.4
ps, and the permission path no longer leads.

.. image:: lti_index_3_place.png

The placed index of the present RTL (``make index-image STAGE=3_place WIDTH=900``): eight bank
columns of a posting and a Bloom macro, with the bank logic and queues between and above them.

Not done
--------

* The permission path was not traced in the netlist, and the RTL was not changed for it.
* The global route of the present RTL ran outside the flow's stage stamps (``do-5_1_grt``), so a
  later run of the flow redoes it. It had no overflow (34.4% of the routing resources used), and
  its repair took setup from -66.9 ps (3,062 endpoints) to +24.6 ps. Its hold repair was still
  running when this was written.
* No detailed route, closure or sign-off of the index in the new outline.
