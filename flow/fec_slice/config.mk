# fec_slice, the hardened slice partition

export DESIGN_NAME = fec_slice
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CURDIR)/build/fec_slice/synth/fec_slice.v
export SDC_FILE = $(CURDIR)/constraints/fec_slice.sdc

# Corners and banks
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# Floorplan
export DIE_AREA = 0 0 2772 600
export CORE_AREA = 2.88 3.78 2769.12 593.46
export MAKE_TRACKS = $(CURDIR)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(CURDIR)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(CURDIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CURDIR)/flow/scripts/slice_macros.tcl
export MACRO_PLACE_HALO = 4.8 3.78
export POST_MACRO_PLACE_TCL = $(CURDIR)/flow/scripts/slice_pins.tcl
export TAPCELL_TCL = $(CURDIR)/flow/scripts/rows.tcl
export PDN_TCL = $(CURDIR)/flow/scripts/slice_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CURDIR)/flow/scripts/slice_fences.tcl
# Port buffers go to their pins ahead of repair on the placement, and the
# memory pins share their tie cells after it. An input's buffer at its pin
# gives the top a pin capacitance near one gate's, whatever placement does
# inside the slice.
export PRE_RESIZE_TCL = $(CURDIR)/flow/scripts/port_buffers.tcl
export PIN_BUFFER_DIRECTIONS = INPUT OUTPUT
export POST_RESIZE_TCL = $(CURDIR)/flow/scripts/tie_share.tcl

# The estimates before routing take sign-off's slow-corner capacitance, and
# the routed extraction the rules' nominal one. The routed repair therefore
# divides each driver's limit by sign-off's slow-corner factor and keeps 2% in
# hand for the difference between the two extractions. A margin of 11% alone
# was never applied, since the repair takes its margin only once some pin
# breaks its plain limit (run 220: 308.6 fF against 300 at sign-off).
export ROUTED_CAP_SCALE = 1.12
export ROUTED_CAP_MARGIN = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CURDIR)/flow/scripts/scan_stitch.tcl

# Spare cells for metal-only fixes join the final global placement, so that
# repair on the placement sees them and legalization gives them their sites.
# The stitching hook above works on a first placement that the final one
# replaces. SPARE_CLUSTERS keeps the spares at 2% of the placed cells.
export POST_GLOBAL_PLACE_TCL = $(CURDIR)/flow/scripts/spare_cells.tcl
export SPARE_CLUSTERS = 14
export SPARE_DISTANCE = 250

# Clock tree and repair. CTS_ARGS replaces the flow's own tree options, so
# the cluster size of 8 (the kit's fanout limit) is given here again. The skew
# bound keeps the port registers close to their mean arrival.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CURDIR)/flow/scripts/post_cts.tcl
export LEVEL_SDC = $(CURDIR)/constraints/fec_slice.sdc
# Hold margins. The repair on extracted wires keeps FLOW_HOLD_MARGIN in
# hand, for what the flow's timing was seen to miss against sign-off's. The
# earlier repairs pad only the ends that miss: with a margin of 0 or more they
# also pad ends that meet it narrowly, 300 cells in the slice's global-route
# repair of run 210. The memory pins and inputs take more in the SDC.
export FLOW_HOLD_MARGIN = 0.02
export HOLD_SLACK_MARGIN = -0.001

# Routing. The router's repair on extracted wires follows detailed routing.
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/routed_repair.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Views: each corner's own extraction with the kit's rules and cut resistances
export VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
