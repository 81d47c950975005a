# Synthesis, routing and views of the ECO stage (Makefile, section on the
# metal-only ECO), included by tools.mk

ECO_RTL = $(addprefix $(ECO_DIR)/,$(TOP_RTL))
ECO_RESULTS = $(ECO_DIR)/layout/results/ihp-sg13g2/sanaga_fec/eco
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=eco \
  PLATFORM_DIR=$(RUN_PLATFORM) DESIGN_CONFIG=flow/sanaga_fec/config.mk WORK_HOME=$(ECO_DIR)/layout \
  SLICE_VIEWS=$(ECO_BASE)/fec_slice/final

.PHONY: eco-synth eco-route eco-views
eco-synth:
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	$(SYNTH_ENV) SYNTH_TOP=sanaga_fec SYNTH_RESETS="rst_n presetn" SYNTH_OUT=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)" \
	  SYNTH_BLACKBOX=fec_slice SYNTH_SDC=constraints/sanaga_fec.sdc MACRO_LIBS="$(SRAM64_SLOW_LIB) $(SRAM32_SLOW_LIB)" \
	  $(GATESYN) tools/synth.tcl > $(ECO_DIR)/synth/synth.log 2>&1

# The patch and new wires on the base's routed database, then the flow's
# final report (DEF, netlist) and GDS merge on the result
eco-route: $(RUN_PLATFORM)/setRC.tcl
	rm -rf $(ECO_DIR)/layout $(ECO_DIR)/final && mkdir -p $(ECO_RESULTS) $(ECO_DIR)/final
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_BASE_SDC=$(ECO_BASE_RESULTS)/6_final.sdc \
	  ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_DETAIL_ROUTE_TCL=$(CURDIR)/tools/eco_detail_route.tcl > $(ECO_DIR)/route.log 2>&1 || { tail -n 20 $(ECO_DIR)/route.log; exit 1; }
	grep -q 'FLW-0934' $(ECO_DIR)/route.log
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 || { tail -n 20 $(ECO_DIR)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final/sanaga_fec.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final/sanaga_fec.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final/sanaga_fec.v
	cp $(ECO_DIR)/layout/reports/ihp-sg13g2/sanaga_fec/eco/eco_changes.txt $(ECO_DIR)/changes.txt
	head -n 6 $(ECO_DIR)/changes.txt

# The changed top's views as top-views writes the release's: each corner's
# extraction and LEF, plain SDC per mode, and a timing model per mode and corner
ECO_VIEWS = $(ECO_DIR)/views/sanaga_fec

eco-views:
	rm -rf $(ECO_DIR)/views && mkdir -p $(ECO_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS) > $(ECO_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 5 $(ECO_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=6_sdc_$$mode \
	    VIEW_MODE=$$mode VIEW_SPEF_DIR=$(ECO_VIEWS) MODE_SDC=$(CURDIR)/constraints/sanaga_fec.$$mode.sdc \
	    VIEW_SDC=$(ECO_VIEWS)/sanaga_fec.$$mode.sdc > $(ECO_DIR)/sdc_$$mode.log 2>&1 \
	    || { tail -n 5 $(ECO_DIR)/sdc_$$mode.log; exit 1; }; \
	  for corner in $(VIEW_CORNERS); do \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_model.tcl RUN_LOG_NAME_STEM=6_model_$${mode}_$$corner \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS) > $(ECO_DIR)/model_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(ECO_DIR)/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(ECO_DIR)/final/sanaga_fec.gds $(ECO_VIEWS)/
