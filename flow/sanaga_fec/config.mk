# sanaga_fec, the top level with the four slices as hard macros

export DESIGN_NAME = sanaga_fec
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CURDIR)/build/sanaga_fec/synth/sanaga_fec.v
export SDC_FILE = $(CURDIR)/constraints/sanaga_fec.sdc

# Corners, memories and the routed slice's views
SLICE_VIEWS ?= $(CURDIR)/build/fec_slice/final
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PLATFORM_DIR)/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(SLICE_VIEWS)/fec_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SLICE_VIEWS)/fec_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SLICE_VIEWS)/fec_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SLICE_VIEWS)/fec_slice_typ.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
  $(SLICE_VIEWS)/fec_slice.gds

# Floorplan
export DIE_AREA = 0 0 3840 2560
export CORE_AREA = 2.88 3.78 3837.12 2555.28
export MAKE_TRACKS = $(CURDIR)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(CURDIR)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(CURDIR)/flow/scripts/revision_keep.tcl
export POST_FLOORPLAN_TCL = $(CURDIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CURDIR)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 4.8 3.78
export POST_MACRO_PLACE_TCL = $(CURDIR)/flow/scripts/top_pins.tcl
export TAPCELL_TCL = $(CURDIR)/flow/scripts/rows.tcl
export PDN_TCL = $(CURDIR)/flow/scripts/top_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Output buffers go to their pins ahead of repair on the placement, and the
# memory pins share their tie cells after it.
export PRE_RESIZE_TCL = $(CURDIR)/flow/scripts/port_buffers.tcl
export PIN_BUFFER_DIRECTIONS = OUTPUT
export POST_RESIZE_TCL = $(CURDIR)/flow/scripts/tie_share.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CURDIR)/flow/scripts/scan_stitch.tcl

# The metal revision's tie pairs are kept from the floorplan step on, and each
# pair is put side by side ahead of legalization.
export PRE_DETAIL_PLACE_TCL = $(CURDIR)/flow/scripts/revision_place.tcl

# Spare cells for metal-only fixes join the final global placement, so that
# repair on the placement sees them and legalization gives them their sites.
# The stitching hook above works on a first placement that the final one
# replaces. SPARE_CLUSTERS keeps the spares at 2% of the placed cells.
export POST_GLOBAL_PLACE_TCL = $(CURDIR)/flow/scripts/spare_cells.tcl
export SPARE_CLUSTERS = 34
export SPARE_DISTANCE = 350

# Clock tree and repair. CTS_ARGS replaces the flow's own tree options, so
# the cluster size of 8 (the kit's fanout limit) is given here again. The skew
# bound keeps the port registers close to their mean arrival.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -max_skew 0.15 -obstruction_aware
# One tree for each group of clock loads (west of the slices, the egress strip,
# the slice pins), then the groups balanced by buffers ahead of their roots
export PRE_CTS_TCL = $(CURDIR)/flow/scripts/top_clock_roots.tcl
export CLOCK_BALANCE_TCL = $(CURDIR)/flow/scripts/top_clock_balance.tcl
export SLICE_VIEWS
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CURDIR)/flow/scripts/post_cts.tcl
export LEVEL_SDC = $(CURDIR)/constraints/sanaga_fec.sdc
# Hold margins. The repair on extracted wires keeps FLOW_HOLD_MARGIN in
# hand, for what the flow's timing was seen to miss against sign-off's. The
# earlier repairs pad only the ends that miss: with a margin of 0 or more they
# also pad ends that meet it narrowly. The memory pins and inputs take more in
# the SDC.
export FLOW_HOLD_MARGIN = 0.02
export HOLD_SLACK_MARGIN = -0.001

# No repair on the global routes: their estimate read the top 0.25 ns worse
# than the routed extraction did and bought 580 timing buffers and 1,589
# resized cells for it (run 212). The repair after detailed routing, on
# extracted wires, does that work.
export SKIP_INCREMENTAL_REPAIR = 1

# The routed repair divides each driver's capacitance limit by sign-off's
# slow-corner factor and keeps 2% for the difference between the router's and
# sign-off's extractions, as the slice does. The SDC's 0.26 pF cap does not
# reach a memory's 64 fF outputs, and run 225 left u_op_mem1's A_DOUT[7] at
# 64.74 fF at sign-off.
export ROUTED_CAP_SCALE = 1.12
export ROUTED_CAP_MARGIN = 2

# Routing: clock trunks on Metal4 and Metal5, diodes at the slice pins, and the
# router's repair on extracted wires after detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/scripts/top_route.tcl
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/routed_repair.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Views: each corner's own extraction with the kit's rules and cut resistances
export VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
