Cause of the throughput miss on other log streams
=================================================

The lanes lose their cycles to the posting page pool, not to the crossbar credits. A block may take
a page in a bank only if the free pages left after the take cover the shortfalls of all older
unfinished blocks (the specification, Page pool rule, rule 2). With four lanes, three older blocks
are open whenever a lane starts a block, and each of them reserves up to eight pages
(``STALL_PAGES``) in every bank, 24 of the 32. The pages of a finished block stay held until the
emitter has sent its last beat, about 100 cycles after the finish. The youngest block may therefore
take a page only while

.. code-block:: text

   finished pages + own pages + sum over older open blocks of max(held, 8) <= 31

so with three older blocks below eight pages, finished blocks and its own pages may hold at most
seven pages in that bank. A finished block with eight pages in a bank (more than 112 records) locks
every younger block out of that bank until it has been sent. The younger lane's descriptor FIFO for
that logical bank fills, and its tokenizer and decoder stop.

Method
------

We ran the bench on a copy of the RTL in the build folder with probes added to the top, which read
lane, station and bank state through hierarchical references. The committed RTL is unchanged, and
the probed bench reproduces all 14 figures of the record Throughput on other log streams. Every lane
cycle was put in one class. A tokenizer stall was traced from the refused logical bank b to station
b XOR lane and on to that lane's insert queue in the index bank, and charged to the first cause
found on that path.

The table gives cycles per block for one lane (the four lanes summed, divided by the blocks).

.. code-block:: text

                                  bank3  bank4  bank7  bank6  seed1  seed2
   bench figure                     558    615    531    612    559    590
   decode, eight bytes taken      512.0  510.6  512.1  511.4  511.8  511.1
   decoder bubbles                 58.8   57.7   56.8   56.6   49.8   49.4
   tokenizer, own stalls            0.7    1.9    0.6    1.3    0.6    1.3
   page pool wait (rule 2)         11.3   40.3    0.8   38.9    7.0   18.9
   credit loops and FIFO drain      2.9    6.1    1.8    5.2    1.9    4.5
   crossbar arbitration loss        0.2    0.4    0.2    0.2    0.1    0.2
   posting port, emitter read       0.1    0.6    0.0    0.2    0.0    0.2
   bank arbitration loss            0.2    0.1    0.1    0.3    0.0    0.3
   lane idle                       93.2   96.4   83.8  110.0   45.0   57.0

Lane idle includes the start and the end of the run, which are long in the 16-block hot-bank
streams. Lane 3, which usually holds the youngest block, takes the largest share of the page waits
(245 of 645 cycles on bank 4). During the waits the bank is in the same state on every stream.

.. code-block:: text

   PROBE page_hold 2 cycles=207 free=14.9 reserve=14.9 held_self=0.0 held_finished=8.0 held_other_open=9.1 other_open_slots=3.00
   PROBE page_hold 3 cycles=245 free=16.6 reserve=17.0 held_self=0.0 held_finished=8.4 held_other_open=7.0 other_open_slots=3.00
   PROBE emitter_busy 1689 open_to_finish_avg 378 finish_to_release_avg 100

The waiting block holds no page in the bank, finished blocks hold eight, and the free pages equal
the reserve of the three older blocks.

Hot logical banks 3 and 4
-------------------------

The RTL treats the logical banks alike. Each hot logical bank lands on four physical banks, one per
lane, and the emitter read and arbitration losses stay below one cycle per block on every stream.
The streams differ, because ``hot_vocabulary`` picks other words for each bank. What sets the figure
is how many blocks need an eighth page in their busiest bank.

.. code-block:: text

   stream  blocks over 112 records  bench      stream  blocks over 112 records  bench
   bank7    0 of 16                  531       seed3    0 of 32                  546
   bank0    3 of 16                  564       seed1    4 of 32                  559
   bank3    4 of 16                  558       seed4    8 of 32                  556
   bank2    5 of 16                  575       seed2   16 of 32                  590
   bank1   10 of 16                  606       seed6   18 of 32                  587
   bank6   10 of 16                  612       seed5   18 of 32                  589
   bank5   11 of 16                  600
   bank4   12 of 16                  615

Credit loops
------------

Both credit loops take five cycles, not four. A staging credit is spent when the lane picks the
descriptor and can be spent again five cycles later (lane output flop, staging, grant, station
credit flop, lane credit flop, counter). The insert loop has the same length. Two entries therefore
give one lane 0.4 descriptors per cycle into one bank, not 0.5. On the idle banks of the ``repeat``
run the probes measured exactly four cycles of outstanding credit per descriptor, which is the
five-cycle period. The hot streams need about 0.22 per cycle, so neither loop binds. Credit stalls
are 2 to 6 cycles per block, and most of them are the FIFO draining after a page wait. A third
insert queue entry moved the figures by at most 6 cycles. Raising ``DSC_CREDITS`` alone cannot work,
because the station's staging keeps only a head and a tail register.

The specification's throughput derivation counts the credit loops and the port occupancy. The pool
is sized for capacity (512 records a bank) and for freedom from deadlock. Rule 2 with four lanes,
however, reserves 4 x 8 = 32 pages, the whole pool, for the blocks being decoded, so nothing is left
for finished blocks that wait for the emitter.

Experiments
-----------

Each change was made in its own copy of the probed RTL and run on the 14 streams. The bench figure
is the bench's ``cycles_per_block``. The lane interval is the mean time between the ends of two
consecutive blocks on one lane, with each lane's first block left out.

* ``INS_CREDITS`` = 3.
* Lane descriptor FIFO of 16 entries per bank instead of 8.
* ``STALL_PAGES`` = 6. Changed alone, it gave no figure on any stream, and on seed 1 the lanes
  waited for pages for about 31,000 cycles, because ``lti_index_bank`` adds eight per opening slot
  in two reserve terms. The run below also has those two terms changed.
* Finished pages counted, where rule 2 takes the free pages plus the pages of finished blocks in the
  bank and still needs a free page for the take.
* No reservation, as a bound.

.. code-block:: text

                 bench figure                                        lane interval
   stream  before  ins 3  fifo 16  stall 6  finished  none      before  finished  finished max
   seed1      559    558      548      541       542   542         564       554           581
   seed2      590    585      561      536       536   536         581       550           563
   seed3      546    545      546      546       546   546         551       551           564
   seed4      556    556      545      533       533   533         560       549           567
   seed5      589    586      559      539       539   539         589       553           583
   seed6      587    581      561      542       542   542         581       548           557
   bank0      564    563      554      519       518   518         568       551           568
   bank1      606    603      571      519       516   516         590       551           560
   bank2      575    573      553      521       518   518         575       547           550
   bank3      558    556      536      513       513   513         575       551           558
   bank4      615    612      577      536       529   529         617       554           565
   bank5      600    600      564      528       512   512         601       548           561
   bank6      612    608      580      524       512   512         608       554           583
   bank7      531    528      518      517       517   517         553       550           559

With finished pages counted, the page waits are gone (0.0 cycles per block on bank 4 and seed 2) and
every stream gives the figures of no reservation at all. The 12 committed bench runs pass on that
copy (``workload`` 542, ``hotbank`` 513, ``ratio3`` 532, ``literals`` 481), and so do the 20 cases
that ``make fuzz`` generates (its spoiled case was not run). ``STALL_PAGES`` = 6 also passes both.
Without any reservation the ``bigbank`` run hangs:

.. code-block:: text

   BENCH FAIL test=bigbank t=30308.492 ns: hang: no beat moved for 30000 cycles, 2 blocks outstanding

Proposed fix
------------

Rule 2 should count the pages held by finished blocks as available. A block may take a free page if
the free pages left after the take, plus the pages of finished blocks in that bank, are at least the
sum of the older shortfalls. The deadlock argument already relies on this sum ("the free pages plus
the pages of finished blocks always cover B's shortfall"), because the emitter returns those pages
depending only on ``m_axis_tready``. Rule 3 is unchanged, so output back-pressure alone still never
drops a record. Under a held output, an older block below eight pages waits for the release instead.

* In ``lti_index_bank.sv``, a 7-bit count per bank of the pages of finished slots (plus the
  finishing slot's pages, minus the released slot's pages), a register for free plus finished pages
  so that the late take only selects, and one more bit in the permission compares. This is about 15
  flops and 100 to 150 cells a bank, or 120 flops and about 1,000 cells in the index (under 1% of
  its planned 99,000). No macro, port or lane change is needed.
* In the specification, rule 2 and its argument (Page pool rule), the five-cycle loops and 0.4 per
  cycle (Credit loops), and the pool occupancy in the throughput derivation.

``STALL_PAGES`` = 6 gives the same figures, but it lowers the no-drop bound from 128 to 96 records a
bank, which changes specified behaviour. A 16-entry FIFO costs about 11,500 flops in the lanes and
still misses on five streams.

We ran ``STALL_PAGES`` = 6 again on the RTL with the release fix of :doc:`page_pool_review`, with the
two reserve terms of ``lti_index_bank.sv`` that add eight pages per opening slot written as
multiples of ``STALL_PAGES``. The twelve bench runs passed (``workload`` 541, ``hotbank`` 513, no
dropped posting), ``make throughput-variants`` passed (seed 2 536, seed 5 539, bank 4 536, bank 5
528), and so did ``make fuzz`` and ``make index-release-drop``. It is not committed. The
reservation can't be lowered alone, because the deadlock argument needs the oldest block to reach
the drop threshold: with a reservation below it, the oldest block can wait below the threshold
while younger blocks below it hold every page. Lowering both moves the no-drop bound to 96
records, and the cases' strict checks (``SAFE_BANK_RECORDS`` in ``model/gen_cases.py``) and the
interface specification assume 128.

Margin and measurement
----------------------

With the fix, the lane interval is 547 to 554 cycles. The remainder over 512 is decoder bubbles (48
to 59 per block), so the margin is 6 to 13 cycles, and single intervals reach 583. The bench figure
and the lane interval also disagree on the 16-block hot-bank streams. Before the change they differ
by up to 22 cycles either way (committed ``hotbank`` 558 against 575), and after it the bench figure
reads 25 to 42 cycles lower. On the 32-block streams the two agree within 16 cycles.

Not done
--------

* No RTL or specification change is committed. ``make throughput-variants`` still fails on the
  committed RTL.
* The fix was simulated only, and the experiment forms the finished-page sum combinationally. Its
  synthesis, timing, area and equivalence are not checked.
* The changed rule is not proven. Its freedom from deadlock rests on the argument above and on the
  ``bigbank``, ``pagepool`` and ``backpressure`` runs.
* Workload seeds 7 to 10 and hot banks at other seeds were not rerun. No three-entry staging buffer
  was tried. Mutants, coverage and sign-off were not run.
