# Chindwin-PBCH

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/chindwin_pbch.toml
NUM_THREADS ?= 4
export NUM_THREADS

.PHONY: all model-test cases cases-check bench reset-check early check-floorplan ci signoff clean

all: flow-place

# Model and vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r -q --exclude=README.rst build/cases tests/cases

# Bench on the RTL, its mutants and coverage, through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

# Control outputs known after each reset, in four-state simulation
reset-check:
	bash tests/reset_four_state/run.sh

# Physical flow stages
include flow/flow.mk

# Constraints and floorplan held to their targets on the placed design
early: build/flow/place/place.odb
	signoff run $(CONFIG) --early build/flow/place/place.odb

check-floorplan: build/flow/place/place.odb
	openroad -no_init -exit flow/check_floorplan.tcl

# Continuous integration
ci: model-test cases-check bench reset-check flow-place early check-floorplan

# Full sign-off from a clean checkout
signoff: flow-place reset-check
	signoff run $(CONFIG)

clean:
	rm -rf build/*
