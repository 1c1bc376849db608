# Layout revision 2: the metal-only change on release 1.3

# Patched copy of the RTL, model and testbenches
# The frozen sources stay as they are. The patches under eco/ apply to a copy
# under build/rev2, whose design description names the copy's files, and the
# copy's bench vectors are generated afresh from the patched model.
REV2 := build/rev2
REV2_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch eco/unit.patch
REV2_SOURCES := $(shell cat rtl/files.f) $(wildcard model/*.py tb/*.sv tb/*.py tests/formal/* tests/unit/interp/*) design.json

.PHONY: rev2-copy rev2-bench rev2-unit rev2-irq-proof
rev2-copy: $(REV2)/patched.stamp

$(REV2)/patched.stamp: $(REV2_PATCHES) $(REV2_SOURCES)
	rm -rf $(REV2)
	mkdir -p $(REV2)/tests/unit
	cp -r rtl model tb design.json $(REV2)/
	cp -r tests/formal $(REV2)/tests/
	cp -r tests/unit/interp $(REV2)/tests/unit/
	for patch in $(REV2_PATCHES); do \
	  patch -d $(REV2) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(REV2)/tb/gen_cases.py
	touch $@

REV2_CONFIG := signoff/ofdr_chip_rev2.toml

# Lock, design description and bench on the patched RTL
rev2-bench: rev2-copy
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench --out build/signoff_rev2_bench

# Framer and interpolator unit tests on the patched RTL and model
rev2-unit: rev2-copy
	$(PYTHON) $(REV2)/tests/unit/interp/run.py --only framer

# The irq proof on the patched register file
rev2-irq-proof: rev2-copy
	cd $(REV2) && $(SBY) -f tests/formal/irq.sby --prefix ../rev2_irq_proof

# Synthesis of the patched copy by the frozen synthesis script
# This netlist is the change's files.synth for equivalence, and the count of
# the gates that the change needs is taken from it.
REV2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ofdr_chip/rev2
REV2_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ofdr_chip/rev2
REV2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=rev2 \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/$(REV2)/,$(shell cat $(FLOW_RTL)))"

.PHONY: rev2-synth
rev2-synth: $(REV2_RESULTS)/1_2_yosys.v

# The copy is made afresh whenever a source's date changes, so synthesis
# follows a digest of the copy's RTL, which is rewritten only when the
# content differs.
$(REV2)/rtl.sha256: $(REV2)/patched.stamp
	cd $(REV2) && sha256sum $$(cat rtl/files.f) > rtl.sha256.new
	cmp -s $(REV2)/rtl.sha256.new $@ || mv $(REV2)/rtl.sha256.new $@
	rm -f $(REV2)/rtl.sha256.new

$(REV2_RESULTS)/1_2_yosys.v: $(REV2)/rtl.sha256 flow/synth.tcl
	$(REV2_ORFS) synth

# The change on release 1.3's final database
# REV2_BASE may name a kept release 1.3 database (with its 6_final.v and
# 6_1_fill.sdc beside it), so that only the change is redone.
REV2_BASE ?= $(ECO_RESULTS)/6_final.odb
REV2_BASE_DIR = $(dir $(REV2_BASE))
REV2_CHIP_GDS := $(FLOW_WORK)/finished_rev2/ofdr_chip.gds

.PHONY: rev2 rev2-change rev2-finish-gds
rev2: $(REV2_CHIP_GDS)
rev2-change: $(REV2_RESULTS)/6_final.odb

# Find the nets and check the patch against the patched synthesis
$(REV2_RESULTS)/rev2_patch.tcl: $(REV2_BASE) $(REV2_RESULTS)/1_2_yosys.v scripts/rev2_patch.py
	mkdir -p $(REV2_REPORTS)
	$(PYTHON) scripts/rev2_patch.py --final $(REV2_BASE:.odb=.v) --synth $(REV2_RESULTS)/1_2_yosys.v --tcl $@ \
	  > $(REV2_REPORTS)/rev2_patch.log 2>&1 || { cat $(REV2_REPORTS)/rev2_patch.log; exit 1; }
	tail -3 $(REV2_REPORTS)/rev2_patch.log

# Connect the spares and reroute the touched nets
$(REV2_RESULTS)/6_1_fill.odb: $(REV2_BASE) $(REV2_RESULTS)/rev2_patch.tcl flow/rev2_eco.tcl flow/layers.tcl
	REV2_IN=$(REV2_BASE) REV2_PATCH=$(REV2_RESULTS)/rev2_patch.tcl REV2_OUT=$@ REV2_SPARES=$(REV2_RESULTS)/spares_used.csv \
	  REV2_REPORTS=$(REV2_REPORTS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/rev2_eco.tcl > $(REV2_REPORTS)/rev2_eco.log 2>&1 \
	  || { tail -30 $(REV2_REPORTS)/rev2_eco.log; exit 1; }
	grep "^rev2:" $(REV2_REPORTS)/rev2_eco.log
	cp $(REV2_BASE_DIR)6_1_fill.sdc $(REV2_RESULTS)/6_1_fill.sdc

# Read every mode at every corner, as after the repair rounds
REV2_READ_SCRIPTS := flow/final_read.sh flow/final_read.tcl flow/extract.tcl constraints/func.sdc constraints/bist.sdc constraints/shift.sdc
$(REV2_REPORTS)/read_rev2.misses: $(REV2_RESULTS)/6_1_fill.odb $(REV2_READ_SCRIPTS)
	ECO_RESULTS=$(REV2_RESULTS) ECO_REPORTS=$(REV2_REPORTS) NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(PROJECT_ROOT) \
	  flow/final_read.sh rev2 $<
	@if test -s $@; then echo "rev2: the final read lists $$(wc -l < $@) misses:"; cat $@; \
	  else echo "rev2: the final read found no miss"; fi

# Final report and GDS by the frozen finishing steps, in the rev2 variant
$(REV2_RESULTS)/6_final.odb: $(REV2_RESULTS)/6_1_fill.odb $(REV2_REPORTS)/read_rev2.misses
	$(REV2_ORFS) do-6_report do-gds

$(REV2_CHIP_GDS): $(REV2_RESULTS)/6_final.odb scripts/finish_gds.py
	$(PYTHON_EXE) scripts/finish_gds.py $(REV2_RESULTS)/6_final.gds $@ --work $(FLOW_WORK)/finished_rev2

# Only the change, from a kept release 1.3 build: make rev2-kept KEPT=FOLDER,
# where FOLDER holds release 1.3's eco results (6_final.odb, .v, .spef and
# 6_1_fill.sdc). They are copied in as this build's release 1.3 database,
# which the sign-off level's [frozen] table compares with.
.PHONY: rev2-kept rev2-signoff
rev2-kept:
	@test -n "$(KEPT)" || { echo "rev2-kept: set KEPT to a kept release 1.3 eco results folder"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	for file in 6_final.odb 6_final.v 6_final.spef 6_1_fill.sdc; do \
	  cmp -s $(KEPT)/$$file $(ECO_RESULTS)/$$file || cp $(KEPT)/$$file $(ECO_RESULTS)/$$file || exit 1; \
	done
	$(MAKE) rev2 REV2_BASE=$(abspath $(KEPT))/6_final.odb

# Sign-off of revision 2 and its own scripts
rev2-signoff:
	$(PYTHON) scripts/signoff_all.py --flow $(FLOW_WORK) --out $(FLOW_WORK)/signoff_all --levels ofdr_chip_rev2

# Hand-off views of revision 2, read back and compared with flat timing
.PHONY: rev2-handoff
rev2-handoff:
	$(MAKE) handoff check-views compare-models HANDOFF_ODB=$(REV2_RESULTS)/6_final.odb \
	  HANDOFF_GDS=$(REV2_CHIP_GDS) HANDOFF_DIR=$(FLOW_WORK)/handoff_rev2
