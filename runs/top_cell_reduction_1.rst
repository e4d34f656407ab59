Top cell count, first reduction in the crossbar stations
========================================================

The flow's synthesis of the top (partitions as black boxes) gave 31,071 cells, buffers and ties
aside, against the 30,000 that the size check allows (one and a half times the specification's
20,000). ABC's speed script moves this count by 1,000 to 2,500 cells on small RTL changes, so a
count near the limit passes or fails by chance. The eight crossbar stations held 22,841 of the
31,723 cells in the synthesis that keeps the hierarchy, about 2,850 a station for 457 flops. We
rewrote the station so that it maps to 21,405 cells at the top, with the same values at its ports
in every cycle.

Cause
-----

Each lane's staging pair was a shift register. The head took the first arrival, the tail or its own
value, and the first arrival was itself a select between ``dsc0`` and ``dsc1``. The tail took the
first or second arrival or its own value. Every select ended in the flop's hold, which the kit's
flop (``DFFHQNx1``, no enable, inverted output only) turns into gates of its own. The output word
was a binary select of the four heads on ``grant_lane`` with a hold, and it left the station
through an inverter behind the flop's ``QN``. A head bit of ``u_station3`` took four gates::

    DFFHQNx1_ASAP7_75t_L \u_station3.stage_head[100]$_DFFE_PP_ ( .CLK(core_clk), .D(_08577_), .QN(_02178_) );
    OAI22x1_ASAP7_75t_R _52826_ ( .A1(_02178_), .A2(_24571_), .B1(_24669_), .B2(_24670_), .Y(_08577_) );
    AND2x2_ASAP7_75t_R _52824_ ( .A(_02366_), .B(_24569_), .Y(_24669_) );
    OAI21x1_ASAP7_75t_R _52825_ ( .A1(_24567_), .A2(_23714_), .B(_24565_), .Y(_24670_) );
    AO21x1_ASAP7_75t_R _51681_ ( .A1(_13761_), .A2(_23479_), .B(_23713_), .Y(_23714_) );

Fix
---

The forms of the lane's and the index's reductions apply here as well:

* The staging pair is a two-entry ring with a write slot and a read slot per lane. The first
  descriptor of a cycle enters the slot at ``write_slot`` and a second one the other slot, so a slot
  takes ``dsc0``, ``dsc1`` or its own value and never the other slot's. The slots are held inverted,
  so the hold term reads the flop's ``QN``.
* The read slot is one-hot in two flops per lane. The output word is an and-or of the eight slots
  under ``grant[lane] & read_slot[lane][index]`` and a keep term under ``~|request``.
* The output word is held inverted, so ``ins_data`` is the flop's ``QN`` and the keep term reads the
  same pin. The 48 inverters per station at the port are gone.

The entry counts, the arbiter, the insert credits, ``ins_valid``, ``ins_lane`` and
``lane_credit`` are as before, and both assertions (``staging_bound``, ``transit_bound``) are kept
unchanged. A slot bit is now two gates, one ``AO32`` for the two loads and one ``AOI21`` for the hold,
because the library has no ``AOI222`` at a drive strength that the flow allows::

    DFFHQNx1_ASAP7_75t_L \u_station3.slot_inverted[100]$_DFF_P_ ( .CLK(core_clk), .D(_05742_), .QN(\u_station3.slot[100]) );
    AOI21x1_ASAP7_75t_R _31668_ ( .A1(\u_station3.slot[100]), .A2(_12175_), .B(_12237_), .Y(_05742_) );
    AO32x1_ASAP7_75t_R _31667_ ( .A1(_08578_), .A2(_12190_), .A3(_12178_), .B1(_12192_), .B2(\dsc_data[148]), .Y(_12237_) );

Results
-------

The flow's synthesis (``make -s print-top-synth``), counted in ``1_2_yosys.v`` with the partitions,
buffers and ties aside:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Buffers
     - Flops
   * - Shift-register staging (``fdd397e``)
     - 31,071
     - 4,238
     - 5,574
   * - Ring with slots held inverted, binary read slot, true output word
     - 23,571
     - 3,075
     - 5,638
   * - One-hot read slot and output word held inverted (``59b32e6``)
     - 21,405
     - 2,839
     - 5,670

``make unit-sizes UNIT_LEVELS=top`` on the final RTL:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - Crossbar stations (8)
     - 22,841
     - 16,102
     - 3,656
     - 3,752
   * - Rest of the top
     - 8,877
     - 8,865
     - 1,918
     - 1,918
   * - Standard cells, hierarchy kept
     - 31,718
     - 24,967
     - 5,574
     - 5,670
   * - Flow synthesis, flat, with buffers
     - 35,186
     - 24,121
     - 5,574
     - 5,670

The 96 added flops are the write slot and the two read slot flops of each lane. The flat count is
9,666 cells (31%) lower and 8,595 cells under the limit, which is more than three times ABC's
largest swing seen so far.

Function and cycles
-------------------

A co-simulation in Verilator ran the former station (module renamed) beside the new one, eight
of each with ``BANK`` 0 to 7 on shared lane inputs, and compared ``ins_valid``, ``ins_lane``,
``ins_data``, ``lane_credit`` and ``empty`` after every edge. The stimulus drives random data, bank
bits and descriptor valids within each lane's two staging credits per bank, returns insert credits
at random from a model of each insert queue, and changes the send and return rates every 10 to
3,000 cycles, so the pairs run empty, full and in between. Resets of 3 to 9 cycles come at random.
``ins_data`` and ``ins_lane`` have no reset and are compared from a station's first load on. Both
designs were built with assertions on::

    COSIM PASS cycles=5000000 inserts=17209633 full_pair_cycles=14879454 errors=0
    COSIM PASS cycles=5000000 inserts=17085209 full_pair_cycles=15296299 errors=0
    COSIM PASS cycles=5000000 inserts=16983064 full_pair_cycles=15777162 errors=0
    COSIM PASS cycles=5000000 inserts=16990070 full_pair_cycles=14990908 errors=0

The same run with a fault in one slot select of station 5 (the second descriptor steered to the
wrong slot when lane 2's count is one) fails at cycle 181 with 36,462 mismatches in a million
cycles.

We also proved the equivalence by k-induction (SymbiYosys, ``smtbmc yices``, depth 4) for each
``BANK`` from 0 to 7, about 8 s each. The harness holds the former and the new station on the
same inputs, with free data, bank bits, descriptor sends, credit returns and resets after the
first two reset cycles. A send for the station is masked when its lane has no staging credit
left, and a credit return when the lane's insert queue is empty. The properties are:

* equal ``ins_valid``, ``lane_credit`` and ``empty``, and equal ``ins_lane`` and ``ins_data``
  after the first load
* equal entry counts, insert credit counts and last grant
* a one-hot read slot, and a write slot equal to the read slot plus the count, modulo two
* the former head equal to the slot at the read slot when the count is nonzero, and the former
  tail equal to the other slot when the count is two
* the credits of each lane and the entries and credits in flight adding up to ``DSC_CREDITS`` and
  ``INS_CREDITS``

Every run ends in ``successful proof by k-induction``. With the faulty slot select above, the
base case fails at step 4 (``DONE (FAIL, rc=2)``). The co-simulation and the proof are scratch
files and are not committed.

The twelve bench runs (``make build/bench/obj/Vlti_tb THREADS=4``, each at ``+period_ns=0.943``)
pass with the same figures as before: ``cycles_per_block`` 559, ``hotbank_cycles_per_block`` 558,
``literals`` 500 and ``ratio3`` 554, ``bank_rate_milli`` 298, no dropped postings, and the same eight
``hotbank`` bank loads. ``make fuzz`` passes (20 cases, and the spoiled case fails) and ``make
xcheck`` passes.

We also built the bench twice with a scratch monitor bound to every station, once on the RTL of
``fdd397e`` and once on the new RTL, and ran the twelve runs on each. The monitor printed the
station's ports at each change. Every run printed the same ``FIGURE`` lines on both, and the ports
agreed at every change point (8,737 to 94,710 a run), with ``ins_data`` and ``ins_lane`` compared
from their first load after reset because ``registers`` and ``resets`` start from random values.

Sign-off's function checks (``signoff run signoff/lti_top.toml --only
lock,design,bench,mutants,coverage -j 4``) pass::

    PASS  bench        16 of 16 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 719 s
            note: survivor 19 (all): rtl/lti_dispatcher.sv:173: ...
            note: survivor 29 (all): rtl/lti_lz4_aligner.sv:255: ...
            note: survivor 109 (control): rtl/lti_lane.sv:83: 'cfg_addr_q == CFG_DELIM0 + 4'(w)' stuck at 0, in the logic of u_lane3.delim_map

The draw caught 28 of 30 and 19 of 20. The station's one mutant (20, a bit of the count's
subtraction) is caught by ``hotbank``, and no line of the station is uncovered. The new text moved
one control draw to mutant 109, which keeps lane 3 from writing word 7 of its delimiter map (bytes
0xE0 to 0xFF). The ``registers`` case wrote 0xF7 and 0xE4 and 0xF4 as delimiters there, but the
one block that holds these bytes was decoded by lane 0, so lane 3 never read that word. The case
now sends that block three times back to back, and the third copy goes to lane 3 while the first
two lanes are busy. With the mutant on, ``registers`` then fails on block ``0a000008``::

    BENCH FAIL test=registers t=38063.724 ns: block 8 id 0a000008 beat 0 field kept in logical bank 1: got summary ...

The same sign-off run on the changed case (``-j 3``, ``--out build/signoff/top.func2``) catches 28
of 30 and 20 of 20, with mutant 109 caught by ``registers`` and survivors 19 and 29 as before.
Coverage reaches 2,737 of 2,748 lines and 884 of 891 branches::

    PASS  bench        16 of 16 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 970 s

Timing
------

No placement was run. We timed both synthesized netlists in OpenSTA with the SS libraries of the
three threshold voltages, a 943 ps clock with 28 ps of uncertainty, ideal clocks and no wire load.
The partitions were cut out, and the lanes' 416 descriptor outputs became inputs with no delay,
so the figures compare the station's own logic and leave out the lane's output flop and the wire.

.. list-table:: Worst arrival at SS, no wires (ps)
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``dsc_data`` to a staging flop
     - 213.0
     - 107.0
   * - ``dsc_valid``, ``dsc_bank`` to a staging flop
     - 303.3
     - 294.2
   * - Staging flop to the output word
     - 152.4
     - 182.0
   * - Any flop (counts and arbiter) to the output word
     - 373.6
     - 390.7

The data from the lanes now meets one and-or and the hold before the flop. The select from the
lanes' valid and bank bits is a little shorter, which matters because it ends in the narrowest
windows of the rebudget (``dsc_bank[1]``, 14.6 ps). The output word is one gate longer from a
slot and 17 ps longer from the counts, because the read slot joins the grant in the select. The
new worst path from a slot is::

     2   55.0   55.0 v u_station3.slot_inverted[241]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     1   49.9  104.9 v _32646_/Y (AO32x1_ASAP7_75t_R)
     1   19.4  124.3 v _32647_/Y (AO21x1_ASAP7_75t_SL)
     1   48.2  172.5 v _32648_/Y (AO221x1_ASAP7_75t_R)
     1    9.5  182.0 ^ _32649_/Y (NOR2x1_ASAP7_75t_SL)

The port now drives from the flop's ``QN`` without its inverter, which the index's input path
gains.

Not checked
-----------

* No placement, route or timing run was made on the new RTL, and the partitions' port budgets were
  not derived again.
* The proof's environment is the credit protocol as the station sees it. It does not check that
  the lanes and the index keep that protocol.
* Gate-level simulation, the sign-off ``size`` and ``equiv`` checks and the lane's and index's
  mutant draws were not run. The lane's and index's sign-off benches were not run on the changed
  ``registers`` case.
* Survivor 19 (dispatcher slot count) is still read from the netlist as changing no output and is
  not proven.
