# Tool commands and the rules that run them, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Threads of every tool run, pinned so that runs repeat exactly
THREADS ?= 8

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STD_SLOW_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM64_SLOW_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM32_SLOW_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

BUILD = $(CURDIR)/build
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL = $(call design_files,fec_slice)
TOP_RTL = $(call design_files,sanaga_fec)

# Synthesis
SYNTH_ENV = SYNTH_THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) STD_LIB=$(STD_SLOW_LIB)

$(BUILD)/fec_slice/synth/fec_slice.v: $(SLICE_RTL) constraints/fec_slice.sdc tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=fec_slice SYNTH_RESETS=rst_n SYNTH_OUT=$(@D) SYNTH_RTL="$(SLICE_RTL)" SYNTH_BLACKBOX= \
	  SYNTH_SDC=constraints/fec_slice.sdc MACRO_LIBS="$(SRAM64_SLOW_LIB)" \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1

$(BUILD)/sanaga_fec/synth/sanaga_fec.v: $(TOP_RTL) constraints/sanaga_fec.sdc tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=sanaga_fec SYNTH_RESETS="rst_n presetn" SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=fec_slice \
	  SYNTH_SDC=constraints/sanaga_fec.sdc MACRO_LIBS="$(SRAM64_SLOW_LIB) $(SRAM32_SLOW_LIB)" \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1

# The top once more with its units kept apart, for the cell count of each
# unit in the plan's size table. Kept borders cost some optimization, so the
# total differs a little from the flat netlist's.
TOP_UNITS = fec_ingress fec_sequencer fec_tuple_gen fec_bank_sched fec_egress fec_apb_regs

.PHONY: top-units
top-units:
	rm -rf $(BUILD)/sanaga_fec/units && mkdir -p $(BUILD)/sanaga_fec/units
	$(SYNTH_ENV) SYNTH_TOP=sanaga_fec SYNTH_RESETS="rst_n presetn" SYNTH_OUT=$(BUILD)/sanaga_fec/units SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=fec_slice \
	  SYNTH_SDC=constraints/sanaga_fec.sdc MACRO_LIBS="$(SRAM64_SLOW_LIB) $(SRAM32_SLOW_LIB)" SYNTH_KEEP="$(TOP_UNITS)" \
	  $(GATESYN) tools/synth.tcl > $(BUILD)/sanaga_fec/units/synth.log 2>&1

.PHONY: synth-slice synth-top
synth-slice: $(BUILD)/fec_slice/synth/fec_slice.v
synth-top: $(BUILD)/sanaga_fec/synth/sanaga_fec.v

# Layout: the flow's make on the router, one work folder per level. The
# synthesized netlist and the flow's constraints are copied in as the flow's
# synthesis results, and -o keeps its own synthesis from running.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=base \
  PLATFORM_DIR=$(RUN_PLATFORM)

# The platform as the flow reads it: the installed one, linked file by file,
# with a setRC.tcl that adds flow/scripts/kit_cuts.tcl and kit_rc.tcl. The
# files are copied in, not sourced, so that a change to them restarts both
# levels' layouts.
STOCK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
RUN_PLATFORM = $(BUILD)/platform/ihp-sg13g2

$(RUN_PLATFORM)/setRC.tcl: flow/scripts/kit_cuts.tcl flow/scripts/kit_rc.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	for file in $(STOCK_PLATFORM)/*; do ln -s $$file $(@D)/; done
	rm $@
	printf 'set stock_rc %s\nsource $$stock_rc\n' $(STOCK_PLATFORM)/setRC.tcl > $@
	cat flow/scripts/kit_cuts.tcl flow/scripts/kit_rc.tcl >> $@

# The SRAMs' LEFs as the router reads them. The kit gives a few address
# inputs' gate area at Metal3, and the router's antenna check then leaves out
# their Metal2 wire, which
# sign-off's check counts (run 238). The copies give every gate area without
# a layer, so that both checks count from Metal2 and the router's repair sees
# what sign-off sees. The copies stay in the build folder.
ROUTER_SRAM_LEFS = $(RUN_PLATFORM)/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(RUN_PLATFORM)/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

$(RUN_PLATFORM)/sram/%.lef: $(KIT)/sg13g2_sram/lef/%.lef $(RUN_PLATFORM)/setRC.tcl
	mkdir -p $(@D)
	sed -E 's/(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@
	grep -q 'ANTENNAGATEAREA' $@
	! grep -q 'ANTENNAGATEAREA .* LAYER' $@

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
flow = $(FLOW) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) SLICE_VIEWS=$(BUILD)/fec_slice/final \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# DEF of a saved stage, for the open tools and sign-off's early checks
to_def = STAGE_ODB=$(1).odb STAGE_DEF=$(1).def $(LAYPNR) -exit -threads $(THREADS) flow/scripts/write_def.tcl > $(1).def.log 2>&1

define level_rules
# A new netlist, SDC or platform file, judged by content, restarts the
# level's layout.
$(call results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/$(1).v constraints/$(1).sdc $(RUN_PLATFORM)/setRC.tcl $(ROUTER_SRAM_LEFS)
	mkdir -p $$(@D)
	if ! cmp -s $(BUILD)/$(1)/synth/$(1).v $$@ || ! cmp -s constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc \
	  || ! cmp -s $(RUN_PLATFORM)/setRC.tcl $(call results,$(1))/setRC.tcl \
	  || ! cat $(ROUTER_SRAM_LEFS) | cmp -s - $(call results,$(1))/sram_lefs.txt; then \
	  rm -f $(call results,$(1))/[1-6]_*; \
	  cp $(BUILD)/$(1)/synth/$(1).v $$@; \
	  cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc; \
	  cp $(RUN_PLATFORM)/setRC.tcl $(call results,$(1))/setRC.tcl; \
	  cat $(ROUTER_SRAM_LEFS) > $(call results,$(1))/sram_lefs.txt; \
	fi
	touch $$@

.PHONY: $(2)-floorplan $(2)-gp $(2)-place
$(2)-floorplan: $(call results,$(1))/1_2_yosys.v
	$(call flow,$(1)) floorplan > $(BUILD)/$(1)/floorplan.log 2>&1
	$(call to_def,$(call results,$(1))/2_floorplan)
$(2)-gp: $(2)-floorplan
	$(call flow,$(1)) $(call results,$(1))/3_3_place_gp.odb > $(BUILD)/$(1)/gp.log 2>&1
	$(call to_def,$(call results,$(1))/3_3_place_gp)
$(2)-place: $(2)-gp
	$(call flow,$(1)) place place_repair_timing > $(BUILD)/$(1)/place.log 2>&1
	$(call to_def,$(call results,$(1))/3_place)
	$(call to_def,$(call results,$(1))/3_6_place_repair_timing)

# Clock tree, routing and GDS, each from the saved stage before it. The flow's
# tree step loads 3_place.odb, so the repaired placement is copied there first.
.PHONY: $(2)-cts $(2)-route $(2)-gds
$(2)-cts: $(2)-place $(call results,$(1))/4_cts.odb
$(2)-route: $(2)-cts $(call results,$(1))/5_route.odb
$(2)-gds: $(2)-route $(call results,$(1))/6_final.gds

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_6_place_repair_timing.odb flow/scripts/post_cts.tcl $(3)
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$(call flow,$(1)) do-cts > $(BUILD)/$(1)/cts.log 2>&1
	$(call to_def,$(call results,$(1))/4_cts)

$(call results,$(1))/5_route.odb: $(call results,$(1))/4_cts.odb flow/scripts/fastroute.tcl $(4)
	$(call flow,$(1)) do-route > $(BUILD)/$(1)/route.log 2>&1
	$(call to_def,$(call results,$(1))/5_route)

$(call results,$(1))/6_final.gds: $(call results,$(1))/5_route.odb
	$(call flow,$(1)) do-finish do-gds > $(BUILD)/$(1)/gds.log 2>&1
endef

$(eval $(call level_rules,fec_slice,slice,,tools/routed_repair.tcl))
$(eval $(call level_rules,sanaga_fec,top,flow/scripts/top_clock_roots.tcl flow/scripts/top_clock_balance.tcl,tools/routed_repair.tcl flow/scripts/top_route.tcl))

# The top is placed and routed with the routed slice's views.
top-floorplan: slice-final

# The routed slice as the top and sign-off take it: DEF, GDS, netlist, LEF,
# and for each corner its own extraction and timing view, each corner in a
# session of its own.
SLICE_FINAL = $(BUILD)/fec_slice/final

.PHONY: slice-final
slice-final: slice-gds $(SLICE_FINAL)/fec_slice_clock.txt

# The views are written again only when the routed slice or the view script
# changes, so that the top and sign-off see one set of files.
$(SLICE_FINAL)/fec_slice_clock.txt: $(call results,fec_slice)/6_final.gds flow/scripts/slice_views.tcl flow/scripts/view_steps.tcl
	rm -rf $(SLICE_FINAL) && mkdir -p $(SLICE_FINAL)
	cp $(call results,fec_slice)/6_final.def $(SLICE_FINAL)/fec_slice.def
	cp $(call results,fec_slice)/6_final.gds $(SLICE_FINAL)/fec_slice.gds
	for corner in slow typ fast; do \
	  $(call flow,fec_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner FINAL_DIR=$(SLICE_FINAL) > $(BUILD)/fec_slice/views_$$corner.log 2>&1 || exit 1; \
	done

# The routed top as sign-off takes it
TOP_FINAL = $(BUILD)/sanaga_fec/final

.PHONY: top-final
top-final: top-gds
	mkdir -p $(TOP_FINAL)
	cp $(call results,sanaga_fec)/6_final.def $(TOP_FINAL)/sanaga_fec.def
	cp $(call results,sanaga_fec)/6_final.gds $(TOP_FINAL)/sanaga_fec.gds
	cp $(call results,sanaga_fec)/6_final.v $(TOP_FINAL)/sanaga_fec.v

# Abstract of the placed slice for the top
$(call results,fec_slice)/fec_slice.lef: $(call results,fec_slice)/3_6_place_repair_timing.odb flow/scripts/abstract.tcl
	$(call flow,fec_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=3_6_abstract > $(BUILD)/fec_slice/abstract.log 2>&1

.PHONY: slice-abstract
slice-abstract: $(call results,fec_slice)/fec_slice.lef

# Gate on the slice's global placement, run in CI: the flow's SDC and both
# modes' files read clean, check_setup finds nothing, the macros are legal and
# every supply pin reaches a connected grid.
CHECKED_SDC = constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc

.PHONY: slice-gate
slice-gate: slice-gp
	for sdc in $(call CHECKED_SDC,fec_slice); do \
	  $(call flow,fec_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/gp_checks.tcl \
	    RUN_LOG_NAME_STEM=3_3_checks_$$(basename $$sdc .sdc) CHECK_SDC=$(CURDIR)/$$sdc || exit 1; \
	done

# Pictures of the placed levels (the open tools read the DEF)
SRAM_LEFS = $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
# The viewer leaves out cells under a pixel, so the top is drawn large and scaled down.
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_LEFS="$(2)" \
  PICTURE_DEF=$(call results,$(1))/$(4).def PICTURE_PNG=$(BUILD)/$(1)/$(5).png PICTURE_WIDTH=$(3) \
  $(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(BUILD)/$(1)/picture_$(5).log 2>&1 && \
  convert $(BUILD)/$(1)/$(5).png -resize 900x -colors 64 doc/images/$(1)_$(5).png

.PHONY: pictures
pictures:
	mkdir -p doc/images
	$(call picture,fec_slice,$(SRAM_LEFS),900,3_6_place_repair_timing,placed)
	$(call picture,sanaga_fec,$(SRAM_LEFS) $(SLICE_FINAL)/fec_slice.lef,2400,3_6_place_repair_timing,placed)
	$(call picture,fec_slice,$(SRAM_LEFS),1800,6_final,routed)
	$(call picture,sanaga_fec,$(SRAM_LEFS) $(SLICE_FINAL)/fec_slice.lef,2400,6_final,routed)

# Placed timing by unit, for the run records
.PHONY: slice-timing top-timing
slice-timing:
	$(call flow,fec_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_units.tcl RUN_LOG_NAME_STEM=3_7_timing > $(BUILD)/fec_slice/timing.log 2>&1
top-timing:
	$(call flow,sanaga_fec) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_units.tcl RUN_LOG_NAME_STEM=3_7_timing > $(BUILD)/sanaga_fec/timing.log 2>&1

# Equivalence of the slice's globally placed netlist, scan chains stitched,
# with its RTL. eqcheck takes no path through a symbolic link and no input in
# its working folder, so it runs in the real build folder with its inputs one
# folder below. The scan outputs come off both sides and scan_en is held at 0.
EQCHECK_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/fec_slice/eqcheck
EQCHECK_LIBS = '$(STD_SLOW_LIB)', '$(SRAM64_SLOW_LIB)'

.PHONY: slice-equivalence
slice-equivalence: slice-gp
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	STAGE_ODB=$(call results,fec_slice)/3_3_place_gp.odb STAGE_DEF=$(EQCHECK_DIR)/3_3_place_gp.def STAGE_NETLIST=$(EQCHECK_DIR)/placed.v \
	  $(LAYPNR) -exit -threads $(THREADS) flow/scripts/write_def.tcl > $(EQCHECK_DIR)/netlist.log 2>&1
	python3 tools/eqcheck_netlist.py $(EQCHECK_DIR)/placed.v $(EQCHECK_DIR)/in/net.v scan_out
	$(GATESYN) ref --top fec_slice --lib $(STD_SLOW_LIB) --lib $(SRAM64_SLOW_LIB) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SLICE_RTL) > $(EQCHECK_DIR)/ref.log 2>&1
	cp -r $(BUILD)/fec_slice/synth/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@TOP@|fec_slice|" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1
	tail -1 $(EQCHECK_DIR)/eqcheck.out

# Own checks beside sign-off, each in its folder under build/checks. Flat
# timing and clock latency read sign-off's netlists and SPEF of both levels.
# Each run is cut off after ten minutes, which fails the check.
CHECK_LIMIT = timeout 600
CHECKS = $(BUILD)/checks
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(KIT)/sg13g2_sram/lib
# The checks read this build's sign-off files, or those given on make's command line.
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff
FLAT_SDC_DIR ?= constraints
FLAT_ENV = SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
  LIBS_SLOW="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
  LIBS_FAST="$(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

.PHONY: check-reset-x check-scan check-clock-latency check-flat-timing check-slice-contexts budget-table report-clock-derate

check-reset-x:
	rm -rf $(CHECKS)/reset_x && mkdir -p $(CHECKS)/reset_x
	status=0; \
	$(CHECK_LIMIT) $(POPPY) sim $(CELL_MODELS) $(TOP_RTL) tests/reset_x/reset_x_tb.sv --top reset_x_tb --seed 1 -nospecify \
	  > $(CHECKS)/reset_x/sim.log 2>&1 || status=1; \
	grep '^RESET X:' $(CHECKS)/reset_x/sim.log | head -n 4; \
	grep -o 'RESET X \(PASS\|FAIL\).*' $(CHECKS)/reset_x/sim.log; \
	grep -q '^RESET X PASS' $(CHECKS)/reset_x/sim.log || status=1; \
	exit $$status

check-scan:
	rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	python3 scripts/check_scan.py bench $(CHECKS)/scan
	cd $(CHECKS)/scan && $(CHECK_LIMIT) $(POPPY) sim -f files.f --top scan_tb --seed 1 -nospecify --threads $(THREADS) > sim.log 2>&1 \
	  || { tail -n 20 sim.log; exit 1; }
	python3 scripts/check_scan.py judge $(CHECKS)/scan

# Judged at the slow corner; the fast corner's run, a session of its own, gives
# the hand-over figures at the port registers.
check-clock-latency:
	rm -rf $(CHECKS)/clock_latency && mkdir -p $(CHECKS)/clock_latency
	status=0; \
	for corner in slow fast; do \
	  mkdir -p $(CHECKS)/clock_latency/$$corner; \
	  echo "== $$corner corner"; \
	  $(FLAT_ENV) FLAT_CORNERS=$$corner REPORT_DIR=$(CHECKS)/clock_latency/$$corner \
	    $(CHECK_LIMIT) $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/check_clock_latency.tcl > $(CHECKS)/clock_latency/$$corner/run.log 2>&1 \
	    || status=1; \
	  grep -E '^(top part|slice part|core_clk|apb_clk|worst sink|port registers|FAIL|LATENCY)' $(CHECKS)/clock_latency/$$corner/run.log; \
	  grep -q '^LATENCY PASS' $(CHECKS)/clock_latency/$$corner/run.log || status=1; \
	done; \
	exit $$status

# One session for each mode and corner, then the verdict over all eight figures
check-flat-timing:
	rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(FLAT_ENV) FLAT_CORNERS=$$corner FLAT_MODE=$$mode REPORT_DIR=$(CHECKS)/flat_timing \
	      $(CHECK_LIMIT) $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/check_flat_timing.tcl \
	      > $(CHECKS)/flat_timing/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E '^(exceptions|parasitics|FLAT)' $(CHECKS)/flat_timing/$$mode.$$corner.log; \
	    grep -q "^FLAT PASS: $$mode $$corner" $(CHECKS)/flat_timing/$$mode.$$corner.log || status=1; \
	  done; \
	done; \
	python3 scripts/check_flat_figures.py $(CHECKS)/flat_timing || status=1; \
	exit $$status

# Both sides of each slice port budget in the four slice contexts, functional
# mode, a session a corner; the judge takes the shares from the constraints
CONTEXT_BUDGETS = --slice-sdc $(FLAT_SDC_DIR)/fec_slice.func.sdc --top-sdc $(FLAT_SDC_DIR)/sanaga_fec.func.sdc

check-slice-contexts:
	rm -rf $(CHECKS)/slice_contexts && mkdir -p $(CHECKS)/slice_contexts
	status=0; \
	for corner in slow fast; do \
	  $(FLAT_ENV) FLAT_CORNERS=$$corner REPORT_DIR=$(CHECKS)/slice_contexts \
	    $(CHECK_LIMIT) $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/check_slice_contexts.tcl \
	    > $(CHECKS)/slice_contexts/$$corner.log 2>&1 || status=1; \
	  grep -E '^(parasitics|CONTEXTS)' $(CHECKS)/slice_contexts/$$corner.log; \
	done; \
	python3 scripts/slice_contexts_table.py $(CHECKS)/slice_contexts $(CHECKS)/slice_contexts/budget_contexts.inc \
	  "not recorded" $(CONTEXT_BUDGETS) || status=1; \
	exit $$status

# The budget sheet's context tables from the last check-slice-contexts, for run
# RUN; written also when a side is over its share, which fails the target
budget-table:
	test -n "$(RUN)" || { echo "RUN=number needed"; exit 1; }
	python3 scripts/slice_contexts_table.py $(CHECKS)/slice_contexts doc/budget_contexts.inc $(RUN) $(CONTEXT_BUDGETS)

# Derate cost of the clock balance buffers on the paths across each slice
# boundary, flat and with the slices' timing models, a session a view and corner
FLAT_SLICE_VIEWS ?= $(SLICE_FINAL)

report-clock-derate:
	rm -rf $(CHECKS)/clock_derate && mkdir -p $(CHECKS)/clock_derate
	for view in flat models; do \
	  for corner in slow fast; do \
	    $(FLAT_ENV) SLICE_VIEWS=$(FLAT_SLICE_VIEWS) DERATE_VIEW=$$view FLAT_CORNERS=$$corner REPORT_DIR=$(CHECKS)/clock_derate \
	      $(CHECK_LIMIT) $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/report_clock_derate.tcl \
	      > $(CHECKS)/clock_derate/$$view.$$corner.log 2>&1 || { tail -n 5 $(CHECKS)/clock_derate/$$view.$$corner.log; exit 1; }; \
	    echo "== $$view, $$corner corner"; \
	    grep -E '^(balance|context|u_slice)' $(CHECKS)/clock_derate/$$view.$$corner.log; \
	  done; \
	done

# Worst setup and hold of both routed levels as the flow times them, a
# session a level and mode, beside sign-off's from FLOW_SIGNOFF_DIR
FLOW_SIGNOFF_DIR ?= $(BUILD)/signoff

.PHONY: flow-slack
flow-slack:
	for level in fec_slice sanaga_fec; do \
	  for mode in func shift; do \
	    $(call flow,$$level) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_slack.tcl RUN_LOG_NAME_STEM=6_flow_slack_$$mode \
	      FLOW_MODE=$$mode > $(BUILD)/$$level/flow_slack_$$mode.log 2>&1 || { tail -n 5 $(BUILD)/$$level/flow_slack_$$mode.log; exit 1; }; \
	  done; \
	done
	python3 scripts/flow_signoff_table.py $(BUILD) $(FLOW_SIGNOFF_DIR) | tee $(BUILD)/flow_signoff_table.rst; exit $${PIPESTATUS[0]}

# Hand-off views of the routed top in build/views/sanaga_fec: each corner's
# own extraction, each corner in a session of its own, and its LEF; then the
# constraints of each mode; then a timing view of the whole block for each
# mode and corner, with the slices' views of that corner.
VIEWS = $(BUILD)/views
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast

# A level's constraints of one mode as plain SDC, from a session that holds
# the routed level with the slow and fast extractions of DIR
view_sdc = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=6_sdc_$(2) \
  VIEW_MODE=$(2) VIEW_SPEF_DIR=$(3) MODE_SDC=$(CURDIR)/constraints/$(1).$(2).sdc VIEW_SDC=$(VIEWS)/$(1)/$(1).$(2).sdc \
  > $(BUILD)/$(1)/sdc_$(2).log 2>&1 || { tail -n 5 $(BUILD)/$(1)/sdc_$(2).log; exit 1; }

.PHONY: top-views slice-sdc
top-views:
	rm -rf $(VIEWS)/sanaga_fec && mkdir -p $(VIEWS)/sanaga_fec
	for corner in $(VIEW_CORNERS); do \
	  $(call flow,sanaga_fec) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS)/sanaga_fec > $(BUILD)/sanaga_fec/views_$$corner.log 2>&1 \
	    || { tail -n 5 $(BUILD)/sanaga_fec/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  $(call view_sdc,sanaga_fec,$$mode,$(VIEWS)/sanaga_fec); \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(call flow,sanaga_fec) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_model.tcl RUN_LOG_NAME_STEM=6_model_$${mode}_$$corner \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS)/sanaga_fec > $(BUILD)/sanaga_fec/model_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(BUILD)/sanaga_fec/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

# The slice's constraints for the views, from its routed layout and the
# extractions of slice-final
slice-sdc:
	mkdir -p $(VIEWS)/fec_slice
	for mode in $(VIEW_MODES); do \
	  $(call view_sdc,fec_slice,$$mode,$(SLICE_FINAL)); \
	done

# Read-back of the views: LEF and GDS into KLayout, the netlists with their
# Liberty, SPEF and SDC into OpenSTA, and each level's own Liberty in a
# wrapper netlist
STA ?= sta
VIEWS_ENV = VIEWS_TIMER="$(STA) -no_splash -exit" VIEWS_JOBS=$(THREADS) \
  LIBS_SLOW="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
  LIBS_TYP="$(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib" \
  LIBS_FAST="$(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

VIEWS_SIGNOFF_DIR ?= $(BUILD)/signoff

.PHONY: check-views check-views-bad
check-views:
	$(VIEWS_ENV) $(PYTHON_EXE) scripts/check_views.py $(VIEWS) $(VIEWS_SIGNOFF_DIR) 2>&1 | tee $(BUILD)/check_views.log; \
	  exit $${PIPESTATUS[0]}

# The timing read-back on a copy of the slice's views whose functional SDC has
# a period of 8.0 ns in place of 8.533. It passes only if exactly the three
# functional corners of the slice fail.
check-views-bad:
	rm -rf $(BUILD)/views_bad && mkdir -p $(BUILD)/views_bad
	cp -al $(VIEWS)/fec_slice $(BUILD)/views_bad/fec_slice
	rm $(BUILD)/views_bad/fec_slice/fec_slice.func.sdc
	sed 's/-period 8.533000 /-period 8.000000 /' $(VIEWS)/fec_slice/fec_slice.func.sdc > $(BUILD)/views_bad/fec_slice/fec_slice.func.sdc
	! cmp -s $(VIEWS)/fec_slice/fec_slice.func.sdc $(BUILD)/views_bad/fec_slice/fec_slice.func.sdc
	$(VIEWS_ENV) $(PYTHON_EXE) scripts/check_views.py $(BUILD)/views_bad $(VIEWS_SIGNOFF_DIR) --only timing --levels fec_slice \
	  > $(BUILD)/check_views_bad.log 2>&1; status=$$?; cat $(BUILD)/check_views_bad.log; test $$status -eq 1
	test "$$(grep -c '^FAIL' $(BUILD)/check_views_bad.log)" -eq 3
	test "$$(grep -c '^FAIL  timing/fec_slice/func/' $(BUILD)/check_views_bad.log)" -eq 3

# The ECO stage
include tools/eco.mk
