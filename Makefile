# Stitchbird-SSM

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
LEVELS := ssm_part ssm_top

.PHONY: all ci cases check-cases test-model test-unit bench mutants early signoff clock-trunks clean

all: flow-place

include flow/Makefile

# reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q -x README.rst tests/cases build/cases

test-model:
	$(PYTHON) tests/model/test_numerics.py
	$(PYTHON) tests/model/test_cases.py

# unit testbenches of each area
test-unit:
	for runner in tests/unit/*/run.sh; do bash $$runner || exit 1; done

# top-level testbench through the sign-off command, one output folder a level
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only mutants --out build/signoff/$$level.mutants || exit 1; \
	done

early: build/flow/ssm_part/5_1_global.odb build/flow/ssm_top/1_synth.v
	signoff run signoff/ssm_part.toml -j $(JOBS) --early build/flow/ssm_part/5_1_global.odb --out build/signoff/ssm_part.early
	signoff run signoff/ssm_top.toml -j $(JOBS) --early build/flow/ssm_top/1_synth.v --out build/signoff/ssm_top.early

ci:
	bash scripts/ci.sh

# both levels to GDS, then the sign-off command and the own checks
signoff: flow-final
	JOBS=$(JOBS) bash scripts/signoff.sh

# cell and wire delay along the top's clock trunks, one session a corner,
# after the top's sign-off has extracted its wires
clock-trunks:
	for corner in SS FF; do \
	  CORNER=$$corner sta -no_init -no_splash -threads 1 -exit scripts/clock_trunk_report.tcl > /dev/null || exit 1; \
	  cat build/reports/clock_trunks_$$corner.rpt | head -9; \
	done

clean:
	rm -rf build/*
