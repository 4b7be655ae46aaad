SHELL := /bin/bash
CONFIG := signoff/vdec_chip.toml
JOBS ?= 8

.PHONY: all tables cases unit bench mutants ci signoff own-checks clean

all: bench

# GENERATED SOURCES
tables:
	python3 model/gen_tables.py

cases:
	python3 tests/gen_cases.py

# FUNCTION
unit:
	bash tests/unit/run.sh

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

# ADC CLOCK TOLERANCE
# The bench runs without pauses of their own, at both ends of the ratio of the ADC and core clocks, each
# ending with STATUS.adc_gap clear. GAP_PERIODS takes other ADC periods in ns.
.PHONY: gap-streams

GAP_PERIODS ?= 9.998 10.002

gap-streams:
	bash scripts/gap_streams.sh --build build/gap_streams --periods "$(GAP_PERIODS)"

include flow/flow.mk
include flow/base.mk
include flow/eco_metal.mk
include scripts/fourstate.mk
include scripts/netlist_sims.mk
include scripts/measure.mk
include scripts/handoff.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SIGN-OFF
# A metal-only release is release 1.2's base with the ECO, so the command and the project's own checks judge
# the ECO's folder, side by side, and both are reported whichever fails first. The netlist of the changed
# RTL is the command's files.synth. SIGNOFF_FLAGS takes --record for the run that writes runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: eco-final $(FLOW_BUILD)/1_synth.v
	@mkdir -p build
	FINAL_DIR=$(ECO_BUILD) bash scripts/own_checks.sh > build/own_checks.log 2>&1 & own_checks=$$!; \
	  signoff run signoff/vdec_chip_eco.toml -D build=$(ECO_BUILD) -j $(JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/vdec_chip; status=$$?; \
	  wait $$own_checks || status=1; \
	  cat build/own_checks.log; \
	  exit $$status

own-checks:
	FINAL_DIR=$(ECO_BUILD) bash scripts/own_checks.sh

clean:
	rm -rf build/vdec_chip build/eco_metal build/signoff
