Yosys reading of the RTL against Verilator's
============================================

The first mutant runs (``signoff run signoff/lti_top.toml --only bench,mutants``) stopped on their
no-mutant pass, which runs the bench on the RTL as Yosys reads it. Verilator's build of the same RTL
passed all twelve runs, also from random start states, so the two tools read some RTL differently.
We replaced one module at a time by Yosys's elaboration of it (``read_slang``, ``proc``,
``write_verilog``) in the Verilator bench, and compared the suspect module against its elaboration
side by side over 3,000 random cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Tool's line
     - Cause
     - Fix
   * - mutants, first
     - ``block 0 id 01000000 beat 0 field error code: got summary ...0404c9..., expected ...``
     - ``lti_lane_fill`` wrote ``fill_row``, ``fill_data`` and ``tail`` through a variable-index
       part-select more than once in one loop; Yosys kept one write, so a fill word was lost
       whenever two went to the history in a cycle, and the decoder reported an offset error
     - port fields and tail words set per macro and per word with constant selects
   * - mutants, second
     - ``block 0 id 01000000 carries 488 records, its kept counts sum to 553``
     - the same pattern in ``lti_emitter``'s posting word choice (``take``, ``post_load``,
       ``post_source``)
     - outputs set per bank and per position
   * - mutants, third
     - ``register 002c (DELIM7 written while disabled) reads 00000000, expected 80000001``
     - ``lti_csr`` read the delimiter map through a variable part-select, which Yosys read as zero
     - offset decoded arithmetically, words written and read per index
   * - mutants, fourth
     - ``PASS  mutants      2 of 2 items passed, 859 s``
     - 3 survivors of 30 drawn over all modules and 5 of 20 in control logic, within the bars
     -

The survivors still need better tests: the aligner's text count (``lti_lz4_aligner.sv`` line 330),
the tokenizer's ``at_most_one``, the parser's ``total_words[0]``, the planner's ``cmd_rep[0]`` and
``next_ready8``, an insert queue's ``valid_q[1]``, the front's ``decode_active`` clear and the fill's
``used[macro]``. Other part-selects of this kind may remain in modules that the bench does not
stress. Gate-level simulation has not run yet and is the next check of the synthesized netlists.
