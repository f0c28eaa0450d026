# Caura-RTT build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/rtt_tile.toml

.PHONY: all ci cases model model-test unit bench mutants clean

all: handoff

# Regenerate the bench's test data
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Check the reference model
model-test:
	$(PYTHON) model/test_model.py

# Check the node cache protocol
model:
	bash model/murphi/run.sh

# Run the unit benches
unit:
	bash tb/unit/run.sh build/unit

# Function sign-off groups
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(abspath build/signoff-bench)

SIGNOFF_JOBS ?= 4
mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(abspath build/signoff-mutants)

include flow/flow.mk
include flow/base.mk
include flow/eco.mk
include flow/handoff.mk
include checks/checks.mk

clean:
	rm -rf build/*

# CI: function groups beside the flow through global placement
ci: mutants ci-flow unit model-test

# Layout picture of a saved database, drawn off screen and scaled to 720 pixels
PICTURE_DB  ?= $(FLOW_WORK)/results/6_final.odb
PICTURE_PNG ?= build/layout.png

.PHONY: picture
picture:
	@mkdir -p build
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_PNG=$(abspath build/picture_full.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > build/picture.log 2>&1
	convert build/picture_full.png -resize 720x $(PICTURE_PNG)
	@echo "picture: $(PICTURE_DB) -> $(PICTURE_PNG)"

# Sign-off: the tile from its sources through the routed-database ECO to GDS,
# then the command and the project's own checks side by side on the ECO's results
# The checks write to a folder of their own, since sign-off's fault runs use
# build/checks at the same time.
# SIGNOFF_RECORD=1 passes --record, which writes runs/signoff.csv from this
# run's figures: the run that lays out a release sets it, since its figures
# move from the last release's, and the release commit then commits the file.
SIGNOFF_RUN_JOBS ?= 12
SIGNOFF_RECORD ?=
.PHONY: signoff
signoff: handoff-eco
	@mkdir -p build; \
	{ $(MAKE) --no-print-directory checks FLOW_WORK=$(ECO_WORK) CHECKS_WORK=build/checks-signoff \
	    > build/checks-signoff.log 2>&1; echo $$? > build/checks-signoff.status; } & \
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_RUN_JOBS) -D flow_work=$(ECO_WORK) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) || status=1; \
	wait; \
	cat build/checks-signoff.log; \
	test "$$(cat build/checks-signoff.status)" = 0 || { echo "checks: FAILED"; status=1; }; \
	exit $$status
