PNR ?= openroad
PNR_THREADS ?= 4
IMAGE_TOOL ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# placed designs go to FLOW_BUILD/LEVEL/place, so that a clean run can go beside the usual one
FLOW_BUILD ?= build

FLOW_LEVELS := mic_sector mic_extrap kimberley_mic
FLOW_PARTITIONS := mic_sector mic_extrap
FLOW_MODES := func bist shift
FLOW_VIEW_CORNERS := ss tt ff
FLOW_STAGES := 1_floorplan 2_macros 3_pins 4_pdn 5_taps 6_scan 7_global 8_detail \
  9_cts 10_groute 11_route 12_eco 13_final

flow_script_1_floorplan := floorplan
flow_script_2_macros := macros
flow_script_3_pins := pins
flow_script_4_pdn := pdn
flow_script_5_taps := taps
flow_script_6_scan := scan_swap
flow_script_7_global := global_place
flow_script_8_detail := detail_place
flow_script_9_cts := cts
flow_script_10_groute := global_route
flow_script_11_route := detail_route
flow_script_12_eco := eco
flow_script_13_final := final
flow_script_abstract := abstract

flow_previous_2_macros := 1_floorplan
flow_previous_3_pins := 2_macros
flow_previous_4_pdn := 3_pins
flow_previous_5_taps := 4_pdn
flow_previous_6_scan := 5_taps
flow_previous_7_global := 6_scan
flow_previous_8_detail := 7_global
flow_previous_9_cts := 8_detail
flow_previous_10_groute := 9_cts
flow_previous_11_route := 10_groute
flow_previous_12_eco := 11_route
flow_previous_13_final := 12_eco
flow_previous_abstract := 13_final

# a level's netlist and SDC can be given on the command line
$(foreach level,$(FLOW_LEVELS),\
  $(eval NETLIST_$(level) ?= build/$(level)/synth/synth.v)\
  $(eval SDC_$(level) ?= constraints/$(level)/func.sdc))
# the top reads its partitions' views at every corner, the fast ones for hold after the tree
flow_views_kimberley_mic := $(foreach block,$(FLOW_PARTITIONS),\
  $(FLOW_BUILD)/$(block)/place/$(block).lef \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_BUILD)/$(block)/place/$(block)_$(corner).lib))

flow_env = FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1)/place PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1))
flow_run = $(flow_env) $(PNR) -threads $(PNR_THREADS) -no_init -exit

# a level with partitions also sources the partition clock procedures at every stage
flow_level_inputs_kimberley_mic := flow/top_clock.tcl
# scripts that a stage sources besides its own
flow_stage_inputs_10_groute := flow/row_end_straps.tcl

# Every stage of a level with partitions reads their views, so every stage sums them: a stage
# whose input database is unchanged still reruns when a partition's timing view changes.
flow_inputs = flow/flow.mk flow/common.tcl flow/$(1).tcl flow/$(flow_script_$(2)).tcl $(flow_level_inputs_$(1)) \
  $(flow_stage_inputs_$(2)) $(flow_views_$(1)) \
  $(if $(flow_previous_$(2)),$(FLOW_BUILD)/$(1)/place/$(flow_previous_$(2)).odb) \
  $(if $(filter 1_floorplan 2_macros 3_pins 4_pdn 5_taps,$(2)),,$(SDC_$(1)))

.PHONY: FORCE
FORCE:

# A stage reruns when the content of its inputs changes. The .sum file is rewritten only
# when the checksums differ, so its date follows the content and not the files' dates.
# The netlist is summed but is no prerequisite, so placing never starts synthesis.
define flow_sum
$(FLOW_BUILD)/$(1)/place/$(2).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(3) $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define flow_stage
$(call flow_sum,$(1),$(2),$(call flow_inputs,$(1),$(2)),$(if $(flow_previous_$(2)),,$(NETLIST_$(1))))

$(FLOW_BUILD)/$(1)/place/$(2).odb: $(FLOW_BUILD)/$(1)/place/$(2).sum
	$$(call flow_run,$(1)) -log $(FLOW_BUILD)/$(1)/place/$(2).log flow/$(flow_script_$(2)).tcl

.PHONY: $(1)-$(flow_script_$(2))
$(1)-$(flow_script_$(2)): $(FLOW_BUILD)/$(1)/place/$(2).odb
endef

$(foreach level,$(FLOW_LEVELS),\
  $(foreach stage,$(FLOW_STAGES),\
    $(eval $(call flow_stage,$(level),$(stage)))))

# placed design of each level
.PHONY: place $(addsuffix -place,$(FLOW_LEVELS))
place: $(addsuffix -place,$(FLOW_LEVELS))
$(foreach level,$(FLOW_LEVELS),\
  $(eval $(level)-place: $(FLOW_BUILD)/$(level)/place/8_detail.odb))

# routed design of each level
.PHONY: route $(addsuffix -route,$(FLOW_LEVELS))
route: $(addsuffix -route,$(FLOW_LEVELS))
$(foreach level,$(FLOW_LEVELS),\
  $(eval $(level)-route: $(FLOW_BUILD)/$(level)/place/13_final.odb))

# GDS: the routed DEF streamed with the cells' layouts by KLayout, whose technology file
# names the LEFs from the DEF's folder. The SRAM model has no layout of its own.
KLAYOUT ?= klayout
PYTHON ?= python3
flow_gds_cells := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
flow_gds_kimberley_mic := $(foreach block,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(block)/place/$(block).gds)
flow_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(foreach block,$(flow_gds_$(1)),$(basename $(block)).lef)

# A level with partitions is merged by gds_merge.py, which keeps one copy of each cell's layout
# where the partitions' GDS bring the cells again.
define flow_gds
$(FLOW_BUILD)/$(1)/place/$(1).gds: $(FLOW_BUILD)/$(1)/place/13_final.odb $(flow_gds_$(1)) $(if $(flow_gds_$(1)),flow/gds_merge.py)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(@D)/klayout.lyt --reference-dir $$(@D) --lef-files $(call flow_lefs,$(1))
	$(if $(flow_gds_$(1)),$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$(@D)/13_final.def \
	  -rd cell_files="$(flow_gds_cells)" -rd block_files="$(flow_gds_$(1))" -rd allow_empty=fakeram_256x128 \
	  -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt -r flow/gds_merge.py,GDS_ALLOW_EMPTY='fakeram_256x128' \
	  $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$(@D)/13_final.def \
	  -rd in_files="$(flow_gds_cells)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py) \
	  > $$(@D)/gds.log 2>&1 || (tail $$(@D)/gds.log; rm -f $$@; exit 1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds,$(level))))
.PHONY: $(addsuffix -gds,$(FLOW_LEVELS))
$(foreach level,$(FLOW_LEVELS),\
  $(eval $(level)-gds: $(FLOW_BUILD)/$(level)/place/$(level).gds))

# partition views for the top, one corner a session; the LEF comes with the slow view
define flow_abstract
$(call flow_sum,$(1),abstract_$(2),$(call flow_inputs,$(1),abstract) $(SDC_$(1)))

$(FLOW_BUILD)/$(1)/place/$(1)_$(2).lib $(if $(filter ss,$(2)),$(FLOW_BUILD)/$(1)/place/$(1).lef) &: $(FLOW_BUILD)/$(1)/place/abstract_$(2).sum
	FLOW_CORNER=$(2) $$(call flow_run,$(1)) -log $(FLOW_BUILD)/$(1)/place/abstract_$(2).log flow/abstract.tcl
endef
$(foreach level,$(FLOW_PARTITIONS),\
  $(foreach corner,$(FLOW_VIEW_CORNERS),\
    $(eval $(call flow_abstract,$(level),$(corner)))))
.PHONY: $(addsuffix -abstract,$(FLOW_PARTITIONS))
$(foreach level,$(FLOW_PARTITIONS),\
  $(eval $(level)-abstract: $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_BUILD)/$(level)/place/$(level)_$(corner).lib)))

# placed timing in every mode
define flow_timing
$(call flow_sum,$(1),timing_$(2),flow/flow.mk flow/common.tcl flow/$(1).tcl flow/timing.tcl \
  $(FLOW_BUILD)/$(1)/place/8_detail.odb constraints/$(1)/$(2).sdc)

$(FLOW_BUILD)/$(1)/place/timing_$(2).rpt: $(FLOW_BUILD)/$(1)/place/timing_$(2).sum
	$$(call flow_env,$(1)) FLOW_MODE=$(2) FLOW_SDC=constraints/$(1)/$(2).sdc \
	  $(PNR) -threads $(PNR_THREADS) -no_init -exit -log $(FLOW_BUILD)/$(1)/place/timing_$(2).log flow/timing.tcl
endef
$(foreach level,$(FLOW_LEVELS),\
  $(foreach mode,$(FLOW_MODES),\
    $(eval $(call flow_timing,$(level),$(mode)))))
.PHONY: $(addsuffix -timing,$(FLOW_LEVELS))
$(foreach level,$(FLOW_LEVELS),\
  $(eval $(level)-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(level)/place/timing_$(mode).rpt)))

# layout picture, drawn from the placed DEF
.PHONY: $(addsuffix -image,$(FLOW_LEVELS))
$(foreach level,$(FLOW_LEVELS),\
  $(eval $(level)-image: $(FLOW_BUILD)/$(level)/place/8_detail.odb ; \
    $(call flow_env,$(level)) QT_QPA_PLATFORM=offscreen \
      $(IMAGE_TOOL) -no_init -exit -log $(FLOW_BUILD)/$(level)/place/image.log flow/image.tcl))

# floorplan and scan rules on the placed design
flow_check = $(call flow_env,$(1)) CHECK_DEF=$(FLOW_BUILD)/$(1)/place/placed.def \
  CHECK_OUTLINE_DEF=$(FLOW_BUILD)/$(1)/place/2_macros.def CHECK_LIMITS=signoff/$(1).limits.toml \
  $(PNR) -threads $(PNR_THREADS) -no_init -exit flow/check_floorplan.tcl
.PHONY: $(addsuffix -check,$(FLOW_LEVELS)) check-cases
$(foreach level,$(FLOW_LEVELS),\
  $(eval $(level)-check: $(FLOW_BUILD)/$(level)/place/8_detail.odb ; $(call flow_check,$(level))))

# the check must fail on a bad layout, with exactly the failures listed beside it
check-cases:
	@mkdir -p $(FLOW_BUILD)/cases
	@for case in tests/cases/floorplan_*; do \
	  name=$$(basename $$case); \
	  FLOW_LEVEL=$$name FLOW_OUT=$(FLOW_BUILD)/cases/$$name PLATFORM_DIR=$(PLATFORM_DIR) FLOW_NETLIST=none \
	    FLOW_SDC=$$case/func.sdc FLOW_SETTINGS=$$case/settings.tcl CHECK_DEF=$$case/placed.def \
	    CHECK_OUTLINE_DEF=$$case/placed.def CHECK_LIMITS=$$case/limits.toml \
	    $(PNR) -no_init -exit flow/check_floorplan.tcl > $(FLOW_BUILD)/cases/$$name.log 2>&1; \
	  status=$$?; \
	  grep -o '^FAIL [^:]*' $(FLOW_BUILD)/cases/$$name.log | sort > $(FLOW_BUILD)/cases/$$name.found; \
	  sort $$case/expected.txt > $(FLOW_BUILD)/cases/$$name.expected; \
	  if [ $$status -ne 1 ] || ! cmp -s $(FLOW_BUILD)/cases/$$name.expected $(FLOW_BUILD)/cases/$$name.found; then \
	    echo "$$case: exit $$status, failures differ from the list"; \
	    diff $(FLOW_BUILD)/cases/$$name.expected $(FLOW_BUILD)/cases/$$name.found; \
	    exit 1; \
	  fi; \
	  echo "$$case: fails as listed"; \
	done

# CI: every level placed and timed, its floorplan checked and its constraints and taps judged by
# the early sign-off, with one line for each level. A floorplan rule may fail only where
# signoff/pending lists it as floorplan/LEVEL/RULE, and the early run must end SIGNOFF PARTIAL.
# The early run reads the level's configuration with its layout part included, which the top's
# leaves out until its design description lists the partitions as macros.
# Placing never starts synthesis, so a clean run is make synth, then make -j2 flow-ci. Each level's
# runs stay under 1 GB, so levels go side by side.
SIGNOFF ?= signoff
flow_ci_views_kimberley_mic := $(foreach block,$(FLOW_PARTITIONS),\
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_BUILD)/$(block)/place/$(block)_$(corner).lib))

define flow_ci
flow-ci-$(1): $(FLOW_BUILD)/$(1)/place/8_detail.odb $(flow_ci_views_$(1)) \
  $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(1)/place/timing_$(mode).rpt)
	@$(call flow_check,$(1)) > $(FLOW_BUILD)/$(1)/place/check.log 2>&1 || true
	@mkdir -p $(FLOW_BUILD)/signoff/config
	@sed '1s|^include = \[\(.*\)\]$$$$|include = [\1, "signoff/$(1).layout.toml"]|' signoff/$(1).toml \
	  | sed '1s|, "signoff/$(1).layout.toml", "signoff/$(1).layout.toml"|, "signoff/$(1).layout.toml"|' \
	  > $(FLOW_BUILD)/signoff/config/$(1).toml
	@$(SIGNOFF) run $(FLOW_BUILD)/signoff/config/$(1).toml -j $(PNR_THREADS) -D flow_build=$(FLOW_BUILD) \
	  --early $(FLOW_BUILD)/$(1)/place/placed.def --out $(FLOW_BUILD)/signoff/$(1).early \
	  > $(FLOW_BUILD)/$(1)/place/early.log 2>&1 || true
	@sh flow/ci_summary.sh $(1) $(FLOW_BUILD)/$(1)/place signoff/pending
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_ci,$(level))))

.PHONY: flow-ci $(addprefix flow-ci-,$(FLOW_LEVELS))
flow-ci: $(addprefix flow-ci-,$(FLOW_LEVELS))
