LEVELS = mic_sector mic_extrap kimberley_mic
PARTITIONS = mic_sector mic_extrap
MODES = func bist shift
THREADS = 4

all: synth

include tools/tools.mk
-include flow/flow.mk
-include flow/measure.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all ci synth equiv $(LEVELS:%=synth-%) $(PARTITIONS:%=equiv-%)

# sources of a level: its design file, else every rtl file with the package first
rtl_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),rtl/mic_pkg.sv $(filter-out rtl/mic_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# the top is synthesized around its partitions
blackboxes_kimberley_mic = mic_sector mic_extrap

# synthesis
synth: $(LEVELS:%=synth-%)

$(LEVELS:%=synth-%): synth-%: build/%/synth/synth.v

build/%/synth/synth.v: tools/synth.tcl tools/libraries.tcl $(MODES:%=constraints/$$*/%.sdc) $$(call rtl_files,$$*)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_RUN) $* $(@D) '$(blackboxes_$*)' $(THREADS) $(call rtl_files,$*)

# equivalence of the last netlist of each level with its rtl
# The flow can name a level's last netlist in equiv_netlist_LEVEL. Otherwise it is written from the
# database of the latest stage that exists, in the flow's order, and a level without one fails.
EQUIV_BUILD = build/equiv
EQUIV_THREADS = 2
equiv_stage = $(lastword $(foreach stage,$(FLOW_STAGES),$(if $(wildcard $(FLOW_BUILD)/$(1)/place/$(stage).odb),$(stage))))
equiv_netlist = $(or $(equiv_netlist_$(1)),$(EQUIV_BUILD)/$(1)/$(or $(call equiv_stage,$(1)),no_layout).v)

# The partitions' chains end at their scan outputs, which the rtl ties low, so these are left out.
# The top compares all of its scan outputs, because its own are gated by scan_en and the rest come from the boxes.
equiv_removed_ports_mic_sector = scan_out
equiv_removed_ports_mic_extrap = scan_out

.PHONY: $(LEVELS:%=equiv-%) equiv-cases
equiv: $(LEVELS:%=equiv-%)

$(LEVELS:%=equiv-%): equiv-%: $$(call equiv_netlist,$$*)
	$(EQUIV_RUN) $* $< build/$*/synth/stages $(EQUIV_BUILD)/$*/job '$(blackboxes_$*)' '$(equiv_removed_ports_$*)' \
	  $(EQUIV_THREADS) $(call rtl_files,$*)

define equiv_write_netlist
$(EQUIV_BUILD)/$(1)/$(2).v: $(FLOW_BUILD)/$(1)/place/$(2).odb flow/write_netlist.tcl
	mkdir -p $$(@D)
	$$(call flow_env,$(1)) FLOW_STAGE=$(2) FLOW_NETLIST_OUT=$$@ \
	  $$(PNR) -threads $(EQUIV_THREADS) -no_init -exit -log $$(@D)/$(2).log flow/write_netlist.tcl
endef
$(foreach level,$(LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call equiv_write_netlist,$(level),$(stage)))))

$(EQUIV_BUILD)/%/no_layout.v:
	@echo "equiv: $* has no placed or routed database under $(FLOW_BUILD)/$*/place" >&2
	@exit 1

# the check must find one changed gate in the last netlist of the extrapolation
equiv-cases: $$(call equiv_netlist,mic_extrap)
	mkdir -p $(EQUIV_BUILD)/cases/equiv_bad
	python3 tests/cases/equiv_bad/mutate.py $< $(EQUIV_BUILD)/cases/equiv_bad/net.v > $(EQUIV_BUILD)/cases/equiv_bad/change.txt
	cat $(EQUIV_BUILD)/cases/equiv_bad/change.txt
	status=0; \
	$(EQUIV_RUN) mic_extrap $(EQUIV_BUILD)/cases/equiv_bad/net.v build/mic_extrap/synth/stages $(EQUIV_BUILD)/cases/equiv_bad/job \
	  '$(blackboxes_mic_extrap)' '$(equiv_removed_ports_mic_extrap)' $(EQUIV_THREADS) $(call rtl_files,mic_extrap) || status=$$?; \
	expected=$$(cat tests/cases/equiv_bad/expected.txt); \
	if [ $$status -ne 1 ] || ! grep -q "^mic_extrap: $$expected in " $(EQUIV_BUILD)/cases/equiv_bad/job/result.txt; then \
	  echo "tests/cases/equiv_bad: exit $$status, expected $$expected"; \
	  exit 1; \
	fi; \
	echo "tests/cases/equiv_bad: $$expected, as expected"

# function checks of the sign-off command: the bench at every level, mutants once for all modules at the top
SIGNOFF = signoff
function_checks_kimberley_mic = lock,design,bench,mutants,coverage
function_checks_mic_sector = lock,design,bench,coverage
function_checks_mic_extrap = lock,design,bench,coverage

.PHONY: function $(LEVELS:%=function-%)
function: $(LEVELS:%=function-%)

$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(function_checks_$*) --out build/signoff/$*.function

# the CI run: synthesis, then the function checks beside the layout flow of every level to detailed
# routing, then the routed timing of every level and the routed checks of the extrapolation partition,
# equivalence and the netlist simulations of the last layouts, and every project check on its bad cases
# Placing never starts synthesis, so synthesis runs first. The function checks and the three levels of
# the layout flow go side by side.
ci:
	$(MAKE) synth
	$(MAKE) -j6 function flow-ci kimberley_mic-route $(LEVELS:%=%-gds)
	$(MAKE) final-slack route-ci
	$(MAKE) equiv equiv-cases scan-sim xprop-sim sim-cases measure-cases mbist-fault-cases scan-description-cases \
	  handoff-cases final-slack-cases

# the routed timing of every level as the flow's final stage reports it (function mode, SS and FF):
# a negative or missing worst slack fails
.PHONY: final-slack final-slack-cases
final-slack:
	@status=0; for level in $(LEVELS); do \
	  sh flow/final_slack.sh $$level $(FLOW_BUILD)/$$level/place/13_final.rpt || status=1; \
	done; exit $$status

# the check must fail on its bad case, with exactly the failures listed beside it
final-slack-cases:
	@out=$$(sh flow/final_slack.sh case tests/cases/final_slack_bad/13_final.rpt); status=$$?; \
	found=$$(printf '%s\n' "$$out" | grep -o '^FAIL [^:]*' | sort); \
	if [ $$status -ne 1 ] || [ "$$found" != "$$(sort tests/cases/final_slack_bad/expected.txt)" ]; then \
	  echo "tests/cases/final_slack_bad: exit $$status, failures differ from the list"; \
	  printf '%s\n' "$$out"; exit 1; \
	fi; \
	echo "tests/cases/final_slack_bad: fails as listed"

# the routed layout of each level, judged by the sign-off command's routing, macro, grid and slack
# checks: an unrouted net, a router violation, an illegal macro, an unconnected supply or a negative
# slack fails the run unless signoff/pending lists it
# The constraint checks run on every placed level in the early sign-off, and on the routed ones
# in the whole runs of make signoff; in the CI run of 91ff85e they took 75 minutes on the sector
# and 103 on the top. The top's routing check, which traces every net of the merged GDS (106
# minutes in that run), is left to the whole run too. In the CI run of c87da88, beside a whole
# sign-off run of the sector, these checks took 19 minutes on the sector, 44 on the top and 3 on
# the extrapolation partition, so CI runs them on the extrapolation partition alone and judges the
# routed timing of the sector and the top by their final stage. Each level's routed checks run in
# its whole sign-off run, and route-ci-LEVEL runs them alone.
route_checks = routing,macros,grid,slack
route_checks_kimberley_mic = macros,grid,slack
ROUTE_CI_LEVELS = mic_extrap
.PHONY: route-ci $(LEVELS:%=route-ci-%)
route-ci: $(ROUTE_CI_LEVELS:%=route-ci-%)

route_jobs_kimberley_mic = 6
$(LEVELS:%=route-ci-%): route-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only $(or $(route_checks_$*),$(route_checks)) -j $(or $(route_jobs_$*),4) -D flow_build=$(FLOW_BUILD) --out build/signoff/$*.routed

# floorplan and scan rules: every failing rule must stand in signoff/pending as floorplan/LEVEL/RULE,
# and a check that ends without its summary line fails
.PHONY: floorplan $(LEVELS:%=floorplan-%)
floorplan: $(LEVELS:%=floorplan-%)

$(LEVELS:%=floorplan-%): floorplan-%: %-place
	mkdir -p build/$*/check
	$(MAKE) -s $*-check > build/$*/check/floorplan.log 2>&1 || true
	grep -q '^check: [0-9]* failed' build/$*/check/floorplan.log
	for rule in $$(grep -o '^FAIL [^:]*' build/$*/check/floorplan.log | cut -d' ' -f2 | cut -d/ -f1 | sort -u); do \
	  grep -q "^floorplan/$*/$$rule " signoff/pending || { echo "$*: $$rule fails and is not pending"; exit 1; }; \
	done
	grep -c '^FAIL' build/$*/check/floorplan.log | sed 's/^/$*: failing floorplan items (pending): /'

# the layout flow of CI: every level placed, its rules checked, and the check seen to fail on its bad case
.PHONY: flow-ci
flow-ci: floorplan check-cases
include tb/sim.mk

# sign-off: every level rebuilt to GDS, partitions first, then one whole run of the sign-off command
# at a time, then the project's own measurements, the netlist simulations of the final layouts (scan
# shift against the committed chain description and BIST with planted faults) and the hand-off views' check
# The top's levels check reads each partition's run from build/signoff/NAME, the command's own folder.
# The sector's logic check reads the flat RTL in one process of over 31 GB, so its run takes four jobs
# to leave memory for it on a 47 GB machine.
SIGNOFF_FLAGS =
SIGNOFF_JOBS_mic_extrap = 6
SIGNOFF_JOBS_mic_sector = 4
SIGNOFF_JOBS_kimberley_mic = 10
.PHONY: signoff release
signoff:
	$(MAKE) synth
	$(MAKE) -j2 $(PARTITIONS:%=%-gds) $(PARTITIONS:%=%-abstract)
	$(MAKE) kimberley_mic-gds
	status=0; \
	$(foreach level,$(PARTITIONS) kimberley_mic,\
	  $(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS_$(level)) $(SIGNOFF_FLAGS) || status=1;) \
	$(MAKE) -k equiv measure scan-sim xprop-sim scan-description-check mbist-fault handoff-check || status=1; \
	exit $$status

# release: the same, with the release bars, under which an open item fails and each level's main figures
# must lie within 2% of runs/signoff.csv (written by make signoff SIGNOFF_FLAGS=--record, in a run of its own)
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

include flow/handoff.mk

# pictures of the routed layouts for runs/, fill and supply wires hidden, reduced to a palette
.PHONY: pictures
pictures: $(LEVELS:%=%-gds)
	for level in $(LEVELS); do \
	  FLOW_LEVEL=$$level FLOW_OUT=$(FLOW_BUILD)/$$level/place PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLOW_NETLIST=build/$$level/synth/synth.v FLOW_SDC=constraints/$$level/func.sdc QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_TOOL) -no_init -exit -log $(FLOW_BUILD)/$$level/place/routed_image.log flow/routed_image.tcl > /dev/null || exit 1; \
	done
	convert $(FLOW_BUILD)/mic_sector/place/mic_sector_routed.png -resize 500x -colors 256 runs/mic_sector_routed.png
	convert $(FLOW_BUILD)/mic_extrap/place/mic_extrap_routed.png -resize 500x -colors 256 runs/mic_extrap_routed.png
	convert $(FLOW_BUILD)/kimberley_mic/place/kimberley_mic_routed.png -colors 256 runs/kimberley_mic_routed.png
