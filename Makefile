SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/sdir.toml
SIGNOFF_THREADS := 6

.PHONY: ci ci-flow bench mutants coverage verify model images signoff handoff

include flow/flow.mk
include eco/eco.mk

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
	tests/cases/model_without_enable_wait.sh
	tests/cases/model_enable_at_snoop.sh

# The flow in CI has its own build folder and places without timing-driven mode, so
# that it finishes within the CI time. B0's floorplan needs only A0's netlist and
# floorplan, so its pin check runs while A0 is placed.
# flow.mk holds the broken-chain case back until scan-shift is done, to spare
# threads. In CI the mutant run has ended by then, so the two run side by side. The
# second make takes the placed database as it is, so that it does not rewrite the
# stage hashes under the first.
CI_A0 := SDIR_BUILD=$(CURDIR)/build/flow_ci SDIR_GPL_TIMING_DRIVEN=0
CI_B0 := SDIR_REVISION=B0 SDIR_BUILD=$(CURDIR)/build/flow_ci_b0 SDIR_A0_BUILD=$(CURDIR)/build/flow_ci
ci-flow:
	status=0
	$(MAKE) $(CI_A0) $(CURDIR)/build/flow_ci/floorplan.odb
	$(MAKE) $(CI_B0) check-b0-pins check-b0-pins-bad > build/ci_b0.log 2>&1 & b0=$$!
	$(MAKE) $(CI_A0) place $(CURDIR)/build/dft/flow_ci/place.v || status=1
	if [ $$status = 0 ]; then
		$(MAKE) $(CI_A0) -o scan-shift -o $(CURDIR)/build/flow_ci/place.odb scan-shift-bad > build/ci_scan_shift_bad.log 2>&1 & broken=$$!
		$(MAKE) -j 6 $(CI_A0) early check-floorplan check-floorplan-bad scan-shift reset-xsim reset-xsim-bad || status=1
		wait $$broken || status=1
		cat build/ci_scan_shift_bad.log
	fi
	wait $$b0 || status=1
	cat build/ci_b0.log
	exit $$status

ci:
	mkdir -p build
	$(MAKE) verify > build/ci_verify.log 2>&1 & verify=$$!
	$(MAKE) eco-bench > build/ci_eco_bench.log 2>&1 & eco=$$!
	status=0
	$(MAKE) ci-flow || status=1
	if wait $$verify; then tail -10 build/ci_verify.log; else tail -40 build/ci_verify.log; status=1; fi
	if wait $$eco; then tail -10 build/ci_eco_bench.log; else tail -40 build/ci_eco_bench.log; status=1; fi
	exit $$status

# layout picture: macros, cells coloured by unit and the pin edges. By default of
# the placed database; IMAGE_ODB, IMAGE_PNG and IMAGE_TITLE pick another, e.g.
# make images IMAGE_ODB=build/flow/final.odb IMAGE_PNG=runs/images/layout_a0.png
# IMAGE_REFERENCE marks the cells that another database lacks, such as an ECO's.
IMAGE_ODB ?= $(SDIR_BUILD)/place.odb
IMAGE_PNG ?= runs/images/place.png
IMAGE_TITLE ?=
images: $(IMAGE_ODB)
	mkdir -p build/images
	LAYOUT_ODB=$< LAYOUT_BOXES=build/images/layout.boxes $(if $(IMAGE_REFERENCE),LAYOUT_REFERENCE=$(IMAGE_REFERENCE)) openroad -no_init -no_splash -threads 1 -exit scripts/layout_boxes.tcl > build/images/boxes.log
	python3 scripts/layout_image.py build/images/layout.boxes $(IMAGE_PNG) "$(IMAGE_TITLE)"

# A0 and B0 from the sources to GDS, side by side: B0 takes its pins from A0's
# floorplan and its chain order from A0's stitched database, and places globally
# while A0 does. The agent-enable ECO and its reference are synthesized beside
# them. The ECO then edits B0's routed database beside A0's sign-off run, B0's
# sign-off run follows A0's, and the ECO's follows its route. No more than two of the
# heavy jobs run at once:
# a sign-off run takes up to 14 GB and the ECO route 13 GB, and with both sign-off
# runs beside the ECO route the kernel killed the route on a 48 GB machine (run 36).
# The project's own checks run on each routed database and netlist, with the B0 pin
# check on B0 and on the ECO, even when sign-off fails. A level's sign-off run records
# its figures in runs/signoff.csv when the file has none of that level, and later runs
# compare.
SIGNOFF_B0 := SDIR_REVISION=B0 SDIR_BUILD=$(CURDIR)/build/flow_b0
signoff:
	status=0
	$(MAKE) floorplan
	$(MAKE) $(SDIR_SCAN_SOURCE) > build/make_a0.log 2>&1 & a0=$$!
	$(MAKE) $(SIGNOFF_B0) $(CURDIR)/build/flow_b0/global_place.odb > build/make_b0.log 2>&1 & b0=$$!
	$(MAKE) eco-synth eco-synth-reuse > build/make_eco.log 2>&1
	wait $$a0 || { tail -20 build/make_a0.log; exit 1; }
	wait $$b0 || { tail -20 build/make_b0.log; exit 1; }
	$(MAKE) gds >> build/make_a0.log 2>&1 & a0=$$!
	$(MAKE) $(SIGNOFF_B0) gds >> build/make_b0.log 2>&1 & b0=$$!
	wait $$b0 || { tail -20 build/make_b0.log; exit 1; }
	wait $$a0 || { tail -20 build/make_a0.log; exit 1; }
	$(MAKE) eco-slack eco eco-slack-after >> build/make_eco.log 2>&1 & eco=$$!
	record=$$(grep -q '^sdir,' runs/signoff.csv || echo --record)
	signoff run $(CONFIG) --out build/signoff/sdir -j $(SIGNOFF_THREADS) $$record > build/signoff_a0.log 2>&1 & a0=$$!
	$(MAKE) SDIR_DFT_ODB=$(SDIR_BUILD)/final.odb check-layout scan-shift reset-xsim || status=1
	$(MAKE) port-skew clock-tree || status=1
	$(MAKE) $(SIGNOFF_B0) SDIR_DFT_ODB=$(CURDIR)/build/flow_b0/final.odb check-layout scan-shift reset-xsim || status=1
	$(MAKE) $(SIGNOFF_B0) SDIR_B0_PINS_ODB=$(CURDIR)/build/flow_b0/final.odb check-b0-pins || status=1
	$(MAKE) $(SIGNOFF_B0) port-skew clock-tree || status=1
	wait $$a0 || status=1
	tail -3 build/signoff_a0.log
	record=$$(grep -q '^sdir_b0,' runs/signoff.csv || echo --record)
	signoff run signoff/sdir_b0.toml --out build/signoff/sdir_b0 -j $(SIGNOFF_THREADS) $$record > build/signoff_b0.log 2>&1 & b0=$$!
	wait $$eco || { tail -20 build/make_eco.log; exit 1; }
	$(MAKE) eco-checks || status=1
	record=$$(grep -q '^sdir_b0_eco,' runs/signoff.csv || echo --record)
	signoff run signoff/sdir_b0_eco.toml --out build/signoff/sdir_b0_eco -j $(SIGNOFF_THREADS) $$record > build/signoff_b0_eco.log 2>&1 & eco=$$!
	wait $$b0 || status=1
	tail -3 build/signoff_b0.log
	wait $$eco || status=1
	tail -3 build/signoff_b0_eco.log
	exit $$status

# hand-off views of both revisions and of the ECO
handoff:
	$(MAKE) handoff-revision
	$(MAKE) $(SIGNOFF_B0) handoff-revision
	$(MAKE) eco-handoff
