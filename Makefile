# Local tone-mapping pipeline, variants A and B

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

BUILD  := build
VENV   := $(BUILD)/venv
PY     := $(VENV)/bin/python
STAGE  := python3 flow/stage.py
export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp

# SOURCES
PKG_SRC   := rtl/core/ltm_pkg.sv $(sort $(wildcard rtl/gen/*_pkg.sv)) $(filter-out rtl/core/ltm_pkg.sv,$(sort $(wildcard rtl/core/*_pkg.sv)))
CORE_SRC  := $(filter-out $(PKG_SRC),$(sort $(wildcard rtl/core/*.sv)))
SHELL_SRC := $(sort $(wildcard rtl/shell/*.sv))
TOP_SRC   := rtl/top/ltm_top.sv
RTL_SRC   := $(PKG_SRC) $(CORE_SRC) $(SHELL_SRC) $(TOP_SRC)
CELL_SRC  := $(sort $(wildcard tb/cells/*.v))
LPF       := flow/ltm.lpf
clocks     = flow/clocks-$(1).lpf
PREPLACE  := flow/floorplan.py

VARIANTS := A B
vnum = $(if $(filter A,$(1)),0,1)

DEVICE := --85k --package CABGA381 --speed 8
SEED_A ?= 3
SEED_B ?= 1
SEEDS  ?= 1 2 3 4

# Shell as released. SHELL_RECORD names the record of the release that the
# shell must still equal, and the next release writes its own. A repair
# names the shell files that it changes, whose digests alone may differ.
RELEASE        ?= 1.2.2
SHELL_RECORD   ?= runs/shell-release-1.0.json
SHELL_REPAIRED ?= rtl/shell/async_fifo.sv rtl/shell/lvds_rx.sv rtl/shell/spi_slave.sv rtl/shell/sync_toggle.sv rtl/shell/video_timing.sv
ROUTED        = $(foreach v,$(VARIANTS),$(v)=$(BUILD)/pnr/$(v)-$(SEED_$(v))/routed.json)

# PYTHON ENVIRONMENT
$(VENV)/ok: requirements.txt
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install -q -r requirements.txt
	touch $@

venv: $(VENV)/ok
.PHONY: venv

# LINT
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-TIMESCALEMOD --timing -y tb/cells --top-module ltm_top -GVARIANT=0 $(RTL_SRC)
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-TIMESCALEMOD --timing -y tb/cells --top-module ltm_top -GVARIANT=1 $(RTL_SRC)
	python3 flow/pinout.py $(LPF) $(foreach v,$(VARIANTS),--clocks $(v)=$(call clocks,$(v)))
.PHONY: lint

# ELABORATION
# read_slang alone, as synthesis reads the RTL, since it refuses some faults
# that Verilator builds
PRIMITIVES := EHXPLLL IDDRX2F DELAYF ECLKSYNCB CLKDIVF ODDRX1F DCCA

elaborate:
	mkdir -p $(BUILD)/elaborate
	for variant in 0 1; do \
	  yosys -q -l $(BUILD)/elaborate/$$variant.log -p "read_slang --top ltm_top -G VARIANT=$$variant \
	    $(foreach cell,$(PRIMITIVES),--blackboxed-module $(cell)) $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL_SRC)" \
	    >/dev/null 2>&1 || { grep -h "error:" $(BUILD)/elaborate/$$variant.log; exit 1; }; \
	done
.PHONY: elaborate

# MODEL
model-test: venv
	$(PY) -m pytest -q tests/model
.PHONY: model-test

weights: venv
	$(PY) model/ltm/gen_weights.py
.PHONY: weights

psnr: venv
	$(PY) model/psnr_check.py --jobs 4
.PHONY: psnr

# Model study of the smoothed frame key, outside CI (about 10 minutes)
smoothing-study: venv
	$(PY) model/smoothing_study.py --jobs 4 --json $(BUILD)/smoothing/study.json
.PHONY: smoothing-study

# SIMULATION
unit-test: venv
	$(PY) tb/unit/run_units.py
.PHONY: unit-test

tb-short: venv
	$(PY) tb/top/run_case.py --all-short --jobs 6
.PHONY: tb-short

tb-coverage: venv
	$(PY) tb/top/run_case.py --all-short --jobs 4 --coverage --coverage-min 90
.PHONY: tb-coverage

gate-ram: venv
	$(PY) tb/gate/run_gate.py ram-model
.PHONY: gate-ram

gate-smoke: venv synth
	$(PY) tb/gate/run_gate.py smoke
.PHONY: gate-smoke

gate-reset: venv synth
	$(PY) tb/gate/run_gate.py reset-x
.PHONY: gate-reset

# Twelve full-size runs, the longest first. The release machine has 15 cores
# and place and route holds 8 of them, so six simulations run beside it. The
# tunnel cases (4 to 6 hours, the runner allows 25,000 s) set the length.
TB_FULL_JOBS ?= 6

tb-full: venv
	$(PY) tb/top/run_case.py --all-full --jobs $(TB_FULL_JOBS)
.PHONY: tb-full

# Short runs too long for CI, such as the bring-up searches of B. They build
# in a folder of their own, because make full runs them beside tb-full.
tb-long: venv
	$(PY) tb/top/run_case.py --all-long --jobs 3 --build-dir $(BUILD)/verif-long
.PHONY: tb-long

# Tunnel case alone, A and B side by side
tb-tunnel: venv
	$(PY) tb/top/run_case.py --full --jobs 2 tests/cases/tb_full_tunnel.json
.PHONY: tb-tunnel

# SYNTHESIS
# Resources per row of the specification's budget table, both variants, and
# the growth of the statistics and key units since UNIT_RECORD
UNIT_RECORD ?= runs/units-release-1.0.json

units:
	python3 flow/unit_budget.py --out $(BUILD)/units --against $(UNIT_RECORD) $(RTL_SRC)
.PHONY: units

synth: $(foreach v,$(VARIANTS),synth-$(v))
.PHONY: synth

synth-%:
	mkdir -p $(BUILD)/synth/$*
	$(STAGE) synth-$* --in $(RTL_SRC) flow/synth.sh \
	  --out $(BUILD)/synth/$*/ltm_top.json \
	  -- flow/synth.sh $(call vnum,$*) $(BUILD)/synth/$* $(RTL_SRC)

# PACK
# CI maps each image onto the device's cells with nextpnr's packer, which
# fails when the design does not fit, and applies the floorplan to the packed
# cells. Placement, routing and the bitstream are made by the release run
# below.
pack: pack-A pack-B
.PHONY: pack

pack-%: synth-%
	mkdir -p $(BUILD)/pack/$*
	$(STAGE) pack-$* --in $(BUILD)/synth/$*/ltm_top.json $(LPF) $(call clocks,$*) \
	  --out $(BUILD)/pack/$*/report.json \
	  -- nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$*/ltm_top.json --lpf $(LPF) --lpf $(call clocks,$*) --pack-only \
	  --report $(BUILD)/pack/$*/report.json --log $(BUILD)/pack/$*/pack.log --quiet
	$(STAGE) floorplan-$* --in $(BUILD)/synth/$*/ltm_top.json $(LPF) $(call clocks,$*) $(PREPLACE) flow/floorplan_check.py \
	  --out $(BUILD)/pack/$*/floorplan.log \
	  -- bash -c "LTM_VARIANT=$* LTM_FLOORPLAN=$(PREPLACE) LTM_NETLIST=$(BUILD)/synth/$*/ltm_top.json \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$*/ltm_top.json --lpf $(LPF) --lpf $(call clocks,$*) --run flow/floorplan_check.py \
	  --quiet > $(BUILD)/pack/$*/floorplan.log"

# Cells whose loads lie in both of B's pipelines
shared-cells: synth-B
	python3 flow/shared_cells.py $(BUILD)/synth/B/ltm_top.json
.PHONY: shared-cells

# PLACE, ROUTE AND BITSTREAM
# Release: four seeds per variant side by side. A must meet every clock on
# all four seeds, B on the committed seed and two others.
pnr-full: $(foreach v,$(VARIANTS),pnr-$(v))
.PHONY: pnr-full

# A seed that fails or times out leaves its record, and the report judges it.
pnr-%: synth-%
	flow/pnr_seeds.sh $* "$(SEEDS)" || echo "pnr-$*: a seed did not finish, see the report"

# The shell compare runs whether or not the report passes, and the recipe
# fails if either fails.
full-report: pnr-full
	status=0; \
	python3 flow/report.py --strict --committed A=$(SEED_A) --committed B=$(SEED_B) --others A=3 --others B=2 --synth $(BUILD)/synth $(BUILD)/pnr || status=1; \
	if [ -n "$(SHELL_RECORD)" ]; then python3 flow/shell_record.py compare $(SHELL_RECORD) $(ROUTED) \
	  $(if $(SHELL_REPAIRED),--repaired $(SHELL_REPAIRED)) || status=1; \
	else echo "shell: release $(RELEASE) has no earlier record to compare with"; fi; \
	exit $$status
.PHONY: full-report

# Sites of the shell's I/O and clock cells in the committed seeds, shell
# regions and shell sources
shell-record: pnr-full
	python3 flow/shell_record.py record --release $(RELEASE) --output runs/shell-release-$(RELEASE).json $(ROUTED)
.PHONY: shell-record

# Checks of the release report, each on cases built to fail it
flow-test: venv
	$(PY) -m pytest -q tests/flow
.PHONY: flow-test

# Full-size release run from a clean checkout, with make -k -j6 so that
# tb-full, tb-long, both syntheses and units start at once and each place and
# route starts as its synthesis ends
full: tb-full tb-long full-report shell-record units
.PHONY: full

# FAULT INJECTION
mutants: venv
	$(PY) flow/mutants.py run
.PHONY: mutants

# CI ENTRY
test: lint model-test psnr unit-test tb-short synth pack shared-cells flow-test mutants
.PHONY: test

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps $(BUILD)/sim
.PHONY: clean
