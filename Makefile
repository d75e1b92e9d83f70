LEVELS = mic_sector mic_extrap kimberley_mic
PARTITIONS = mic_sector mic_extrap
MODES = func bist shift
THREADS = 4

all: synth

include tools/tools.mk
-include flow/flow.mk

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

# equivalence of the last netlist of a partition with its rtl
# the flow names its own last netlist in equiv_netlist_LEVEL, else the synthesized one is taken
equiv_netlist = $(or $(equiv_netlist_$(1)),build/$(1)/synth/synth.v)

equiv: $(PARTITIONS:%=equiv-%)

$(PARTITIONS:%=equiv-%): equiv-%: $$(call equiv_netlist,$$*)
	$(EQUIV_RUN) $* $< build/$*/synth/stages build/$*/equiv $(call rtl_files,$*)

# function checks of the sign-off command: the bench at every level, mutants once for all modules at the top
SIGNOFF = signoff
function_checks_kimberley_mic = lock,design,bench,mutants
function_checks_mic_sector = lock,design,bench
function_checks_mic_extrap = lock,design,bench

.PHONY: function $(LEVELS:%=function-%)
function: $(LEVELS:%=function-%)

$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(function_checks_$*) --out build/signoff/$*.function

# the CI run: function checks, synthesis and equivalence; the layout flow (flow-ci) is not yet part of it
ci: function synth equiv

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
