Token buffer size trial
=======================

The specification lets ``MAX_TOKEN_BYTES`` lie between 24 and 48 after trial synthesis, and asks
for the value that comes nearest the cell estimates. We synthesized the lane at 24, 32 and 48 with
Yosys (``synth -flatten``, generic cells, macros as black boxes, assertions left out) from commit
``9e3ac44``, with only the package constant changed.

.. list-table::
   :header-rows: 1

   * - ``MAX_TOKEN_BYTES``
     - Generic cells
     - Against 32
   * - 24
     - 174,845
     - -1.6%
   * - 32
     - 177,651
     -
   * - 48
     - 183,997
     - +3.6%

The token buffers, aligners and CRC units that the constant sizes are a small part of the lane,
so no value brings it near the 22,000-cell estimate. The decoder's aligner, planner and fill and
the tokenizer's look-ahead, none of which depend on the constant, make up most of it. We keep 32,
the planned value: 24 would save 1.6% of the cells and split every token of 25 to 32 bytes, and it
would not change the outline or the timing picture. The planned sizes were later set to the
synthesized sizes at 32 bytes (the specification's level table).

These are generic Yosys cells before technology mapping, so they are about 1.8 times the mapped
count (95,003 cells in the flow's first lane synthesis at 32).
