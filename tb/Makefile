# ============================================================================
# Makefile -- testbench builds and runs outside sign-off
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD   := $(ROOT)/build/bench
RTL_ROOT ?= $(ROOT)
RTL     := $(shell python3 -c "import json; print(' '.join('$(RTL_ROOT)/' + f for f in json.load(open('$(RTL_ROOT)/design.json'))['files']))")
BENCH   := $(ROOT)/tb/polecat_ms_tb.sv
RUNS    := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(ROOT)/design.json'))['bench']['plusargs']))")
FAKERAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
MODELS  := $(BUILD)/fakeram_256x64.v $(ROOT)/tb/models/fakeregfile_64x64.v $(ROOT)/tb/models/icg_model.v
PERIOD  := 1.176

# Light C++ optimisation, as in sign-off: the bench's long processes otherwise take minutes
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP --top-module polecat_ms_tb -j 2 \
                   --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1"

.PHONY: bench bench-s3 cases model-test

# ----------------------------------------------------------------------------
# Macro model
# ----------------------------------------------------------------------------
# The kit's model ORs each write into the old word, where the macro overwrites.
$(BUILD)/fakeram_256x64.v: $(FAKERAM)
	mkdir -p $(BUILD)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
$(BUILD)/s5/bench: $(RTL) $(BENCH) $(MODELS)
	mkdir -p $(BUILD)/s5
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/s5/obj -o $@ $(MODELS) $(RTL) $(BENCH)

$(BUILD)/s3/bench: $(RTL) $(BENCH) $(MODELS)
	mkdir -p $(BUILD)/s3
	verilator $(VERILATOR_FLAGS) -GSIMPLE_DECODERS=3 +define+BENCH_PARAMETER \
	    --Mdir $(BUILD)/s3/obj -o $@ $(MODELS) $(RTL) $(BENCH)

# ----------------------------------------------------------------------------
# Runs, from the project's root as in sign-off
# ----------------------------------------------------------------------------
define run_all
	cd $(ROOT) && passed=0 && failed=0 && \
	for run in $(RUNS); do \
	    log=$(BUILD)/$(1)/$$run.log; \
	    $(BUILD)/$(1)/bench $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD) > $$log 2>&1; \
	    if tail -n 20 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        passed=$$((passed + 1)); echo "pass $$run"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 'ERROR\|BENCH FAIL\|%Error' $$log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

bench: $(BUILD)/s5/bench
	$(call run_all,s5)

bench-s3: $(BUILD)/s3/bench
	$(call run_all,s3)

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
cases:
	python3 $(ROOT)/model/gen_cases.py

model-test:
	cd $(ROOT)/model && python3 -m unittest test_polecat_model
