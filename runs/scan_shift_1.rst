Scan shift, first runs on the placed lane and index
===================================================

The lane's flops become SDFH after the floorplan and are stitched into four chains after the first
global placement. We ran the scan shift simulation on a placed lane database with stitched chains
(11,092 scan flops, 104,836 instances including taps), at commit ``4ac8793``:

::

    make scan-shift LEVEL=lane NETLIST=build/seed/lti_lane_3_place.odb SCAN_LENGTH=2773

Every chain shifts in exactly its traced length, inverted, because each of its 2,773 links
inverts and no inverter sits between them. The two random start states gave the same outputs
after the shift.

::

    lti_lane: 104836 cells, 11092 scan flops, clocks core_clk, 5818 shift cycles
    scan_out[0]: 2773 flops, 2773 inversions (inverted), shift 2773 cycles, PASS
    scan_out[1]: 2773 flops, 2773 inversions (inverted), shift 2773 cycles, PASS
    scan_out[2]: 2773 flops, 2773 inversions (inverted), shift 2773 cycles, PASS
    scan_out[3]: 2773 flops, 2773 inversions (inverted), shift 2773 cycles, PASS
    scan_shift: pass

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (trace)
     - Inversions
     - Shift (simulation)
     - Polarity
     - Result
   * - ``scan_out[0]`` to ``scan_out[3]``, each
     - 2,773
     - 2,773
     - 2,773 cycles
     - inverted
     - pass

Index
-----

No placed index database with chains was at hand, so we placed the index at ``7194e4b`` with
``make index-place FLOW_THREADS=4`` (flow and RTL as on that commit). The flow replaced 14,953 flops
and stitched chains of 3,738, 3,738, 3,738 and 3,739 flops. We then ran, at ``6146deb``:

::

    make scan-shift LEVEL=index

::

    lti_index: 1 modules, 14953 scan flops, clocks core_clk, 7750 shift cycles
    scan_out[0]: 3738 flops, 3738 inversions (true), shift 3738 cycles, PASS
    scan_out[1]: 3738 flops, 3738 inversions (true), shift 3738 cycles, PASS
    scan_out[2]: 3738 flops, 3738 inversions (true), shift 3738 cycles, PASS
    scan_out[3]: 3739 flops, 3739 inversions (inverted), shift 3739 cycles, PASS
    scan_shift: pass

The even chains come out true and the odd one inverted, as counted. The cut of chain 0
(``g_bank[2].u_bank.g_queue[3].u_queue.entry_q[0][22]$_DFFE_PP_``, 1,870 flops from
``scan_out[0]``) failed with ``pattern not seen``. The target took 3 min 41 s. The index's eight
256x64 and eight 64x64 macros were simulated as empty modules. The floorplan check traces the same
lengths on both databases, and it was clean on the index database too.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Polarity
     - Result
   * - lane (seed placement)
     - 4
     - 2,773 each
     - inverted
     - pass
   * - index (``7194e4b`` placement)
     - 4
     - 3,738, 3,738, 3,738, 3,739
     - true, true, true, inverted
     - pass

Failing cases
-------------

The target then cut the scan input of ``u_tokenizer.p_digit[48]$_DFFE_PP_``, 1,387 flops from
``scan_out[0]``, in a copy of the netlist. That run failed as it must:

::

    scan_out[0]: 1387 flops, 1387 inversions (inverted), shift - cycles, FAIL pattern not seen, broken chain
    FAIL scan_out[0] traces back to nothing (scan_cut), not scan_in[0]
    FAIL 1386 scan flops on no chain, first u_tokenizer.a_index[0]$_DFFE_PN_
    scan_shift: 3 failures

A run with a wrong expected length (``--length 2772``) failed on every chain:

::

    FAIL scan_out[0] has 2773 flops, expected 2772

Simulator
---------

We first ran the netlist in Icarus with the kit's own flop models, which are UDP tables, in four
states. 6,000 shift cycles took 23 min 35 s of simulation after an 11 s build, far beyond a check
that should run in minutes. Verilator builds the same netlist in 95 s (64 s of conversion, 21 s of
C++ without optimization) and shifts 5,818 cycles in under 1 s per start state. The whole target,
including the cut case, took 3 min 33 s on four threads.

Verilator reads the kit's UDP flops but evaluates them one after another within a clock edge. In a
two-flop test the second flop took the first one's new value at the same edge, so a chain would move
several flops per clock. The simulation therefore models SDFH and DFFHQN with a non-blocking
update (``QN <= ~(SE ? SI : D)``). Sampled every 500 cycles, the Icarus run with the kit's models
and a Verilator build with this model gave the same ``scan_out`` values on the same stimulus, unknown
up to cycle 2,773 in Icarus and equal from cycle 3,000 on. The two were not compared cycle by cycle.

Partitions
----------

The trace and the simulation follow chains through partition ports, so that the top can be run
with the lane and index netlists. We tried this on a scratch netlist, not kept, that chains two
instances of the same lane netlist with an inverter between them on chain 0. Chain 0 came out
inverted after 5,546 cycles and the others true, as their inversion counts (5,547 and 5,546) say:

::

    scan_out[0]: 5546 flops, 5547 inversions (inverted), shift 5546 cycles, PASS
    scan_out[1]: 5546 flops, 5546 inversions (true), shift 5546 cycles, PASS

Not checked
-----------

* The top was not run. Its own two chains are not stitched and it has no database yet.
* The index database was built for this run only. Its timing was not read.
* The netlist is from placement. Routed netlists, with the clock tree and hold buffers on the
  links, do not exist yet.
* The simulation has no delays, so it says nothing about shift-mode hold or the 100 MHz shift
  clock.
