# Routed-database stages

# Repair rounds on the routed database, one corner and mode a session: the
# slow corner in functional mode (port clocks, slew, capacitance, setup and
# hold), then hold in shift mode, then the fast corner in both modes, then
# the port clocks again and the routed nets over their limits, and hold at
# the fast corner once more; then a slow round that thins chains of repair
# buffers, sizes for setup and buffers what lies near its limits, a fast
# hold round after it, and last a fast hold round in shift mode. Each round
# reads a SPEF written from its input in a session of its own.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ofdr_chip/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ofdr_chip/eco
ECO_HOLD_MARGIN ?= 0.1
ECO_SETUP_MARGIN ?= 0.2
ECO_SWAP ?=
ECO_ROUNDS := slow_func slow_shift fast_func fast_shift slow_nets fast_nets slow_fix fast_fix fast_shift_last
# Capacitance of each corner against the nominal rules, as sign-off extracts it
ECO_CAP_SCALE_slow := 1.12
ECO_CAP_SCALE_fast := 0.88

.PHONY: eco eco-timing
eco: $(ECO_RESULTS)/6_final.odb

# round name, input database, output database, corner, SDC, first round,
# SRAM pin limits on changed nets (1 or empty), misses to repair
define eco_round
	EXTRACT_ODB=$(2) EXTRACT_SPEF=$(ECO_RESULTS)/$(1).spef EXTRACT_CAP_SCALE=$(ECO_CAP_SCALE_$(4)) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl > $(ECO_REPORTS)/extract_$(1).log 2>&1 && \
	ECO_ROUND=$(1) ECO_IN=$(2) ECO_OUT=$(3) ECO_CORNER=$(4) ECO_SDC=$(5) ECO_DESIGN=$(6) \
	  ECO_MACRO_LIMITS=$(or $(7),0) ECO_MISSES=$(8) \
	  ECO_SPEF=$(ECO_RESULTS)/$(1).spef ECO_SWAP="$(if $(6:0=),$(ECO_SWAP))" ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PROJECT_ROOT=$(PROJECT_ROOT) \
	  DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl > $(ECO_REPORTS)/eco_$(1).log 2>&1
endef

ECO_SCRIPTS := flow/eco.tcl flow/eco.sdc constraints/func.sdc flow/extract.tcl flow/corner_libs.tcl flow/port_pins.tcl \
  flow/port_clocks.tcl flow/long_nets.tcl flow/rebuffer_chains.tcl flow/setup_nets.tcl flow/macro_outputs.tcl flow/port_ends.tcl constraints/shift.sdc \
  flow/macro_limits.tcl

$(ECO_RESULTS)/slow_func.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call eco_round,slow_func,$<,$@,slow,$(PROJECT_ROOT)/flow/eco.sdc,1)

$(ECO_RESULTS)/slow_shift.odb: $(ECO_RESULTS)/slow_func.odb
	$(call eco_round,slow_shift,$<,$@,slow,$(PROJECT_ROOT)/constraints/shift.sdc,0)

$(ECO_RESULTS)/fast_func.odb: $(ECO_RESULTS)/slow_shift.odb
	$(call eco_round,fast_func,$<,$@,fast,$(PROJECT_ROOT)/flow/eco.sdc,0)

$(ECO_RESULTS)/fast_shift.odb: $(ECO_RESULTS)/fast_func.odb
	$(call eco_round,fast_shift,$<,$@,fast,$(PROJECT_ROOT)/constraints/shift.sdc,0)

# Routing lengthens some nets around the macros past their limits, which
# slew repair (working from placement estimates) cannot see, and the hold
# rounds put delay cells in front of SRAM inputs, so a last slow round
# buffers them from the SPEF and a fast round mends hold after it. With the
# routed-nets round ahead of the hold rounds, hold cells left two hist_ram
# BIST address pins at 0.707 ns against 0.595 ns (run eco_t2). Shift mode
# is timed again by the last round, since this round's buffers can move
# shift-mode hold: spi_cs_n's path to the SPI clock gate missed hold after
# its clock buffers (run make_signoff2; the tester now holds spi_cs_n low),
# and a buffer on scan_en left the SCE pins of spi_reset_sync at -0.207 ns
# (run c7d).
$(ECO_RESULTS)/slow_nets.odb: $(ECO_RESULTS)/fast_shift.odb
	$(call eco_round,slow_nets,$<,$@,slow,$(PROJECT_ROOT)/flow/eco.sdc,2)

$(ECO_RESULTS)/fast_nets.odb: $(ECO_RESULTS)/slow_nets.odb
	$(call eco_round,fast_nets,$<,$@,fast,$(PROJECT_ROOT)/flow/eco.sdc,0)

# The routed-nets round repairs on placement estimates, and its setup repair
# strung chains of buffers that routing made 5.3 ns long (run make_release).
# A last slow round repairs setup by sizing only on its SPEF, buffers what
# the SPEF shows over a limit, and thins the chains to repeaters; a fast
# round mends hold after it. The slow round reads the functional mode's own
# constraints, since the flow's leave scan_en free and its fanout made 959
# setup endpoints of the session (run t3a), none of them timed in any mode
# at sign-off.
$(ECO_RESULTS)/slow_fix.odb: $(ECO_RESULTS)/fast_nets.odb
	$(call eco_round,slow_fix,$<,$@,slow,$(PROJECT_ROOT)/constraints/func.sdc,3)

# With TAPEOUT_FLOW on, the fast rounds after the last slow round also
# buffer SRAM pins on the nets that they change (flow/macro_limits.tcl).
$(ECO_RESULTS)/fast_fix.odb: $(ECO_RESULTS)/slow_fix.odb
	$(call eco_round,fast_fix,$<,$@,fast,$(PROJECT_ROOT)/flow/eco.sdc,0,$(TAPEOUT_FLOW:0=))

# Hold in shift mode after the last round that buffers: the fast corner,
# with the same margin as the other hold rounds.
ifeq ($(TAPEOUT_FLOW),1)
ROUNDS_ODB := $(ECO_RESULTS)/rounds.odb
else
ROUNDS_ODB := $(ECO_RESULTS)/6_1_fill.odb
endif
$(ROUNDS_ODB): $(ECO_RESULTS)/fast_fix.odb
	$(call eco_round,fast_shift_last,$<,$@,fast,$(PROJECT_ROOT)/constraints/shift.sdc,0,$(TAPEOUT_FLOW:0=))

ifeq ($(TAPEOUT_FLOW),1)
# Final read, extra iterations and decaps
# The rounds read the nets that they change on estimates, so the last slow
# round read three SRAM pins inside its margins that failed sign-off (run
# make_r13c). The rounds' result is extracted afresh and read in every mode
# at every corner (flow/final_read.sh). A miss starts one more iteration: a
# slow round aimed at the listed pins, the fast hold rounds in func and
# shift, and a new read. After ECO_ITERATIONS iterations the remaining
# misses are printed and the flow goes on, so that sign-off reports them.
ECO_ITERATIONS ?= 2
ECO_READ_SCRIPTS := flow/final_read.sh flow/final_read.tcl flow/extract.tcl constraints/func.sdc constraints/bist.sdc constraints/shift.sdc

$(ECO_RESULTS)/iter0.odb: $(ROUNDS_ODB)
	cp $< $@

$(ECO_REPORTS)/read_%.misses: $(ECO_RESULTS)/%.odb $(ECO_READ_SCRIPTS)
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(PROJECT_ROOT) \
	  flow/final_read.sh $* $<

# iteration, previous iteration
# An iteration whose read found nothing copies the database through.
define eco_iteration
$(ECO_RESULTS)/iter$(1)_slow.odb: $(ECO_RESULTS)/iter$(2).odb $(ECO_REPORTS)/read_iter$(2).misses flow/missing_pins.tcl
	if test -s $(ECO_REPORTS)/read_iter$(2).misses; then \
	  $(call eco_round,iter$(1)_slow,$$<,$$@,slow,$(PROJECT_ROOT)/constraints/func.sdc,4,,$(ECO_REPORTS)/read_iter$(2).misses); \
	else cp $$< $$@; fi

$(ECO_RESULTS)/iter$(1)_fast_func.odb: $(ECO_RESULTS)/iter$(1)_slow.odb
	if test -s $(ECO_REPORTS)/read_iter$(2).misses; then \
	  $(call eco_round,iter$(1)_fast_func,$$<,$$@,fast,$(PROJECT_ROOT)/flow/eco.sdc,0,1); \
	else cp $$< $$@; fi

$(ECO_RESULTS)/iter$(1).odb: $(ECO_RESULTS)/iter$(1)_fast_func.odb
	if test -s $(ECO_REPORTS)/read_iter$(2).misses; then \
	  $(call eco_round,iter$(1)_fast_shift,$$<,$$@,fast,$(PROJECT_ROOT)/constraints/shift.sdc,0,1); \
	else cp $$< $$@; fi
endef
$(foreach i,$(wordlist 1,$(ECO_ITERATIONS),1 2 3 4 5 6 7 8 9),$(eval $(call eco_iteration,$(i),$(word $(i),0 1 2 3 4 5 6 7 8))))

$(ECO_RESULTS)/repaired.odb: $(ECO_RESULTS)/iter$(ECO_ITERATIONS).odb $(ECO_REPORTS)/read_iter$(ECO_ITERATIONS).misses
	@if test -s $(ECO_REPORTS)/read_iter$(ECO_ITERATIONS).misses; then \
	  echo "eco: $$(wc -l < $(ECO_REPORTS)/read_iter$(ECO_ITERATIONS).misses) misses remain after $(ECO_ITERATIONS) iterations, left to sign-off:"; \
	  cat $(ECO_REPORTS)/read_iter$(ECO_ITERATIONS).misses; \
	else echo "eco: the final read found no miss after iteration $(ECO_ITERATIONS)"; fi
	cp $< $@

# Decaps go in with the final fill, each checked against the routed Metal1
# (flow/final_decaps.tcl), and a last read confirms the result without repair.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/repaired.odb flow/final_decaps.tcl
	DECAP_IN=$< DECAP_OUT=$@ PROJECT_ROOT=$(PROJECT_ROOT) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/final_decaps.tcl > $(ECO_REPORTS)/final_decaps.log 2>&1

FINAL_READ := $(ECO_REPORTS)/read_6_1_fill.misses
endif

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_READ)
	$(if $(FINAL_READ),@if test -s $(FINAL_READ); then echo "eco: the read after the decaps lists $$(wc -l < $(FINAL_READ)) misses:"; cat $(FINAL_READ); \
	  else echo "eco: the read after the decaps found no miss"; fi)
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Timing of a database one corner at a time
TIMING_DB ?= $(ECO_RESULTS)/6_final.odb
eco-timing:
	mkdir -p $(FLOW_WORK)/timing
	for corner in slow typ fast; do \
	  TIMING_CORNER=$$corner TIMING_ODB=$(TIMING_DB) TIMING_PARASITICS=extracted \
	    TIMING_REPORT=$(FLOW_WORK)/timing/$$(basename $(TIMING_DB) .odb)_$$corner.rpt PROJECT_ROOT=$(PROJECT_ROOT) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/corner_timing.tcl || exit 1; \
	done

# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC
# The views come from the signed-off database and GDS as they stand, so the
# target rebuilds neither and stops when one is missing.
HANDOFF_DIR ?= $(FLOW_WORK)/handoff
HANDOFF_ODB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_WORK)/finished/ofdr_chip.gds
ECO_CAP_SCALE_typ := 1

# corner name
define handoff_corner
	EXTRACT_ODB=$(HANDOFF_ODB) EXTRACT_SPEF=$(HANDOFF_DIR)/ofdr_chip_$(1).spef EXTRACT_CAP_SCALE=$(ECO_CAP_SCALE_$(1)) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl
	HANDOFF_CORNER=$(1) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) PROJECT_ROOT=$(PROJECT_ROOT) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/handoff.tcl
endef

.PHONY: handoff check-views compare-models
handoff:
	@test -s $(HANDOFF_ODB) || { echo "handoff: no database $(HANDOFF_ODB)"; exit 1; }
	@test -s $(HANDOFF_GDS) || { echo "handoff: no sealed and filled GDS $(HANDOFF_GDS)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/ofdr_chip* $(HANDOFF_DIR)/*.sdc
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/handoff_views.tcl
	$(call handoff_corner,slow)
	$(call handoff_corner,typ)
	$(call handoff_corner,fast)
	cp constraints/func.sdc constraints/bist.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ofdr_chip.gds

# Read every hand-off view back with the tool that uses it
check-views:
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_DIR)

# Time the Liberty models against the flat netlist and SPEF, port by port
compare-models:
	$(PYTHON_EXE) scripts/compare_models.py $(HANDOFF_DIR)
