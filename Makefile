# Sibia-LTI build and check targets
SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

RTL_PKG := rtl/lti_pkg.sv
RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
BENCH := $(sort $(wildcard tb/lti_tb*.sv))
BENCH_BIN := build/bench/obj/Vlti_tb

.PHONY: all ci cases model-test bench xcheck fuzz throughput-variants hot-streams hot-streams-free hot-probe index-release-drop index-held-drop index-random mutant-proofs scan-shift unit-sizes lock signoff-quick clean

all: bench

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -v

# RTL SIMULATION
$(BENCH_BIN): $(RTL) $(MACRO_MODELS) $(BENCH)
	mkdir -p build/bench
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lti_tb -Mdir build/bench/obj -Irtl $(RTL) $(MACRO_MODELS) $(BENCH)

# Sign-off's bench runs by default, each with its plusargs and the first clock's period from
# design.json. A name that design.json lacks runs as +test=NAME.
BENCH_RUNS ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"])')
BENCH_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_PLUSARGS := $(PYTHON) -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"].get(sys.argv[1], "+test=" + sys.argv[1]))'

bench: $(BENCH_BIN)
	@[ -n "$(strip $(BENCH_RUNS))" ] && [ -n "$(BENCH_PERIOD_NS)" ] || { echo "BENCH FAIL: no runs or no clock period from design.json"; exit 1; }
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=build/bench/$$run.log; \
	  plusargs=$$($(BENCH_PLUSARGS) $$run) || { echo "FAIL $$run: no plusargs"; status=1; continue; }; \
	  $(BENCH_BIN) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  grep -h '^FIGURE' $$log | sed "s/^/$$run /"; \
	  if [ $$code = 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|%Error' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (exit $$code, $$log)"; \
	    grep -h '^BENCH FAIL\|%Error' $$log | head -4; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

xcheck:
	bash scripts/xcheck.sh

# THROUGHPUT ON OTHER STREAMS
# Other seeds of the workload and other hot banks (tests/cases/variants), and the 64-block hot stream,
# outside CI and sign-off, whose bench takes at most twelve runs. Each entry is key:case folder:test.
THROUGHPUT_VARIANTS := seed2:variants/seed2:workload seed5:variants/seed5:workload bank4:variants/bank4:hotbank \
  bank5:variants/bank5:hotbank hotstream:.:hotstream

throughput-variants: $(BENCH_BIN)
	@status=0; \
	for variant in $(THROUGHPUT_VARIANTS); do \
	  IFS=: read -r key folder test <<< "$$variant"; \
	  $(BENCH_BIN) +cases=tests/cases/$$folder +test=$$test +period_ns=$(BENCH_PERIOD_NS) > build/bench/variant_$$key.log 2>&1; \
	  grep -h '^FIGURE .*cycles_per_block' build/bench/variant_$$key.log | sed "s/^/$$key /"; \
	  grep -q '^BENCH PASS' build/bench/variant_$$key.log || { grep -h '^BENCH FAIL' build/bench/variant_$$key.log | head -2; status=1; }; \
	done; \
	exit $$status

# HOT-BANK STREAMS
# The streams of model/hot_streams.py, 64 blocks each, every logical bank hot in six of them at 24% to 29%
# of the tokens (three from the workload's writer, three with 72% of the lines repeated), each timed by the
# bench as the hot stream and failing above 560 cycles per block. Outside CI; the table goes to
# build/hotstreams/table.rst.
HOT_STREAMS_OUT := build/hotstreams
HOT_STREAM_KEYS ?= $(shell cd model && $(PYTHON) -c 'import hot_streams; print(" ".join(hot_streams.STREAMS))')

hot-streams: $(BENCH_BIN)
	mkdir -p $(HOT_STREAMS_OUT)
	echo $(HOT_STREAM_KEYS) | tr ' ' '\n' | (cd model && xargs -P $(THREADS) -I{} \
	  $(PYTHON) hot_streams.py $(abspath $(HOT_STREAMS_OUT)) {}) > $(HOT_STREAMS_OUT)/streams.log
	for key in $(HOT_STREAM_KEYS); do \
	  $(BENCH_BIN) +cases=$(HOT_STREAMS_OUT)/$$key +test=hotstream +period_ns=$(BENCH_PERIOD_NS) > $(HOT_STREAMS_OUT)/$$key.log 2>&1; \
	done
	$(PYTHON) scripts/hot_streams_table.py $(HOT_STREAMS_OUT) $(HOT_STREAM_KEYS) > $(HOT_STREAMS_OUT)/table.rst; \
	  status=$$?; cat $(HOT_STREAMS_OUT)/table.rst; exit $$status

# UNSELECTED HOT-BANK STREAMS
# The streams of model/hot_streams_free.py: HOT_FREE_COUNT streams of each logical bank, each the first 64
# blocks of its writer with none selected, counted only when its averages lie inside the hot-bank
# workload's description. Each is timed by the bench as the hot stream. With HOT_FREE_DRIFT=N the
# writer deals out its events' frequencies again every N lines on average; HOT_FREE_TARGET=LOW:HIGH
# bounds the hot shares that the streams aim at, and HOT_FREE_TOKENS=N counts only streams of at least
# N tokens a block. Outside CI; the tables go to
# build/hotfree/table.rst (build/hotfree_dN with drift). One generator per bank runs at once, so this
# takes 8 cores.
HOT_FREE_COUNT ?= 32
HOT_FREE_SEED ?= 100
HOT_FREE_DRIFT ?= 0
HOT_FREE_TARGET ?= 0.245:0.289
HOT_FREE_TOKENS ?= 553
HOT_FREE_OUT := build/hotfree$(if $(filter-out 0,$(HOT_FREE_DRIFT)),_d$(HOT_FREE_DRIFT))$(if \
  $(filter-out 0.245:0.289,$(HOT_FREE_TARGET)),_t$(subst :,_,$(HOT_FREE_TARGET)))$(if $(filter-out 100,$(HOT_FREE_SEED)),_s$(HOT_FREE_SEED))$(if \
  $(filter-out 553,$(HOT_FREE_TOKENS)),_k$(HOT_FREE_TOKENS))

hot-streams-free: $(BENCH_BIN)
	rm -rf $(HOT_FREE_OUT) && mkdir -p $(HOT_FREE_OUT)
	for bank in 0 1 2 3 4 5 6 7; do \
	  (cd model && $(PYTHON) hot_streams_free.py $(abspath $(HOT_FREE_OUT)) $$bank $(HOT_FREE_SEED) $(HOT_FREE_COUNT) $(HOT_FREE_DRIFT) $(HOT_FREE_TARGET) $(HOT_FREE_TOKENS) \
	    > $(abspath $(HOT_FREE_OUT))/streams_$$bank.log) & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	for key in $$(sed -n 's/^STREAM \([fd][0-9]*s[0-9]*\) .*/\1/p' $(HOT_FREE_OUT)/streams_*.log); do \
	  $(BENCH_BIN) +cases=$(HOT_FREE_OUT)/$$key +test=hotstream +period_ns=$(BENCH_PERIOD_NS) > $(HOT_FREE_OUT)/$$key.log 2>&1; \
	done
	$(PYTHON) scripts/hot_streams_free_table.py $(HOT_FREE_OUT) > $(HOT_FREE_OUT)/table.rst; \
	  status=$$?; cat $(HOT_FREE_OUT)/table.rst; exit $$status

# CYCLE ACCOUNTING ON THE HOT STREAM
# The bench with tb/probe bound in, which counts every lane cycle by cause and prints one line per
# block. Not part of the bench that sign-off runs.
PROBE_BIN := build/probe/obj/Vlti_tb
PROBE_ARGS ?= +cases=tests/cases +test=hotstream

$(PROBE_BIN): $(RTL) $(MACRO_MODELS) $(BENCH) tb/probe/lti_hot_probe.sv
	mkdir -p build/probe
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lti_tb -Mdir build/probe/obj -Irtl $(RTL) $(MACRO_MODELS) $(BENCH) tb/probe/lti_hot_probe.sv

hot-probe: $(PROBE_BIN)
	$(PROBE_BIN) $(PROBE_ARGS) +period_ns=0.943 +probe > build/probe/hot_probe.log 2>&1 || true
	$(PYTHON) scripts/hot_probe_sum.py build/probe/hot_probe.log

# INDEX ALONE: DROP AFTER A RELEASE
# A block that waits for a finished block's pages with the output ready, then held, and a block that
# waits behind a finished block of 24 pages while the output runs only until that block's last beat.
# Before the bank counted a releasing block among those that hold pages, both held runs dropped one
# record.
INDEX_UNIT_RTL := rtl/lti_pkg.sv rtl/lti_index.sv rtl/lti_index_bank.sv rtl/lti_emitter.sv rtl/lti_insert_queue.sv \
  rtl/lti_page_pool.sv rtl/lti_ram_1r1w_64x64m.sv rtl/lti_ram_1rw_256x64.sv tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v

index-release-drop:
	mkdir -p build/unit
	$(VERILATOR) --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lti_index_release_tb \
	  -Mdir build/unit/release -Irtl $(INDEX_UNIT_RTL) tb/unit/lti_index_release_tb.sv > build/unit/release.log
	build/unit/release/Vlti_index_release_tb +ready | grep -q '^TEST PASS'
	build/unit/release/Vlti_index_release_tb | grep -E '^(DROP|TEST)'
	build/unit/release/Vlti_index_release_tb | grep -q '^TEST PASS'
	build/unit/release/Vlti_index_release_tb +reopen | grep -E '^(DROP|TEST)'
	build/unit/release/Vlti_index_release_tb +reopen | grep -q '^TEST PASS'

# INDEX ALONE: HELD OUTPUT AGAINST READY OUTPUT
# Two blocks past eight pages in one bank beside a finished block. The held run must drop no more
# records than the ready run.
index-held-drop:
	mkdir -p build/unit
	$(VERILATOR) --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lti_index_held_tb \
	  -Mdir build/unit/held -Irtl $(INDEX_UNIT_RTL) tb/unit/lti_index_held_tb.sv > build/unit/held.log
	build/unit/held/Vlti_index_held_tb +ready > build/unit/held_ready.log
	build/unit/held/Vlti_index_held_tb > build/unit/held_held.log
	@ready=$$(awk '/^DROPS/ {print $$2}' build/unit/held_ready.log); held=$$(awk '/^DROPS/ {print $$2}' build/unit/held_held.log); \
	echo "index-held-drop: $$ready records dropped with the output ready, $$held with it held"; \
	grep -q '^TEST DONE' build/unit/held_ready.log && grep -q '^TEST DONE' build/unit/held_held.log \
	  && [ -n "$$ready" ] && [ -n "$$held" ] && [ "$$held" -le "$$ready" ]

# INDEX ALONE: RANDOM BLOCKS UNDER OUTPUT HOLDS
# Four lanes of random blocks, some past the pool, with the output held for up to 6,000 cycles at
# random or always ready. Every drop is checked against rule 3 in its bank, and a run that stops
# moving for 40,000 cycles fails.
INDEX_RANDOM_SEEDS ?= 20

index-random:
	mkdir -p build/unit
	$(VERILATOR) --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lti_index_random_tb \
	  -Mdir build/unit/random -Irtl $(INDEX_UNIT_RTL) tb/unit/lti_index_random_tb.sv > build/unit/random.log
	@status=0; \
	for seed in $$(seq 1 $(INDEX_RANDOM_SEEDS)); do \
	  for mode in +ready +held; do \
	    build/unit/random/Vlti_index_random_tb +seed=$$seed $$mode > build/unit/random_$$seed$${mode#+}.log 2>&1; \
	    grep -q '^TEST PASS' build/unit/random_$$seed$${mode#+}.log || { grep -h -E '^(DROPS|TEST|BAD)' build/unit/random_$$seed$${mode#+}.log | head -3; status=1; }; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "index-random: $(INDEX_RANDOM_SEEDS) seeds pass with the output held and ready"; \
	exit $$status

# MALFORMED INPUT PROBE
# Blocks made malformed from compressed log text, each followed by a good block, against the model.
# The spoiled case has one wrong expectation and must fail.
FUZZ_SEEDS ?= 20
FUZZ_OUT := build/fuzz

fuzz: $(BENCH_BIN)
	rm -rf $(FUZZ_OUT)
	$(PYTHON) model/fuzz_cases.py --out $(FUZZ_OUT) --seeds $(FUZZ_SEEDS)
	@status=0; \
	for seed in $$(seq 1 $(FUZZ_SEEDS)); do \
	  $(BENCH_BIN) +cases=$(FUZZ_OUT) +test=fuzz_$$seed +period_ns=$(BENCH_PERIOD_NS) > $(FUZZ_OUT)/fuzz_$$seed.log 2>&1; \
	  grep -q '^BENCH PASS' $(FUZZ_OUT)/fuzz_$$seed.log || { echo "FUZZ FAIL fuzz_$$seed"; grep BENCH $(FUZZ_OUT)/fuzz_$$seed.log | head -3; status=1; }; \
	done; \
	$(BENCH_BIN) +cases=$(FUZZ_OUT) +test=fuzz_spoiled +period_ns=$(BENCH_PERIOD_NS) > $(FUZZ_OUT)/fuzz_spoiled.log 2>&1; \
	grep -q '^BENCH FAIL test=fuzz_spoiled.* 0c000000 ' $(FUZZ_OUT)/fuzz_spoiled.log \
	  || { echo "FUZZ FAIL: the spoiled case did not fail on block 0c000000"; status=1; }; \
	[ $$status = 0 ] && echo "FUZZ PASS: $(FUZZ_SEEDS) cases of 80 malformed and 80 good blocks, and the spoiled case fails"; \
	exit $$status

# MUTANT PROOFS
# Survivors of the mutant draws shown equivalent, each beside a mutant that the same proof must
# find different
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py --out build/proofs

# SCAN SHIFT
# NETLIST is a database or a gate-level netlist of LEVEL, by default the level's placed database. At the
# top, PARTITIONS names the lane and index databases or netlists. The second run cuts chain 0 in a copy
# and must fail.
LEVEL ?= lane
SCAN_OUT := build/scan/lti_$(LEVEL)
scan_design = $(or $(NETLIST),build/flow/lti_$(LEVEL)/results/asap7/lti_$(LEVEL)/base/3_place.odb)
scan_options = $(foreach length,$(SCAN_LENGTH),--length $(length)) $(foreach part,$(PARTITIONS),--partition $(part))

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(LEVEL) $(scan_design) --out $(SCAN_OUT) --threads $(THREADS) $(scan_options)
	! $(PYTHON) scripts/scan_shift.py $(LEVEL) $(scan_design) --out $(SCAN_OUT)_cut --threads $(THREADS) \
	  $(scan_options) --cut-link > $(SCAN_OUT)_cut.log 2>&1
	grep -q "^FAIL scan_out\[0\]: .*pattern not seen" $(SCAN_OUT)_cut.log
	@echo "scan_shift: the cut chain failed as it must"

# UNIT SIZES
# Cells and flops per unit from a synthesis of each level that keeps the hierarchy, with the flow's
# settings. The second run reads the top with its dispatcher as a black box and must fail.
UNIT_LEVELS ?= lane index top
UNIT_OUT := build/unit_sizes
unit_sizes = LTI_DONT_USE="$(FLOW_DONT_USE)" choom -n 1000 -- $(PYTHON) scripts/unit_sizes.py

unit-sizes: top-stubs
	$(unit_sizes) $(UNIT_LEVELS) --out $(UNIT_OUT) $(if $(UNIT_FLOW_BUILD),--flow-build $(UNIT_FLOW_BUILD))
	! $(unit_sizes) top --out $(UNIT_OUT)_missing --slang-args "--blackboxed-module lti_dispatcher" \
	  > $(UNIT_OUT)_missing.log 2>&1
	grep -q "^FAIL lti_top: Dispatcher: u_dispatcher matches 0 instances" $(UNIT_OUT)_missing.log
	@echo "unit_sizes: the top without its dispatcher failed as it must"

# SIGN-OFF
lock:
	signoff lock

signoff-quick:
	for level in lti_top lti_lane lti_index; do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.quick || exit 1; \
	done

ci:
	bash scripts/ci.sh

-include flow/flow.mk

clean:
	rm -rf build/bench
