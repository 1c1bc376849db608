# Physical flow targets

PROJECT_ROOT := $(CURDIR)
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
FLOW_RTL ?= rtl/files.f
NUM_CORES ?= 6
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ofdr_chip/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ofdr_chip/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(shell cat $(FLOW_RTL)))"

.PHONY: synth floorplan place placed-timing cts grt route gds clean-flow

# Start afresh when a flow setting or constraint changes, since the stock
# flow tracks only the RTL and the libraries
POST_ROUTE_SCRIPTS := flow/eco.mk flow/eco.tcl flow/eco.sdc flow/port_pins.tcl flow/final_read.tcl flow/final_read.sh flow/macro_limits.tcl flow/missing_pins.tcl flow/final_decaps.tcl flow/port_clocks.tcl flow/long_nets.tcl flow/handoff.tcl flow/handoff_views.tcl flow/extract.tcl flow/corner_timing.tcl flow/corner_libs.tcl flow/placed_timing.tcl
FLOW_SETTINGS := $(filter-out $(POST_ROUTE_SCRIPTS),$(wildcard flow/*.mk flow/*.tcl flow/*.py flow/*.sdc constraints/*.sdc)) $(FLOW_RTL)

# A change of TAPEOUT_FLOW starts afresh too
# Its default stands in flow/config.mk, and the scripts read it from here.
TAPEOUT_FLOW ?= $(shell sed -n 's/^export TAPEOUT_FLOW ?= //p' flow/config.mk)
export TAPEOUT_FLOW
$(FLOW_WORK)/settings.stamp: $(FLOW_SETTINGS) $(FLOW_WORK)/tapeout_flow.$(TAPEOUT_FLOW)
	$(ORFS) clean_all
	mkdir -p $(FLOW_WORK)
	touch $@

$(FLOW_WORK)/tapeout_flow.%:
	mkdir -p $(FLOW_WORK)
	rm -f $(FLOW_WORK)/tapeout_flow.*
	touch $@

synth: $(FLOW_WORK)/settings.stamp
	$(ORFS) synth

floorplan: $(FLOW_WORK)/settings.stamp
	$(ORFS) floorplan

place: $(FLOW_WORK)/settings.stamp
	$(ORFS) place

# Worst paths of the placed design at the slow corner, in each mode
# Scan capture is timed here only, since sign-off knows the other three modes.
TIMING_MODES ?= func shift capture

placed-timing: place
	for mode in $(TIMING_MODES); do \
	  TIMING_MODE=$$mode FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) PROJECT_ROOT=$(PROJECT_ROOT) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/placed_timing.tcl || exit 1; \
	done

cts: $(FLOW_WORK)/settings.stamp
	$(ORFS) cts

# Global route alone, to judge congestion before detailed routing
grt: $(FLOW_WORK)/settings.stamp
	$(ORFS) grt

route: $(FLOW_WORK)/settings.stamp
	$(ORFS) route

gds: $(FLOW_WORK)/settings.stamp
	$(ORFS) finish

clean-flow:
	rm -rf $(FLOW_WORK)
