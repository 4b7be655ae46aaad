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
# The command and the project's own checks run side by side on the final database, and both are reported,
# whichever fails first.
signoff: final
	@mkdir -p build
	bash scripts/own_checks.sh > build/own_checks.log 2>&1 & own_checks=$$!; \
	  signoff run $(CONFIG) -j $(JOBS) --out build/signoff/vdec_chip; status=$$?; \
	  wait $$own_checks || status=1; \
	  cat build/own_checks.log; \
	  exit $$status

own-checks:
	bash scripts/own_checks.sh

clean:
	rm -rf build/vdec_chip build/signoff
