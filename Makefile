SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
# the release bars by default: nothing may be open, and the figures are compared with the record
SIGNOFF_FLAGS ?= --release

.PHONY: all cases lint bench macro-models mutants coverage early floorplan-check ci signoff handoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

# test inputs of the reference model
cases:
	$(PYTHON) model/gen_cases.py

lint:
	verilator --lint-only -Wall -Irtl --top-module fpn $(wildcard rtl/lint.vlt) $(wildcard rtl/lint/*.sv) $(shell grep -v '^#' flow/rtl.f)

# sign-off checks on the sources
bench:
	$(SIGNOFF) run signoff/fpn.toml --only lock,design,bench -j $(JOBS) --out build/signoff-ci-bench

# the SRAM models' rule against an access beside a BIST enable change, and its power-on window
macro-models:
	tests/macro_models/run.sh build/macro_models

mutants:
	$(SIGNOFF) run signoff/fpn.toml --only mutants -j $(JOBS) --out build/signoff-ci-mutants

coverage:
	$(SIGNOFF) run signoff/fpn.toml --only coverage -j $(JOBS) --out build/signoff-ci-coverage

early: build/fpn/3_1_gpl.odb
	$(SIGNOFF) run signoff/fpn.toml --early build/fpn/3_1_gpl.odb -j $(JOBS) --out build/signoff-ci-early

# global placement leaves some cells over the keep-out's blockage until they are legalized
floorplan-check: build/fpn/3_2_place.odb
	FLOORPLAN_DB=build/fpn/3_2_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
	bash tests/floorplan/keepout_fails.sh build/fpn/3_2_place.odb

ci: bench macro-models coverage mutants flow-ci early floorplan-check

# Every check runs even when an earlier one fails, and the target fails if any did.
signoff: $(FPN_BUILD)/6_final.gds $(FPN_BUILD)/6_final.v
	rm -f build/signoff.failed
	$(SIGNOFF) run signoff/fpn.toml $(SIGNOFF_FLAGS) -j $(JOBS) --out build/signoff || touch build/signoff.failed
	FLOORPLAN_DB=$(FPN_BUILD)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl || touch build/signoff.failed
	$(MAKE) --no-print-directory -k checks || touch build/signoff.failed
	test ! -e build/signoff.failed

clean:
	rm -rf build/fpn build/signoff*
