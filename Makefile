# Stitchbird-SSM

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
LEVELS := ssm_part ssm_top

.PHONY: all ci cases check-cases test-model test-unit test-lanes bench mutants early signoff clock-trunks clock-offsets clean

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

# sign-off bench at two and three lanes
test-lanes:
	bash tests/lanes/run.sh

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

# the partitions' port flip-flops against the band at SS and FF, on a top
# database: by default the final one with sign-off's extracted wires; with
# OFFSETS_SPEF_DIR empty, on the global route's estimate (for a trial at
# 7_groute.odb, say)
OFFSETS_ODB ?= build/flow/ssm_top/9_final.odb
OFFSETS_SPEF_DIR ?= build/signoff/ssm_top/parasitics
clock-offsets:
	mkdir -p build/reports
	for corner in SS FF; do \
	  log=build/reports/clock_offsets_$$corner.log; \
	  CORNER=$$corner LEVEL=ssm_top ODB=$(OFFSETS_ODB) SPEF=$(if $(OFFSETS_SPEF_DIR),$(OFFSETS_SPEF_DIR)/$$corner.spef) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/clock_offsets.tcl > $$log 2>&1 || { grep FAIL $$log; exit 1; }; \
	  cat build/reports/clock_offsets_$$corner.rpt; \
	done

clean:
	rm -rf build/*
