# Sanaga-FEC build: model, bench, layout of both levels, sign-off

SHELL := /bin/bash

include tools/tools.mk

SIGNOFF ?= signoff

# reference model
.PHONY: model-test cases cases-check
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# repair-rate search over every supported K' and B; TABLES names a file of
# the 1,024 table words that firmware loads (default: the project's tables)
SEARCH_JOBS ?= 8
.PHONY: supply-search supply-long
supply-search:
	mkdir -p $(BUILD)/supply
	set -o pipefail; python3 model/gen_supply.py --jobs $(SEARCH_JOBS) $(if $(TABLES),--tables $(TABLES)) \
	  --output $(BUILD)/supply/supply_blocks.json | tee $(BUILD)/supply/search.log

supply-long:
	mkdir -p $(BUILD)/supply
	set -o pipefail; python3 model/gen_supply.py --long-check --jobs $(SEARCH_JOBS) $(if $(TABLES),--tables $(TABLES)) \
	  --output $(BUILD)/supply/supply_long.json | tee $(BUILD)/supply/long.log

# testbench on the RTL
.PHONY: bench
bench:
	scripts/run_bench.sh $(BUILD)/bench

# The ECO rehearsal's testbench runs on the rehearsal's patched RTL, or on
# another copy named by ECO_BENCH_RTL (ECO_BENCH_RTL=rtl must fail).
ECO_REHEARSAL = tests/cases/eco_rehearsal
ECO_BENCH_RTL ?= $(BUILD)/bench_eco_rtl/rtl

.PHONY: bench-eco
bench-eco:
	rm -rf $(BUILD)/bench_eco_rtl
	mkdir -p $(BUILD)/bench_eco_rtl
	cp -r rtl $(BUILD)/bench_eco_rtl/
	patch -p1 -s -d $(BUILD)/bench_eco_rtl < $(ECO_REHEARSAL)/rtl.patch
	scripts/run_eco_bench.sh $(ECO_BENCH_RTL) $(BUILD)/bench_eco

# sign-off groups run on every landing; coverage from the RTL freeze on
.PHONY: signoff-function
signoff-function:
	$(SIGNOFF) run signoff/sanaga_fec.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function_sanaga_fec

# constraints and taps of both levels before routing
SLICE_GP_DEF = $(call results,fec_slice)/3_3_place_gp.def

.PHONY: early-slice early-top early
early-slice: slice-gp
	$(SIGNOFF) run signoff/fec_slice.toml --early $(SLICE_GP_DEF) -j $(THREADS) --out $(BUILD)/signoff/early_fec_slice

early-top: synth-top
	$(SIGNOFF) run signoff/sanaga_fec.toml --early $(BUILD)/sanaga_fec/synth/sanaga_fec.v -j $(THREADS) --out $(BUILD)/signoff/early_sanaga_fec

early: early-slice early-top

# floorplan and scan targets of the placed slice and of the placed top
.PHONY: floorplan-check floorplan-check-top
floorplan-check: slice-gp
	LEVEL=fec_slice DEF=$(SLICE_GP_DEF) CONFIG=flow/fec_slice/config.mk LEFS="$(SRAM_LEFS)" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

floorplan-check-top: slice-abstract top-place
	LEVEL=sanaga_fec DEF=$(call results,sanaga_fec)/3_6_place_repair_timing.def CONFIG=flow/sanaga_fec/config.mk \
	  LEFS="$(SRAM_LEFS) $(call results,fec_slice)/fec_slice.lef" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The floorplan and scan targets once more on the routed levels, whose
# repair and clock buffers count into the slice's utilization.
.PHONY: check-floorplan-final
check-floorplan-final:
	rm -rf $(CHECKS)/floorplan_final && mkdir -p $(CHECKS)/floorplan_final
	status=0; \
	LEVEL=fec_slice DEF=$(BUILD)/fec_slice/final/fec_slice.def CONFIG=flow/fec_slice/config.mk LEFS="$(SRAM_LEFS)" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_final/fec_slice.log 2>&1 || status=1; \
	LEVEL=sanaga_fec DEF=$(BUILD)/sanaga_fec/final/sanaga_fec.def CONFIG=flow/sanaga_fec/config.mk \
	  LEFS="$(SRAM_LEFS) $(BUILD)/fec_slice/final/fec_slice.lef" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_final/sanaga_fec.log 2>&1 || status=1; \
	for level in fec_slice sanaga_fec; do \
	  grep -h '^FAIL' $(CHECKS)/floorplan_final/$$level.log; \
	  grep -q "^$$level: 0 checks failed" $(CHECKS)/floorplan_final/$$level.log || status=1; \
	  grep -h "^$$level: .* checks failed" $(CHECKS)/floorplan_final/$$level.log || echo "$$level: no verdict"; \
	done; \
	exit $$status

# Process antennas in both routed GDS files, with a diode credited to a gate
# only from the layer at which it joins (the kit's deck credits it to the
# whole net). check-antenna-bad runs it on two gates under Metal2 plates, one
# joined to its driver only on Metal3, and passes only if both are found.
STDCELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: check-antenna check-antenna-bad
check-antenna:
	rm -rf $(CHECKS)/antenna && mkdir -p $(CHECKS)/antenna
	status=0; \
	python3 scripts/check_antenna.py --gds $(SLICE_FINAL)/fec_slice.gds --top fec_slice \
	  --out $(CHECKS)/antenna/fec_slice --threads $(THREADS) || status=1; \
	python3 scripts/check_antenna.py --gds $(TOP_FINAL)/sanaga_fec.gds --top sanaga_fec \
	  --out $(CHECKS)/antenna/sanaga_fec --threads $(THREADS) || status=1; \
	exit $$status

check-antenna-bad:
	rm -rf $(CHECKS)/antenna_bad && mkdir -p $(CHECKS)/antenna_bad
	$(PYTHON_EXE) scripts/antenna_bad_input.py $(STDCELL_GDS) $(CHECKS)/antenna_bad/antenna_bad.gds
	python3 scripts/check_antenna.py --gds $(CHECKS)/antenna_bad/antenna_bad.gds --top antenna_bad \
	  --out $(CHECKS)/antenna_bad/strict --threads 2 > $(CHECKS)/antenna_bad/strict.txt; \
	  status=$$?; cat $(CHECKS)/antenna_bad/strict.txt; test $$status -eq 1
	grep -q '^antenna_bad: .* on 4 gates$$' $(CHECKS)/antenna_bad/strict.txt

# Pin plan. doc/pins.rst, the slice's pin list and the top's pin picture are
# written from the routed DEF of a clean build, named by PIN_RUN in the text.
# CI holds the slice's placed pins to that list.
PIN_RUN ?= the build in build/
PIN_TOP_DEF ?= $(BUILD)/sanaga_fec/final/sanaga_fec.def
PIN_SLICE_DEF ?= $(BUILD)/fec_slice/final/fec_slice.def

.PHONY: pin-plan pin-check
pin-plan:
	python3 scripts/pin_plan.py write --top-def $(PIN_TOP_DEF) --slice-def $(PIN_SLICE_DEF) --run "$(PIN_RUN)" --build $(BUILD)/pins

pin-check: slice-gp
	python3 scripts/pin_plan.py check flow/fec_slice/pins.csv $(SLICE_GP_DEF)

# own checks beside sign-off, each also a target of its own (tools/tools.mk)
OWN_CHECKS = check-reset-x check-scan check-clock-latency check-flat-timing check-slice-contexts check-floorplan-final \
  check-antenna

.PHONY: checks
checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Hand-off views in build/views, from the routed layouts and own checks of
# this build, with a manifest that names the commit and the run (RUN=), then
# read back against this build's sign-off. Nothing is laid out again. Each
# level's SDC of a mode is written from the routed netlist and reads alone.
SLICE_VIEW_FILES = fec_slice.gds fec_slice.lef fec_slice.v \
  $(foreach corner,slow typ fast,fec_slice_$(corner).lib fec_slice_$(corner).spef)

.PHONY: views
views:
	@test -n "$(RUN)" || { echo "views: name the run for the manifest, RUN=..."; exit 1; }
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/fec_slice $(VIEWS)/flat_timing
	cd $(SLICE_FINAL) && cp $(SLICE_VIEW_FILES) $(VIEWS)/fec_slice/
	$(MAKE) --no-print-directory slice-sdc
	$(MAKE) --no-print-directory top-views
	cp $(TOP_FINAL)/sanaga_fec.gds $(VIEWS)/sanaga_fec/
	@ls $(CHECKS)/flat_timing/*.rpt > /dev/null 2>&1 || { echo "views: no flat timing reports in $(CHECKS)/flat_timing"; exit 1; }
	cp $(CHECKS)/flat_timing/*.rpt $(VIEWS)/flat_timing/
	ls $(VIEWS)/flat_timing
	python3 scripts/views_manifest.py $(VIEWS) "$(RUN)"
	$(MAKE) --no-print-directory check-views

# Metal-only ECO of the top on a routed build (eco/README.rst). ECO names a
# folder with rtl.patch and, where the bench changes, tb.patch. The stage
# works in build/eco/NAME on patched copies of rtl/ and tb/ and starts from
# the routed top of the build in ECO_BASE. The routing and view steps are in
# tools/eco.mk.
ECO ?= eco/none
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO)))
ECO_DIR = $(BUILD)/eco/$(ECO_NAME)
ECO_BASE ?= $(BUILD)
ECO_BASE_RESULTS = $(ECO_BASE)/sanaga_fec/results/ihp-sg13g2/sanaga_fec/base
ECO_SPARES ?= $(wildcard $(ECO_BASE_RESULTS)/spares.csv)
ECO_STEP = scripts/eco_step.sh $(ECO_DIR)/times.txt

.PHONY: eco eco-rehearsal eco-source eco-patch
eco:
	@test -f $(ECO)/rtl.patch || { echo "eco: ECO=folder with rtl.patch"; exit 1; }
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "eco: no routed top in $(ECO_BASE)"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(ECO_STEP) source $(MAKE) --no-print-directory eco-source
	$(ECO_STEP) synthesis $(MAKE) --no-print-directory eco-synth
	$(ECO_STEP) patch $(MAKE) --no-print-directory eco-patch
	$(ECO_STEP) route $(MAKE) --no-print-directory eco-route
	$(ECO_STEP) views $(MAKE) --no-print-directory eco-views
	cat $(ECO_DIR)/times.txt

eco-rehearsal:
	$(MAKE) --no-print-directory eco ECO=tests/cases/eco_rehearsal

# Patched copies of the RTL and bench, the design file that names them, and
# the base's final DEF as sign-off's frozen start
eco-source:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO)/rtl.patch
	if test -f $(ECO)/tb.patch; then patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO)/tb.patch; \
	  else echo "eco: $(ECO) has no tb.patch, the bench is the base's"; fi
	! cmp -s rtl/fec_metal_revision.sv $(ECO_DIR)/rtl/fec_metal_revision.sv \
	  || { echo "eco: the patch leaves the metal revision as it is (eco/README.rst)"; exit 1; }
	python3 scripts/eco_design.py designs/sanaga_fec.json $(ECO_DIR) $(ECO_DIR)/sanaga_fec.json
	cp $(ECO_BASE)/sanaga_fec/final/sanaga_fec.def $(ECO_DIR)/start.def

# The functional patch: tie moves of the metal revision and spare gates
eco-patch:
	python3 scripts/eco_patch.py --liberty $(STD_SLOW_LIB) --lef $(SRAM_LEFS) $(ECO_BASE)/fec_slice/final/fec_slice.lef \
	  --base $(ECO_BASE_RESULTS)/6_final.v --base-def $(ECO_BASE_RESULTS)/6_final.def \
	  --base-synthesis $(ECO_BASE)/sanaga_fec/synth/sanaga_fec.v --new $(ECO_DIR)/synth/sanaga_fec.v \
	  --jobs $(THREADS) --solver-seconds 2 --revision-rtl $(ECO_DIR)/rtl/fec_metal_revision.sv \
	  $(if $(ECO_SPARES),--spares $(ECO_SPARES)) --net-prefix $(ECO_NAME)_ \
	  --patch $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.txt

# Whole sign-off: both levels rebuilt from nothing to GDS (the routed repair
# included), the sign-off command on the slice and then on the top, each real
# ECO in eco/ on the routed top with its own sign-off, the own checks and the
# hand-off views. Every step runs; the target fails if any of
# them fails, and build/signoff/summary.txt keeps one line per step.
.PHONY: signoff
signoff:
	rm -rf $(BUILD)/fec_slice $(BUILD)/sanaga_fec $(BUILD)/signoff/fec_slice $(BUILD)/signoff/sanaga_fec $(CHECKS) $(VIEWS)
	mkdir -p $(BUILD)/signoff
	status=0; : > $(BUILD)/signoff/summary.txt; \
	step() { name=$$1; shift; if "$$@" > $(BUILD)/signoff/$$name.log 2>&1; then r=PASS; else r=FAIL; status=1; fi; \
	  echo "$$r  $$name" | tee -a $(BUILD)/signoff/summary.txt; }; \
	step layout_fec_slice $(MAKE) --no-print-directory slice-final; \
	step signoff_fec_slice $(SIGNOFF) run signoff/fec_slice.toml -j $(THREADS) --out $(BUILD)/signoff/fec_slice; \
	step layout_sanaga_fec $(MAKE) --no-print-directory top-final; \
	step signoff_sanaga_fec $(SIGNOFF) run signoff/sanaga_fec.toml -j $(THREADS) --out $(BUILD)/signoff/sanaga_fec; \
	for eco in $$(ls -d eco/*/ 2>/dev/null); do \
	  name=$$(basename $$eco); \
	  step eco_$$name $(MAKE) --no-print-directory eco ECO=$$eco; \
	  step signoff_eco_$$name $(SIGNOFF) run signoff/sanaga_fec.eco.toml -D eco=$$name -j $(THREADS) --out $(BUILD)/signoff/eco_$$name; \
	done; \
	step own_checks $(MAKE) --no-print-directory checks; \
	step views $(MAKE) --no-print-directory views RUN="$(RUN)"; \
	grep -h '^SIGNOFF' $(BUILD)/signoff/signoff_fec_slice.log $(BUILD)/signoff/signoff_sanaga_fec.log \
	  $(BUILD)/signoff/signoff_eco_*.log 2>/dev/null | tee -a $(BUILD)/signoff/summary.txt; \
	exit $$status

# landing checks, in the order CI runs them
CI_STEPS = model-test cases-check signoff-function slice-gate floorplan-check pin-check slice-equivalence early-slice early-top

.PHONY: ci
ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

.PHONY: clean
clean:
	rm -rf $(BUILD)/bench $(BUILD)/bench_eco $(BUILD)/bench_eco_rtl $(BUILD)/ci $(BUILD)/signoff $(BUILD)/fec_slice $(BUILD)/sanaga_fec $(BUILD)/views
