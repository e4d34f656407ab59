Lane cell reduction in the RTL
==============================

With synthesis mapping for area (``a94a26e``) the flow's flat synthesis of the lane gave 82,080
cells in our run (81,578 in the trial of that commit), against the 66,000 that the sign-off size
check allows (one and a half times the specification's 44,000). We changed the lane's RTL so that
it maps to fewer cells, with the same function and cycle counts at the ports. The flat synthesis
of the result (RTL of ``d4440a8``) gives 68,238 cells, 13,842 fewer (16.9%), so the lane still
misses the limit by 2,238.

Cause
-----

The kit has no mux cell and no flop with an enable, and its flop (``DFFHQNx1``) has only an
inverted output. A mux with one select therefore maps to two or three gates per bit, because the
select is needed in both polarities and ABC's area mapping does not share one inverter for them.
A held register is such a mux on its own output. In the flat netlist of ``a94a26e`` every bit of
the tokenizer's history takes three gates for its hold, with the OR of the enable shared::

    DFFHQNx1_ASAP7_75t_L \u_tokenizer.history[100]$_DFFE_PP_ ( .CLK(core_clk), .D(_014062_), .QN(_008401_) );
    OAI21xp33_ASAP7_75t_L _111984_ ( .A1(_008294_), .A2(_043319_), .B(_049594_), .Y(_014062_) );
    NAND2xp33_ASAP7_75t_L _111983_ ( .A(_023890_), .B(_043319_), .Y(_049594_) );
    INVx1_ASAP7_75t_L _082615_ ( .A(_008401_), .Y(_023890_) );

A binary mux tree on a register file costs the same per level. A register of 512 bits synthesized
alone with the flow's script took 1,856 cells with one enable, 1,218 with a load select and a hold
select from separate inputs, and 1,024 when it was also held inverted (one ``AOI22`` per bit).

Fix
---

Three forms recur in the changes:

* Wide selects on a binary index become an and-or under one-hot selects, which maps to ``AOI22``
  and ``AOI222`` gates.
* A register file with two or more write sources has each entry pick its own source and is held
  inverted, so the hold term takes the flop's output directly and a bit is one ``AOI222``.
* A held register whose load and hold selects can come from separate flops takes them so. A flop
  ``flowing`` holds the stall's complement beside the stall flop in the lane, and the aligner
  registers its macro write selects and text queue strobes with complements of their own.

The changes, each a commit of its own:

* Descriptor buffers: every entry picks token 0, token 1, the marker or its own value and is held
  inverted, and each bank's head is read through a one-hot select (40 flops more).
* Output aligner: the literal rotations, the text queue head and the look-ahead source words are
  one-hot selects, and the text queue is written under registered strobes with complements (14
  flops), and the macro write selects are registered one-hot with complements (8 flops).
* Tokenizer: the delimiter map is read through one-hot nibble decodes, and the word stages
  (look-ahead, stage Q, the stage R fields and the history) load under ``shift`` and keep under
  ``hold``, which is built from ``flowing``. Each history bit is then one gate::

    OAI22xp33_ASAP7_75t_L _078998_ ( .A1(_011744_), .A2(_028170_), .B1(_028171_), .B2(_011807_), .Y(_005559_) );

* Token aligners: the head choice and the byte shift are one and-or under 16 one-hot selects.
* Fill: tail words are held at their word index from the base word, modulo eight, so an even slot
  is written only from a beat's low word and an odd one from its high word, and they are held
  inverted. The front selects a tail word by the stream word index.
* Parser: the stream buffer slots pick their own source and are held inverted.
* Front: landed stream words are an and-or of the tail and landing words, the landing registers
  are held inverted under ``rd_done`` and a complement flop, and the history write address and data
  take the aligner's registered selects.
* Lane: the held summary is read through a one-hot select, and the hash-stage fields and push
  skid load and keep under ``flowing`` and the stall.

Each entry bit of the descriptor buffers is now one gate, for example::

    DFFHQNx1_ASAP7_75t_L \u_dsc_buffer.entry_inverted[1900]$_DFF_P_ ( .CLK(core_clk), .D(_002151_), .QN(_013068_) );
    AOI222xp33_ASAP7_75t_L _095975_ ( .A1(_023998_), .A2(_041078_), .B1(_041079_), .B2(_024001_), .C1(_041080_), .C2(_013068_), .Y(_002151_) );

with the flop's own ``QN`` on ``C2``.

Results
-------

Cells and flops per unit from ``scripts/unit_sizes.py lane`` (hierarchy kept, the flow's
settings), before at ``a94a26e`` and after at ``d4440a8``, and the flow's flat synthesis
(``synth`` with the lane's ``config.mk``) of the same RTL. Checker, planner and CRC units have the
same RTL in both, so their difference is ABC's spread.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - Fill
     - 7,709
     - 5,668
     - 1,095
     - 1,095
   * - Parser
     - 6,403
     - 5,683
     - 611
     - 611
   * - Checker
     - 4,327
     - 4,369
     - 608
     - 608
   * - Planner
     - 3,108
     - 3,100
     - 227
     - 227
   * - Output aligner
     - 13,253
     - 11,721
     - 1,839
     - 1,861
   * - Front (history ports)
     - 4,863
     - 3,022
     - 678
     - 682
   * - Tokenizer
     - 13,515
     - 11,704
     - 2,595
     - 2,595
   * - Timestamp recognizers
     - 1,544
     - 1,544
     - 0
     - 0
   * - Token aligners
     - 3,778
     - 3,412
     - 0
     - 0
   * - CRC units
     - 7,985
     - 7,801
     - 322
     - 322
   * - Descriptor buffers
     - 18,315
     - 11,011
     - 3,128
     - 3,168
   * - Lane ports and configuration
     - 2,968
     - 2,778
     - 747
     - 748
   * - Total, hierarchy kept
     - 87,772
     - 71,817
     - 11,850
     - 11,917
   * - Flow synthesis, flat
     - 82,080
     - 68,238
     - 11,738
     - 11,806
   * - Flat standard cell area (um2)
     - 10,186
     - 9,529
     -
     -

The bench (twelve runs at 0.943 ns) passes on every step and prints the same figures as before:
``cycles_per_block`` 559 on the workload, 558 on ``hotbank``, 500 on ``literals`` and 577 on
``ratio3``, with no dropped postings. On ``d4440a8`` ``make fuzz`` passes (20 cases, and the
spoiled case fails), ``make index-release-drop`` and ``make xcheck`` pass, and sign-off's bench
and size checks read::

    PASS  bench        15 of 15 items passed, 74 s
    FAIL  size         1 of 2 items passed, 29 s
            fail cells: 68228 cells (at most 66000), buffers and ties aside; 44000 planned

ABC's flat mapping
------------------

Four more changes were smaller in a synthesis of their own unit, but not in the flat synthesis,
and were taken back (``d4440a8``): the fill's input beats held inverted under a one-hot write
select with its complement (fill alone 5,696 to 5,298), the held summaries and the delimiter map
under complement selects (lane's own cells 2,778 to 2,556), and the token buffers held inverted
under ``flowing`` and the stall (tokenizer alone 11,720 to 10,651). The flat synthesis gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Flat cells
   * - ``71c9ef3``, as kept
     - 68,238
   * - with the fill beats
     - 68,687
   * - with the held summaries and delimiter map
     - 69,266
   * - with the token buffers
     - 70,031
   * - with all but the fill beats
     - 68,414
   * - with all four (``7ce0e40``)
     - 69,725

These do not add up, so the flat count moves by up to about 1,000 cells with small RTL changes,
as the decoder's record also found. A change must therefore be judged by the flat synthesis of
the whole lane. Three more trials were dropped in the unit synthesis: the history window's move
taken once for both token windows (+1,584 cells, since the three-way select maps to one
``AOI222`` per bit), one-hot reads of the fill's beats (-130, on a path near the limit), and the
CRC stage registers under separate selects (+19 to +54, where ABC merges the hold into the last
XOR).

Timing
------

No placement ran to completion. ``make lane-place FLOW_THREADS=2`` on ``d4440a8`` read the same
68,238 instances and was stopped after seven minutes in the floorplan's timing repair, which had
not moved from its start::

    [INFO RSZ-0094] Found 9497 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 9497 out of 9497 (100.00%) violating endpoints...
         772* |       0 |     119 |        0 |      0 |   109 |    +0.0% | -8157.826 |  -825811.1 | -24091708.0 |   9497 | u_tokenizer.token_dat

The synthesis inserts no buffers since ``a94a26e``, so this repair starts from unbuffered fanouts,
and no placement of that mapping was on record to compare with either. The changes keep every
register that the timing records place: the reset flops, the skid's selects, the aligner's
per-byte source selects and byte picks, and the checker's queue with its late pop. Paths change
as follows, so far judged from the netlist only:

* The history write address and data, from the aligner and from the fill, end in one gate behind
  a select that leaves a flop, where they ended in a mux whose select was decoded from stage 3.
* A descriptor entry takes one ``AOI222`` behind its per-entry select, where it took two mux
  levels. The select is formed from the push's bank bits as the write-first mux was, and drives 45
  bits as that mux did.
* The tokenizer's stage enables are split into ``shift`` from the stall flop and ``hold`` from
  ``flowing``, so the stall net carries about the same load as before and ``flowing`` the other
  half. ``r_free`` now reaches both.
* The stream landing, tail and stream buffer writes are one and-or level shorter. The parser's
  window still reads its slots through the mux tree on the position, now from the flops' ``QN``.

Not checked
-----------

* The sign-off ``rtl`` check, mutants and coverage were not run on the new RTL. Every register
  keeps its RTL name, and the inverted registers are inverted in the RTL as well.
* The complement flops (``flowing``, ``rd_idle``, ``s3``-stage ``out_elsewhere`` and ``text_keep``)
  must stay the complement of their partners. They are reset to opposite values and loaded from
  complementary inputs, and a flop that broke the pair would corrupt data that the bench checks,
  but no assertion states it.
* ``MAX_TOKEN_BYTES`` stays at 32. A length of 24 (1.6% fewer cells in the earlier trial) was not
  used.

With the flow's mapping
-----------------------

The area mapping was reverted after these changes (``runs/synthesis_mapping_1.rst``). With the
flow's mapping (ABC's speed script, no small drive strengths) the same RTL at ``f1941cf`` gives
87,452 cells in the flow's synthesis, of which sign-off's size check counts 78,001 (buffers and
ties aside) against 66,000, where the RTL before the changes gave 90,746. The lane then placed at
-8.8 ps with one failing endpoint (``make lane-place FLOW_THREADS=4``, ``make lane-report``),
against -59.6 ps and -0.1 ns in the second clean build. After the tree stage and its repair
(``make lane-cts FLOW_THREADS=4``, ``make lane-report STAGE=4_cts``) it read -8.9 ps and -0.12 ns
on 45 endpoints, where the second clean build read -9.0 ps and -0.05 ns. Its global route
(``make lane-route``) ended with no overflow, at +0.04 ps of setup and +10 ps of hold after the
stage's repair; its detailed route was stopped unfinished.

In the 128.52 x 204.93 um outline the reduced lane filled 51.4% of its core after placement, under
the floorplan check's window for the 54% planned (52% to 62%), so the outline became 128.52 x
194.40 um (``a522dd0``). There it filled 54.1% and placed at -41.8 ps and -1.78 ns on 96 endpoints,
the worst from the parser's position into the checker. The tree stage, routing, closure and
sign-off were not run in the new outline.
