# Implementation flow of the link slice partition, included by the top Makefile

FLOW_THREADS ?= $(or $(THREADS),4)
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_HOME ?= /opt/orfs/flow

SLICE := build/link_slice
SLICE_SETTINGS := flow/link_slice.tcl
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_ENV := FLOW_SETTINGS=$(SLICE_SETTINGS) FLOW_RESULTS=$(SLICE) FLOW_THREADS=$(FLOW_THREADS)
SESSION := flow/session.tcl flow/kit.tcl $(SLICE_SETTINGS)

# Every view and platform script that the flow reads in place
KIT := $(FLOW_HOME)/platforms/asap7
KIT_VIEWS := $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lib/NLDM/fakeram7_64x256.lib \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_*VT_*_nldm_2*.lib*) \
  $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl

# Stages rerun when the content of their inputs changes, never for dates alone: the checkout is laid anew
# while build/ stays. Each stage has a stamp with the digests of its inputs, rewritten only when they differ.
# The digest of the kit and the tool versions are taken at most once a run.
KIT_DIGEST = $(eval KIT_DIGEST := $$(shell cat $(KIT_VIEWS) | sha256sum))$(KIT_DIGEST)
YOSYS_VERSION = $(eval YOSYS_VERSION := $$(shell $(YOSYS) -V))$(YOSYS_VERSION)
OPENROAD_VERSION = $(eval OPENROAD_VERSION := $$(shell $(OPENROAD) -version))$(OPENROAD_VERSION)

define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1); echo 'kit $(KIT_DIGEST)'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run a stage with its log under build/; on failure show the end of the log.
define run
	@echo "$(1): log in $(SLICE)/logs/$(1).log"
	@$(SLICE_ENV) $(2) > $(SLICE)/logs/$(1).log 2>&1 || { tail -n 30 $(SLICE)/logs/$(1).log; exit 1; }
	@grep -h "FLW-00\(10\|12\|20\|24\|43\|44\|45\)" $(SLICE)/logs/$(1).log || true
endef

.PHONY: FORCE slice-synth slice-floorplan slice-pdn slice-place floorplan-check floorplan-check-trial

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/2_pdn.odb
slice-place: $(SLICE)/3_place.odb

$(SLICE)/1_synth.stamp: FORCE
	$(call stamp,flow/synth.tcl flow/kit.tcl $(SLICE_SETTINGS) $(SLICE_RTL),rtl $(SLICE_RTL) yosys $(YOSYS_VERSION))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	$(call run,1_synth,FLOW_RTL="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl)
	@mv $@.part $@
	@awk '/Count including submodules/ {total = 1} total && / cells$$/ {print "cells:", $$1; exit}' $(SLICE)/synth_stat.txt
	@grep "Chip area for top module" $(SLICE)/synth_stat.txt

$(SLICE)/2_floorplan.stamp: $(SLICE)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/scan.tcl flow/constraints.tcl $(SESSION) \
	  constraints/link_slice.func.sdc constraints/link_slice.shift.sdc /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/floorplan.tcl)
	$(call run,2_floorplan_shift,FLOW_CHECK_DB=$@.part FLOW_MODE=shift $(OPENROAD) -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/constraints.tcl)
	@mv $@.part $@

$(SLICE)/2_pdn.stamp: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(SESSION) $<,openroad $(OPENROAD_VERSION))

$(SLICE)/2_pdn.odb: $(SLICE)/2_pdn.stamp
	$(call run,2_pdn,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/pdn.tcl)
	@mv $@.part $@

$(SLICE)/3_place.stamp: $(SLICE)/2_pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/scan.tcl $(SESSION) constraints/link_slice.func.sdc \
	  /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/3_place.odb: $(SLICE)/3_place.stamp
	$(call run,3_place,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/place.tcl)
	@mv $@.part $@

# floorplan and scan targets of the placed partition
floorplan-check: $(SLICE)/3_place.odb
	$(call run,floorplan_check,FLOW_CHECK_DB=$< $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) \
	  tests/floorplan_check.tcl)
	@grep -v "^\[INFO \(ODB\|ORD\)" $(SLICE)/logs/floorplan_check.log

# The check must fail on a layout with one link pin moved to the south edge.
floorplan-check-trial: $(SLICE)/3_place.odb
	@$(SLICE_ENV) FLOW_CHECK_DB=$< FLOW_CHECK_MOVE_PIN=link_up $(OPENROAD) -no_splash -exit \
	  -threads $(FLOW_THREADS) tests/floorplan_check.tcl > $(SLICE)/logs/floorplan_check_trial.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "floorplan check passed a moved pin"; exit 1; fi
	@grep -h "FLW-06" $(SLICE)/logs/floorplan_check_trial.log
	@echo "floorplan check failed on the moved pin, as it must"

# Each stage check must stop its stage on a bad input. The trials run on a scratch copy of the flow, and
# each must stop with the message named.
TRIAL := $(SLICE)/trial

define trial
	@cd $(TRIAL) && FLOW_SETTINGS=flow/link_slice.tcl FLOW_RESULTS=. FLOW_THREADS=$(FLOW_THREADS) $(2) \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) $(3) > $(1).log 2>&1 || true
	@if grep -q "$(4)" $(TRIAL)/$(1).log; then echo "$(1): stopped with $(4), as it must"; \
	  else echo "$(1): not stopped with $(4)"; exit 1; fi
endef

.PHONY: stage-checks-trial
stage-checks-trial: $(SLICE)/2_floorplan.odb
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL) && cp -r flow constraints $(TRIAL)/
	@cp $(SLICE)/1_synth.v $(SLICE)/2_floorplan.odb $(TRIAL)/
	@sed -i 's/^  xbar_reply_ready$$/  xbar_reply_redy/' $(TRIAL)/constraints/link_slice.func.sdc
	$(call trial,unmatched,FLOW_CHECK_DB=2_floorplan.odb FLOW_MODE=func,flow/constraints.tcl,FLW-0002)
	@cp constraints/link_slice.func.sdc $(TRIAL)/constraints/
	@sed -i '/-max 400 $$centre_outputs/d; /-min 0 $$centre_outputs/d' $(TRIAL)/constraints/link_slice.func.sdc
	$(call trial,unconstrained,FLOW_CHECK_DB=2_floorplan.odb FLOW_MODE=func,flow/constraints.tcl,FLW-0003)
	@cp constraints/link_slice.func.sdc $(TRIAL)/constraints/
	@sed -i 's/^set east_channel .*/set east_channel -20.0/' $(TRIAL)/flow/link_slice.tcl
	$(call trial,macro,,flow/floorplan.tcl,FLW-001[345])
	@cp flow/link_slice.tcl $(TRIAL)/flow/
	@sed -i 's/{^VSS\$$} -ground/{^VSSX$$} -ground/' $(TRIAL)/flow/pdn.tcl
	$(call trial,supply,,flow/pdn.tcl,FLW-0031)
