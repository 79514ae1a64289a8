SHELL := /bin/bash
THREADS ?= 8
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run))
GLOBAL_PLACED_ODB = build/flow/5_1_global_place.odb

.PHONY: test unit bench mutants early-global model signoff-place clean

# CI
test: unit bench early-global
	$(MAKE) floorplan-check CHECK_ODB=$(GLOBAL_PLACED_ODB) NUM_CORES=$(THREADS)

unit:
	@status=0; for t in $(UNIT_TESTS); do echo "== $$t"; $$t || status=1; done; exit $$status

bench:
	signoff run signoff/rtg.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run signoff/rtg.toml --only mutants --out build/signoff/mutants -j $(THREADS)

early-global: $(GLOBAL_PLACED_ODB)
	signoff run signoff/rtg.toml --early $(GLOBAL_PLACED_ODB) --out build/signoff/early -j $(THREADS)

# MODEL CHECKING
model:
	model/murphi/run

# SIGN-OFF
# The flow stops at detailed placement for now, so this run reports the missing
# routed database and GDS as failures.
signoff-place: place timing-place floorplan-check
	signoff run signoff/rtg.toml --out build/signoff/rtg -j $(THREADS)

clean:
	rm -rf build/*

include flow/flow.mk
