# Top level flow: the partition's views, then synthesis, floorplan, power grid and placement of fagnano.
# Included by the top Makefile after flow/flow.mk, whose stamp and run it reuses.

TOP := build/fagnano
TOP_SETTINGS := flow/fagnano.tcl
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) rtl/slice/march_engine.sv $(sort $(wildcard rtl/top/*.sv))
TOP_ENV := FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_RESULTS=$(TOP) FLOW_THREADS=$(FLOW_THREADS)
TOP_SESSION := flow/session.tcl flow/kit.tcl $(TOP_SETTINGS)
TOP_SDC := $(sort $(wildcard constraints/fagnano.*.sdc)) /opt/signoff/sdc.tcl
TOP_KIT_VIEWS := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lib/NLDM/fakeram_256x64.lib

# Views of the partition from its latest database: the placed one now, 6_final once it is routed.
SLICE_VIEWS_FROM ?= 3_place
SLICE_VIEWS := $(SLICE)/views
SLICE_LEF := $(SLICE_VIEWS)/link_slice.lef
SLICE_LIBS := $(SLICE_VIEWS)/link_slice_slow.lib $(SLICE_VIEWS)/link_slice_typical.lib \
  $(SLICE_VIEWS)/link_slice_fast.lib

define top_run
	@mkdir -p $(TOP)/logs
	@echo "$(1): log in $(TOP)/logs/$(1).log"
	@$(TOP_ENV) $(2) > $(TOP)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP)/logs/$(1).log; exit 1; }
	@grep -h "FLW-0\(05[0-9]\|06[0-9]\|07[0-9]\|09[0-9]\|043\|044\|045\|08[0-9]\|1[01][0-9]\|12[56]\)" $(TOP)/logs/$(1).log || true
endef

.PHONY: slice-abstract top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-early \
  top-sources top-sources-check sources-check-trial-run top-report

slice-abstract: $(SLICE_LEF) $(SLICE_LIBS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_2_eco.odb
top-final: $(TOP)/6_final.gds $(TOP)/layout.png $(TOP)/route.png

# partition views, one corner a session
$(SLICE)/views.stamp: $(SLICE)/$(SLICE_VIEWS_FROM).odb FORCE
	$(call stamp,flow/abstract.tcl $(SESSION) $(sort $(wildcard constraints/link_slice.*.sdc)) \
	  /opt/signoff/sdc.tcl $<,openroad $(OPENROAD_VERSION))

$(SLICE_LEF): $(SLICE)/views.stamp
	$(call run,views_lef,FLOW_ABSTRACT_DB=$(SLICE)/$(SLICE_VIEWS_FROM).odb FLOW_VIEW=lef \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/abstract.tcl)
	@mv $@.part $@

$(SLICE_VIEWS)/link_slice_%.lib: $(SLICE)/views.stamp
	$(call run,views_$*,FLOW_ABSTRACT_DB=$(SLICE)/$(SLICE_VIEWS_FROM).odb FLOW_VIEW=$* \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/abstract.tcl)
	@mv $@.part $@

# top synthesis, the partition and the queue SRAMs as black boxes
$(TOP)/1_synth.stamp: $(SLICE_VIEWS)/link_slice_slow.lib FORCE
	$(call stamp,flow/synth.tcl flow/kit.tcl $(TOP_SETTINGS) $(TOP_KIT_VIEWS) $(TOP_RTL) $<,rtl $(TOP_RTL) yosys $(YOSYS_VERSION))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call top_run,1_synth,FLOW_RTL="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl)
	@mv $@.part $@
	@awk '/Count including submodules/ {total = 1} total && / cells$$/ {print "cells:", $$1; exit}' $(TOP)/synth_stat.txt
	@grep "Chip area for top module" $(TOP)/synth_stat.txt

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(SLICE_LEF) FORCE
	$(call stamp,flow/top_floorplan.tcl flow/scan.tcl flow/constraints.tcl $(TOP_SESSION) $(TOP_KIT_VIEWS) $(TOP_SDC) \
	  $(SLICE_LEF) $(SLICE_VIEWS)/link_slice_slow.lib $<,openroad $(OPENROAD_VERSION))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call top_run,2_floorplan,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/top_floorplan.tcl)
	$(call top_run,2_floorplan_shift,FLOW_CHECK_DB=$@.part FLOW_MODE=shift $(OPENROAD) -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/constraints.tcl)
	@mv $@.part $@

$(TOP)/2_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,flow/top_pdn.tcl $(TOP_SESSION) $<,openroad $(OPENROAD_VERSION))

$(TOP)/2_pdn.odb: $(TOP)/2_pdn.stamp
	$(call top_run,2_pdn,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/top_pdn.tcl)
	@mv $@.part $@

$(TOP)/3_place.stamp: $(TOP)/2_pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/scan.tcl flow/top_scan.tcl flow/top_pins.tcl flow/top_stations.tcl $(TOP_SESSION) $(TOP_KIT_VIEWS) $(TOP_SDC) \
	  $(SLICE_VIEWS)/link_slice_slow.lib $<,openroad $(OPENROAD_VERSION))

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	$(call top_run,3_place,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/place.tcl)
	@mv $@.part $@

# Each corner's view of the partition for the stages from the tree on, with the partition's own clock latency
# added while the views come from the placed partition
TOP_VIEWS := $(TOP)/views
TOP_STAGE_VIEWS := $(TOP_VIEWS)/slice_latency.tcl $(TOP_VIEWS)/link_slice_slow.lib $(TOP_VIEWS)/link_slice_fast.lib
TOP_BACKEND := $(TOP_SESSION) $(TOP_KIT_VIEWS) $(TOP_SDC)

$(TOP)/views.stamp: $(SLICE_VIEWS)/link_slice_slow.lib $(SLICE_VIEWS)/link_slice_fast.lib FORCE
	$(call stamp,flow/top_slice_views.tcl flow/kit.tcl $(TOP_SETTINGS) $(SLICE_VIEWS)/link_slice_slow.lib \
	  $(SLICE_VIEWS)/link_slice_fast.lib,tclsh)

$(TOP_VIEWS)/slice_latency.tcl: $(TOP)/views.stamp
	@mkdir -p $(TOP_VIEWS)
	$(call top_run,views,tclsh flow/top_slice_views.tcl $(TOP_VIEWS))

$(TOP)/4_cts.stamp: $(TOP)/3_place.odb $(TOP_VIEWS)/slice_latency.tcl FORCE
	$(call stamp,flow/cts.tcl flow/clock_procs.tcl flow/top_clock_pins.tcl flow/top_clock_branch.tcl flow/top_clock_axi.tcl $(TOP_BACKEND) $(TOP_STAGE_VIEWS) \
	  $<,openroad $(OPENROAD_VERSION))

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call top_run,4_cts,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/cts.tcl)
	@mv $@.part $@

$(TOP)/5_1_grt.stamp: $(TOP)/4_cts.odb FORCE
	$(call stamp,flow/global_route.tcl flow/clock_procs.tcl flow/top_clock_rebalance.tcl flow/top_clock_axi.tcl $(TOP_BACKEND) $(TOP_STAGE_VIEWS) $<,openroad $(OPENROAD_VERSION))

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	$(call top_run,5_1_grt,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/global_route.tcl)
	@mv $@.part $@

$(TOP)/5_route.stamp: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,flow/route.tcl $(TOP_BACKEND) $(TOP_STAGE_VIEWS) $<,openroad $(OPENROAD_VERSION))

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	$(call top_run,5_route,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/route.tcl)
	@mv $@.part $@

$(TOP)/5_2_eco.stamp: $(TOP)/5_route.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_tree.tcl flow/eco_apply.tcl $(TOP_BACKEND) $(TOP_STAGE_VIEWS) $<,openroad $(OPENROAD_VERSION))

$(TOP)/5_2_eco.odb: $(TOP)/5_2_eco.stamp
	$(call top_run,5_2_eco,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/eco.tcl)
	$(call top_run,5_2_eco_shift,FLOW_MODE=shift $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/eco.tcl)
	$(call top_run,5_2_eco_apply,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/eco_apply.tcl)
	@mv $@.part $@

$(TOP)/6_final.stamp: $(TOP)/5_2_eco.odb FORCE
	$(call stamp,flow/final.tcl $(TOP_BACKEND) $(TOP_STAGE_VIEWS) $<,openroad $(OPENROAD_VERSION))

$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call top_run,6_final,$(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/final.tcl)
	@mv $(TOP)/6_final.def.part $(TOP)/6_final.def
	@mv $(TOP)/6_final.v.part $(TOP)/6_final.v
	@mv $@.part $@

# The partitions come in as instances of the partition's own GDS, the cells from the kit's. The queue SRAMs
# and the partition's SRAMs ship no GDS, so their cells stay empty in the stream.
TOP_LEFS := $(KIT_LEFS) $(firstword $(TOP_KIT_VIEWS)) $(SLICE_LEF)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds $(KIT)/KLayout/asap7.lyt $(KIT_GDS)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	$(call top_run,6_gds,GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz -rd design_name=fagnano \
	  -rd in_def=$(TOP)/6_final.def -rd in_files="$(KIT_GDS) $(SLICE)/6_final.gds" -rd seal_file= \
	  -rd out_file=$(TOP)/6_final.part.gds -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@mv $(TOP)/6_final.part.gds $@

# picture of the routed top, partitions included
$(TOP)/layout.png: $(TOP)/6_final.gds flow/layout_image.py
	$(call top_run,layout_image,$(KLAYOUT) -zz -rd source=$(TOP)/6_final.gds -rd tech=$(TOP)/klayout.lyt \
	  -rd props=$(KIT)/KLayout/asap7.lyp -rd target=$@ -r flow/layout_image.py)

# paths, congestion and a picture of the placed top
top-report: $(TOP)/3_place.odb
	$(call top_run,3_report,FLOW_CHECK_DB=$< QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	  -threads $(FLOW_THREADS) flow/top_report.tcl)

# The bump sites of the power grid become the IR sources in the sign-off configuration.
top-sources: $(TOP)/2_pdn.odb
	tclsh flow/top_sources.tcl $(TOP)/bumps.tsv signoff/fagnano.toml

# The configuration's sites must be those of the grid that was built: the first whole sign-off run of the top
# took its IR sources from the grid of an older floorplan (runs/16). Compares a copy rewritten from bumps.tsv with
# the committed configuration: $(1) bump table, $(2) configuration, $(3) scratch copy.
define sources_check
	@cp $(2) $(3)
	@tclsh flow/top_sources.tcl $(1) $(3) > /dev/null
	@if cmp -s $(2) $(3); then echo "bump sites: $(2) matches $(1)"; \
	  else echo "bump sites: $(2) differs from $(1) (make top-sources writes them)"; exit 1; fi
endef

top-sources-check: $(TOP)/2_pdn.odb
	$(call sources_check,$(TOP)/bumps.tsv,signoff/fagnano.toml,$(TOP)/sources_check.toml)

# Constraints, port budgets and taps of the placed top, with its scan chains stitched. The top Makefile's
# early target runs the same on the synthesised netlist.
top-early: $(TOP)/3_place.odb
	$(SIGNOFF) run signoff/fagnano.toml --early $<

# Each check of the top's stages must stop its stage on a bad input. The trials run on a scratch copy of the
# flow, and each must stop with the message named.
TOP_TRIAL := $(TOP)/trial

define top_trial
	@cd $(TOP_TRIAL) && FLOW_SETTINGS=flow/fagnano.tcl FLOW_RESULTS=. FLOW_THREADS=$(FLOW_THREADS) $(2) \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) $(3) > $(1).log 2>&1 || true
	@if grep -q "$(4)" $(TOP_TRIAL)/$(1).log; then echo "$(1): stopped with $(4), as it must"; \
	  else echo "$(1): not stopped with $(4)"; exit 1; fi
endef

.PHONY: top-checks-trial
top-checks-trial: $(TOP)/2_floorplan.odb $(SLICE_LEF)
	@rm -rf $(TOP_TRIAL) && mkdir -p $(TOP_TRIAL)/build/link_slice && cp -r flow constraints $(TOP_TRIAL)/
	@ln -s $(abspath $(SLICE_VIEWS)) $(TOP_TRIAL)/build/link_slice/views
	@cp $(TOP)/1_synth.v $(TOP)/2_floorplan.odb $(TOP_TRIAL)/
	@cp $(SLICE)/$(SLICE_VIEWS_FROM).odb $(TOP_TRIAL)/placed.odb
	$(call top_trial,view_source,FLOW_SETTINGS=flow/link_slice.tcl FLOW_ABSTRACT_DB=placed.odb FLOW_VIEW=lef,\
	  flow/abstract.tcl,FLW-0070)
	@sed -i 's/^set slice_channel .*/set slice_channel -20.0/' $(TOP_TRIAL)/flow/fagnano.tcl
	$(call top_trial,overlap,,flow/top_floorplan.tcl,FLW-0056)
	@cp flow/fagnano.tcl $(TOP_TRIAL)/flow/
	@sed -i 's/^set scan_clock_chains .*/set scan_clock_chains {core_clk {16 17 18 19}}/' $(TOP_TRIAL)/flow/fagnano.tcl
	@printf 'source flow/session.tcl\nsource flow/scan.tcl\nread_db 2_floorplan.odb\nscan_stitch\n' \
	  > $(TOP_TRIAL)/stitch.tcl
	$(call top_trial,chain_clock,,stitch.tcl,FLW-0080)
	@cp flow/fagnano.tcl $(TOP_TRIAL)/flow/
	@sed -i 's/^set m9_strap_pitch .*/set m9_strap_pitch 50.0/' $(TOP_TRIAL)/flow/fagnano.tcl
	$(call top_trial,bump_strap,,flow/top_pdn.tcl,FLW-0065)
	@cp flow/fagnano.tcl $(TOP_TRIAL)/flow/
	@sed -i 's/^set m9_strap_pitch .*/set m9_strap_pitch 15.0/' $(TOP_TRIAL)/flow/fagnano.tcl
	$(call top_trial,m9_pitch,,flow/top_pdn.tcl,FLW-0117)
	@grep -v VSS $(TOP)/bumps.tsv > $(TOP_TRIAL)/bumps.tsv
	@cp signoff/fagnano.toml $(TOP_TRIAL)/fagnano.toml
	@if tclsh flow/top_sources.tcl $(TOP_TRIAL)/bumps.tsv $(TOP_TRIAL)/fagnano.toml > $(TOP_TRIAL)/sources.log 2>&1; \
	  then echo "sources: passed a grid without VSS bumps"; exit 1; fi
	@grep -h "no bump on VSS" $(TOP_TRIAL)/sources.log
	@echo "sources: stopped without VSS bumps, as it must"
	@awk -F'\t' 'BEGIN {OFS = "\t"} !/^#/ && !done {$$4 = "99.000 99.000"; done = 1} {print}' $(TOP)/bumps.tsv \
	  > $(TOP_TRIAL)/moved_bumps.tsv
	@if $(MAKE) --no-print-directory -s sources-check-trial-run > $(TOP_TRIAL)/sources_check.log 2>&1; \
	  then echo "sources check: passed with a bump moved"; exit 1; fi
	@grep -h "differs from" $(TOP_TRIAL)/sources_check.log
	@echo "sources check: stopped with a bump moved, as it must"

# The routed partition's views stop when the timer holds no wires (flow/abstract.tcl reads them back).
.PHONY: views-checks-trial
views-checks-trial: $(SLICE)/6_final.odb
	@rm -rf $(TOP_TRIAL)_views && mkdir -p $(TOP_TRIAL)_views && cp -r flow constraints $(TOP_TRIAL)_views/
	@sed -i '/^  read_spef \$$spef$$/d' $(TOP_TRIAL)_views/flow/abstract.tcl
	@cp $(SLICE)/6_final.odb $(TOP_TRIAL)_views/6_final.odb
	@cd $(TOP_TRIAL)_views && FLOW_SETTINGS=flow/link_slice.tcl FLOW_RESULTS=. FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_ABSTRACT_DB=6_final.odb FLOW_VIEW=slow $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) \
	  flow/abstract.tcl > no_wires.log 2>&1 || true
	@if grep -q "FLW-0123" $(TOP_TRIAL)_views/no_wires.log; then echo "no_wires: stopped with FLW-0123, as it must"; \
	  else echo "no_wires: not stopped with FLW-0123"; exit 1; fi

sources-check-trial-run:
	$(call sources_check,$(TOP_TRIAL)/moved_bumps.tsv,signoff/fagnano.toml,$(TOP_TRIAL)/sources_check.toml)

# Trials of the top's clock tree stage
TOP_TREE_TRIAL := $(TOP)/tree_trial

# Runs the tree stage in the trial folder on one broken input, which must differ from the checkout's copy, and
# passes only when the stage stops with the message given. The input is restored afterwards.
define tree_trial
	@if cmp -s $(2) $(TOP_TREE_TRIAL)/$(2); then echo "$(1): $(2) is not broken in the trial"; exit 1; fi
	@cd $(TOP_TREE_TRIAL) && if FLOW_SETTINGS=flow/fagnano.tcl FLOW_RESULTS=. FLOW_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/cts.tcl > $(1).log 2>&1; \
	  then echo "$(1): the stage ran through"; exit 1; fi
	@grep -h "$(3)" $(TOP_TREE_TRIAL)/$(1).log || { tail -n 5 $(TOP_TREE_TRIAL)/$(1).log; \
	  echo "$(1): stopped, but not with $(3)"; exit 1; }
	@echo "$(1): stopped with the expected message, as it must"
	@cp $(2) $(TOP_TREE_TRIAL)/$(2)
endef

# The first two trials stop before the tree builder, within minutes, and the other three each build the tree
# first. The axi_clk balance trial needs the core_clk balance to converge within 6 delay buffers and axi_clk to
# need more. On the current placed top the tree stage added 3 and 9.
.PHONY: top-tree-checks-trial
top-tree-checks-trial: $(TOP)/3_place.odb $(TOP_VIEWS)/slice_latency.tcl $(SLICE_LEF)
	@rm -rf $(TOP_TREE_TRIAL) && mkdir -p $(TOP_TREE_TRIAL)/build/fagnano $(TOP_TREE_TRIAL)/build/link_slice
	@cp -r flow constraints $(TOP_TREE_TRIAL)/
	@cp $(TOP)/3_place.odb $(TOP_TREE_TRIAL)/
	@ln -s $(abspath $(TOP_VIEWS)) $(TOP_TREE_TRIAL)/build/fagnano/views
	@ln -s $(abspath $(SLICE_VIEWS)) $(TOP_TREE_TRIAL)/build/link_slice/views

	@sed -i 's/^if {\[info exists clock_pre_plan\]} {$$/set pin [[$$block findInst u_slice2] findITerm $$clock_port]; $$pin disconnect; $$pin connect [[$$block findBTerm axi_clk] getNet]\n&/' \
	  $(TOP_TREE_TRIAL)/flow/cts.tcl
	$(call tree_trial,clock_pin_net,flow/cts.tcl,ERROR FLW-0090)

	@sed -i 's/^if {\[info exists clock_pre_plan\]} {$$/odb::dbInst_destroy [$$block findInst u_slice3]\n&/' \
	  $(TOP_TREE_TRIAL)/flow/cts.tcl
	$(call tree_trial,clock_pin_count,flow/cts.tcl,ERROR FLW-0091)

	@sed -i 's/^set clock_delay_limit .*/set clock_delay_limit 0/' $(TOP_TREE_TRIAL)/flow/fagnano.tcl
	$(call tree_trial,partition_balance,flow/fagnano.tcl,ERROR FLW-0095.*partitions)

	@sed -i 's/^set clock_delay_limit .*/set clock_delay_limit 6/' $(TOP_TREE_TRIAL)/flow/fagnano.tcl
	$(call tree_trial,axi_balance,flow/fagnano.tcl,ERROR FLW-0095.*axi_clk is still)

	@echo 'set_clock_groups -asynchronous -group core_clk -group axi_clk' >> $(TOP_TREE_TRIAL)/constraints/fagnano.func.sdc
	$(call tree_trial,axi_partners,constraints/fagnano.func.sdc,ERROR FLW-0096)

# the routed top without its supply nets and fill (runs/fagnano_route.png)
$(TOP)/route.png: $(TOP)/6_final.odb flow/layout_picture.tcl
	$(call top_run,route_picture,FLOW_PICTURE_DB=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash \
	  -exit flow/layout_picture.tcl)
