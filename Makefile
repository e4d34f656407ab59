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

.PHONY: all ci cases model-test bench xcheck lock signoff-quick clean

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

bench: $(BENCH_BIN)
	@for test in $(BENCH_RUNS); do \
	  $(BENCH_BIN) +test=$$test +period_ns=0.943 | tail -3; \
	done

xcheck:
	bash scripts/xcheck.sh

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
