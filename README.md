# Sibia-LTI

Sibia-LTI is the ingest engine of a log-management accelerator. It takes independent 4 KB LZ4
blocks of log text on a 128-bit AXI4-Stream, decodes and tokenizes them in four lanes, hashes each
token with CRC-32C, and sends one index packet per block (a 4,096-bit Bloom filter and a posting
list) on a 256-bit AXI4-Stream. A request and acknowledge register port on its own clock sets the
delimiters, the timestamp forms and the enables. The design is SystemVerilog, built for ASAP7 at
1.06 GHz with OpenROAD-flow-scripts in three levels: the lane (hardened once, placed four times),
the index and the top.

![Assembled top, 545.4 x 340.2 um, from the closed layouts of the second clean build (`make top-picture`): four lanes (orange) with their history macros, the index (light blue) with its 16 macros (dark blue), and the top's own cells (black) in the north strip, the crossbar band and the south strip](runs/lti_top_assembled.png)

**Status.** Not signed off. The last layout that signs off every level is the second clean
build's, at `04881fd` (below). It predates the RTL mends listed here, so that layout still holds
the faults they mend. A `make signoff` of `8d21f13` (the present RTL) from a clean checkout, on two
machines, ended in `SIGNOFF FAIL` on one item outside `signoff/pending`: the top's port-register
skew at FF, 49.6 ps about the mean against 47.15 (37 of 533 port registers over, the latest in the
input skid). Sign-off measures each port register against the mean arrival of all the clock's
registers, and the input skid's leaves hang on a branch through the crossbar band whose wires do
not speed up at FF as the rest of the tree's cells do. The top's closure now feeds that branch
again from the tree's root through delay cells, and delays leaves of early port registers
([record](runs/lti_top_port_skew_1.rst)).

A seventh clean build, one `make signoff` of `9a3db14` (the present RTL, constraints and flow) on
an empty build folder, is part-way ([record](runs/clean_build_7.rst)). Both partitions are closed,
and their record and release runs pass every check but `size`, the cell-count rows of
`signoff/pending` (lane: +20.3 ps of setup at SS and +5.4 ps of hold at FF; index: +21.7 and +2.8
ps). The top's routed base fails sign-off's port-register skew at FF as the build of `8d21f13` did
(48.5 ps against 47.15, on the same register), and after the closure's step and threshold ECO
sign-off's `clocks` check passes 16 of 16 items, with the port registers within 22.3, 22.3 and 23.3
ps of the mean at SS, TT and FF (read on a copy of the database before the drive ECO, which
changes no clock net). The step's fed branch comes 11 to 14 ps earlier than it expects, since it
counts its chain of delay buffers and its repeater at the tree stage's mean stage, which drives
more wire, and not the fed cell's sharper input; the worst port register is now an early one of
that branch. The top's record and release runs, `make flat-timing`, `make flat-clocks` and the
other own scripts have not run on this build, so no layout of the present RTL is signed off yet.
The fifth and sixth clean builds ([5](runs/clean_build_5.rst), [6](runs/clean_build_6.rst)) were
lost with their machines before the top's build ended.

Two targets are missed on the present RTL. The lane and the index synthesize to 78,001 and 81,949
cells, buffers and ties aside, against the 66,000 and 63,000 that sign-off allows (one and a half
times the specification's 44,000 and 42,000); both are listed in `signoff/pending`
([lane](runs/lane_cell_reduction_1.rst), [index](runs/index_cell_reduction_1.rst), [synthesis
trials](runs/synthesis_mapping_1.rst), [clock gates](runs/lti_lane_clock_gates_1.rst)). The top
synthesizes to 21,405 cells against 30,000 ([record](runs/top_cell_reduction_1.rst)). The workload
takes 542 cycles per block against 560, but hot-bank streams, described by their averages (24% to
29% of the tokens in one logical bank), are listed at up to 650 cycles per block, a miss (Open
items).

The RTL mends since the second clean build, each with a test in the project's testbench that
fails on the RTL before the mend and passes on the present one:

- a lane hang on malformed blocks ([record](runs/parser_extension_hang.rst), `make fuzz`);
- a register access acknowledged inside a core reset, which lost the write
  ([record](runs/reg_ack_reset.rst), the `registers` run and `+test=reset_ack`);
- an input that took the header of a packet that no lane could start and then held the rest of
  it, with `STATUS[0]` reading idle ([record](runs/input_admission.rst), the `registers` run);
- a record dropped in the cycle after a page release, and one dropped in the cycle of another
  slot's finish ([review](runs/page_pool_review.rst), [record](runs/page_pool_rule_2.rst),
  `make index-release-drop`, `make index-random`);
- the page pool's rule 2, which shut younger blocks out of a bank while a finished block held eight
  pages there ([record](runs/page_pool_rule_2.rst)).

`make flat-timing` fails on negative slack, which `make flat-check` shows on its small case with
core_clk cut to 60 ps. The present RTL passes the bench, the four-state simulation, the fuzz cases
and the index's drop and random cases.

Layout of the present RTL. The lane's and the index's outlines are 128.52 x 194.40 um and 540.0 x
70.20 um, and the top's crossbar band is 59.13 um. After each partition's closure, a threshold ECO
(`make LEVEL-eco`) swaps the drivers of clock nets over 59 ps and the launching registers of
endpoints under 1 ps of hold, and a drive ECO (`make LEVEL-drive`) mends any signal net that the
closed layout's own extraction reads over 320 ps. Every closure and ECO script in `flow/scripts`
runs in `make signoff`; none is left outside the build.

The second clean build signed off every level. A clean build by `make signoff`, on a clean clone of `main` with an empty build folder
([record](runs/clean_build_2.rst), [generated record](runs/clean_build.rst)) rebuilt every level
from the RTL to GDS with the port budgets that the hand-off carries, closed each by its scripted
stage, and judged each by `signoff run`, once to record its figures (`runs/signoff.csv`) and once
with `--release`. It started at `6a13a7b` and was advanced to `04881fd` while it ran, each time
before the step that reads the change. Two changes made while it ran rebuilt stages that had
already run: the index's closure (and with its new views the top from synthesis), and the top's
global route. Its `make signoff` process was stopped three times, and the rest of its recipe ran
through the same make targets (Open items, Build). Its release runs end:

- lane: `SIGNOFF PASS lti_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
- index: `SIGNOFF PASS lti_index: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
- top: `SIGNOFF PASS lti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`, with its
  drc in the 385 of the die's 1,925 windows that the deck draws, and its levels check reading both
  partitions' runs as passed

Its `signoff/pending` was empty. Against release 1.0, the build carries three fixes: the partitions'
clock buffers kept off each other's ground rail (static IR drop on VSS 0.26% at the lane and 0.494%
at the index, against 0.52% and 0.53%), the top's far clock loads fed from earlier tree buffers
(port-register skew 12.8 ps at SS against 80.6), and the index's two far leaf-level clock nets
driven from their leaves' centroid (its port-register skew 25.8 ps at FF, against 48.4 before the
fix). Every level meets setup and hold at SS, TT and FF in both modes, routes with no marker, and
passes LVS, structure, crossings, equivalence, the gate-level bench, coverage and mutants. The
project's own scripts pass on the same build: flat timing in both modes at SS, TT and FF, flat
insertion and skew across the hierarchy, scan shift through all 22 chains, the four-state
simulation, and the floorplan check with utilization and SLVT share. `make rebudget-check` finds
three port budgets outside the window between the top's use and the partition's room, with flat
timing met ([record](runs/rebudget_3.rst)).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from one clean build of that flow: a
clean clone with an empty build folder, started at `bfdccbb` and advanced nine times while it ran,
each time before the step that reads the change, so that every stage ran with the inputs of the
tagged commit (the clone's steps and times are in the [build record](runs/clean_build_1.rst)). The
sign-off runs of every level (`build/signoff/lti_*.full`, `lti_top.record` and `lti_*.release`)
recorded `runs/signoff.csv` and then compared with it. `make handoff` gathered the hand-off package
of the three levels (33 files with their sha256 sums).

What the release gives an integrator: the lane, the index and the top as GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF per corner and an SDC per mode with the port budgets
([integration notes](doc/integration.rst)); every level meets setup and hold at SS, TT and FF in
mission and shift mode, and passes LVS, the gate-level bench, coverage and mutants. The release runs end: lane and index `SIGNOFF FAIL`, 28 passed, failed
`ir`; top `SIGNOFF FAIL`, 28 passed, failed `clocks` and `levels`. Each compares its figures with
`runs/signoff.csv` and passes `record`.

Open in this release, each with its figure and cause in `signoff/pending` and under Open items:
the partitions' IR drop on VSS (lane 0.52%, index 0.53%, against 0.5%), the top's port-register
skew (80.6 ps at SS against 47.15 ps), and the top's levels check, which waits on the partitions.
A step that keeps clock buffers off each other's ground rail, written for the first item after the
release build, is on `main` after the tag and has been run only to the tree stage.

The second clean build after the tag (above) carries fixes for all three; its records are
[clean_build_2](runs/clean_build_2.rst) and `runs/signoff.csv`.

## Targets and measured results

Figures come from the second clean build (started at `6a13a7b`, advanced to `04881fd`; its steps
are in its [record](runs/clean_build_2.rst)) unless a row names another run: the record runs
(`build/signoff/lti_lane.full`, `lti_index.full`, `lti_top.record`, whose figures are in
`runs/signoff.csv`) and the release runs (`build/signoff/lti_*.release`), with extracted
parasitics, at SS with 5% derates and 28 ps of setup uncertainty unless the row names a corner.
That build's RTL predates the changes listed under Status, so its layout figures are not those of
the present RTL, no full build of which is recorded here (Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 4 KB block, sustained log workload | at most 560 | 542 on the present RTL (559 in the second clean build); other workload seeds and hot banks 512 to 539; hot-bank streams of 64 blocks described by their averages (3.3:1 to 3.5:1, 553 to 575 tokens a block, 24% to 29% of the tokens in one logical bank, blocks as the writer gives them) listed at up to 650 at the headers and at the output, a miss after three attempts; 906 such streams, every logical bank hot in 96 or more, took 545 to 624 at the headers and 539 to 630 at the output ([unselected streams](runs/hot_stream_free.rst), [rule 2](runs/page_pool_rule_2.rst), [attempts 2 and 3](runs/hot_stream_attempts.rst)) | bench run `workload` in every sign-off run, which fails above 560; `make throughput-variants`; `make hot-streams-free` |
| Dropped postings on the workload | 0 | 0 | bench run `workload` |
| Bench runs passing | all | 16 of 16 at the top, 15 of 15 at each partition | sign-off `bench` |
| Mutants, top-level draw | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 on the present RTL; both survivors proven equivalent by `make mutant-proofs`: 29 (aligner pick) and 19 (bit 1 of lane 1's slot count, only read as nonzero) | `signoff run --only mutants` (`build/signoff/top_mut3`), [mutant survivors](runs/mutant_survivors.rst) |
| Mutants, lane-level draw | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 on the present RTL (28 of 30 and 19 of 20 before `literals` and `registers` gained the blocks that catch 18 and 92); survivor 5, bit 0 of the CRC mask's sum, proven equivalent by `make mutant-proofs` | `signoff run --only mutants` (`build/signoff/lane_mut3`), [mutant survivors](runs/mutant_survivors.rst) |
| Mutants, index-level draw | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 on the present RTL (27 of 30 before `bigbank` gained the lane-symmetry and sparse-neighbour blocks, which catch 8 and 17); survivor 12, the arbiter's order under an emitter read, only moves a block's finish by a cycle or two | `signoff run --only mutants` (`build/signoff/index_mut1`), [mutant survivors](runs/mutant_survivors.rst) |
| Coverage, lines and branches | 90% | top 99.6% and 99.2% (CI on `cbe2df2`), index 99.7% and 99.6% (present RTL), lane 99.5% and 98.9% (at `f1941cf`) | sign-off `coverage` |
| Lane cells | 22,000 estimated, 44,000 in the limits, 66,000 allowed in synthesis | 78,001 synthesized at `f1941cf`, buffers and ties aside (a miss, in `signoff/pending`) | `signoff run --only size` on the flow's synthesis |
| Index cells | 21,000 estimated, 42,000 in the limits, 63,000 allowed in synthesis | 81,949 synthesized on the present RTL (79,948 before the page pool change; the flow's synthesis moves by about 1,000 cells on small changes), a miss, in `signoff/pending` | `signoff run --only size` on the flow's synthesis |
| Top cells (partitions as black boxes) | 10,000 estimated, 20,000 in the limits, 30,000 allowed in synthesis | 21,405 in the flow's synthesis of the present RTL, buffers and ties aside; the sign-off check needs the partitions' views, not built for this RTL | `make print-top-synth`, [station record](runs/top_cell_reduction_1.rst) |
| Die area goal, lane / index / top | 26,400 / 41,500 / 186,000 um2 | 26,338 / 41,407 / 185,545 um2 (passes) | sign-off `goals` |
| Setup at SS, mission mode, lane / index / top | 0 | +21.1 / +23.9 / +20.7 ps | sign-off `slack` |
| Hold at FF, lane / index / top | 0 | +5.5 / +4.8 / +9.1 ps | sign-off `slack` |
| Setup in shift mode at SS, lane / index / top | 0 | +6,197 / +6,237 / +71.6 ps | sign-off `slack` |
| Flat setup and hold across the boundaries | 0 | both modes at SS, TT and FF pass at every boundary and inside every level: mission-mode setup +20.7 ps at SS (inside the top; +31.9 ps at worst across a boundary, `u_lane3` to the top), hold +3.9 ps at FF (the top to `u_lane2`); shift mode setup +71.6 ps at SS, hold +3.9 ps at FF | `make flat-timing` |
| Lane utilization | 54% | 55.9% routed (55.5% in the floorplan check) | sign-off figure `utilisation_pct` |
| Index utilization | 52% | 52.7% routed (52.4% in the floorplan check) | sign-off figure `utilisation_pct` |
| Top outline | about 1.6:1, channels at most 10 um | 545.4 x 340.2 um (1.60:1) | `make check-floorplan` (clean at every level) |
| SLVT share | at most 28% per level | lane 11.0%, index 6.8%, top 21.2% of cells (passes) | `make check-floorplan` |
| Scan chains | 4 per partition, 2 at the top, shifted | all 22 chains shift on the closed top with the closed partitions (67,597 scan flops, 11,196 shift cycles), and each partition's four alone; each run fails as it must on a cut chain | `make scan-shift` |
| Insertion delay inside a partition | at most 350 ps | lane 244.8 to 249.6 ps, index 340.8 ps at SS in flat timing (pass); mean register arrival alone at SS lane 242.5 ps, index 288.8 ps | sign-off `clocks`, `make flat-clocks` |
| Insertion from the top's port | at most 590 ps | top 550.7 ps, lanes 521.3 to 576.0 ps, index 572.7 ps at SS (pass; 448.5 ps at most at TT, 380.1 at FF) | `make flat-clocks` |
| Skew across the hierarchy | at most 100 ps | 82.4 ps at SS, 64.6 at TT, 59.8 at FF (passes) | `make flat-clocks` |
| Port-register skew | 47.15 ps about the mean | lane 10.7 ps, index 42.1 ps at SS (31.7 at TT, 25.8 at FF), top 12.8 ps at SS (13.1 at TT, 13.9 at FF) (passes); on the present RTL the top read 49.6 ps at FF in a `make signoff` of `8d21f13` (a miss), and a top built on the partitions' tree-stage views read 29.2, 26.5 and 26.6 ps at SS, TT and FF with the closure's step that feeds the input skid's branch from the tree's root (20.6, 22.8 and 31.1 ps before it, a pass already; [record](runs/lti_top_port_skew_1.rst)) | sign-off `clocks` |
| Clock slew at TT | 60 ps | lane 27.9, index 50.9, top 35.3 ps (passes) | sign-off `clocks` |
| Routing | no overflow, no router marker | 0 router violations at every level; the top's global router counts the nets that must cross the index as overflow (1,755, [record](runs/lti_top_crossings_1.rst)), and its stage moves their guides to M7 (19 segments of 14 nets) | sign-off `routing`, [build record](runs/clean_build.rst) |
| DRC and LVS | no class of error beyond a stock block's | every level passes DRC and LVS; the top's drc ran on the 385 of its 1,925 windows that the deck drew (251,445 markers in 19 rules that stock blocks break too, which sign-off does not judge), and its LVS traced the partitions to their pins | sign-off `drc`, `lvs` |
| IR drop | 0.5% inside a partition, 2% at the top | lane 0.26% VSS (0.22% VDD), index 0.494% VSS (0.491% VDD); top 1.37% VDD, 1.52% VSS (passes) | sign-off `ir` |
| Routed power (TT, workload) | | lane 63.4 mW, index 113.0 mW, whole 385.9 mW | sign-off `power` |
| Port budgets against flat timing | each budget between the top's use and the partition's room | 29 of 32 budgets hold; the top uses 26.4 and 18.9 ps more than the budgets of the lane's `dsc_valid` and `dsc_bank[2]` at `u_lane3`, where the lane leaves 45.6 and 61.0 ps, and the index's own paths leave 13.4 ps less than the budget of `ins_lane`, where the top uses 153.6 ps less, so the paths meet timing flat (`make rebudget-check` fails on the three) | `make rebudget-check`, [record](runs/rebudget_3.rst) |

## Using the repository

The tools are those of the machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Python 3.11, and `signoff`,
the project's sign-off command. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's self-checks,
checks that the committed cases match their generator, runs the malformed-input probe (`make fuzz`)
and the index's drop, held-output and random cases, runs `signoff run --only
lock,design,bench,coverage` at every level (mutants too at the top), the four-state simulation,
the lane through placement with its constraint, macro and supply checks, `signoff run --early` at
every level, the floorplan check, the lane's scan shift simulation, the flat scripts' fail case and
the sign-off stamp's case (`make signoff-stamp-check`). Its last run, on a clean clone of `38c04ae` with an empty `HOME`, passed 22 of 22 steps in 40
minutes beside the flow's synthesis of two levels; its top-level mutant draw caught 28 of 30 and
20 of 20 (survivors 19 and 29). The lane's synthesis and placement and the four-state
simulation run side by side.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make model-test` | the model's self-checks |
| `make bench` | builds the testbench in Verilator and runs sign-off's twelve bench runs with their plusargs from `design.json`, failing unless each ends with `BENCH PASS` (`BENCH_RUNS="workload errors"` picks runs, and a name that `design.json` lacks runs as `+test=NAME`) |
| `make xcheck` | four-state simulation of the elaborated RTL in Icarus |
| `make throughput-variants` | the bench on four other workload and hot-bank streams (`tests/cases/variants`) and on the 64-block hot stream (`tests/cases/hotstream`), each failing above 560 cycles per block; the hot stream misses, so the target fails; outside CI |
| `make hot-streams` | 48 hot-bank streams of 64 blocks from `model/hot_streams.py`, every block selected into 3.3:1 to 3.5:1, 553 to 575 tokens and 24% to 29% hot (every logical bank hot in six, half with 72% of the lines repeated), each on the bench as the hot stream; writes `build/hotstreams/table.rst` and fails while any stream is over 560 cycles per block; 36 minutes at four threads beside a flow run, outside CI |
| `make hot-streams-free` | hot-bank streams with no block selected from `model/hot_streams_free.py`: `HOT_FREE_COUNT` streams of each logical bank (32), each the writer's first 64 blocks, counted when the stream's averages lie inside 3.3:1 to 3.5:1, 553 to 575 tokens and 24% to 29% hot; `HOT_FREE_DRIFT`, `HOT_FREE_TARGET`, `HOT_FREE_SEED` and `HOT_FREE_TOKENS` set the event drift, the target shares, the first seed and a token floor; each stream on the bench as the hot stream; writes `table.rst` in its folder under `build/` and fails while any stream is over 560; 8 cores, outside CI |
| `make hot-probe` | the hot stream with a cycle counter bound into the bench, which charges every lane cycle to text, a stall by loop, a decoder bubble by cause or idle time, and prints the averages of blocks 8 to 55; a trace aid, outside CI |
| `make index-release-drop` | the index alone: a block waiting for a finished block's pages, with the output ready, held, and reopened only until the finished block's last beat; none may drop a record (both held runs dropped one before the bank counted a releasing block as holding pages) |
| `make index-held-drop` | the index alone: two blocks past eight pages of one bank beside a finished block; the run with the output held must drop no more records than the run with it ready |
| `make index-random` | the index alone: random blocks from four lanes with the output held at random or ready, 20 seeds (`INDEX_RANDOM_SEEDS`); fails on a hang or on a drop that rule 3 does not allow |
| `make fuzz` | 20 cases of 80 malformed blocks, made from compressed log text by byte flips, truncation, inserted 0xFF runs, moved raw lengths, rewritten tokens, long length extensions and random payloads, each followed by a good block, in the bench against the model (`FUZZ_SEEDS`); a case with one wrong expectation must fail |
| `make mutant-proofs` | equivalence proofs of mutant survivors against the RTL, each beside a caught mutant that its proof must refuse; in CI |
| `make scan-shift LEVEL=lane` | shifts a pattern through every scan chain of a level's netlist (`NETLIST=`, default its placed database) |
| `make lane-place`, `index-place`, `top-place` | the flow of a level through placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`, `-check`, `-report`, `-image`) |
| `make lane-views index-views VIEW_STAGE=4_cts` | each partition's LEF and Liberty at slow, typical and fast, each corner in a session of its own |
| `make top-views VIEW_STAGE=6_final` | the block's own LEF and Liberty, the same way, for hand-off |
| `make lane-close index-close top-close` | the closure stage on a routed level: net splits and sizing on its extraction (at the top also delay cells at the hold endpoints and a new route for nets left in a marker), incremental route, threshold swaps, the partitions' supply straps cut back from the edge and written as pin pieces, GDS (variant `close`, the final database) |
| `make lane-eco index-eco top-eco` | threshold swaps on a closed level, with no wire moved (`flow/scripts/eco_vt.tcl`): the driver of a clock net with a pin over 59 ps of slew at SS, TT or FF goes to a faster threshold, and the launching register of an endpoint under 1 ps of hold to a slower one if setup from it keeps 10 ps; the flow's report and GDS stages then write the final database again. `make signoff` runs it after each closure |
| `make lane-drive index-drive top-drive` | after the threshold ECO, each signal net with a load over 320 ps of slew on the closed layout's own extraction (SS, TT, FF) is mended (`flow/scripts/eco_drive.tcl`): a net of more than 24 loads is split into groups along x, each with a buffer at its centroid, and a smaller one has its driving buffer sized up; the added and resized cells are legalized alone, their nets routed again by the closure's route steps, and the final database and GDS written again; with no such net nothing changes. `make signoff` runs it after each threshold ECO |
| `make top-grt` | the top's global route stage, which allows the overflow over the index and moves the guides of nets across it to M7 |
| `make lane-handoff index-handoff top-handoff` | netlist, SPEF per corner, GDS and mode SDCs beside the views |
| `make handoff` | the hand-off package of every level in `build/handoff`, with a `MANIFEST` of sha256 sums and the commit; fails unless every view comes from a final extracted database (`make handoff-check` shows it failing) |
| `make top-crossings TOP_STAGE=4_cts` | the top's nets with pins on both sides of the index, and the registers and ports each joins |
| `make unit-sizes` | every level synthesized again with its hierarchy kept, cells and flops per unit |
| `make flat-timing`, `make flat-clocks` | the whole design timed flat in OpenSTA, and insertion and skew across the hierarchy against their limits |
| `make flat-budget` | what the top uses of each partition port bus's cycle, and what room the partition's own paths leave, per placement, at SS in mission mode, from the same flat session |
| `make rebudget REBUDGET_LOGS=...` | the partitions' port budgets from flat budget runs, midway between the top's use and the partition's room, written to `constraints/lti_*_rebudget.sdc` |
| `make rebudget-check REBUDGET_LOGS=...` | the committed budgets against a new flat budget measurement: fails where a budget lies outside the top's use and the partition's room |
| `make port-slack PORT_LEVEL=lane PORT_SDC=...` | worst setup slack through each port bus of a partition timed alone at SS with the SDC files given |
| `make flat-check` | the budget check on a hand-written measurement, and both flat scripts on a small three-level case, where they must pass and then fail on bad inputs |
| `make check-floorplan FLOORPLAN_LEVELS="lane index top"` | outline, utilization, keep-outs, pins, layers, SLVT share and every scan chain of the placed levels |
| `make signoff` | every level from a clean checkout to GDS, the views and hand-off, then at every level a `signoff run --record` (the top's without drc, which records no figure) and a `signoff run --release` that compares with the record, beside the project's own scripts, and the build record `runs/clean_build.rst` (hours, outside CI); the lane and the index build side by side with their routes on one lock, the partitions' sign-off runs go one at a time beside the top's build, a sign-off run whose command, tool, settings under `signoff/` and inputs are those of its last run is not run again and gives that run's status (`scripts/signoff_stamp.py`), and each step's wall time goes to `build/flow/wall_times.txt` |
| `make ci` | everything CI runs |

`build/` holds every result and is never committed. The flow runs through `scripts/flow.sh`, which
redoes a stage only when the content of its inputs changed (`scripts/flow_stamp.py`), so a kept
build folder is reused after a fresh checkout. A stage whose inputs changed while it ran is not
stamped, and runs again. ORFS's own derived files (processed Liberty under
`objects/`) are outside those stamps, and one top run redid its stages after the stamps had found
them unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM and synchronizer wrappers |
| `tb/` | the top-level testbench, the four-state testbench and the SRAM simulation models |
| `model/` | the Python reference model, the log generator and the LZ4 compressor |
| `tests/cases/` | bench inputs and expected packets, generated by `model/gen_cases.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts per level |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, constraint notes, integration notes and design review |
| `runs/` | the table of runs, run records and layout pictures |

## Open items

An item that keeps a level from `SIGNOFF PASS` is a row of `signoff/pending` with its figure and
cause. Two are open, the lane's and the index's synthesized cell counts (Status). The top's
port-register skew at FF, which a build of `8d21f13` failed, has no row: the closure now balances
it, but no full build has run that step (Layout of the present RTL, below). The other items
below are weaknesses that no sign-off check counts, listed so that they are not lost.

- Closure routes stop on pins without access point. The incremental detailed route of both
  partitions' closures stopped on DRT-1231, at scan enable pins of nets that the ECO did not
  change and that search and repair had ripped up (the lane twice, the index once). The closure
  frees the failing net and routes again, up to three times, so a third stop fails the closure
  ([lane](runs/lti_lane_close_2.rst), [index](runs/lti_index_route_3.rst)). After a stop it now
  also frees every net into a scan enable pin. The lane's new closure stopped the same way on its
  first route (two scan enable pins in `u_dsc_buffer`), and its second route, with all 327 such
  nets freed, routed with no violation ([record](runs/partition_signoff_1.rst)).
- Cell counts (a miss). The lane synthesizes to 78,001 cells at `f1941cf` and the index to
  81,949 on the present RTL (79,948 before the page pool change), buffers and ties aside, against 66,000 and 63,000 (one and a half times the
  specification's 44,000 and 42,000). A register that holds its value costs its flop and two or
  three gates a bit in this kit, and most flops hold. The largest units were rewritten so that a
  held bit maps to one gate; the changes keep the ports cycle for cycle in all twelve bench runs,
  and after the tree stage's repair the lane reads -8.9 ps and the index -2.3 ps, against -9.0 and
  -21.2 ps in the second clean build. ABC's area mapping and the kit's
  smallest drive strengths took about 9,000 cells more but placed the lane at least 31 ps slower,
  and were reverted ([record](runs/synthesis_mapping_1.rst)). Clock gates inserted in synthesis
  took about 11,000 cells off each partition in trial synthesis. In a trial of the lane through
  the clock tree (on the reverted mapping), scan shifted through the gates, but the tree as the
  flow builds it put the latest flop at 445.5 ps at SS against the 350 ps allowed inside a
  partition, so the gates are not in the flow ([record](runs/lti_lane_clock_gates_1.rst)).
  The top's synthesis gives 21,405 cells against 30,000, after its crossbar stations were
  rewritten with staging rings ([record](runs/top_cell_reduction_1.rst)); its sign-off size check
  needs the partitions' views, which no build of the present RTL has made.

- Closed in the second clean build, each open in release 1.0 ([record](runs/clean_build_2.rst)):
  the partitions' IR drop (a step after the tree keeps clock buffers off each other's ground rail:
  lane 0.26%, index 0.494% on VSS, [cause](runs/ir_drop_1.rst)); the top's port-register skew (far
  clock loads fed from earlier tree buffers: 12.8 ps at SS against 80.6,
  [record](runs/top_clock_tree_1.rst)); and the index's port-register skew at FF, a miss that appeared in this build (its two far leaf-level clock nets driven from their leaves' centroid: 25.8 ps
  against 48.4).
- The index's IR margin is thin: 0.494% on VSS and 0.491% on VDD against 0.5%, both at bank 7's
  Bloom macro.
- The index's closure drives each clock net whose driver stands more than 50 um from its loads'
  centroid from a buffer at that centroid (`LTI_CLOSE_SPLIT_REACH` in `flow/flow.mk`); on the second
  clean build's tree these were its two far leaf-level nets. The threshold was read from that one tree
  (next net of several loads at 43.5 um); a rebuilt tree may put a net just either side of it.
- Top global route. The global router counts the nets across the index as overflow (1,755; 13 nets in
  the crossings record; in the second clean build the guide step moved 19 segments of 14 nets: 10
  data nets, three feed nets of the top's clock tree, and `csr_addr[2]`, whose pin stands beside
  the index's west end and whose guide there reaches into the index's edge gcell),
  since it will not put them on M7 there. Each must cross, as the specification's floorplan section
  explains, and no router setting or placement change that we tried kept them off
  ([record](runs/lti_top_crossings_1.rst)). The stage script moves their guides to M7, and detailed
  routing ends clean.
- Top IR drop passes (1.37% VDD, 1.52% VSS in the second clean build; 1.27% and 1.37% on the
  release build), but the figure depends on how the
  partitions' supply pins are cut: the drop analysis gives each pin shape of a partition an equal
  share of its current at the shape's middle. The partitions' straps are written as pins of 5.4 um
  pieces so that the current enters the top's grid along the straps, as the cells draw it; with one
  shape a strap an earlier top read 6.8% ([record](runs/lti_top_route_6.rst)).
- Port budgets. The partitions were built to the budgets from flat timing of the earlier layouts
  ([record](runs/rebudget_1.rst)). Measured on the second clean build, 29 of the 32 budgets lie
  between the top's use and the partition's room ([record](runs/rebudget_3.rst); 30 of 32 on the
  release build, [record](runs/rebudget_2.rst)). The top uses 26.4 and 18.9 ps more than the
  budgets of two lane outputs at `u_lane3` (`dsc_valid`, `dsc_bank[2]`), where the lane leaves 45.6
  and 61.0 ps beyond them, and the index's own paths leave 13.4 ps less room than the budget of
  `ins_lane`, where the top uses 153.6 ps less; flat timing passes at every boundary. The budgets
  were not set again, since that would rebuild every level.
- Throughput on hot-bank streams (a miss). Streams of 64 blocks of log text whose averages are
  3.3:1 to 3.5:1, 553 to 575 tokens a block and 24% to 29% of the tokens in one logical bank, with
  the blocks as the writer gives them, are listed at up to 650 cycles per block, timed from the
  headers of blocks 8 and 56 and from their last output beats, against 560. The 650 is an
  allowance, not a measurement: on 906 such streams (`make hot-streams-free`, four runs, none with a
  block selected, every logical bank hot in 96 or more) the design took 545 to 624 cycles per
  block at the headers and 539 to 630 at the output, the worst on bank 6, no record dropped
  ([record](runs/hot_stream_free.rst)). The worst stream of a description depends on the writer
  and on how many streams are drawn, so the listed figure stands about 20 cycles above the largest
  measured. On 48 streams in which every block was selected into the same window (`make
  hot-streams`) the range was 548 to 599 and 561 to 616 ([record](runs/hot_stream_range.rst)).
  The page pool's rule 2 kept younger blocks out of a bank while a
  finished, unsent block held pages there ([cause](runs/throughput_cause.rst)); the bank now lets
  a block below eight pages count the finished blocks' pages as free, and beyond eight keeps the
  strict rule, since the rule as first proposed dropped records under held output
  ([review](runs/page_pool_review.rst), `make index-held-drop`). On the committed hot stream
  (`tests/cases/hotstream`, bank 4), the index with no reservation at all gives 561 and 579, so no
  form of rule 2 meets 560 there, and two more attempts, a third staging credit and an earlier
  block hand-off in the lane, give 558 and 577 together ([record](runs/hot_stream_attempts.rst)).
  The trace of that stream finds the output figure set by the emitter: its packets leave back to
  back, about 140 cycles each because the hot bank's posting port is shared with the lanes'
  inserts, plus a five-cycle gap. In such streams a block puts 133 to 167 records in its hot bank on
  average over the stream, and single blocks up to 276, more than the 140 cycles that a block may
  take at 560. The other committed
  streams meet 560 (workload 542, hotbank 513, workload seeds 2 and 5 at 536 and 539, hot banks 4
  and 5 at 529 and 512). The hot streams are outside sign-off's bench, which takes at most twelve
  runs, and outside CI; `make throughput-variants`, `make hot-streams` and `make hot-streams-free`
  run them and fail.
- Layout of the present RTL. The seventh clean build of the present RTL is part-way: both
  partitions' record and release runs pass every check but `size`, and the top has not been judged
  by its record or release run (Status, [record](runs/clean_build_7.rst)). A `make signoff` of
  `8d21f13` failed only the top's port-register skew at FF outside `signoff/pending` (49.6 ps
  against 47.15); the closure's step that answers it ([record](runs/lti_top_port_skew_1.rst)) has
  passed sign-off's `clocks` check on the seventh build's top before its drive ECO, and on a top
  built on the partitions' tree-stage views. The seventh build's drive ECO reads 20 of the top's
  signal nets that it resized still over 320 ps of slew in the flow's estimate, most into
  `u_lane3`'s configuration pins; sign-off's `electrical` check has not run on that top. That step counts a port register that the closure's
  clock cluster or reach step puts behind a clock buffer of its own at its base arrival, counts
  the wire from the tree's root to the branch that it feeds again only as far as a repeater step
  holds it (60 um), feeds only one branch, and does not see the threshold and drive ECOs that
  follow the closure; it aims 20 ps about the mean to leave room for them. On the top built here
  the fed branch came 11 to 14 ps earlier than it expected, since it counts its chain of delay
  buffers and its repeater at the tree stage's mean stage, which drives more wire than the
  chain's, and does not count the fed cell's sharper input; on the seventh clean build's top the
  step took sign-off's FF reading from 48.5 to 23.3 ps ([record](runs/clean_build_7.rst)). Two of the top's changed paths are unchecked in layout: the
  input port's `s_axis_tvalid` path, about 48 ps longer in logic with the lane claim at the port
  ([record](runs/input_admission.rst)), and the crossbar stations' output word, about one gate
  longer ([record](runs/top_cell_reduction_1.rst)). The port budgets were not derived again for
  the new outlines. The index's threshold ECO counts 157 clock pins over 59 ps after its swaps on
  its earlier closure, with 161.75 ps the worst, where sign-off's clock slew check found three
  pins over 60 ps among the 13,966 that it reads: the ECO counts every load of a clock net, tree
  buffers included, so it swaps more drivers than those pins need.
- Build time. A clean build of every level with its sign-off runs takes longer than one working
  session. The partitions' base routes, closure routes and drive-ECO routes take turns on one lock,
  since each needs 32 to 36 GB of the machine's 47, so `make signoff` gives each route 12 threads.
  The lane's detailed route took 57 minutes in the fifth clean build and 2 h 33 min in the sixth,
  on other machines, the sixth with other work beside it; in the fifth both partitions reached
  their views 4 h 36 min after the start. The top's build and the sign-off runs follow. A build
  folder that is lost with its machine is built again from synthesis ([fifth
  build](runs/clean_build_5.rst), [sixth build](runs/clean_build_6.rst), both lost so).
- Build. Neither finished clean build ran from one commit in one `make signoff` process. The second's clone
  was advanced while it ran, each time before the step that reads the change, and its `make signoff`
  was stopped three times (at a session's end, to redo the index's closure, and to start the
  index's record run again once the pending rows were gone); the rest of its recipe ran through the
  same make targets (`index-close`, `index-views`, `signoff-index`, `release-index`, `top-build`,
  `top-runs`, `signoff-own`, `build-record`), the sign-off stamps skipping the runs whose inputs had
  not changed ([record](runs/clean_build_2.rst)). The machine's 47 GB hold one partition route, or
  one top sign-off run beside two partition runs, at a time.
- Unread inputs. The index never reads `ins_data` bits 2:0 of physical banks 4 to 7 (12 pins
  without timing arcs), nor bits 2:0 of a token at any bank, since a token's logical bank follows
  from the physical bank and the lane. Only the markers of logical banks 0 and 1, which always
  reach banks 0 to 3, carry data there (`block_id[2:0]` and R[2:0]). A wrong copy of these bits in
  a lane's token descriptor is therefore invisible at the ports ([interface](doc/interface.rst),
  Descriptors between the lanes and the index). The top never reads `csr_addr[1:0]`, as the
  interface specification says.
- Clock gates. No register bank is gated in this release, and the design has no clock gate cell.
- Mutant survivors on the RTL with fewer cells. The index draw's new survivors 13 and 18 change,
  from a reading of the RTL that was not proven, only which lane a bank serves first and when the
  emitter reads a bank. The top draw's survivor 105 (lane 1's fill writes the fourth word of a
  beat pair only once its beat is the head) halves the fill while the decoder writes every cycle. The `ratio3` run now bounds
  each block's link time and catches it. The notes below are on the earlier draws
  ([record](runs/mutant_survivors.rst)).
- Fill rate. While the decoder writes every cycle, the link stalls one cycle after every four or
  five beats of a packet, so the fill keeps about 13 bytes per cycle, not the specification's 16.
  The blocks of `ratio3` still hold the link at most 106 cycles against 140. The cause was not traced in
  the RTL ([record](runs/mutant_survivors.rst)).
- Mutant survivors. The index draw's survivors 15 and 20 change only packet timing, the order of
  posting words and the drops of blocks that overflow a bank beside others, which the
  specification leaves free, so no check at the ports can fail them and they are not equivalent.
  Survivor 8 breaks a stated rule: an uncontended first token of lane 3 in bank 6 waits one cycle
  more than the six-cycle path allows. The bank's own assertion excuses that wait as a page wait.
  The bench now requires the same text alone on each lane to give its summary equally late, and
  `bigbank` catches it there. Of the present draw's survivors, 17 (a wrong skip request of bank 5)
  is now caught by the posting rate rule beside a block of one token per bank, and 12 (lane 0
  held behind an emitter read in one turn of bank 5's arbiter) stays a survivor, since it only moves
  a block's finish by a cycle or two ([record](runs/mutant_survivors.rst)). The top
  draw's survivor 104 (`decode_active` left set at the decode end) is not equivalent. After a
  length error its parser can start a stream read as the next header is taken, and the read lands
  in the next block. The `errors` run now ends with planned pairs that catch it, and the top's
  draw at a782980 catches 29 of 30 and 19 of 20, with survivors 29 and 96 only
  ([record](runs/mutant_survivors.rst)). The release runs in the table predate the pairs.
- The six-cycle descriptor path is covered by assertions in the top's crossbar stations and in the
  index banks, not by the testbench, which may not reach inside the design.
- The workload run has 18 cycles of margin (542 against 560). The hot-bank streams have none
  (above).
- The closures still stop at times on DRT-1231 (a pin without access point), and the closure's
  retry, which routes those nets again without their wires, handles it.
- The top's drc covers only the windows that the deck draws. Sign-off lists antenna as not
  applicable at every level. IR drop is analysed per level only.
- ABC gets no delay target at any level (the platform's period search finds no create_clock in the
  flow SDCs).
- Yosys reads some RTL patterns differently from Verilator or renames registers
  ([record](runs/yosys_reading.rst), [rtl check](runs/lane_rtl_check.rst)). Every level's routed
  netlist passes the rtl check and the gate-level bench.
