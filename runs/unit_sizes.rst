Cells and flops per unit
========================

The flow synthesizes each level flat, so its netlist gives cells per level only. To see what every
unit costs we synthesized all three levels again with the hierarchy kept, at commit ``48f6fd7``
and again at ``54c79e1``, whose script only adds two rows to the table for the specification.
Both runs gave the same counts:

.. code-block:: text

   make unit-sizes UNIT_FLOW_BUILD=<build folder of the flow>/flow

``scripts/unit_sizes.tcl`` runs inside each level's own flow environment (the platform's
``run-yosys`` target with the level's ``config.mk``), so it reads the same RTL, libraries, dont-use
list (``FLOW_DONT_USE``), ``SYNTH_ARGS``, canonicalize script and ABC script as the flow. It repeats
the flow's synthesis steps without ``-flatten``. ``UNIT_FLOW_BUILD`` pointed at the build folder
whose flow had synthesized the same RTL, so that the script could compare with its
``1_2_yosys.v``. The three levels ran side by side in about 40 s (top) to 190 s (lane), under 610 MB
each.

Yosys's own lines (``stat -top``, ``unit_stat.txt`` of each level):

.. code-block:: text

   107723  1.4E+04 lti_lane
   Chip area for top module '\lti_lane': 14016.896980
     of which used for sequential elements: 3456.043200 (24.66%)
   101621 1.99E+04 lti_index
   Chip area for top module '\lti_index': 19887.409740
     of which used for sequential elements: 4410.158400 (22.18%)
    31760 4.25E+03 lti_top
   Chip area for top module '\lti_top': 4248.947340
     of which used for sequential elements: 1621.587600 (38.16%)

The flow's own synthesis of the same RTL gave these lines (``synth_stat.txt``):

.. code-block:: text

   100722 1.33E+04 cells        (lti_lane, Chip area 13335.95)
    32691 4.09E+03 cells        (lti_top)

The index's ``synth_stat.txt`` in that build folder is empty, so its flat count (97,456) is the
number of cell instances in its ``1_2_yosys.v``. Counted the same way, the lane and top netlists
give 100,722 and 32,691, equal to their stat lines.

.. list-table:: Hierarchy kept against flat
   :header-rows: 1

   * - Level
     - Cells, flat
     - Cells, hierarchy kept
     - Flops, flat
     - Flops, hierarchy kept
   * - Lane
     - 100,722
     - 107,723 (+7.0%)
     - 11,741
     - 11,852
   * - Index
     - 97,456
     - 101,621 (+4.3%)
     - 15,085
     - 15,124
   * - Top
     - 32,691
     - 31,760 (-2.8%)
     - 5,558
     - 5,558

The script's table per level (``build/unit_sizes/unit_sizes.txt``):

.. code-block:: text

   lti_lane
     Unit                                          Inst    Cells  Share   Flops    Flat
     Fill                                             1    9,542   8.9%   1,096   1,095
     Parser                                           1    8,234   7.6%     611     611
     Checker                                          1    5,371   5.0%     608     607
     Planner                                          1    3,585   3.3%     228     225
     Output aligner                                   1   17,214  16.0%   1,839   1,838
     Front (history ports)                            1    5,683   5.3%     678     666
     Tokenizer                                        1   18,693  17.4%   2,595   2,508
     Timestamp recognizers                            8    1,699   1.6%       0       0
     Token aligners                                   2    4,426   4.1%       0       0
     CRC units                                        2    9,445   8.8%     322     321
     Descriptor buffers                               1   19,992  18.6%   3,128   3,128
     Lane ports and configuration                     1    3,835   3.6%     747     742
     Standard cells                                      107,719         11,852
     Macros                                                    4
     Total as the flow counts                            107,723

   lti_index
     Unit                                          Inst    Cells  Share   Flops    Flat
     Insert queues                                   32   14,880  14.6%   3,008   3,008
     Bank Bloom and posting logic                     8   41,316  40.7%   5,768   5,726
     Page pools                                       8   22,551  22.2%   2,664   2,584
     Emitter                                          1   16,314  16.1%   2,268   2,257
     Slot logic and ports                             1    6,544   6.4%   1,416   1,510
     Standard cells                                      101,605         15,124
     Macros                                                   16
     Total as the flow counts                            101,621

   lti_top
     Unit                                          Inst    Cells  Share   Flops    Flat
     Input skid                                       1    1,104   3.5%     261     261
     Dispatcher                                       1    2,453   7.7%     550     550
     Crossbar stations (staging and arbiters)         8   22,841  71.9%   3,656   3,656
     Register port, reg_clk side                      1      357   1.1%      84      84
     Registers (CSR), core side                       1    2,745   8.6%     472     472
     Output skid                                      1    2,184   6.9%     517     517
     Synchronizers                                    5       31   0.1%      10      10
     Top ports and partition wiring                   1       40   0.1%       8       8
     Standard cells                                       31,755          5,558
     Black boxes (partitions)                                  5
     Total as the flow counts                             31,760

   unit_sizes: every expected unit found

The flat column counts each flop of the flow's netlist under the unit that its register name
points to. Flops agree within 1%. The lane keeps 111 more with its hierarchy, 87 of them in the
tokenizer. Flattening can merge or remove a register whose duplicate or load sits across a unit
boundary, and we did not trace which registers these are. At the index about 90 flops move between the pools and the slot logic, where a register
merged across the boundary keeps the name of one side.

Cells differ more than flops because ABC maps each module alone. At the top, whose flops are equal,
the hierarchical map has about 2,300 fewer AO21 and 1,700 fewer NAND2 cells than the flat one and
about 1,200 more AND2 and 1,100 more AND3, so the difference is in the choice of gates, not in logic
kept or removed. Cells per unit are therefore good to a few percent. The flat netlist cannot give
them, since its combinational cells have no unit name.

The target then read the top with ``--blackboxed-module lti_dispatcher`` and required the script to
fail. It did (``build/unit_sizes_missing.log``):

.. code-block:: text

   FAIL lti_top: Dispatcher: u_dispatcher matches 0 instances, expected 1
   FAIL lti_top: 6 black boxes, expected 5
   unit_sizes: the top without its dispatcher failed as it must

Not checked:

* The flat reference netlists were made in another build folder, from 24 to 26 December. No file
  under ``rtl/`` was committed after 24 December 03:03, and the flop counts per unit agree, but
  their flow stamps were not compared with this checkout's.
* The flow's ABC delay target is read from the flow SDC by the platform's pattern. It finds none at
  the lane and the index, and at the top it takes the word ``bound`` from a comment (``Setting clock
  period to bound`` in the top's log). The platform's ABC speed script has no ``{D}`` in it, so the
  target changes no mapping in the flow or in this run, but the top's flow SDC comment should not
  match the pattern.
* No other failure than a missing dispatcher was tried.
