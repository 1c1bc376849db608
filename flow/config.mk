# ofdr_chip flow settings

export DESIGN_NAME = ofdr_chip
export DESIGN_NICKNAME = ofdr_chip
export PLATFORM = ihp-sg13g2

export FLOW_DIR = $(PROJECT_ROOT)/flow
export SDC_FILE = $(FLOW_DIR)/flow.sdc

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# The platform adds the pad views to each list once FOOTPRINT_TCL is set.
export CORNERS = slow fast

# Synthesis maps for the slow corner.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
# The west side's 27 pads set the die height. The core holds the first
# synthesis at 53% and 1.4:1, and stays fixed from RTL freeze on.
export DIE_AREA = 0 0 2240 2840
export CORE_AREA = 368.16 366.66 1872.00 2472.12
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_cells.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export PLATFORM_TCL = $(FLOW_DIR)/strict_sdc.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/keep_supplies.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl

# Spare and decap cells
# With TAPEOUT_FLOW = 1, flow/spares.tcl adds the spare clusters after
# global placement, the repair after global route scales its layer values to
# each corner, and the repair rounds end on a final read, extra iterations
# and the locked decaps (flow/eco.mk). With 0, the flow builds the layout of
# release 1.2.
export TAPEOUT_FLOW ?= 1

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_placed.tcl

# Clock tree
# Liberty allows a fanout of 8 on every net, clock nets too, so leaves
# take 8 sinks at most and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03

# The stock repair after the tree runs on the placement SDC. It is skipped,
# and flow/cts.tcl reads the SDC again and repairs with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/release_cells.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Global route
# flow/layers.tcl sets the layer adjustments. The SRAMs' views have no
# antenna values, so flow/macro_diodes.tcl guards their nets first.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Repair after global route
# Nets between logic north and south of a corrector bank pair detour round
# its west end, since the banks reach the core's east edge and only Metal5,
# which runs east to west, crosses them; placement estimates read such nets
# at their half-perimeter (run c7_gap, runs/flow_convergence.rst). The
# global route sees the detours, so the step after it repairs slew,
# capacitance and setup on its estimates, with layer values fitted to the
# extraction (flow/layer_rc.tcl) and a setup margin of 0.2 ns for detailed
# routing. Its hold repair is left out (flow/grt_repair.tcl): it met some
# 2,000 endpoints on scan-enable pins and its incremental route overflowed
# (run grt_repair), so hold is repaired one corner at a time on the routed
# database (flow/eco.tcl). In run c7a this cut the routed database's setup
# miss from -5.242 to -0.383 ns.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export GRT_SETUP_MARGIN = 0.2
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The fit is nominal, and with nominal values the repair left five
# u_interp_b nets round u_align_ram at +0.004 ns that read -1.164 ns once
# extracted at the slow corner (run trace_interp_b). With TAPEOUT_FLOW = 1
# the values are scaled to each corner as sign-off extracts it.
ifeq ($(TAPEOUT_FLOW),1)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc_corner.tcl
endif

# Detailed route and fill
# Decap cells placed blindly as fill after routing break the Metal1 spacing
# rule (M1.b), so the fill takes filler cells only. With TAPEOUT_FLOW = 1,
# decaps checked against the routed Metal1 go in after the repair rounds.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
