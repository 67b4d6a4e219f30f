# Agrimony-FlitRx: build, test and sign-off targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4
SIGNOFF_CORES ?= 8
PYTHON ?= python3
BUILD := build
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
BENCH_FILES := model/flitrx_model_pkg.sv tb/flitrx_tb.sv

help:
	@echo "make lint          verilator lint of the RTL"
	@echo "make bench         build the testbench and run every run of design.json"
	@echo "make model         Murphi protocol models (outside CI)"
	@echo "make synth | floorplan | place   the flow through placement"
	@echo "make ci            what CI runs"
	@echo "make signoff       everything to GDS and views, the sign-off command and the own checks (hours)"

# lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module flitrx $(RTL_FILES) $(MACRO_MODELS)

# testbench, outside sign-off
$(BUILD)/bench/flitrx_tb: $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module flitrx_tb \
	  $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) --Mdir $(BUILD)/bench/obj -o ../flitrx_tb

bench: $(BUILD)/bench/flitrx_tb
	$(PYTHON) scripts/run_bench.py $(BUILD)/bench/flitrx_tb

# protocol models
model:
	$(MAKE) -C model model

# sign-off groups used while working; each run gets its own folder
signoff-function:
	signoff run signoff/flitrx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flitrx/3_1_global.odb
	signoff run signoff/flitrx.toml --early $(BUILD)/flitrx/3_1_global.odb --out $(BUILD)/signoff/early

-include flow/flow.mk
-include flow/ir.mk
-include scripts/scripts.mk

# control unit test: tracker and write crossbar at 16, 12 and 14 banks, then a smoke run of the top
unit-control:
	bash tests/unit/control/run.sh

ci: signoff-function bench-banks12 unit-control ci-flow signoff-early check-floorplan check-floorplan-bad

# The whole sign-off: every stage from a clean checkout to GDS and the hand-off views, then the sign-off
# command and the project's own checks (own-checks runs the command first, into build/signoff/flitrx).
# It takes hours and runs outside CI.
signoff: final views
	$(MAKE) own-checks

.PHONY: signoff

.PHONY: help lint bench model signoff-function signoff-early unit-control ci

# the bench at the other end of the bank range, outside the sign-off bench (which takes the default):
# copies of the top and the bench with 12 banks as their default, made in build/
BANKS12_RTL := $(patsubst rtl/flitrx.sv,$(BUILD)/bench12/flitrx.sv,$(RTL_FILES))

$(BUILD)/bench12/flitrx.sv: rtl/flitrx.sv
	mkdir -p $(@D)
	sed -E 's/(parameter +int +NUM_BANKS *= *)16/\112/' $< > $@
	grep -q "NUM_BANKS *= *12" $@

$(BUILD)/bench12/flitrx_tb.sv: tb/flitrx_tb.sv
	mkdir -p $(@D)
	sed -E 's/(localparam +int +NUM_BANKS *= *)16/\112/' $< > $@
	grep -q "NUM_BANKS *= *12" $@

$(BUILD)/bench12/flitrx_tb: $(BANKS12_RTL) $(MACRO_MODELS) model/flitrx_model_pkg.sv $(BUILD)/bench12/flitrx_tb.sv
	verilator --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module flitrx_tb \
	  $(BANKS12_RTL) $(MACRO_MODELS) model/flitrx_model_pkg.sv $(BUILD)/bench12/flitrx_tb.sv --Mdir $(BUILD)/bench12/obj -o ../flitrx_tb

bench-banks12: $(BUILD)/bench12/flitrx_tb
	$(PYTHON) scripts/run_bench.py $(BUILD)/bench12/flitrx_tb

.PHONY: bench-banks12
