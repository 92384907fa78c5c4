SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/sdir.toml
SIGNOFF_THREADS := 6

.PHONY: ci ci-flow bench mutants coverage verify model images signoff

include flow/flow.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_THREADS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage -j $(SIGNOFF_THREADS)

# the checks of the RTL and testbench in one run
verify:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/verify -j $(SIGNOFF_THREADS)

model:
	model/run.sh
	tests/cases/model_without_fence.sh

# The flow in CI has its own build folder and places without timing-driven mode, so
# that it finishes next to the mutant runs within the CI time.
ci-flow:
	$(MAKE) SDIR_BUILD=$(CURDIR)/build/flow_ci SDIR_GPL_TIMING_DRIVEN=0 place
	$(MAKE) -j 3 SDIR_BUILD=$(CURDIR)/build/flow_ci SDIR_GPL_TIMING_DRIVEN=0 early check-floorplan check-floorplan-bad \
		scan-shift reset-xsim scan-shift-bad reset-xsim-bad

ci:
	mkdir -p build
	$(MAKE) verify > build/ci_verify.log 2>&1 &
	verify=$$!
	$(MAKE) ci-flow
	if ! wait $$verify; then tail -40 build/ci_verify.log; exit 1; fi
	tail -10 build/ci_verify.log

# layout picture of the placed database
images: $(SDIR_BUILD)/place.odb
	mkdir -p build/images
	LAYOUT_ODB=$< LAYOUT_BOXES=build/images/place.boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/images/boxes.log
	python3 scripts/layout_image.py build/images/place.boxes runs/images/place.png

# A0 from the sources to GDS, the whole sign-off run, then the project's own checks on
# the routed database and its netlist. The own checks run even when sign-off fails.
signoff: gds
	status=0
	signoff run $(CONFIG) --out build/signoff/sdir -j $(SIGNOFF_THREADS) || status=$$?
	$(MAKE) SDIR_DFT_ODB=$(SDIR_BUILD)/final.odb check-layout scan-shift reset-xsim || status=1
	exit $$status
