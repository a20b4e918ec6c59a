# Implementation flow of the link slice partition, included by the top Makefile

FLOW_THREADS ?= $(or $(THREADS),4)
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow

SLICE := build/link_slice
SLICE_SETTINGS := flow/link_slice.tcl
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_ENV := FLOW_SETTINGS=$(SLICE_SETTINGS) FLOW_RESULTS=$(SLICE) FLOW_THREADS=$(FLOW_THREADS)
SESSION := flow/session.tcl flow/kit.tcl $(SLICE_SETTINGS)
SLICE_SDC := constraints/link_slice.func.sdc constraints/link_slice.shift.sdc constraints/link_slice.ports.sdc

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

.PHONY: FORCE slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-signoff \
  floorplan-check floorplan-check-trial

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/2_pdn.odb
slice-place: $(SLICE)/3_place.odb
slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_route.odb
slice-eco: $(SLICE)/5_2_eco.odb
slice-final: $(SLICE)/6_final.gds $(SLICE)/layout.png $(SLICE)/route.png

$(SLICE)/1_synth.stamp: FORCE
	$(call stamp,flow/synth.tcl flow/kit.tcl $(SLICE_SETTINGS) $(SLICE_RTL),rtl $(SLICE_RTL) yosys $(YOSYS_VERSION))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	$(call run,1_synth,FLOW_RTL="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl)
	@mv $@.part $@
	@awk '/Count including submodules/ {total = 1} total && / cells$$/ {print "cells:", $$1; exit}' $(SLICE)/synth_stat.txt
	@grep "Chip area for top module" $(SLICE)/synth_stat.txt

$(SLICE)/2_floorplan.stamp: $(SLICE)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/scan.tcl flow/constraints.tcl $(SESSION) \
	  $(SLICE_SDC) /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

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
	$(call stamp,flow/place.tcl flow/scan.tcl $(SESSION) $(SLICE_SDC) /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/3_place.odb: $(SLICE)/3_place.stamp
	$(call run,3_place,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/place.tcl)
	@mv $@.part $@

$(SLICE)/4_cts.stamp: $(SLICE)/3_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_procs.tcl $(SESSION) $(SLICE_SDC) /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/4_cts.odb: $(SLICE)/4_cts.stamp
	$(call run,4_cts,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/cts.tcl)
	@grep -h "FLW-00\(52\|53\|63\|64\)" $(SLICE)/logs/4_cts.log
	@mv $@.part $@

$(SLICE)/5_1_grt.stamp: $(SLICE)/4_cts.odb FORCE
	$(call stamp,flow/global_route.tcl $(SESSION) $(SLICE_SDC) /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/5_1_grt.odb: $(SLICE)/5_1_grt.stamp
	$(call run,5_1_grt,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/global_route.tcl)
	@grep -h "FLW-00\(63\|64\|7[0-9]\)" $(SLICE)/logs/5_1_grt.log
	@mv $@.part $@

$(SLICE)/5_route.stamp: $(SLICE)/5_1_grt.odb FORCE
	$(call stamp,flow/route.tcl $(SESSION) $(SLICE_SDC) /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/5_route.odb: $(SLICE)/5_route.stamp
	$(call run,5_route,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/route.tcl)
	@grep -h "FLW-00\(63\|64\|7[0-9]\)" $(SLICE)/logs/5_route.log
	@mv $@.part $@

# The GDS is streamed by KLayout from the final DEF, with the platform's layer map and the cells' own GDS as
# instances. The technology file names the LEFs relative to the DEF's folder, so it is written there.
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_64x256.lef

# timing ECO on the routed database: threshold swaps only, so the wires stay as routed
$(SLICE)/5_2_eco.stamp: $(SLICE)/5_route.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_tree.tcl flow/eco_apply.tcl $(SESSION) $(SLICE_SDC) /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/5_2_eco.odb: $(SLICE)/5_2_eco.stamp
	$(call run,5_2_eco,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/eco.tcl)
	$(call run,5_2_eco_shift,FLOW_MODE=shift $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/eco.tcl)
	$(call run,5_2_eco_apply,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/eco_apply.tcl)
	@grep -h "FLW-0\(064\|1[01][0-9]\)" $(SLICE)/logs/5_2_eco.log $(SLICE)/logs/5_2_eco_shift.log \
	  $(SLICE)/logs/5_2_eco_apply.log
	@mv $@.part $@

$(SLICE)/6_final.stamp: $(SLICE)/5_2_eco.odb FORCE
	$(call stamp,flow/final.tcl $(SESSION) $(SLICE_SDC) /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE)/6_final.odb: $(SLICE)/6_final.stamp
	$(call run,6_final,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/final.tcl)
	@grep -h "FLW-00\(63\|64\|8[0-9]\)" $(SLICE)/logs/6_final.log
	@mv $(SLICE)/6_final.def.part $(SLICE)/6_final.def
	@mv $(SLICE)/6_final.v.part $(SLICE)/6_final.v
	@mv $@.part $@

# The SRAM ships no GDS, so its cell stays empty in the stream.
$(SLICE)/6_final.gds: $(SLICE)/6_final.odb $(KIT)/KLayout/asap7.lyt $(KIT_GDS)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(SLICE)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(SLICE)
	$(call run,6_gds,GDS_ALLOW_EMPTY=fakeram7_64x256 $(KLAYOUT) -zz -rd design_name=link_slice \
	  -rd in_def=$(SLICE)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(SLICE)/6_final.part.gds \
	  -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@mv $(SLICE)/6_final.part.gds $@

# pictures of the routed partition: the GDS, and the routing without the supply nets (runs/link_slice_route.png)
$(SLICE)/route.png: $(SLICE)/6_final.odb flow/layout_picture.tcl
	$(call run,route_picture,FLOW_PICTURE_DB=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	  flow/layout_picture.tcl)

$(SLICE)/layout.png: $(SLICE)/6_final.gds flow/layout_image.py
	$(call run,layout_image,$(KLAYOUT) -zz -rd source=$(SLICE)/6_final.def -rd tech=$(SLICE)/klayout.lyt \
	  -rd props=$(KIT)/KLayout/asap7.lyp -rd target=$@ -r flow/layout_image.py)

# The whole sign-off run, on the routed partition
slice-signoff: $(SLICE)/6_final.gds
	$(SIGNOFF) run signoff/link_slice.toml -j $(FLOW_THREADS) --out build/signoff/link_slice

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
	@if grep -q "$(4)" $(TRIAL)/$(1).log; then echo "$(1): $(4) in the log, as it must"; \
	  else echo "$(1): no $(4) in the log"; exit 1; fi
endef

.PHONY: stage-checks-trial
stage-checks-trial: $(SLICE)/2_floorplan.odb
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL) && cp -r flow constraints $(TRIAL)/
	@cp $(SLICE)/1_synth.v $(SLICE)/2_floorplan.odb $(TRIAL)/
	@sed -i 's/^  xbar_reply_ready$$/  xbar_reply_redy/' $(TRIAL)/constraints/link_slice.ports.sdc
	$(call trial,unmatched,FLOW_CHECK_DB=2_floorplan.odb FLOW_MODE=func,flow/constraints.tcl,FLW-0002)
	@cp constraints/link_slice.ports.sdc $(TRIAL)/constraints/
	@sed -i '/-max 400 $$centre_outputs/d; /-min 0 $$centre_outputs/d' $(TRIAL)/constraints/link_slice.ports.sdc
	$(call trial,unconstrained,FLOW_CHECK_DB=2_floorplan.odb FLOW_MODE=func,flow/constraints.tcl,FLW-0003)
	@cp constraints/link_slice.ports.sdc $(TRIAL)/constraints/
	@sed -i 's/^set east_channel .*/set east_channel -20.0/' $(TRIAL)/flow/link_slice.tcl
	$(call trial,macro,,flow/floorplan.tcl,FLW-001[345])
	@cp flow/link_slice.tcl $(TRIAL)/flow/
	@sed -i 's/{^VSS\$$} -ground/{^VSSX$$} -ground/' $(TRIAL)/flow/pdn.tcl
	$(call trial,supply,,flow/pdn.tcl,FLW-0031)

# The back-end checks: a tree held to a skew limit that it can't meet must be reported, an ECO that moves a cell
# or loses a net's wire (as the resizer's own session does) must stop, and a row with a filler taken out must stop
# the final stage. (Filling with the two-site filler alone, the earlier trial, now stops in the filler placement
# itself, DPL-0002, before our count of empty sites.)
.PHONY: backend-checks-trial
backend-checks-trial: $(SLICE)/5_2_eco.odb
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL) && cp -r flow constraints $(TRIAL)/
	@cp $(SLICE)/3_place.odb $(SLICE)/5_route.odb $(SLICE)/5_2_eco.spef $(SLICE)/5_2_eco_swaps.tsv \
	  $(SLICE)/5_2_eco.odb $(TRIAL)/
	@sed -i 's/^set clock_skew_limit .*/set clock_skew_limit 20/' $(TRIAL)/flow/link_slice.tcl
	$(call trial,tree,,flow/cts.tcl,FLW-0053)
	@cp flow/link_slice.tcl $(TRIAL)/flow/
	@sed -i 's/^# The premise of the stage.*/[lindex [$$block getInsts] end] setLocation 0 0\n&/' $(TRIAL)/flow/eco_apply.tcl
	$(call trial,eco_move,,flow/eco_apply.tcl,FLW-0103)
	@cp flow/eco_apply.tcl $(TRIAL)/flow/
	@sed -i 's/^# The premise of the stage.*/foreach net [$$block getNets] {if {[$$net getWire] ne "NULL"} {odb::dbWire_destroy [$$net getWire]; break}}\n&/' \
	  $(TRIAL)/flow/eco_apply.tcl
	$(call trial,eco_wires,,flow/eco_apply.tcl,the ECO changed the wires)
	@cp flow/eco_apply.tcl $(TRIAL)/flow/
	@sed -i 's/^filler_placement .*/&\nforeach inst [$$block getInsts] {if {[string match FILLER* [$$inst getName]]} {odb::dbInst_destroy $$inst; break}}/' \
	  $(TRIAL)/flow/final.tcl
	@grep -q dbInst_destroy $(TRIAL)/flow/final.tcl
	$(call trial,fill,,flow/final.tcl,FLW-0082)
