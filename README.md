# Sibia-LTI

Sibia-LTI is the ingest engine of a log-management accelerator. It takes independent 4 KB LZ4
blocks of log text on a 128-bit AXI4-Stream, decodes and tokenizes them in four lanes, hashes each
token with CRC-32C, and sends one index packet per block (a 4,096-bit Bloom filter and a posting
list) on a 256-bit AXI4-Stream. A request and acknowledge register port on its own clock sets the
delimiters, the timestamp forms and the enables. The design is SystemVerilog, built for ASAP7 at
1.06 GHz with OpenROAD-flow-scripts in three levels: the lane (hardened once, placed four times),
the index and the top.

![Routed lane of commit bafc755, 127.4 x 203.8 um core, history macros in the north corners](runs/lti_lane_6_final.png)

**The design is not signed off.** The RTL passes every bench run at 559 cycles per block. With
scan flops every level places within the -47 ps allowed before the clock tree (lane -32.1 ps,
index -7.8 ps, top +20.7 ps). The lane's closed database (`make lane-close`) passes setup
(+20.8 ps), hold, IR drop (0.37%), DRC, LVS and 24 sign-off checks, and fails on size and record
([record](runs/lti_lane_close_1.rst)). The index's second full pass fails on setup (-27.0 ps),
hold (-1.1 ps) and 29 slew pins at FF ([record](runs/lti_index_route_2.rst)). The top has been
detail-routed with about 180 router violations at the partitions' edges and has no GDS or sign-off
run yet ([record](runs/lti_top_route_2.rst)). Every level is four to five times its cell estimate.
Every open item stands in `signoff/pending`. The table below still gives the figures of the
earlier runs it names.

## Targets and measured results

Placed slack is at SS with 5% derates and 28 ps of setup uncertainty, with ideal clocks and
placement parasitics. Routed slack comes from `signoff run` with extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 4 KB block, sustained log workload | at most 560 | 559 | bench run `workload`, which now fails above 560 |
| Dropped postings on the workload | 0 | 0 | bench run `workload` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff run signoff/lti_top.toml --only lock,design,bench` |
| Mutants, top-level draw | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20 | [mutant survivors](runs/mutant_survivors.rst) |
| Mutants, lane-level draw | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (was 24 and 13) | [mutant survivors](runs/mutant_survivors.rst) |
| Mutants, index-level draw | 26 of 30 and 14 of 20 | 22 of 30 (missed) and 20 of 20 | [index full pass](runs/lti_index_route_1.rst) |
| Coverage, lines and branches | 90% | passes at every level, now in CI | `signoff run --only coverage` at each level |
| Lane cells | 22,000 planned, 66,000 allowed | 100,722 at synthesis (missed) | lane synthesis at `bafc755` |
| Index cells | 21,000 planned, 63,000 allowed | 97,456 at synthesis (missed) | index synthesis at `903bb69` |
| Top cells (partitions as black boxes) | 10,000 planned, 30,000 allowed | 32,691 at synthesis (missed) | top synthesis at `019ec28` |
| Placed WNS at SS, lane | no worse than -47 ps at this stage | -32.1 ps, +0.9 ps after the clock tree | [lane full pass 2](runs/lti_lane_route_2.rst), commit `bafc755` |
| Placed WNS at SS, index | no worse than -47 ps at this stage | -9.0 ps with scan flops | [index placements 11 to 14](runs/lti_index_place_7.rst) |
| Placed WNS at SS, top | no worse than -47 ps at this stage | -130.0 ps on the taller index (missed); +6.4 ps on the old outline | [top placement 3](runs/lti_top_place_3.rst), [top placement 2](runs/lti_top_place_2.rst) |
| Lane utilization | 54% | 54.1% | lane of `bafc755` |
| Index utilization | 52% | 50.7% on a 538.92 x 75.6 um core | [index placements 11 to 14](runs/lti_index_place_7.rst) |
| Top outline | about 1.6:1, channels at most 10 um | 545.4 x 340.2 um (1.60:1), 8.64 um channels | [top placement 3](runs/lti_top_place_3.rst) |
| SLVT share | at most 28% per level | lane 10.7%, index 6.0%, top 21.3% | `scripts/check_floorplan.py` on the placed levels |
| Scan chains | 4 per partition, 2 at the top | 4, 4 and 2 stitched; lane and index shifted in simulation | [scan shift](runs/scan_shift_1.rst), [top placement 3](runs/lti_top_place_3.rst) |
| Routed setup and hold, index | 0 | setup -56.2 ps at SS, hold -5.3 ps at FF (missed) | [index full pass](runs/lti_index_route_1.rst), RTL of `1a44eaa` |
| Routed setup and hold, lane | 0 | setup -38.6 ps at SS (missed), hold +3.6 ps | [lane full pass 2](runs/lti_lane_route_2.rst), commit `bafc755` |
| Insertion delay inside a partition | at most 350 ps | lane 241 ps (skew 30 ps), index 291 ps (skew 101 ps) mean arrival at SS | lane full pass 2, index full pass |
| Insertion from the top's port, skew across the hierarchy | 590 ps, 100 ps | 808 ps at the top's own flops, 567 ps of setup skew (missed) | [top placement 3](runs/lti_top_place_3.rst) |
| DRC and LVS | no class of error beyond a stock block's | lane and index pass both | lane full pass 2, index full pass |
| IR drop inside a partition | 0.5% | index 0.49%; lane 11.3% at a history macro (missed) | index full pass, lane full pass 2 |
| Routed power | | lane 63.3 mW, index 116.2 mW (typical, workload activity) | lane full pass 2, index full pass |

## Using the repository

The tools are those of the machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Python 3.11, and `signoff`,
the project's sign-off command. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model's self-checks,
checks that the committed cases match their generator, runs `signoff run --only
lock,design,bench,coverage` at every level (mutants too at the top), the four-state simulation,
the lane through placement with its constraint, macro and supply checks, `signoff run --early` at
every level, the floorplan check, the lane's scan shift simulation and the flat scripts' fail case.
Its last run, on a clean clone of commit `5c33a8c` with an empty `HOME`, passed 15 of 15 steps in
31 minutes, longer than the aimed 20, on a machine that was also routing the lane: the lane's
synthesis and placement take 24 minutes, the mutants and coverage 11 and the four-state simulation
19, side by side, and the scan shift adds 4 minutes after the placement.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make model-test` | the model's self-checks |
| `make bench BENCH_RUNS="workload errors"` | builds the testbench in Verilator and runs the named runs |
| `make xcheck` | four-state simulation of the elaborated RTL in Icarus |
| `make scan-shift LEVEL=lane` | shifts a pattern through every scan chain of a level's netlist (`NETLIST=`, default its placed database) |
| `make lane-place`, `index-place`, `top-place` | the flow of a level through placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`, `-check`, `-report`, `-image`) |
| `make lane-views index-views VIEW_STAGE=4_cts` | each partition's LEF and Liberty at slow, typical and fast, each corner in a session of its own |
| `make lane-handoff index-handoff top-handoff` | netlist, SPEF per corner and mode SDCs beside the views |
| `make flat-timing`, `make flat-clocks` | the whole design timed flat in OpenSTA, and insertion and skew across the hierarchy against their limits |
| `make flat-check` | both flat scripts on a small three-level case, where they must pass and then fail on four bad inputs |
| `make check-floorplan FLOORPLAN_LEVELS="lane index top"` | outline, utilization, keep-outs, pins, layers, SLVT share and every scan chain of the placed levels |
| `make signoff` | every level from a clean checkout to GDS, the views, `signoff run` at every level and the project's own scripts (hours, outside CI) |
| `make ci` | everything CI runs |

`build/` holds every result and is never committed. The flow runs through `scripts/flow.sh`, which
redoes a stage only when the content of its inputs changed (`scripts/flow_stamp.py`), so a kept
build folder is reused after a fresh checkout. ORFS's own derived files (processed Liberty under
`objects/`) are outside those stamps, and one top run redid its stages after the stamps had found
them unchanged.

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

- Size. Every level is four to five times its estimate. The largest units are the decoder and the
  tokenizer with its descriptor buffers in the lane, and the index's banks with their queues and
  page pools. `MAX_TOKEN_BYTES` stays at 32: at 24 the lane is only 1.6% smaller
  ([trial](runs/max_token_bytes.rst)).
- Timing. The index routed at -56.2 ps on its page pool's slot select into the posting write
  data, on the RTL before its last change. On the current RTL one bank path (queue head, grant,
  `reserve_q`) swings by up to 130 ps between placements ([record](runs/lti_index_place_7.rst)).
  The top misses its placed target on the new outline at its input skid (-130.0 ps).
- Clock tree at the top. With the partitions' views carrying their own insertion delay, the tree
  builder clocks the lane pins at 254 ps and the top's own flops at up to 808 ps, against 590 ps
  from the port and 100 ps of skew ([record](runs/lti_top_place_3.rst)). The top has not been
  routed past global routing, and its global route needs its overflow over the index allowed
  ([record](runs/lti_top_route_1.rst)).
- Physical design. The lane (at `bafc755`) and the index (at `1a44eaa`, before its last RTL
  change) have each been through a full pass. The lane's history macros are fed only through the
  core straps below them (11.3% drop); their straps must become supply pins. The partitions' final views, flat timing on extracted parasitics at every level, the top's
  IR drop and the rebudget are not done.
- Slew. The index's routed clock leaves reach 112.6 ps at TT (60 allowed) and 25 data pins exceed
  320 ps. The flow's repair now aims 20% under the data limit, which the index's tree and
  placement stages did not yet have.
- Unread inputs. The index never reads `ins_data` bits 2:0 of banks 4 to 7, and the bench cannot
  see those bits of a token at the lane port.
- Clock gates. The `lti_clock_gate` wrapper exists, but no register bank is gated yet.
- Scan. Every level is stitched (four chains in each partition, two at the top). The routed lane
  and index shift in simulation ([record](runs/scan_shift_1.rst), [lane full pass 2](runs/lti_lane_route_2.rst));
  the top has not been shifted.
- The six-cycle descriptor path is covered by assertions in the top's crossbar stations and in the
  index banks, not by the testbench, which may not reach inside the design.
- The workload run has one cycle of margin (559 against 560), so a change that costs two cycles a
  block fails the bench.
- Yosys reads some RTL patterns differently from Verilator or renames registers
  ([record](runs/yosys_reading.rst), [rtl check](runs/lane_rtl_check.rst)). The index's routed
  netlist passes the rtl check and the gate-level bench.
