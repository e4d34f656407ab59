Synthesis mapping trials for the cell limit
============================================

The specification's limits hold ``cells`` at 44,000 for the lane, 42,000 for the index and 20,000
for the top, and sign-off's ``size`` check allows one and a half times that in the synthesized
netlist, buffers and ties aside (66,000, 63,000 and 30,000). With the flow's mapping at ``edac692``
(the platform's ABC speed script, ``-noabc`` in Yosys's ``synth``, the platform's dont-use list
with ``DFFHQx4`` added) the levels gave about 90,700, 87,000 and 29,800 such cells. We tried other
mappings before changing the RTL, and kept none of them.

Method
------

Each trial ran the flow's synthesis steps in the level's own flow environment (flat, as the flow
does), with the ABC script, ``SYNTH_ARGS`` and dont-use list changed, and counted the cells of the
mapped netlist with buffers (``BUF*``, ``HB*``) and ties left out, as the size check counts them.
Two trials went on through the flow's floorplan and placement on four threads (``make place`` in a
work folder of its own) and were read with ``flow/scripts/report_placed.tcl``. A third, the area
mapping of ``a94a26e``, ran the index through the clock tree in the project's build folder.

Results
-------

RTL of ``edac692``, cells without buffers and ties.

.. code-block:: text

   mapping                                               lane     index     top
   platform speed script, -noabc, no small strengths   90,746        -   29,835
   speed script, small strengths allowed                88,298        -        -
   speed script, Yosys abc, small strengths allowed     87,619   84,377        -
   ABC's default liberty script (&dch, &nf), small     81,572   78,955   28,545
   the same without the small strengths                83,920        -   30,367
   the same with Yosys clockgate (ICGx1, 4 or more)    70,498   67,427        -

The small strengths are the ``*xp*`` and ``*x1p*`` cells that the platform bars to ease congestion.
ABC's ``&nf -R`` and ``-D`` options changed the lane's count by under 200 cells.

Placement of the lane (SS, placement parasitics, ideal clocks). For comparison, the second clean
build placed the lane with the flow's mapping at -59.6 ps and -0.1 ns (``runs/clean_build.rst``).
The lane's RTL has changed since then only in its parser.

.. code-block:: text

   mapping                                              WNS (ps)   TNS (ns)   cells placed
   default script, no buffering, small strengths          -287.0     -159.2       92,048
   default script, no buffering, no small strengths       -138.3      -46.4       92,015
   speed script, no buffering, small strengths            -141.0      -62.3       97,157
   default script, buffered and sized, small strengths    -226.7      -45.8       95,227
   default script, buffered and sized, no small           -91.0       -8.7       92,400

"No buffering" skipped the floorplan's sizing repair (``REMOVE_ABC_BUFFERS``), since the
unbuffered netlist read -59.7 ns there. The index with the default script and the small strengths
read -343.6 ps at placement and -76.8 ps (TNS -12.9 ns, 337 endpoints) after the tree's repair,
which stopped on the emitter's credit path.

With the flow's mapping kept, the RTL changes of ``runs/lane_cell_reduction_1.rst`` placed the
lane at -8.8 ps and -8.8 ps of TNS on one endpoint (``f1941cf``, 85,150 cells placed), and its
synthesis gave 78,001 cells without buffers and ties.

The small strengths cost 136 to 149 ps at the lane: chains of ``xp33`` gates, each behind a
buffer that repair added. The area mapping without them still placed 31 ps and 8.6 ns worse than
the flow's mapping. Both were reverted (``c895a29``). The cells had to come from the RTL instead
(``runs/lane_cell_reduction_1.rst`` and ``runs/index_cell_reduction_1.rst``).

Not done
--------

* No trial reached the clock tree at the lane or routing at any level, so the figures above are
  placement estimates.
* Clock gates were counted in synthesis only here. Their trial through the tree is recorded
  separately.
* The speed script with Yosys's own ``abc`` was not placed.
