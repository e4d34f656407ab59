Lane decoder timing and throughput
==================================

The first lane placement (:doc:`lti_lane_place_1`) missed the clock by 235 ps. Its worst path ran
from the parser's position through the window, the literal and match lengths and the checker's
running output count, 32 cells deep. The parser's own endpoints failed by 222 ps from its
position, the planner's by 166 ps from the command queue's head pointer and the aligner's by
154 ps from its source selects. The workload run also gave 561 cycles per block against the
specification's 560.

Cause
-----

We looked at the decoder's paths in a hierarchical synthesis of ``lti_lane_front`` alone, with
the lane's flow settings and OpenSTA at SS without wires, which takes three minutes instead of
the flow's twenty. It showed the same paths and one more, from the planner's match read enables
into the parser's stream word counter. Most of them crossed two units' arithmetic in one cycle.

* The checker added the parser's combinational record to its running count, so the count sat at
  the end of the parser's window, byte shift and length sums.
* The parser compared the bytes held with C, subtracted the position, and formed the literal end
  with a full add before comparing it with C, all behind the window.
* The planner read its three commands through a 4:1 mux on the queue's head pointer, and the
  queue's count waited for the planner's pops.
* The stream grant depended on the planner's match read enables, and the parser added the grant
  into its word counter in the same cycle. The fill's count of written words, an add behind its
  state, entered the same request compare.
* The aligner decoded its 3-bit and 4-bit selects inside the assembly, and the assembled word
  drove the text queue's six entries, the current, previous and recent words and the history
  write data.

The pace was set by the time from one block's final slice to the next block's first text word.
The dispatcher learned that a lane was free only when the last text word left the lane, five
cycles later it took the next header, and the new block needed 15 more cycles before its first
text word. The text gaps inside a block (partial slices and an empty command queue) were 16 to 27
cycles per block, and they stay at 15 to 23.

Fix
---

* The checker registers the record before any arithmetic, and the running count adds registered
  lengths.
* The parser keeps the bytes held in a register and forms the distance to the end of the input
  and both halves of the next position from registers, so a window byte meets one short add or
  compare.
* The command queue shifts toward its head and holds five commands. The planner reads the first
  three from flops and returns a one-hot pop. A new command takes its literal flags from its
  record, so the planner can use it in the cycle after the push.
* The stream grant is registered and added to the word counter a cycle later. A first attempt
  that chose between precomputed counts by the grant was merged back by Yosys into one adder with
  the grant as its carry, so a register now separates them. The fill reports its written words
  from a register.
* The aligner registers its selects one-hot, writes the text queue a cycle later from the current
  word, and uses the current word as the first bypass word, which removes one 64-bit register.
  The replication phase comes from a small table per offset instead of a divider per lane.
* The lane reports a block done one cycle after the final slice issues, when every error code is
  known, and takes the next header once the last text word has left.

These changes add two cycles to the start of a block (the record register and the registered
word count, less one for the new command's flags, plus the text stage). The dispatcher's round
trip now overlaps the aligner's drain, and the gap from the last text word to the next header
falls from five cycles to one. The workload run (``make bench BENCH_RUNS=workload``, commit
``2595ad9``) prints::

    FIGURE cycles_per_block 558
    FIGURE dropped_postings 0

All 12 bench runs pass (``signoff run signoff/lti_top.toml --only lock,design,bench``), and
``make xcheck`` passes.

Placement
---------

The lane ran through placement at ``FLOW_THREADS=4`` from commit ``9d31860`` and from
``2595ad9``, which differs only in the aligner's replication table (``make lane-place``, then
``make lane-report``). The second run prints::

    worst slack max -75.1
    tns max -12295.8
    worst slack min -16.4
    cells 96027 flops 11466 slvt 9.3% area 11778 um2
    failing    198    -75.1 ps                                           from core_rst
    failing     34    -74.1 ps  u_front.u_parser                         from core_rst
    failing      9    -72.8 ps  u_front                                  from core_rst
    failing     21    -68.3 ps  u_front.u_checker                        from core_rst
    failing      8    -65.6 ps  u_front.u_aligner                        from core_rst
    failing     97    -59.1 ps  u_front.u_planner                        from core_rst
    failing      5    -41.5 ps  u_tokenizer                              from core_rst
    failing     27    -34.3 ps  u_front.u_fill                           from core_rst
    failing     10    -27.6 ps  u_dsc_buffer                             from core_rst

The first run gave -100.3 ps and -26.6 ns, also with every failing endpoint behind ``core_rst``.
That input carries a 580 ps input delay and fans out to every reset flop, and it belongs to the
lane's reset distribution. Paths between registers all meet. We read them with ``report_checks
-from [all_registers -clock_pins]`` on the second database:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst register path slack (ps)
     - Start point
   * - ``u_front.u_checker``
     - +5.0
     - planner register
   * - ``u_front.u_planner``
     - +13.6
     - ``u_front.u_fill.rd_ptr[0]``
   * - ``u_front.u_parser``
     - +17.3
     - planner register
   * - ``u_front``
     - +19.5
     - ``u_front.u_fill.rd_ptr[0]``
   * - ``u_front.u_fill``
     - +39.3
     - ``u_front.u_fill.base_word[2]``
   * - ``u_front.u_aligner``
     - above +80
     -

In the first run the checker's worst register path (+0.5 ps) was the planner's pop into the
queue's 410 entry bits, and about 170 ps of it were fanout buffers behind the pop.

Results
-------

The before column for lane cells is a new synthesis of commit ``54f5780`` with the tools used for
the after column, since the flow's first synthesis (95,003 cells, 9,163 flops) came from an
earlier setup. Cells per unit come from a hierarchical synthesis of ``lti_lane_front`` alone with
the lane's flow settings, which keeps the units apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed WNS at SS (ps)
     - -235.3
     - -75.1, all from ``core_rst``
   * - Placed TNS at SS (ns)
     - -244.7
     - -12.3
   * - Worst decoder register path (ps)
     - -235.3
     - +5.0
   * - Lane cells at synthesis
     - 100,424
     - 100,823
   * - Lane flops at synthesis
     - 11,092
     - 11,466
   * - Fill cells
     - 9,386
     - 10,125
   * - Parser cells
     - 8,622
     - 8,759
   * - Checker cells
     - 4,713
     - 5,913
   * - Planner cells
     - 3,235
     - 3,522
   * - Aligner cells
     - 17,010
     - 14,080
   * - Front glue cells
     - 5,693
     - 5,715
   * - ``cycles_per_block``
     - 561
     - 558

The aligner lost 2,930 cells with its one-hot selects and the replication table. The checker
gained 1,200 with its record register and the fifth queue entry, and the fill gained 739 with the
registered word count. The front is 545 cells smaller, and the flat lane
synthesis 399 cells (0.4%) larger. Small RTL changes move the flat count by about 1,000 cells
here: the synthesis of ``9d31860``, without the replication table, gave 99,698. The lane stays more than
four times its 22,000-cell estimate.

Later attempts
--------------

Two more changes were placed and then taken back in ``6a531fb``, which returns the lane front and
the parser to the RTL of ``2595ad9``.

* ``c02dc56`` loaded a block's first stream words straight from the fill's write registers into
  the landing registers and registered the block's word count. The first text word left three
  cycles earlier and the workload gave 556 cycles per block. Its placement read -92.3 ps WNS and
  -12.5 ns TNS, with 59 parser and 98 checker endpoints failing from one parser register of
  about 70 loads. The change did not touch that loop, so its placement moves by about 100 ps
  from one run to the next.
* ``7ffb671`` gave the parser's window select its own inverted copy of the position's low bits,
  to take the select fanout off the position's arithmetic. Placement put the new register's
  fanout on the same loop, and the parser and checker failed by 184.8 and 204.6 ps from
  ``u_front.u_parser.window_pos_n[3]``.

Not done
--------

* The ``core_rst`` paths are left to the reset distribution, so the lane's WNS of -75.1 ps still
  misses the -47 ps aim for this stage.
* No clock tree or routing was run. The decoder's 5 to 20 ps of register slack leaves little room
  for them, and the planner's pop into the command queue is the first path to watch.
* The parser's position loop is the decoder's weakest path. It met by 17 ps in the placement of
  ``2595ad9`` and failed by 92 ps in the next one, so a clock tree and routing may well undo it.
  The next step is a registered window that the position only shifts.
* The text gaps inside a block (about 20 cycles) and the two cycles that the registered record,
  the written-word count and the text stage add to a block's start were not attacked. Taking the next header before the last text
  word leaves would save a few more cycles per block and needs the block's summary fields held
  past the header.
* The workload's lane 0 replicates only at offsets 1 and 3, so the replication table is checked
  by the bench at those offsets only.
