# Sibia-LTI

Sibia-LTI is the ingest engine of a log-management accelerator. It takes independent 4 KB LZ4
blocks of log text on a 128-bit AXI4-Stream, decodes and tokenizes them in four lanes, hashes each
token with CRC-32C, and sends one index packet per block (a 4,096-bit Bloom filter and a posting
list) on a 256-bit AXI4-Stream. A request and acknowledge register port on its own clock sets the
delimiters, the timestamp forms and the enables. The design is SystemVerilog, built for ASAP7 at
1.06 GHz with OpenROAD-flow-scripts in three levels: the lane (hardened once, placed four times),
the index and the top.

![Assembled top, 545.4 x 340.2 um, from the closed layouts of commit 4db2a5b: four lanes (orange) with their history macros, the index (light blue) with its 16 macros (dark blue), and the top's own cells (black) in the north strip, the crossbar band and the south strip](runs/lti_top_assembled.png)

**The design is not signed off.** The RTL passes every bench run at 559 cycles per block. Each
level has been routed to GDS and closed by a scripted stage on its routed database (`make
lane-close`, `index-close`, `top-close`). The closed lane and index pass every check but
record: setup +20.8 and +30.6 ps at SS (+1.5 and +30.6 ps with the port budgets set again from flat timing), hold +3.6 and +1.2 ps, IR drop 0.37% and 0.49%, DRC and
LVS ([lane](runs/lti_lane_close_1.rst), [index](runs/lti_index_close_1.rst), and their supply pins
in [the top's sixth pass](runs/lti_top_route_6.rst)). The top's seventh pass, closed on those
partitions ([record](runs/lti_top_route_7.rst)), passes every check of its own: setup (+23.7 ps at
SS), hold (+6.8 ps at FF), slew, clock slew, port-register skew, IR drop (1.28% VDD, 1.35% VSS
against 2%), routing with no marker, LVS, drc in its drawn windows, structure, crossings, power,
bench, coverage and mutants. Only its levels check stays open, on the partitions. Flat clocks on
extracted parasitics pass at every corner (skew 68 to 83 ps, insertion up to 578.5 ps), and flat
timing passes in both modes at SS, TT and FF. Every open sign-off item stands in `signoff/pending`. The
figures below come from commit `4db2a5b` unless the row names another. Those layouts were built to
the floorplan port budgets, and `make signoff` now rebuilds every level to the budgets from flat
timing that sign-off and the hand-off read.

## Targets and measured results

Placed slack is at SS with 5% derates and 28 ps of setup uncertainty, with ideal clocks and
placement parasitics. Routed slack comes from `signoff run` with extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 4 KB block, sustained log workload | at most 560 | 559 | bench run `workload`, which fails above 560 |
| Dropped postings on the workload | 0 | 0 | bench run `workload` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff run signoff/lti_top.toml --only lock,design,bench` |
| Mutants, top-level draw | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 at ac78fe0 (`--out build/signoff/top_mut_t3`); survivors 29 and 96 proven equivalent (`make mutant-proofs`) | [mutant survivors](runs/mutant_survivors.rst) |
| Mutants, lane-level draw | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at ac78fe0 (`--out build/signoff/lane_mut_t3`) | [mutant survivors](runs/mutant_survivors.rst) |
| Mutants, index-level draw | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 at ac78fe0 (`--out build/signoff/index_mut_t3`) | [mutant survivors](runs/mutant_survivors.rst) |
| Coverage, lines and branches | 90% | passes at every level (index 99.7% and 99.6%), in CI | `signoff run --only coverage` at each level |
| Lane cells | 101,000 planned (first synthesis), 202,000 in the limits, 303,000 allowed | 90,624 routed, buffers and ties aside (passes) | [closed lane](runs/lti_lane_close_1.rst) |
| Index cells | 99,000 planned, 198,000 in the limits, 297,000 allowed | 88,675 routed, buffers and ties aside (passes) | [closed index](runs/lti_index_close_1.rst) |
| Top cells (partitions as black boxes) | 33,000 planned, 66,000 in the limits, 99,000 allowed | 29,459 routed, buffers and ties aside (passes); 32,686 at synthesis | [top seventh pass](runs/lti_top_route_7.rst) |
| Die area goal, lane / index / top | 26,400 / 41,500 / 186,000 um2 | 26,338 / 41,407 / 185,545 um2 (the outlines of the specification's floorplan) | `DIE_AREA` in `flow/lti_*/config.mk` |
| Placed WNS at SS, every level | no worse than -47 ps at this stage | lane -32.1 ps, index -7.8 ps, top +8.7 ps | [lane full pass 2](runs/lti_lane_route_2.rst), [index second pass](runs/lti_index_route_2.rst), [top third pass](runs/lti_top_route_3.rst) |
| Routed setup at SS, lane / index | 0 | +1.5 ps (the lane's `sts_idle` output) / +30.6 ps with the port budgets from flat timing; +20.8 ps / +30.6 ps with the floorplan budgets that the partitions were built to | [rebudget](runs/rebudget_1.rst), [closed lane](runs/lti_lane_close_1.rst), [closed index](runs/lti_index_close_1.rst) |
| Routed hold, lane / index | 0 | +3.6 ps / +1.2 ps at FF | the same |
| Routed setup and hold, top | 0 | setup +23.7 ps at SS, hold +6.8 ps at FF after `make top-close` (passes) | [top seventh pass](runs/lti_top_route_7.rst) |
| Flat setup and hold across the boundaries | 0 | both modes at SS, TT and FF pass at every boundary and inside every level: mission-mode setup +15.9 ps at SS (inside the top; +18.9 ps at worst across a boundary), hold +1.2 ps at FF (inside the index; +12.5 ps across a boundary); shift mode setup +107.5 ps, hold +1.2 ps | [top seventh pass](runs/lti_top_route_7.rst); third pass in [flat timing 2](runs/flat_timing_2.rst) |
| Lane utilization | 54% | 55.9% routed | closed lane |
| Index utilization | 52% | 52.3% routed (52.7% with macros) | closed index |
| Top outline | about 1.6:1, channels at most 10 um | 545.4 x 340.2 um (1.60:1), channels of 8.616 to 8.664 um | `make check-floorplan` on the routed top |
| SLVT share | at most 28% per level | lane 11.1%, index 6.8%, top 22.0% routed | `scripts/check_floorplan.py` on the final databases |
| Scan chains | 4 per partition, 2 at the top, shifted | all 22 chains shift on the closed top with the closed partitions | [top seventh pass](runs/lti_top_route_7.rst) |
| Insertion delay inside a partition | at most 350 ps | lane 254.0 ps, index 323.6 ps at SS, flat | [top seventh pass](runs/lti_top_route_7.rst) |
| Insertion from the top's port | at most 590 ps | top 558.2 ps, lanes up to 568.3 ps, index 578.5 ps at SS (passes) | [top seventh pass](runs/lti_top_route_7.rst) |
| Skew across the hierarchy | at most 100 ps | 82.9 ps at SS, 68.0 ps at TT, 70.8 ps at FF (passes) | [top seventh pass](runs/lti_top_route_7.rst) |
| Port-register skew at the top | 47.15 ps about the mean | 33.2 / 33.6 / 42.7 ps at SS / TT / FF (passes) | [top seventh pass](runs/lti_top_route_7.rst) |
| Clock slew at TT | 60 ps | top 38.4 ps (passes) | [top seventh pass](runs/lti_top_route_7.rst) |
| Routing | no overflow, no router marker | lane, index and top clean; the global router's overflow over the index (1,755, from the 13 nets that must cross it, [record](runs/lti_top_crossings_1.rst)) is moved to M7 by guide | closed lane and index, [top seventh pass](runs/lti_top_route_7.rst) |
| DRC and LVS | no class of error beyond a stock block's | lane and index pass both; top LVS passes, and top drc passes in the 385 of 1,925 windows that the deck drew | closed lane and index, [top seventh pass](runs/lti_top_route_7.rst) |
| IR drop | 0.5% inside a partition, 2% at the top | lane 0.37% (VSS), index 0.49%; top 1.28% VDD and 1.35% VSS (passes) | [top seventh pass](runs/lti_top_route_7.rst) |
| Routed power (TT, workload) | | lane 63.3 mW, index 112.9 mW, whole 389.0 mW | closed lane and index, [top seventh pass](runs/lti_top_route_7.rst) |

## Using the repository

The tools are those of the machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Python 3.11, and `signoff`,
the project's sign-off command. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's self-checks,
checks that the committed cases match their generator, runs `signoff run --only
lock,design,bench,coverage` at every level (mutants too at the top), the four-state simulation,
the lane through placement with its constraint, macro and supply checks, `signoff run --early` at
every level, the floorplan check, the lane's scan shift simulation and the flat scripts' fail case.
Its last run, on a clean clone of commit `032bf80` with an empty `HOME`, passed 16 of 16 steps in
28 minutes beside the clean build (20 minutes on `d9eaa74` with the machine less loaded): the lane's
synthesis and placement and the four-state simulation run side by side.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make model-test` | the model's self-checks |
| `make bench BENCH_RUNS="workload errors"` | builds the testbench in Verilator and runs the named runs |
| `make xcheck` | four-state simulation of the elaborated RTL in Icarus |
| `make mutant-proofs` | equivalence proofs of mutant survivors against the RTL, each beside a caught mutant that its proof must refuse |
| `make scan-shift LEVEL=lane` | shifts a pattern through every scan chain of a level's netlist (`NETLIST=`, default its placed database) |
| `make lane-place`, `index-place`, `top-place` | the flow of a level through placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`, `-check`, `-report`, `-image`) |
| `make lane-views index-views VIEW_STAGE=4_cts` | each partition's LEF and Liberty at slow, typical and fast, each corner in a session of its own |
| `make top-views VIEW_STAGE=6_final` | the block's own LEF and Liberty, the same way, for hand-off |
| `make lane-close index-close top-close` | the closure stage on a routed level: net splits and sizing on its extraction (at the top also delay cells at the hold endpoints and a new route for nets left in a marker), incremental route, threshold swaps, the partitions' supply straps cut back from the edge and written as pin pieces, GDS (variant `close`, the final database) |
| `make top-grt` | the top's global route stage, which allows the overflow over the index and moves the guides of nets across it to M7 |
| `make lane-handoff index-handoff top-handoff` | netlist, SPEF per corner, GDS and mode SDCs beside the views |
| `make handoff` | the hand-off package of every level in `build/handoff`, with a `MANIFEST` of sha256 sums and the commit; fails unless every view comes from a final extracted database (`make handoff-check` shows it failing) |
| `make top-crossings TOP_STAGE=4_cts` | the top's nets with pins on both sides of the index, and the registers and ports each joins |
| `make unit-sizes` | every level synthesized again with its hierarchy kept, cells and flops per unit |
| `make flat-timing`, `make flat-clocks` | the whole design timed flat in OpenSTA, and insertion and skew across the hierarchy against their limits |
| `make flat-budget` | what the top uses of each partition port bus's cycle, and what room the partition's own paths leave, per placement, at SS in mission mode, from the same flat session |
| `make rebudget REBUDGET_LOGS=...` | the partitions' port budgets from flat budget runs, midway between the top's use and the partition's room, written to `constraints/lti_*_rebudget.sdc` |
| `make port-slack PORT_LEVEL=lane PORT_SDC=...` | worst setup slack through each port bus of a partition timed alone at SS with the SDC files given |
| `make flat-check` | both flat scripts on a small three-level case, where they must pass and then fail on four bad inputs |
| `make check-floorplan FLOORPLAN_LEVELS="lane index top"` | outline, utilization, keep-outs, pins, layers, SLVT share and every scan chain of the placed levels |
| `make signoff` | every level from a clean checkout to GDS, the views, `signoff run` at every level and the project's own scripts (hours, outside CI); the lane and the index build side by side with their routes on one lock, and each step's wall time goes to `build/flow/wall_times.txt` |
| `make ci` | everything CI runs |

`build/` holds every result and is never committed. The flow runs through `scripts/flow.sh`, which
redoes a stage only when the content of its inputs changed (`scripts/flow_stamp.py`), so a kept
build folder is reused after a fresh checkout. ORFS's own derived files (processed Liberty under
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

The record item is the one row of `signoff/pending` that stays open at every level (with the top's
levels check, which waits on the partitions). The others are weaknesses that no sign-off check
counts, listed so that they are not lost.

- Top global route. The global router counts the 13 nets across the index as overflow (1,755),
  since it will not put them on M7 there. Each must cross, as the specification's floorplan section
  explains, and no router setting or placement change that we tried kept them off
  ([record](runs/lti_top_crossings_1.rst)). The stage script moves their guides to M7, and detailed
  routing ends clean.
- Top IR drop passes (1.28% VDD, 1.35% VSS on the seventh pass), but the figure depends on how the
  partitions' supply pins are cut: the drop analysis gives each pin shape of a partition an equal
  share of its current at the shape's middle. The partitions' straps are written as pins of 5.4 um
  pieces so that the current enters the top's grid along the straps, as the cells draw it; with one
  shape a strap the sixth pass's top read 6.8% ([record](runs/lti_top_route_6.rst)).
- Port budgets. The partitions' port budgets were set again from flat timing of the final closure
  (`make flat-budget`, `make rebudget`), midway between what the top uses and what the partition's
  own paths leave, and sign-off and hand-off read them (`doc/constraints.rst`,
  [record](runs/rebudget_1.rst)). The flow, the closure, sign-off and hand-off all read them after the
  mission SDC, but the closed layouts in the table were built to the floorplan budgets before them.
  Four lane buses keep 15 to 21 ps between the top's use and the lane's room (`dsc_bank[1]`,
  `dsc_valid`, `dsc_bank[2]`, `sts_idle`), and the lane alone has 1.6 ps of slack on `sts_idle`.
- Record. `runs/signoff.csv` has no row yet. `make signoff` now records each level's figures from
  its whole run of the clean build.
- Clean build. A clean build by `make signoff` has closed the lane and the index to the budgets from
  flat timing ([record](runs/clean_build_1.rst)). The top, the sign-off runs and the project's own
  scripts on it are still to run, so the figures in the table are still those of the earlier layouts.
  Early sign-off runs of the rebuilt partitions miss static IR drop on VSS by about 5% (lane 0.52%,
  index 0.53%, against 0.5%), at clock buffers, where the earlier closures read 0.37% and 0.49%.
- Unread inputs. The index never reads `ins_data` bits 2:0 of physical banks 4 to 7 (12 pins
  without timing arcs), nor bits 2:0 of a token at any bank, since a token's logical bank follows
  from the physical bank and the lane. Only the markers of logical banks 0 and 1, which always
  reach banks 0 to 3, carry data there (`block_id[2:0]` and R[2:0]). A wrong copy of these bits in
  a lane's token descriptor is therefore invisible at the ports ([interface](doc/interface.rst),
  Descriptors between the lanes and the index). The top never reads `csr_addr[1:0]`, as the
  interface specification says.
- Clock gates. No register bank is gated in this release, and the design has no clock gate cell.
- Mutant survivors. The index draw's survivors 8, 15 and 20 change only packet timing, the order of
  posting words and the drops of blocks that overflow a bank beside others, which the
  specification leaves free, so no check can fail them and they are not equivalent. The top
  draw's survivor 104 (`decode_active` left set at the decode end) is equivalent as far as random
  malformed blocks show, but not proven ([record](runs/mutant_survivors.rst)).
- The six-cycle descriptor path is covered by assertions in the top's crossbar stations and in the
  index banks, not by the testbench, which may not reach inside the design.
- The workload run has one cycle of margin (559 against 560), so a change that costs two cycles a
  block fails the bench.
- The lane's and the index's closures were built with older closure scripts, and their last step
  (`close_strap_ends`, with the lane's `close_rails` before it) was run by hand on the kept closed
  databases. `make index-close` and `make lane-close` have since rebuilt both stages from their
  bases in a separate build folder (57 and 47 minutes, one DRT-1231 retry each), and their DEF,
  SPEF, netlist, SDC and edit lists equal the kept ones ([index](runs/lti_index_close_1.rst),
  [lane](runs/lti_lane_close_1.rst)). Run side by side, the lane's closure route was killed for
  memory (the lane's and the index's routes peak at 30 and 34.5 GB on this 47 GB machine), so the
  two routes must run one at a time. `make signoff` builds the two partitions side by side and takes
  their routes in turn on one lock. `scripts/flow_stamp.py` keys synthesis on the mission SDC as well, so
  kept builds of the lane and the index are redone from synthesis.
- Yosys reads some RTL patterns differently from Verilator or renames registers
  ([record](runs/yosys_reading.rst), [rtl check](runs/lane_rtl_check.rst)). Every level's routed
  netlist passes the rtl check and the gate-level bench.
