# Chirp-rate tracker and resampler

PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SBY ?= sby
CONFIG := signoff/ofdr_chip.toml

.PHONY: prerequisites grid-current decap-amount spare-table help cases unit bench mutants irq-proof four-state gating-share picture signoff-early check-floorplan ci signoff finish-gds clock-tree-report

help:
	@echo "targets: prerequisites cases unit bench mutants irq-proof synth floorplan place cts clock-tree-report signoff-early check-floorplan ci signoff grid-current decap-amount spare-table handoff check-views compare-models"

# Regenerate the bench's vectors from the model
cases:
	$(PYTHON) tb/gen_cases.py

# Unit testbenches against the unit models
unit:
	$(PYTHON) tests/run_unit.py

# Lock, design description and bench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

# Lock, design, bench, coverage and mutants
mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_mutants

# Proof that irq holds every level for at least two cycles
irq-proof:
	$(SBY) -f tests/formal/irq.sby --prefix build/irq_proof

include flow/flow.mk
include flow/eco.mk
include flow/rev2.mk

# Constraints and taps on the placed database
signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff_early

# Floorplan and scan targets on the placed database
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

# Clock tree by root gate, at the slow corner on placement parasitics
CLOCK_ODB ?= $(FLOW_RESULTS)/4_1_cts.odb
CLOCK_REPORT ?= $(FLOW_REPORTS)/clock_tree.rpt
clock-tree-report:
	mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_REPORT=$(CLOCK_REPORT) PROJECT_ROOT=$(PROJECT_ROOT) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_tree_report.tcl

# Four-state simulation: no control output unknown after reset
four-state:
	$(PYTHON) scripts/four_state.py

# Share of flip-flops behind a clock gate, on the placed database
gating-share: place
	$(PYTHON) scripts/gating_share.py $(PLACED_ODB)

# Picture of the placed design
picture: place
	$(PYTHON_EXE) scripts/layout_picture.py $(PLACED_ODB) runs/placed.png

# Tools, modules, kit views and disk that make signoff needs, checked in
# seconds before its first stage
prerequisites:
	$(PYTHON) scripts/prerequisites.py

# Grid current density at full load, from the sign-off run's grid analysis
grid-current:
	$(PYTHON) scripts/grid_current.py $(FLOW_WORK)/signoff_all/signoff/ir $(ECO_RESULTS)/6_final.odb \
	  --temperature 105 --report $(FLOW_WORK)/signoff_all/grid_current.rst

# Decap count and capacitance of the repaired layout
decap-amount:
	$(PYTHON) scripts/decap_amount.py $(ECO_RESULTS)/6_final.odb

# Spare clusters of the repaired layout, for a metal-only change
spare-table:
	$(PYTHON) scripts/spare_table.py $(ECO_RESULTS)/6_final.odb --csv runs/spare_cells.csv --rst runs/spare_cells.rst

# Everything that CI runs, step by step, with a summary of what ran and passed
ci:
	$(PYTHON) scripts/ci.py

# Seal ring and fill of the repaired layout
CHIP_GDS := $(FLOW_WORK)/finished/ofdr_chip.gds
finish-gds:
	$(PYTHON_EXE) scripts/finish_gds.py $(ECO_RESULTS)/6_final.gds $(CHIP_GDS) --work $(FLOW_WORK)/finished

# Full sign-off from a clean checkout: release 1.3, then layout revision 2
# The flow runs at a fixed thread count, so that a rebuild repeats the layout.
SIGNOFF_CORES ?= 8
signoff: prerequisites
	$(MAKE) gds NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) finish-gds
	$(MAKE) rev2 NUM_CORES=$(SIGNOFF_CORES)
	$(PYTHON) scripts/signoff_all.py --flow $(FLOW_WORK) --out $(FLOW_WORK)/signoff_all
