SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci test-model signoff-function signoff

help:
	@echo "make ci                 checks run on every landing (README, Testing)"
	@echo "make model              Murphi protocol models (outside CI)"
	@echo "make slice-place        slice through placement; see mk/flow.mk for every stage"
	@echo "make signoff            every level to GDS, then the sign-off command"

ci:
	bash scripts/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests

signoff-function:
	$(SIGNOFF) run signoff/ha_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ha_slice
	$(SIGNOFF) run signoff/djembe_ha.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_djembe_ha

# every level to GDS, then the sign-off command at each level and the project's own checks. The slice's sign-off
# runs while the top is still being built (make -j2 signoff). Each runs even when one before it fails, and the
# target fails if any did. SIGNOFF_FLAGS is passed to both runs (for example --record), and SLICE_SIGNOFF_CORES and
# TOP_SIGNOFF_CORES set their -j.
SIGNOFF_FLAGS ?=
SLICE_SIGNOFF_CORES ?=
TOP_SIGNOFF_CORES ?=
signoff_status = build/signoff/status

.PHONY: signoff-ha_slice signoff-djembe_ha

signoff-ha_slice: slice-abstract
	@mkdir -p $(signoff_status)
	$(SIGNOFF) run signoff/ha_slice.toml $(SIGNOFF_FLAGS) $(if $(SLICE_SIGNOFF_CORES),-j $(SLICE_SIGNOFF_CORES)); \
	  echo $$? > $(signoff_status)/ha_slice

signoff-djembe_ha: top-final top-routed-image top-power-sources
	@mkdir -p $(signoff_status)
	$(SIGNOFF) run signoff/djembe_ha.toml $(SIGNOFF_FLAGS) $(if $(TOP_SIGNOFF_CORES),-j $(TOP_SIGNOFF_CORES)); \
	  echo $$? > $(signoff_status)/djembe_ha

signoff: signoff-ha_slice signoff-djembe_ha
	@status=0; \
	for level in ha_slice djembe_ha; do \
	  [ "$$(cat $(signoff_status)/$$level)" = 0 ] || { echo "signoff: $$level failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status
