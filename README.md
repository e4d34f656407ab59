# Sibia-LTI

Sibia-LTI is the ingest engine of a log-management accelerator. It takes independent 4 KB LZ4
blocks of log text on a 128-bit AXI4-Stream, decodes and tokenizes them in four lanes, hashes each
token with CRC-32C, and sends one index packet per block (a 4,096-bit Bloom filter and a posting
list) on a 256-bit AXI4-Stream. A request and acknowledge register port on its own clock sets the
delimiters, the timestamp forms and the enables. The design is SystemVerilog, built for ASAP7 at
1.06 GHz with OpenROAD-flow-scripts in three levels: the lane (hardened once, placed four times),
the index and the top.

![Placed lane, 127.4 x 203.8 um core, history macros in the north corners](runs/lti_lane_placed.png)

**The design is not signed off.** The RTL passes every bench run at 559 cycles per block, and
every level has been placed with scan flops. Placed timing before the clock tree is within the
allowed -47 ps in the lane and at the top, but not yet in the index once its flops are scan
flops. Every level is about four
times its cell estimate. The lane has been taken once to GDS and through a whole sign-off run, on
a slightly earlier RTL, which failed on setup (-36 ps), clock and data slew, a grid cut at its west
edge, two supply opens and its own mutant draw. The index and the top stop at placement. Every
open item stands in `signoff/pending`.

## Targets and measured results

Each row names the run that gave its figure. Placed slack is at SS with 5% derates and 28 ps of
setup uncertainty, with ideal clocks and placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 4 KB block, sustained log workload | at most 560 | 559 | bench run `workload` at commit `1b5e468` |
| Dropped postings on the workload | 0 | 0 | bench run `workload` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff run signoff/lti_top.toml --only lock,design,bench` |
| Mutants | within the bars | 1 of 30 and 4 of 20 survive | [mutant survivors](runs/mutant_survivors.rst) |
| Lane cells | 22,000 planned, 66,000 allowed | 99,702 at synthesis (missed) | lane synthesis at `1b5e468` |
| Index cells | 21,000 planned, 63,000 allowed | 98,810 at synthesis (missed) | index synthesis at `1b5e468` |
| Top cells (partitions as black boxes) | 10,000 planned, 30,000 allowed | 34,669 at synthesis (missed) | first top synthesis, [runs](runs/README.rst) |
| Placed WNS at SS, lane | no worse than -47 ps at this stage | -17.4 ps | [lane placement 4](runs/lti_lane_place_4.rst) |
| Placed WNS at SS, index | no worse than -47 ps at this stage | -79.3 ps with scan flops (missed); -24.8 ps without | [index placements with scan flops](runs/lti_index_place_5.rst), [index placement 4](runs/lti_index_place_4.rst) |
| Placed WNS at SS, top | no worse than -47 ps at this stage | +6.4 ps on placed partition views (estimate), after the scan ports' budgets were settled | [top placement 2](runs/lti_top_place_2.rst) |
| Lane utilization | 54% | 53.3% | lane placement 4 |
| Index utilization | 52% | 57.6% with scan flops (missed); 51.3% on a wider outline whose run was not kept | [index placements with scan flops](runs/lti_index_place_5.rst) |
| Top outline | about 1.6:1, channels at most 10 um | 1.61:1, 8.64 um channels | top configuration |
| SLVT share | at most 28% per level | lane 9.3%, index 6.3%, top 21.5% | lane placement 4, index placement with scan flops, top placement 2 |
| Scan chains | 4 per partition | 4 in the lane and 4 in the index, each shifted in simulation | [scan shift](runs/scan_shift_1.rst) |
| Routed setup and hold, lane | 0 | setup -36.0 ps at SS, hold +0.8 ps (missed) | [lane full pass](runs/lti_lane_route_1.rst), RTL of `a6014c3` |
| Insertion delay and skew, lane | at most 350 ps inside a partition, 100 ps skew | 237 ps mean arrival at SS, 37 ps skew | lane full pass |
| DRC and LVS, lane | no class of error beyond a stock block's | DRC passes; LVS finds VDD and VSS of one macro open (missed) | lane full pass |
| IR drop | 2.5% per rail | not computed, the lane's grid is cut at its west edge | lane full pass |
| Insertion delay from the top's port, skew across the hierarchy | 590 ps, 100 ps | not measured (the top has no clock tree) | |

## Using the repository

The tools are those of the machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Python 3.11, and `signoff`,
the project's sign-off command. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's self-checks,
checks that the committed cases match their generator, runs `signoff run --only
lock,design,bench` at every level (mutants too at the top), the four-state simulation, the lane
through placement with its constraint, macro and supply checks, `signoff run --early` at every
level, the floorplan check and the lane's scan shift simulation. It took 31 minutes on this
machine in its last run, longer than the aimed 20: the lane's synthesis and placement take 21
minutes, the mutants 16 and the four-state simulation 16, side by side, and the scan shift adds
3.5 minutes after the placement.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make model-test` | the model's self-checks |
| `make bench BENCH_RUNS="workload errors"` | builds the testbench in Verilator and runs the named runs |
| `make xcheck` | four-state simulation of the elaborated RTL in Icarus |
| `make scan-shift LEVEL=lane` | shifts a pattern through every scan chain of a level's netlist (`NETLIST=`, default its placed database) |
| `make lane-place`, `index-place` | the flow of a level through placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`, `-check`, `-image`) |
| `make ci` | everything CI runs |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, synchronizer and clock-gate wrappers |
| `tb/` | the top-level testbench, the four-state testbench and the SRAM simulation models |
| `model/` | the Python reference model, the log generator and the LZ4 compressor |
| `tests/cases/` | bench inputs and expected packets, generated by `model/gen_cases.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts per level |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, constraint notes, integration notes and design review |
| `runs/` | the table of runs, run records and layout pictures |

## Open items

- Size. Every level is about four times its estimate. The largest units are the decoder (48,000
  cells in the lane), the tokenizer and descriptor buffers (43,000), and the index's banks with
  their queues and page pools (9,900 each). `MAX_TOKEN_BYTES` stays at 32: at 24 the lane is only
  1.6% smaller ([trial](runs/max_token_bytes.rst)).
- Timing. The lane's checker and parser loop meet with little margin, and their slack moves by up
  to 100 ps between placements ([decoder record](runs/lane_decoder_timing.rst)). The index misses
  by 79 ps once its flops are scan flops, on the emitter's read into each bank's page pool.
- Physical design. The lane has been routed once, to GDS, on the RTL of
  [lane placement 3](runs/lti_lane_place_3.rst), and its whole sign-off run is recorded in
  [lane full pass](runs/lti_lane_route_1.rst). The index and top stop at placement, and the
  partitions' final views, flat timing, the top's IR drop and the rebudget are not done. The top's placement rests on placed partition views, and its
  global route crosses the index on eight control nets ([record](runs/lti_top_place_1.rst)).
- Clock gates. The `lti_clock_gate` wrapper exists, but no register bank is gated yet.
- Scan. The lane and the index are stitched into four chains each after global placement. On the
  placed lane (4 chains of 2,773 flops) and index (3,738 to 3,739) every chain shifts in exactly its
  length ([record](runs/scan_shift_1.rst)). The top's own two chains are not stitched, so the top
  has not been simulated.
- Coverage is not collected yet.
- The six-cycle descriptor path is covered by assertions in the top's crossbar stations and in the
  index banks, not by the testbench, which may not reach inside the design.
- Yosys reads some variable-index part-selects differently from Verilator. Three cases that the
  mutant run exposed (lane fill, emitter, register port) were rewritten with constant selects
  ([record](runs/yosys_reading.rst)). Others may remain, and the gate-level simulation has not run
  yet. Five mutants survive, within the bars; three are judged equivalent and two change only
  throughput ([record](runs/mutant_survivors.rst)).
