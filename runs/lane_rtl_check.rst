Lane RTL check: flop names and state after synthesis
====================================================

The sign-off ``rtl`` check compares the final netlist with the RTL register by register. It pairs
the flops of the two designs by name where it can, and by function otherwise, and then proves each
pair's next state from matching start states. The lane's first whole run
(:doc:`lti_lane_route_1`, RTL of ``a6014c3``) failed it, although the gate-level bench passed on
the same netlist:

::

    fail outputs: 1 of 108 outputs differ from the RTL: cin_credit
    fail registers: 3404 of 10398 registers' next states differ from the RTL: u_dsc_buffer.entry[1][0], ...
    note: 889 registers of the RTL have no partner: u_front.u_aligner.s3_kind[7][2], ...
    note: 795 registers of the final netlist have no partner: _185538_, _185539_, ...

The check hashes of that run's RTL equal the files of ``a6014c3``, so the netlist was not older
than the RTL. The RTL is not at fault either, and Yosys reads it correctly. The differences come
from three things that synthesis did to the flops, which the check did not pair back.

Cause
-----

* **Register arrays widened.** ``read_slang`` reads every unpacked register array as a memory.
  In the flow's ``synth``, ``memory_share`` merges read ports at constant addresses into wide
  ports. The descriptor buffer's ``entry`` (one word of 8 x 45 bits per bank) became two words of
  1,440 bits, and the flops were named after the wide word. In the netlist ``entry[1][0]`` to
  ``entry[1][359]`` hold bank 4, while in the RTL that name is bank 1. The check paired them by
  name, so bank 1 "differs" (360 flops) and bank 4 has no partner (360 flops). The same happened to
  ``held``, the aligner's one-hot selects, the planner's ``recent_word`` and others. We reproduced
  it on the descriptor buffer alone: ``synth -run :fine`` leaves ``entry`` with ``SIZE 2`` and
  ``WIDTH 1440``, and mapping the memory before ``synth`` gives eight words of 360 bits.
* **State machines recoded.** Yosys's ``fsm`` pass recoded the parser's ``state``, the fill's
  ``state`` and the planner's ``mode`` one-hot. The check leaves such flops unpaired here, and the
  random runs it uses to pair the rest then lose other pairs that sit behind them (``text_raw_len``,
  which shares its flops with ``raw_len``, and several tokenizer registers).
* **Flops merged into a table's read port.** The CRC's length constant table becomes a ROM
  (``memory_bmux2rom``), and ``memory_dff`` merges a stage flop into its read port. The netlist
  then holds 32 ``length_constant`` flops per hash unit that the RTL lacks, and the 32 low
  ``partial_q`` flops of each unit no longer hold the RTL's sum.

``cin_credit``, ``sts_error`` and the macro enables differed only through unpaired flops.

Fix
---

The lane's synthesis now keeps every flop where and as the RTL writes it:

* ``flow/scripts/synth_memories.tcl`` (``SYNTH_CANONICALIZE_TCL``) maps register arrays to flops
  word by word before ``synth``, so each flop keeps its element's name.
* ``SYNTH_ARGS`` adds ``-nofsm`` and ``-nordff``, so the state machines keep their encoding and no
  flop moves into a table's read port.

The RTL and the check's settings are unchanged. No ``[[retimed]]`` entry is needed.

Results
-------

The check accepts a synthesized netlist. We ran ``signoff run CONFIG --only rtl --out ...`` with a
copy of ``signoff/lti_lane.toml`` (not committed) whose ``files.odb`` names the flow's
``1_synth.odb`` and which leaves the GDS out. Each run took 4 to 7 minutes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Registers that differ
     - Unpaired flops (RTL / netlist)
     - Outputs
   * - routed, flow as it was
     - ``a6014c3``
     - 3,404 of 10,398
     - 889 / 795
     - ``cin_credit``
   * - synthesized, flow as it was
     - ``fc9def8``
     - 3,406 of 10,741
     - 888 / 794
     - ``cin_credit``
   * - arrays mapped before ``synth``
     - ``fc9def8``
     - 1,864 of 11,589
     - 74 / 90
     - ``cin_credit``, ``sts_error``, 4 macro enables
   * - and ``-nofsm``
     - ``6f82d2b``
     - 64 of 11,800 (``u_crc*.partial_q`` behind the moved flops)
     - 6 / 64
     - pass
   * - and ``-nordff`` (``make lane-synth`` as committed)
     - ``6f82d2b``
     - pass
     - none reported
     - pass

The last run passes every item of the check. 37 of 36,062 compare points (CRC partial sums) rest on
its random runs, and its only failure is the pending row, which it asks to remove. The gate-level
bench passed on the same netlist (``signoff run ... --only gatesim``, 24 of 24 items). We also tried
keeping the one-hot recoding and listing the three state registers and the CRC sums under
``[[retimed]]``: 1,909 registers still differed, so that route was dropped.

Timing
------

The new synthesis does not cost timing. We placed the lane from it (RTL ``6f82d2b``, the
``make lane-place`` flow on four threads), built its clock tree and global routes, and compare it
with the same RTL under the old synthesis in :doc:`lti_lane_place_5`. SS, placement parasitics for
the placed figures and global-route parasitics after the flow's repair for the others.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells placed
     - Area (um2)
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Global route WNS (ps)
     - Aligner to write data (ps)
   * - as it was
     - 98,924
     - 13,068
     - -44.8 (97 failing)
     - -1.05
     - -0.1 (1 failing)
     - +147.6
   * - arrays mapped, ``-nofsm -nordff``
     - 97,141
     - 12,927
     - -31.4 (18 failing)
     - -0.36
     - -0.1 (1 failing)
     - +131.6

Both placements fail in the checker and the planner, and both global-route databases keep a
single endpoint at -0.1 ps (the planner's ``word[7]`` before, the fill's ``beat[3][16]`` now). The
differences are within the spread of earlier placements of one RTL (:doc:`lti_lane_place_4`).

Not done
--------

* The check has not run on a routed netlist of this flow. The lane must be rebuilt from synthesis
  for it.
* The index and the top use the same synthesis and will need the same settings before their own
  checks.
* The check's help lists recoded state machines and renamed registers as handled. Here it paired
  the widened words by a name that means another element, and it did not pair the one-hot states.
