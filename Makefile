BUILD ?= build
PYTHON ?= python3
JOBS ?= 12
VARIANTS := inline sensor
SEEDS := 1 2 3 4

RTL_PKG := rtl/ips_pkg.sv
RTL := $(filter-out $(RTL_PKG),$(wildcard rtl/*.sv))
LINT_CFG := $(wildcard rtl/lint*.vlt)

.PHONY: test lint pytest unit tb synth pack mutants reset-cross release pnr model clean

UNITS := $(notdir $(wildcard tb/unit/*))

# the CI entry point
test:
	$(MAKE) -j$(JOBS) lint pytest $(addprefix unit-,$(UNITS)) tb-inline tb-sensor tb-selftest synth-inline synth-sensor reset-cross
	$(MAKE) pack mutants
	@echo "all checks passed"

# the primitive models stand in for the ECP5 cells that the RTL instantiates
PRIMITIVES := tb/models/ecp5_pll.sv tb/models/ecp5_ddr.sv
LINT_FLAGS := --lint-only -Wall --timing --timescale 1ns/1ps

lint:
	verilator $(LINT_FLAGS) $(LINT_CFG) $(PRIMITIVES) $(RTL_PKG) $(RTL) --top-module ips_top -GSENSOR=0
	verilator $(LINT_FLAGS) $(LINT_CFG) $(PRIMITIVES) $(RTL_PKG) $(RTL) --top-module ips_top -GSENSOR=1

pytest:
	$(PYTHON) -m pytest -q tests

unit: $(addprefix unit-,$(UNITS))

unit-%:
	sh tb/unit/$*/run.sh

tb: tb-inline tb-sensor tb-selftest

tb-inline tb-sensor:
	$(PYTHON) tb/run_top.py short --variant $(@:tb-%=%)

tb-selftest:
	$(PYTHON) tb/run_top.py selftest

synth: synth-inline synth-sensor

synth-%:
	sh syn/synth.sh $* $(BUILD)/synth/$*

pack:
	sh syn/pack.sh inline $(BUILD)/synth/inline
	sh syn/pack.sh sensor $(BUILD)/synth/sensor

mutants:
	$(PYTHON) tools/mutate.py run --table tests/mutants.tsv --work $(BUILD)/mutants

reset-cross:
	$(PYTHON) tools/reset_cross.py --work $(BUILD)/reset_cross

# full-size runs outside CI
pnr:
	@set -e; for v in $(VARIANTS); do for s in $(SEEDS); do \
	  sh syn/pnr.sh $$v $$s $(BUILD)/pnr/$$v-seed$$s & done; done; wait
	$(PYTHON) syn/report.py --runs $(BUILD)/pnr --synth $(BUILD)/synth

include tb/release/release.mk

release: synth pnr coverage netlist-smoke four-state
	$(PYTHON) tb/run_top.py full --variant both

model:
	sh formal/run.sh $(BUILD)/formal

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb $(BUILD)/mutants $(BUILD)/formal $(BUILD)/reset_cross
