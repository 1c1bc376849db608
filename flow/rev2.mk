# Layout revision 2: the metal-only change on release 1.3

# Patched copy of the RTL, model and testbench
# The frozen sources stay as they are. The patches under eco/ apply to a copy
# under build/rev2, whose design description names the copy's files, and the
# copy's bench vectors are generated afresh from the patched model.
REV2 := build/rev2
REV2_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
REV2_SOURCES := $(shell cat rtl/files.f) $(wildcard model/*.py tb/*.sv tb/*.py tests/formal/*) design.json

.PHONY: rev2-copy rev2-bench rev2-irq-proof
rev2-copy: $(REV2)/patched.stamp

$(REV2)/patched.stamp: $(REV2_PATCHES) $(REV2_SOURCES)
	rm -rf $(REV2)
	mkdir -p $(REV2)/tests
	cp -r rtl model tb design.json $(REV2)/
	cp -r tests/formal $(REV2)/tests/
	for patch in $(REV2_PATCHES); do \
	  patch -d $(REV2) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(REV2)/tb/gen_cases.py
	touch $@

REV2_CONFIG := signoff/ofdr_chip_rev2.toml

# Lock, design description and bench on the patched RTL
rev2-bench: rev2-copy
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench --out build/signoff_rev2_bench

# The irq proof on the patched register file
rev2-irq-proof: rev2-copy
	cd $(REV2) && $(SBY) -f tests/formal/irq.sby --prefix ../rev2_irq_proof
