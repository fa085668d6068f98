# Douse-SDS tile: RTL checks, flow and sign-off
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/douse_tile.toml

.PHONY: all check bench mutants coverage early floorplan-check signoff model cases clean

all: place

-include flow/flow.mk
-include model/model.mk
-include tb/gate/gate.mk
-include scripts/checks.mk

# test inputs from the reference model
cases:
	python3 model/make_cases.py --out tests/cases

# function group on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

floorplan-check: place
	python3 scripts/check_floorplan.py build/flow

# what CI runs on every landing
check:
	bash scripts/ci_check.sh

# full sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/*
