# Fagnano-LFS build: RTL checks, flow by level and stage, sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all ci ci-function ci-flow bench early signoff model clean

all: slice-place

-include flow/flow.mk
-include flow/fagnano.mk
-include flow/handoff.mk
-include model/model.mk
-include tests/checks.mk
-include tests/metrics.mk

# Landing check: the sign-off command's function checks (coverage from RTL freeze on) beside the partition's
# flow through placement, then the early checks of both levels.
ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) early

ci-function:
	$(SIGNOFF) run signoff/link_slice.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_link_slice
	$(SIGNOFF) run signoff/fagnano.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_fagnano

ci-flow:
	$(MAKE) slice-place
	$(MAKE) floorplan-check
	$(MAKE) top-synth

bench:
	$(SIGNOFF) run signoff/fagnano.toml --only design,bench --out build/signoff/bench_fagnano

early: slice-place top-synth slice-abstract
	$(SIGNOFF) run signoff/link_slice.toml --early build/link_slice/3_place.odb --out build/signoff/early_link_slice
	$(SIGNOFF) run signoff/fagnano.toml --early build/fagnano/1_synth.v --out build/signoff/early_fagnano

# Whole sign-off: every level rebuilt to GDS (the top from the routed partition's views), the sign-off command on
# each level, then the project's own checks. Every make after the first names the routed partition's views: a make
# without it rebuilds the views from the placed partition, which the top's sign-off then reads (run 18). Every part runs even when one before it fails, and the target fails
# when any did. It takes hours. Both sign-off runs write their figures to runs/signoff.csv (SIGNOFF_RECORD= leaves
# that out).
SIGNOFF_RECORD ?= --record
signoff:
	$(MAKE) slice-final
	$(MAKE) SLICE_VIEWS_FROM=6_final slice-abstract top-final
	@status=0; \
	  $(SIGNOFF) run signoff/link_slice.toml -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/link_slice || status=1; \
	  $(MAKE) SLICE_VIEWS_FROM=6_final top-sources-check || status=1; \
	  $(SIGNOFF) run signoff/fagnano.toml -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/fagnano || status=1; \
	  $(MAKE) -k SLICE_VIEWS_FROM=6_final gate-checks gate-checks-trial metrics metrics-trials views-checks-trial || status=1; \
	  exit $$status

clean:
	rm -rf build/*
