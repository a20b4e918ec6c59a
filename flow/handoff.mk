# Hand-off of both levels from their final databases into build/handoff, with a manifest: make handoff RUN=name
# Included by the top Makefile after flow/flow.mk and flow/fagnano.mk, whose stamp it reuses.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
RUN ?= unnamed
# the folders that hold each level's 6_final.odb, .def and .gds
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_LEVELS ?= link_slice fagnano
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

handoff_source = $(if $(filter fagnano,$(1)),$(HANDOFF_TOP),$(HANDOFF_SLICE))
handoff_db = $(call handoff_source,$(1))/6_final.odb
handoff_session = flow/session.tcl flow/kit.tcl flow/$(1).tcl flow/handoff_settings.tcl \
  $(if $(filter fagnano,$(1)),$(TOP_KIT_VIEWS))
handoff_sdc = $(sort $(wildcard constraints/$(1).*.sdc)) /opt/signoff/sdc.tcl
handoff_layout = $(addprefix $(call handoff_source,$(1))/6_final,.gds .def)
handoff_builder = make $(if $(filter fagnano,$(1)),top-final,slice-final)
handoff_files = $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib) $(HANDOFF)/verilog/$(1).v \
  $(HANDOFF)/verilog_pg/$(1).v $(HANDOFF)/spef/$(1).spef $(HANDOFF_WORK)/$(1).sdc.tsv
KLAYOUT_MODULE_VERSION = $(eval KLAYOUT_MODULE_VERSION := $$(shell $(PYTHON_EXE) -c \
  'import klayout.db; print(klayout.db.__version__)'))$(KLAYOUT_MODULE_VERSION)

# An input that is not there stops the hand-off: the stages that build it are never started from here.
define handoff_need
	@for file in $(1); do \
	  if [ ! -f $$file ]; then echo "handoff: $$file is missing ($(2) builds it)"; exit 1; fi; done
endef

define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/$(2) $(@D)
	@echo "handoff $(1): log in $(HANDOFF_WORK)/logs/$(1).log"
	@FLOW_SETTINGS=flow/handoff_settings.tcl HANDOFF_SETTINGS=flow/$(2).tcl FLOW_RESULTS=$(HANDOFF_WORK)/$(2) \
	  FLOW_THREADS=$(FLOW_THREADS) HANDOFF_MODELS=$(HANDOFF)/lib $(3) \
	  > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

.PHONY: handoff handoff-link_slice handoff-fagnano

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@tclsh flow/handoff_manifest.tcl $(HANDOFF) "$(RUN)" \
	  $(foreach level,$(HANDOFF_LEVELS),$(level):$(call handoff_db,$(level)))

handoff-link_slice: $(call handoff_files,link_slice)
handoff-fagnano: $(call handoff_files,fagnano)

# one stamp a kind of view and level, kept between runs
.SECONDARY: $(foreach level,link_slice fagnano,$(foreach kind,views netlist gds sdc,\
  $(HANDOFF_WORK)/$(level).$(kind).stamp))

$(HANDOFF_WORK)/%.views.stamp: FORCE
	$(call handoff_need,$(call handoff_db,$*),$(call handoff_builder,$*))
	$(call stamp,flow/abstract.tcl $(call handoff_session,$*) $(call handoff_sdc,$*) $(call handoff_db,$*),\
	  openroad $(OPENROAD_VERSION))

$(HANDOFF_WORK)/%.netlist.stamp: FORCE
	$(call handoff_need,$(call handoff_db,$*),$(call handoff_builder,$*))
	$(call stamp,flow/handoff.tcl $(call handoff_session,$*) $(call handoff_db,$*),openroad $(OPENROAD_VERSION))

$(HANDOFF_WORK)/%.gds.stamp: FORCE
	$(call handoff_need,$(call handoff_layout,$*),$(call handoff_builder,$*))
	$(call stamp,flow/handoff_gds.py $(call handoff_layout,$*),klayout $(KLAYOUT_MODULE_VERSION))

$(HANDOFF_WORK)/%.sdc.stamp: FORCE
	$(call handoff_need,$(call handoff_db,$*),$(call handoff_builder,$*))
	$(call stamp,flow/handoff_sdc.tcl $(call handoff_session,$*) $(call handoff_sdc,$*) $(call handoff_db,$*),\
	  openroad $(OPENROAD_VERSION))

# abstracts and timing models, one corner a session (flow/abstract.tcl)
$(HANDOFF)/lef/%.lef: $(HANDOFF_WORK)/%.views.stamp
	$(call handoff_run,$*_lef,$*,FLOW_ABSTRACT_DB=$(call handoff_db,$*) FLOW_VIEW=lef \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/abstract.tcl)
	@mv $(HANDOFF_WORK)/$*/views/$*.lef.part $@

define handoff_model
	$(call handoff_run,$(1)_$(2),$(1),FLOW_ABSTRACT_DB=$(call handoff_db,$(1)) FLOW_VIEW=$(2) \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/abstract.tcl)
	@grep -h "FLW-0\(072\|12[0-4]\|130\)" $(HANDOFF_WORK)/logs/$(1)_$(2).log
	@mv $(HANDOFF_WORK)/$(1)/views/$(1)_$(2).lib.part $@
endef

$(HANDOFF)/lib/link_slice_%.lib: $(HANDOFF_WORK)/link_slice.views.stamp
	$(call handoff_model,link_slice,$*)

# The top is timed on the partition's model of the same corner.
$(HANDOFF)/lib/fagnano_%.lib: $(HANDOFF_WORK)/fagnano.views.stamp $(HANDOFF)/lib/link_slice_%.lib
	$(call handoff_model,fagnano,$*)

# netlists and parasitics, in one session
$(HANDOFF)/verilog/%.v $(HANDOFF)/verilog_pg/%.v $(HANDOFF)/spef/%.spef: $(HANDOFF_WORK)/%.netlist.stamp
	@mkdir -p $(HANDOFF)/verilog $(HANDOFF)/verilog_pg $(HANDOFF)/spef
	$(call handoff_run,$*_netlist,$*,HANDOFF_DB=$(call handoff_db,$*) HANDOFF_OUT=$(HANDOFF_WORK)/$* \
	  $(OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/handoff.tcl)
	@grep -h "FLW-013[46]" $(HANDOFF_WORK)/logs/$*_netlist.log
	@mv $(HANDOFF_WORK)/$*/$*.v.part $(HANDOFF)/verilog/$*.v
	@mv $(HANDOFF_WORK)/$*/$*_pg.v.part $(HANDOFF)/verilog_pg/$*.v
	@mv $(HANDOFF_WORK)/$*/$*.spef.part $(HANDOFF)/spef/$*.spef

# The GDS is the final stage's, which at the top holds the partitions' cells; a check compares them.
$(HANDOFF)/gds/%.gds: $(HANDOFF_WORK)/%.gds.stamp
	@mkdir -p $(@D)
	@cp $(call handoff_source,$*)/6_final.gds $@.part
	@$(PYTHON_EXE) flow/handoff_gds.py $@.part $* \
	  $(if $(filter fagnano,$*),$(HANDOFF_TOP)/6_final.def link_slice $(HANDOFF)/gds/link_slice.gds)
	@mv $@.part $@

$(HANDOFF)/gds/fagnano.gds: $(HANDOFF)/gds/link_slice.gds

# constraints, one session a mode and corner on the final database and the hand-off's own SPEF; the top reads the
# partition's model of the same corner
define handoff_constraints
$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1).sdc.stamp $(HANDOFF)/spef/$(1).spef \
  $(if $(filter fagnano,$(1)),$(HANDOFF)/lib/link_slice_$(3).lib)
	$$(call handoff_run,$(1)_$(2)_$(3)_sdc,$(1),HANDOFF_DB=$$(call handoff_db,$(1)) HANDOFF_MODE=$(2) FLOW_VIEW=$(3) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1).spef HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).sdc \
	  $$(OPENROAD) -no_splash -exit -threads $$(FLOW_THREADS) flow/handoff_sdc.tcl)
	@grep -h "FLW-0144" $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_sdc.log
	@mv $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).sdc $$@

$(HANDOFF_WORK)/$(1).sdc.tsv: $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc
endef
$(foreach level,link_slice fagnano,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

$(HANDOFF_WORK)/%.sdc.tsv: $(HANDOFF_WORK)/%.sdc.stamp
	@{ echo "# Written by make (flow/handoff.mk): the SDC files of flow/handoff_sdc.tcl, mode, corner, database"; \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  printf 'sdc/%s\t%s\t%s\t%s\n' $*_$(mode)_$(corner).sdc $(mode) $(corner) $(call handoff_db,$*);)) } > $@.part
	@mv $@.part $@

# Every SDC of the hand-off read by a timer that sees only the hand-off and the kit (outside CI). The trial breaks
# three of the partition's: a source line, the helper's arrival put back, and one input delay without the arrival.
SDC_TRIAL := $(HANDOFF)_trial

.PHONY: handoff-sdc-check handoff-sdc-check-trial
handoff-sdc-check:
	tclsh tests/handoff_sdc/check.tcl $(HANDOFF)

handoff-sdc-check-trial:
	@rm -rf $(SDC_TRIAL) && mkdir -p $(SDC_TRIAL)/work
	@for folder in verilog spef lib; do ln -s $$(realpath --relative-to=$(SDC_TRIAL) $(HANDOFF))/$$folder $(SDC_TRIAL); done
	@ln -s $$(realpath --relative-to=$(SDC_TRIAL)/work $(HANDOFF_WORK))/link_slice $(SDC_TRIAL)/work
	@cp $(HANDOFF_WORK)/link_slice.sdc.tsv $(SDC_TRIAL)/work/
	@cp -r $(HANDOFF)/sdc $(SDC_TRIAL)/sdc
	@sed -i '1a source /opt/signoff/sdc.tcl' $(SDC_TRIAL)/sdc/link_slice_func_slow.sdc
	@sed -i '1a set outside [at_mean_arrival core_clk]' $(SDC_TRIAL)/sdc/link_slice_shift_typical.sdc
	@sed -i '0,/^set_input_delay [0-9.]* /s//set_input_delay 0.0000 /' $(SDC_TRIAL)/sdc/link_slice_func_fast.sdc
	@set -o pipefail; if tclsh tests/handoff_sdc/check.tcl $(SDC_TRIAL) | tee $(SDC_TRIAL)/result.txt; then \
	  echo "the hand-off SDC check passed three broken files"; exit 1; fi
	@if ! grep -qx "failed: sdc/link_slice_func_slow.sdc, sdc/link_slice_func_fast.sdc, sdc/link_slice_shift_typical.sdc" \
	  $(SDC_TRIAL)/result.txt; then echo "the hand-off SDC check failed, but not on the three broken files"; exit 1; fi
	@echo "the hand-off SDC check failed on the three broken files, as it must"

# The power specification's bump map and its picture, from the sign-off configuration's bump sites or, with
# BUMP_SOURCE=build/fagnano/bumps.tsv, from the power grid stage's own table
BUMP_SOURCE ?= signoff/fagnano.toml

.PHONY: bump-map
bump-map:
	$(PYTHON_EXE) flow/bump_map.py $(BUMP_SOURCE) doc/bump_map.rst doc/bump_map.png
