# flat measurements of the whole block that the sign-off command leaves out:
# flat timing, the core_clk tree through both levels, and cells and channels
MEASURE_BUILD ?= $(FLOW_BUILD)/measure
MEASURE_LIMITS ?= flow/measure_limits.tcl
MEASURE_THREADS ?= 4
MEASURE_TIMEOUT ?= 3600
MEASURE_TOP := kimberley_mic
MEASURE_MODES := func bist shift
# flat timing also reads scan capture, a mode of the project's own beside the sign-off command's
MEASURE_TIMING_MODES := $(MEASURE_MODES) capture
MEASURE_TIMING_CORNERS := ss ff
MEASURE_CLOCK_CORNERS := ss tt ff
MEASURE_INSTANCES_mic_sector := u_sector0 u_sector1 u_sector2 u_sector3
MEASURE_INSTANCES_mic_extrap := u_extrap

# The latest stage of a level is its highest-numbered database. Each input can be named instead:
# MEASURE_STAGE_LEVEL, MEASURE_NETLIST_LEVEL, MEASURE_SPEF_LEVEL_CORNER and MEASURE_DEF_LEVEL.
measure_latest = $(basename $(notdir $(lastword $(shell ls $(FLOW_BUILD)/$(1)/place/ 2>/dev/null \
  | grep -E '^[0-9]+_[a-z_]+\.odb$$' | sort -V))))
$(foreach level,$(FLOW_LEVELS),\
  $(eval MEASURE_STAGE_$(level) ?= $(call measure_latest,$(level)))\
  $(eval MEASURE_DEF_$(level) ?= $(FLOW_BUILD)/$(level)/place/$(MEASURE_STAGE_$(level)).def))

# A stage that wrote its own netlist brings a SPEF for each corner. Before that, both are written
# from the level's database with wires estimated from placement.
measure_final = $(wildcard $(FLOW_BUILD)/$(1)/place/$(MEASURE_STAGE_$(1)).v)
$(foreach level,$(FLOW_LEVELS),\
  $(eval MEASURE_NETLIST_$(level) ?= $(or $(call measure_final,$(level)),$(MEASURE_BUILD)/$(level)/$(MEASURE_STAGE_$(level)).v))\
  $(foreach corner,ss tt ff,\
    $(eval MEASURE_SPEF_$(level)_$(corner) ?= $(if $(call measure_final,$(level)),\
      $(FLOW_BUILD)/$(level)/place/$(level)_$(corner).spef,$(MEASURE_BUILD)/$(level)/$(MEASURE_STAGE_$(level)).spef))))

# clocks are propagated once every level has its tree
MEASURE_TREE_STAGE ?= 9
measure_untreed := $(strip $(foreach level,$(FLOW_LEVELS),\
  $(if $(shell [ "$(firstword $(subst _, ,$(MEASURE_STAGE_$(level))))" -ge $(MEASURE_TREE_STAGE) ] 2>/dev/null && echo tree),,$(level))))
MEASURE_CLOCKS ?= $(if $(measure_untreed),ideal,propagated)
measure_note = $(foreach level,$(FLOW_LEVELS),$(level) $(MEASURE_STAGE_$(level))\
  $(if $(filter $(MEASURE_BUILD)/%,$(MEASURE_SPEF_$(level)_ss)),(placement estimate),(SPEF)))

# layouts are named by absolute path, so that measuring never starts the layout flow
define measure_estimate
$(MEASURE_BUILD)/$(1)/$(2).v $(MEASURE_BUILD)/$(1)/$(2).spef &: $(abspath $(FLOW_BUILD)/$(1)/place/$(2).odb) flow/placed_parasitics.tcl
	@mkdir -p $(MEASURE_BUILD)/$(1)
	$$(call flow_env,$(1)) MEASURE_STAGE=$(2) MEASURE_OUT=$(MEASURE_BUILD)/$(1) \
	  $(PNR) -threads $(MEASURE_THREADS) -no_init -exit -log $(MEASURE_BUILD)/$(1)/$(2).log flow/placed_parasitics.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call measure_estimate,$(level),$(MEASURE_STAGE_$(level)))))

measure_netlists = $(foreach level,$(FLOW_PARTITIONS) $(MEASURE_TOP),$(MEASURE_NETLIST_$(level)))
measure_spefs = $(MEASURE_SPEF_$(MEASURE_TOP)_$(1)) \
  $(foreach level,$(FLOW_PARTITIONS),$(MEASURE_SPEF_$(level)_$(1)))
measure_parasitics = $(MEASURE_TOP)=$(MEASURE_SPEF_$(MEASURE_TOP)_$(1)) \
  $(foreach level,$(FLOW_PARTITIONS),$(foreach instance,$(MEASURE_INSTANCES_$(level)),$(instance)=$(MEASURE_SPEF_$(level)_$(1))))

# one mode and corner a session; a run that ends without its summary line counts as failed
# The top's layout folder is named as the flow's output so that the settings find the partitions' views;
# nothing is written there.
measure_env = FLOW_LEVEL=$(MEASURE_TOP) FLOW_OUT=$(FLOW_BUILD)/$(MEASURE_TOP)/place PLATFORM_DIR=$(PLATFORM_DIR) FLOW_NETLIST=none \
  FLOW_SDC=constraints/$(MEASURE_TOP)/$(1).sdc FLOW_CORNER=$(2) MEASURE_MODE=$(1) MEASURE_LIMITS=$(MEASURE_LIMITS) \
  MEASURE_NETLISTS='$(measure_netlists)' MEASURE_PARASITICS='$(call measure_parasitics,$(2))' \
  MEASURE_CLOCKS=$(MEASURE_CLOCKS) MEASURE_PARASITICS_NOTE='$(measure_note)'
measure_run = timeout $(MEASURE_TIMEOUT) $(PNR) -threads $(MEASURE_THREADS) -no_init -exit

define measure_flat
$(MEASURE_BUILD)/$(1)/$(2)_$(3).log: $(measure_netlists) $(call measure_spefs,$(3)) flow/$(1).tcl flow/flat_design.tcl \
  flow/common.tcl $(MEASURE_LIMITS) constraints/$(MEASURE_TOP)/$(2).sdc FORCE
	@mkdir -p $$(@D)
	@echo "$(1) $(2) $(3)"
	@start=$$$$(date +%s); $$(call measure_env,$(2),$(3)) $(measure_run) flow/$(1).tcl > $$@ 2>&1; \
	  status=$$$$?; echo "run: $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" >> $$@
endef
$(foreach mode,$(MEASURE_TIMING_MODES),\
  $(foreach corner,$(MEASURE_TIMING_CORNERS),$(eval $(call measure_flat,flat_timing,$(mode),$(corner)))))
$(foreach mode,$(MEASURE_MODES),\
  $(foreach corner,$(MEASURE_CLOCK_CORNERS),$(eval $(call measure_flat,clock_report,$(mode),$(corner)))))

$(MEASURE_BUILD)/cell_report/cells.log: $(foreach level,$(FLOW_LEVELS),$(abspath $(MEASURE_DEF_$(level)))) flow/cell_report.tcl \
  flow/common.tcl $(MEASURE_LIMITS) FORCE
	@mkdir -p $(@D)
	@echo "cell_report"
	@start=$$(date +%s); FLOW_LEVEL=$(MEASURE_TOP) FLOW_OUT=$(FLOW_BUILD)/$(MEASURE_TOP)/place PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_NETLIST=none FLOW_SDC=none MEASURE_LIMITS=$(MEASURE_LIMITS) \
	  MEASURE_DEFS='$(foreach level,$(FLOW_LEVELS),$(level)=$(MEASURE_DEF_$(level)))' \
	  timeout $(MEASURE_TIMEOUT) $(PNR) -no_init -exit flow/cell_report.tcl > $@ 2>&1; \
	  status=$$?; echo "run: $$(( $$(date +%s) - start )) s, exit $$status" >> $@

# every failed item of the logs, and a failure where a log lacks its summary line
measure_judge = status=0; for log in $(1); do \
	  grep '^FAIL' $$log | sed "s|^|$$(basename $$(dirname $$log))/$$(basename $$log .log): |"; \
	  grep -q '^measure: 0 failed' $$log || status=1; \
	  grep -q '^measure: [0-9]* failed' $$log || echo "$$log: ended without its summary"; \
	done; exit $$status

measure_timing_logs := $(foreach mode,$(MEASURE_TIMING_MODES),$(foreach corner,$(MEASURE_TIMING_CORNERS),$(MEASURE_BUILD)/flat_timing/$(mode)_$(corner).log))
measure_clock_logs := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CLOCK_CORNERS),$(MEASURE_BUILD)/clock_report/$(mode)_$(corner).log))

.PHONY: flat-timing clock-report cell-report measure measure-cases
flat-timing: $(measure_timing_logs)
	@$(call measure_judge,$^)
clock-report: $(measure_clock_logs)
	@$(call measure_judge,$^)
cell-report: $(MEASURE_BUILD)/cell_report/cells.log
	@$(call measure_judge,$^)
measure: $(measure_timing_logs) $(measure_clock_logs) $(MEASURE_BUILD)/cell_report/cells.log
	@$(call measure_judge,$^)

# each script must fail on its bad case, with exactly the failures listed beside it
measure-cases:
	@for case in tests/cases/measure_*; do \
	  name=$$(basename $$case); OUT=$(MEASURE_BUILD)/cases/$$name; \
	  rm -rf $$OUT; mkdir -p $$OUT; \
	  FLOW_CORNER=ss; FLOW_SDC=none; MEASURE_MODE=none; MEASURE_CLOCKS=none; MEASURE_NETLISTS=; MEASURE_PARASITICS=; MEASURE_DEFS=; \
	  . $$case/case.env; \
	  python3 $$GENERATOR $$OUT || exit 1; \
	  FLOW_LEVEL=case FLOW_SETTINGS=$$case/settings.tcl FLOW_OUT=$$OUT/work/run PLATFORM_DIR=$(PLATFORM_DIR) FLOW_NETLIST=none \
	    FLOW_SDC=$$FLOW_SDC FLOW_CORNER=$$FLOW_CORNER MEASURE_LIMITS=$(MEASURE_LIMITS) MEASURE_MODE=$$MEASURE_MODE \
	    MEASURE_CLOCKS=$$MEASURE_CLOCKS MEASURE_NETLISTS="$$MEASURE_NETLISTS" MEASURE_PARASITICS="$$MEASURE_PARASITICS" \
	    MEASURE_DEFS="$$MEASURE_DEFS" MEASURE_PARASITICS_NOTE=generated \
	    timeout $(MEASURE_TIMEOUT) $(PNR) -no_init -exit $$SCRIPT > $$OUT.log 2>&1; \
	  status=$$?; \
	  grep -o '^FAIL [^:]*' $$OUT.log | sort > $$OUT.found; \
	  sort $$case/expected.txt > $$OUT.expected; \
	  if [ $$status -ne 1 ] || ! grep -q '^measure: [0-9]* failed' $$OUT.log || ! cmp -s $$OUT.expected $$OUT.found; then \
	    echo "$$case: exit $$status, failures differ from the list"; \
	    diff $$OUT.expected $$OUT.found; \
	    exit 1; \
	  fi; \
	  echo "$$case: fails as listed"; \
	done

# static drop per partition copy and rail: the top's at the copy's supply pins plus the partition's
# own, from the whole sign-off runs in the command's own folders
MEASURE_IR_TOP ?= build/signoff/$(MEASURE_TOP)/ir
MEASURE_IR_LIMIT ?= 3.0
measure_ir_inputs = $(foreach level,$(FLOW_PARTITIONS),--partition $(level)=build/signoff/$(level)/report.json \
  $(foreach instance,$(MEASURE_INSTANCES_$(level)),--instance $(instance)=$(level)))

$(MEASURE_BUILD)/ir_sum/ir_sum.log: flow/ir_sum.py FORCE
	@mkdir -p $(@D)
	@echo "ir_sum"
	@start=$$(date +%s); $(PYTHON) flow/ir_sum.py --top $(MEASURE_IR_TOP) --limit $(MEASURE_IR_LIMIT) $(measure_ir_inputs) > $@ 2>&1; \
	  status=$$?; echo "run: $$(( $$(date +%s) - start )) s, exit $$status" >> $@

.PHONY: ir-sum
ir-sum: $(MEASURE_BUILD)/ir_sum/ir_sum.log
	@$(call measure_judge,$^)
measure: $(MEASURE_BUILD)/ir_sum/ir_sum.log
