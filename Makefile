SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CONFIG := signoff/eie_engine.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include flow/kit_eco.mk

.PHONY: ci test model-test unit bench fourstate model function early signoff base-signoff eco-signoff signoff-run final-checks reports clean

# CONTINUOUS INTEGRATION
# Every landing runs the model, the four-state reset check, the sign-off
# function checks, the flow through placement with its floorplan and spare
# pool checks, and the early constraint check on the placed database. The unit benches and the
# bench's own runner stay in `make test`.
ci: model-test fourstate function place check-floorplan check-spares early

test: model-test unit bench fourstate

model-test:
	cd model && python3 -m pytest -q tests

unit:
	mkdir -p build/fma build/ahb build/directory build/sequencer build/refill build/core build/sram
	$(MAKE) --no-print-directory -f tests/unit/fma.mk test
	$(MAKE) --no-print-directory -f tests/unit/ahb.mk test
	$(MAKE) --no-print-directory -f tests/unit/directory.mk test
	$(MAKE) --no-print-directory -f tests/unit/sequencer.mk test
	$(MAKE) --no-print-directory -f tests/unit/refill.mk test
	$(MAKE) --no-print-directory -f tests/unit/core.mk test
	$(MAKE) --no-print-directory -f tests/unit/sram.mk test

bench fourstate:
	mkdir -p build/bench
	$(MAKE) --no-print-directory -f tb/bench.mk $@

# PROTOCOL MODELS
# Murphi models of the directory protocol, run outside CI.
model:
	$(MAKE) --no-print-directory -C formal model

# SIGN-OFF
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.odb

# `make signoff` builds the routed block and its views from the sources,
# then the kit-update ECO with its views, runs the whole sign-off and every
# own check on both levels and gathers their reports. It takes hours and
# stays out of CI. Each part runs even when the other fails, and make fails
# if either did. With -j2 the ECO is built while the base level is signed off.
signoff:
	$(MAKE) --no-print-directory -k base-signoff eco-signoff

base-signoff: final views
	$(MAKE) --no-print-directory -k -j1 signoff-run final-checks reports

eco-signoff: kit-eco kit-eco-views
	$(MAKE) --no-print-directory -k -j1 eco-signoff-run eco-checks eco-reports

signoff-run:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full

final-checks: fourstate check-floorplan
	$(MAKE) --no-print-directory -k own-checks CHECK_DB=$(FLOW_DIR)/final.odb
	CLOCK_DB=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/final.spef CLOCK_SPEF_TT=$(SIGNOFF_OUT)/full/parasitics/TT.spef \
	  openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/clock_report.tcl

# HAND-OFF REPORTS
# Timing of every mode and corner, IR drop, DRC and LVS of one level, from
# the folder of its whole sign-off run. A missing report fails the target.
LEVEL ?= base
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/full

reports:
	tclsh scripts/hand_off_reports.tcl $(SIGNOFF_RUN) build/reports/$(LEVEL)
	python3 scripts/timing_excerpts.py $(SIGNOFF_RUN) $(LEVEL) --output build/reports/$(LEVEL)/timing_excerpts.rst

clean:
	rm -rf build/*
