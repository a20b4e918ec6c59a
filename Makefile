# Fagnano-LFS build: RTL checks, flow by level and stage, sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all ci bench early signoff model clean

all: slice-place

-include flow/flow.mk
-include model/model.mk

# Landing check
ci:
	$(SIGNOFF) run signoff/link_slice.toml --only lock,design,bench --out build/signoff/ci_link_slice
	$(SIGNOFF) run signoff/fagnano.toml --only lock,design,bench --out build/signoff/ci_fagnano
	$(MAKE) slice-place
	$(MAKE) floorplan-check
	$(MAKE) early

bench:
	$(SIGNOFF) run signoff/fagnano.toml --only design,bench --out build/signoff/bench_fagnano

early:
	$(SIGNOFF) run signoff/link_slice.toml --early build/link_slice/3_place.odb
	$(SIGNOFF) run signoff/fagnano.toml --early build/fagnano/1_synth.v

clean:
	rm -rf build/*
