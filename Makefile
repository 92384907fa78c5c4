SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/sdir.toml
SIGNOFF_THREADS := 6

.PHONY: ci ci-flow bench mutants model images

include flow/flow.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_THREADS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

model:
	model/run.sh
	tests/cases/model_without_fence.sh

# The flow in CI has its own build folder and places without timing-driven mode, so
# that it finishes next to the mutant runs within the CI time.
ci-flow:
	$(MAKE) SDIR_BUILD=$(CURDIR)/build/flow_ci SDIR_GPL_TIMING_DRIVEN=0 place
	$(MAKE) -j 3 SDIR_BUILD=$(CURDIR)/build/flow_ci SDIR_GPL_TIMING_DRIVEN=0 early check-floorplan check-floorplan-bad

ci:
	mkdir -p build
	$(MAKE) mutants > build/ci_mutants.log 2>&1 &
	mutants=$$!
	$(MAKE) ci-flow
	if ! wait $$mutants; then tail -40 build/ci_mutants.log; exit 1; fi
	tail -8 build/ci_mutants.log

# layout picture of the placed database
images: $(SDIR_BUILD)/place.odb
	mkdir -p build/images
	LAYOUT_ODB=$< LAYOUT_BOXES=build/images/place.boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/images/boxes.log
	python3 scripts/layout_image.py build/images/place.boxes runs/images/place.png
