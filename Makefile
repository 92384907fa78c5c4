SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 8
CONFIG := signoff/sdir.toml

.PHONY: ci bench mutants coverage model early check-floorplan check-floorplan-bad

include flow/flow.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	model/run.sh

ci: mutants place early check-floorplan check-floorplan-bad
