SIM_BUILD ?= build/sim
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_RUN ?= sh tools/sim.sh
SIM_LEVELS := mic_sector mic_extrap kimberley_mic
SIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# cell models: the kit's RVT files, and copies renamed for LVT and SLVT
sim_kit_cells := $(sort $(wildcard $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(SIM_PLATFORM)/verilog/stdcell/empty.v
sim_cells := $(sim_kit_cells) $(foreach vt,L SL,$(addprefix $(SIM_BUILD)/cells/$(vt)_,$(notdir $(sim_kit_cells))))
sim_models := $(sim_cells) tb/fakeram_256x128.sv

$(SIM_BUILD)/cells/L_%.v: $(SIM_PLATFORM)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_BUILD)/cells/SL_%.v: $(SIM_PLATFORM)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# netlists: written from each level's final layout, unless a netlist is given (SIM_NETLIST_mic_sector=FILE)
$(foreach level,$(SIM_LEVELS),\
  $(eval SIM_DEF_$(level) ?= build/$(level)/place/13_final.def)\
  $(eval SIM_NETLIST_$(level) ?= $(SIM_BUILD)/$(level)/placed.v))
sim_block_lefs_kimberley_mic = build/mic_sector/place/mic_sector.lef build/mic_extrap/place/mic_extrap.lef

# the top is simulated with its partitions as their own netlists
sim_netlists_mic_sector = $(SIM_NETLIST_mic_sector)
sim_netlists_mic_extrap = $(SIM_NETLIST_mic_extrap)
sim_netlists_kimberley_mic = $(SIM_NETLIST_kimberley_mic) $(SIM_NETLIST_mic_sector) $(SIM_NETLIST_mic_extrap)

$(SIM_BUILD)/%/placed.v: $$(SIM_DEF_$$*) tb/scan/netlist.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(SIM_PLATFORM) SIM_DEF=$< SIM_NETLIST=$@ SIM_BLOCK_LEFS='$(sim_block_lefs_$*)' \
	  $(PNR) -threads $(SIM_THREADS) -no_init -exit -log $(@D)/netlist.log tb/scan/netlist.tcl > /dev/null
	test -s $@

# chains traced in the netlist: a table for the testbench and the flops of each chain in order
$(SIM_BUILD)/%/chains.memh: $$(sim_netlists_$$*) tb/scan/chains.py $(sim_models)
	mkdir -p $(@D)
	python3 tb/scan/chains.py --top $* --models $(sim_models) --netlists $(sim_netlists_$*) \
	  --table $(@D)/chains.new --order $(@D)/chains.order > $(@D)/chains.log || { cat $(@D)/chains.log; exit 1; }
	mv $(@D)/chains.new $@

# a run passes on exit 0 with its pass line and no fail line; words: top, log, file list, pass line, plusargs
sim_run = start=$$(date +%s); status=0; \
  $(SIM_RUN) $(1) $(2) $(3) $(SIM_THREADS) $(5) || status=$$?; \
  echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s, $$(grep -oE '(SCAN|XPROP) (PASS|FAIL).*' $(2) | tail -n 1)"; \
  test $$status -eq 0 && grep -qx '$(4)' $(2) && ! grep -q 'FAIL' $(2)

# scan shift at each level: flush and random pattern through every chain
.PHONY: scan-sim $(SIM_LEVELS:%=scan-sim-%)
scan-sim: $(SIM_LEVELS:%=scan-sim-%)

$(SIM_LEVELS:%=scan-sim-%): scan-sim-%: $(SIM_BUILD)/%/chains.memh rtl/mic_pkg.sv tb/scan/scan_shift.sv tb/scan/%_scan_tb.sv
	cat $(SIM_BUILD)/$*/chains.log
	printf '%s\n' rtl/mic_pkg.sv $(sim_models) $(sim_netlists_$*) tb/scan/scan_shift.sv tb/scan/$*_scan_tb.sv \
	  > $(SIM_BUILD)/$*/scan.f
	$(call sim_run,$*_scan_tb,$(SIM_BUILD)/$*/scan.log,$(SIM_BUILD)/$*/scan.f,SCAN PASS,\
	  +chains=$(SIM_BUILD)/$*/chains.memh +seed=$(SIM_SEED))

# four states from X at the top: both resets together at their minimum, where core_rst_n stays low for
# 174 cycles (6 ring_clk cycles) so that the ring reset acts first, and once held longer
sim_xprop_sources = rtl/mic_pkg.sv $(sim_models) $(sim_netlists_kimberley_mic) \
  tb/xprop/xprop_sram_watch.sv tb/xprop/kimberley_mic_xprop_tb.sv
sim_xprop_args_minimum = +core_reset_cycles=174
sim_xprop_args_held = +core_reset_cycles=200

.PHONY: xprop-sim xprop-sim-minimum xprop-sim-held
xprop-sim:
	$(MAKE) -k xprop-sim-minimum xprop-sim-held

xprop-sim-minimum xprop-sim-held: xprop-sim-%: $(sim_xprop_sources)
	mkdir -p $(SIM_BUILD)/xprop
	printf '%s\n' $(sim_xprop_sources) > $(SIM_BUILD)/xprop/$*.f
	status=0; \
	( $(call sim_run,kimberley_mic_xprop_tb,$(SIM_BUILD)/xprop/$*.log,$(SIM_BUILD)/xprop/$*.f,XPROP PASS,$(sim_xprop_args_$*)) ) \
	  || status=1; \
	grep -E '^xprop: .*(unknown in|not 0|expected|not judged)' $(SIM_BUILD)/xprop/$*.log | sed 's/^/  $*: /'; \
	exit $$status

# bad inputs, each of which a check must fail as its expected.txt says
SIM_CASES := scan_broken_chain scan_open_chain scan_joined_chains xprop_no_reset
sim_case_dir = $(SIM_BUILD)/cases/$(1)

# every expected line is: check, exit code, text that its log must hold
sim_case_compare = while read -r check code text; do \
    test "$$(cat $(1)/$$check.exit)" = "$$code" || { echo "$(2): $$check ended with $$(cat $(1)/$$check.exit), $$code expected"; exit 1; }; \
    grep -qF -- "$$text" $(1)/$$check.log || { echo "$(2): $$check log lacks: $$text"; exit 1; }; \
  done < tests/cases/$(2)/expected.txt; \
  echo "$(2): every check ended as expected"

.PHONY: sim-cases $(SIM_CASES:%=sim-case-%)
sim-cases: $(SIM_CASES:%=sim-case-%)

# scan cases: a changed extrapolation netlist, traced, then shifted against the good chain table
$(patsubst %,sim-case-%,$(filter scan_%,$(SIM_CASES))): sim-case-%: $(SIM_BUILD)/mic_extrap/chains.memh tests/cases/%/generate.py tests/cases/%/expected.txt
	rm -rf $(call sim_case_dir,$*)
	mkdir -p $(call sim_case_dir,$*)
	python3 tests/cases/$*/generate.py $(SIM_NETLIST_mic_extrap) $(SIM_BUILD)/mic_extrap/chains.order \
	  $(call sim_case_dir,$*)/mic_extrap.v
	status=0; python3 tb/scan/chains.py --top mic_extrap --models $(sim_models) \
	  --netlists $(call sim_case_dir,$*)/mic_extrap.v --table $(call sim_case_dir,$*)/chains.memh \
	  > $(call sim_case_dir,$*)/chains.log || status=$$?; echo $$status > $(call sim_case_dir,$*)/chains.exit
	printf '%s\n' rtl/mic_pkg.sv $(sim_models) $(call sim_case_dir,$*)/mic_extrap.v tb/scan/scan_shift.sv \
	  tb/scan/mic_extrap_scan_tb.sv > $(call sim_case_dir,$*)/scan.f
	status=0; $(SIM_RUN) mic_extrap_scan_tb $(call sim_case_dir,$*)/scan.log $(call sim_case_dir,$*)/scan.f \
	  $(SIM_THREADS) +chains=$(SIM_BUILD)/mic_extrap/chains.memh || status=$$?; \
	  echo $$status > $(call sim_case_dir,$*)/scan.exit
	$(call sim_case_compare,$(call sim_case_dir,$*),$*)

# reset case: the top with a changed extrapolation netlist, core_rst_n held as in the passing run
sim-case-xprop_no_reset: $(sim_xprop_sources) tests/cases/xprop_no_reset/generate.py tests/cases/xprop_no_reset/expected.txt
	rm -rf $(call sim_case_dir,xprop_no_reset)
	mkdir -p $(call sim_case_dir,xprop_no_reset)
	python3 tests/cases/xprop_no_reset/generate.py $(SIM_NETLIST_mic_extrap) $(call sim_case_dir,xprop_no_reset)/mic_extrap.v
	printf '%s\n' $(subst $(SIM_NETLIST_mic_extrap),$(call sim_case_dir,xprop_no_reset)/mic_extrap.v,$(sim_xprop_sources)) \
	  > $(call sim_case_dir,xprop_no_reset)/xprop.f
	status=0; $(SIM_RUN) kimberley_mic_xprop_tb $(call sim_case_dir,xprop_no_reset)/xprop.log \
	  $(call sim_case_dir,xprop_no_reset)/xprop.f $(SIM_THREADS) $(sim_xprop_args_held) || status=$$?; \
	  echo $$status > $(call sim_case_dir,xprop_no_reset)/xprop.exit
	$(call sim_case_compare,$(call sim_case_dir,xprop_no_reset),xprop_no_reset)
