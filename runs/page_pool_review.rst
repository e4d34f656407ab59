Review of the page pool rule change
===================================

The change proposed in :doc:`throughput_cause` (count the pages of finished, unsent blocks as
available in rule 2) was given to a reader with no part in the design or the proposal, with the
requirements, the specification and the record. The reader worked cases against ``lti_index``
alone, in Verilator testbenches that drive its ``ins`` ports and ``m_axis_tready`` directly (the
lanes, the crossbar and the project's bench were not in the loop), and in a small Python model of
the pool. The first case is committed as a test; the other testbenches and the model are scratch
files and are not committed.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Committed RTL. Lane 1's block puts 17 records (two pages) in bank 0 and finishes while
       ``m_axis_tready`` is low; lane 0's block fills the other 30 pages with 480 records and its
       481st waits. The output resumes, lane 1's block is released in bank 0, and in the next cycle
       lane 0's record is dropped with two pages free. The same schedule with the output always
       ready drops nothing. The drop test reads the registered ``pool_empty_q`` and
       ``finished_holds``, which leaves out the slot being released.
     - High. Rule 3 and "output back-pressure alone never drops a record" fail by one cycle.
     - Fixed after the review: the bank keeps the releasing slot in ``finished_holds``
       (``lti_index_bank.sv``), at the cost of one cycle of waiting after such a release. With that change the reader's
       random runs (41 seeds, long output holds) dropped nothing, against 88 to 108 such drops per
       300,000 cycles on the committed RTL.
     - ``make index-release-drop`` (``tb/unit/lti_index_release_tb.sv``, the reader's first case
       with its checks made self-judging): with the output ready ``TEST PASS``; held, ``DROP
       cycle=1108 banks=00000001 free=2`` and ``TEST FAIL`` before the fix, and ``TEST PASS``
       after it. In CI since the fix. The project's bench does not hold the output at this point,
       so its runs passed before the fix, and its twelve runs give the same figures after it
       (``workload`` 559, ``hotbank`` 558).
   * - Proposed rule. A finished block holds eight pages of bank 0, an older block opens, a younger
       block sends 384 records to bank 0, the older one later 128 and the younger 32 more. With the
       output held until the older block's records arrive, the younger block drops 11 to 13
       records; with the output ready, none. The committed rule drops none in both.
     - High. The proposal as written breaks "output back-pressure alone never drops a record".
     - The proposal does not go into the RTL as written. Two candidate rules (finished pages count
       only for blocks under eight pages; a large block does not drop while an older open block
       holds pages in the bank) are untested or unproven.
     - Reader's directed testbench (not committed).

Checked without a fault: deadlock in random full-size runs of the index (41 seeds, FIFO depths 1 to
8, blocks up to 700 records, holds up to 20,000 cycles) and in an exhaustive model of 2 to 3 lanes,
2 banks, 4 to 6 pages; drops below eight pages; a take from an empty pool with the same-cycle
``alloc``; the one-cycle-late permission registers; emitter starvation. Not checked: a four-lane
exhaustive model, the registered form of the finished-page count, throughput with either candidate
rule, and a directed four-lane case that hung on every RTL version, whose cause was not found.

The reader also found the specification's deadlock argument missing the step where a block becomes
the oldest (the older block's own pages then become finished pages), and the record's statement
that output back-pressure alone still never drops a record under the proposal contradicted by both
cases above.

Reopened output
---------------

The same one-cycle drop shows with a larger finished block. A block of 384 records in bank 0 (24
pages) finishes with ``m_axis_tready`` low, a block of 200 records takes the other eight pages and
waits, and the output runs only until the first packet's last beat. The ``+reopen`` run of
``tb/unit/lti_index_release_tb.sv`` gives, on the bank before the fix (``edac692^``) and on the
present one:

.. code-block:: text

   before fix   DROP cycle=1818 banks=00000001 free=24    TEST FAIL: a record dropped after the finished block's release
   present      LAST BEAT cycle=2384 slot=0, drops=0      TEST PASS

``make index-release-drop`` runs it beside the two earlier runs.
