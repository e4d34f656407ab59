Index, first placement
======================

The first synthesis of the index gave 94,170 cells against the 21,000 of the plan, with 14,745
flops, most of them in the banks (6,092), the insert queues (3,008), the page pools (2,496) and the
emitter (1,942). Cells and macros took 19,011 um2, so this run used a 320 x 114 um core at 52%, with
the eight bank columns of the plan and a 14 um south band for the emitter.

.. image:: lti_index_place_1.png
   :width: 480

Timing at SS before the tree:

::

    worst slack max -138.5
    tns max -185139.9
    worst slack min -16.6
    Startpoint: core_rst (input port clocked by core_clk)
    Endpoint: g_bank[3].u_bank.allow_q[7]$_SDFF_PP0_

Every module's worst path starts at ``core_rst``. The port feeds thousands of control flops across the
whole index in the same cycle, behind an input delay of 600 ps, and the buffer tree that placement
builds takes 445 ps. The logic inside the banks and the emitter was not the limit in this run.

The fix belongs in the RTL: the reset port must land in a flop inside the partition, as every other
port does, and fan out from there. Relaxing the reset budget alone would still leave the tree about
60 ps short, and a multicycle path on a synchronous reset would let modules leave reset in different
cycles.

Because the lanes came out 1.6 times wider than planned, the top's row of four lanes is about 510 um
wide. The next index run takes that width with a 510 x 72 um core, so that it sits under the lanes
without a wide channel.
