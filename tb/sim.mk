SIM_BUILD ?= build/sim
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_RUN ?= sh tools/sim.sh
SIM_COMPILED_RUN ?= sh tools/sim_compiled.sh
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
SIM_CASES := scan_broken_chain scan_open_chain scan_joined_chains xprop_no_reset r17_running_lanes r18_table_reset \
  bist_status_stale bist_window_ring_reset bist_node_assertion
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

# scan chain description of each level for the chip's test, written from the chains traced in the final
# netlists, and the check that those netlists shift exactly as the committed description says
SCAN_DESCRIPTIONS := doc/scan
SCAN_DESCRIPTION_CASES := scan_description_swap scan_description_broken
scan_layouts_mic_sector = $(SIM_DEF_mic_sector)
scan_layouts_mic_extrap = $(SIM_DEF_mic_extrap)
scan_layouts_kimberley_mic = $(SIM_DEF_kimberley_mic) $(SIM_DEF_mic_sector) $(SIM_DEF_mic_extrap)

# words: level, output file
scan_describe = python3 $(SCAN_DESCRIPTIONS)/describe.py --top $(1) --models $(sim_models) \
  --netlists $(sim_netlists_$(1)) --layouts $(scan_layouts_$(1)) --constraints constraints/$(1)/shift.sdc --output $(2)

# The level's scan testbench runs with scan_order in place of scan_shift, which loads every chain and
# compares each flop's state, read through hierarchical names written from the description.
# words: level, description, netlists, folder; the run's exit code lands in FOLDER/order.exit
scan_order_run = status=0; \
  { python3 tb/scan/probes.py --description $(2) --scope $(1)_scan_tb.dut --table $(4)/chains.memh \
      --probes $(4)/probes.memh --module $(4)/probes.sv > $(4)/probes.log 2>&1 && \
    sed 's/^  scan_shift \#/  scan_order \#/' tb/scan/$(1)_scan_tb.sv > $(4)/$(1)_scan_tb.sv && \
    grep -q '^  scan_order \#' $(4)/$(1)_scan_tb.sv && \
    printf '%s\n' rtl/mic_pkg.sv $(sim_models) $(3) $(4)/probes.sv tb/scan/scan_order.sv $(4)/$(1)_scan_tb.sv \
      > $(4)/order.f && \
    $(SIM_RUN) $(1)_scan_tb $(4)/order.log $(4)/order.f $(SIM_THREADS) +chains=$(4)/chains.memh \
      +probes=$(4)/probes.memh +seed=$(SIM_SEED); } || status=$$?; \
  cat $(4)/probes.log; echo $$status > $(4)/order.exit

.PHONY: scan-description scan-description-check scan-description-cases $(SIM_LEVELS:%=scan-description-%) \
  $(SIM_LEVELS:%=scan-description-check-%) $(SCAN_DESCRIPTION_CASES:%=scan-description-case-%) \
  scan-description-case-scan_description_stale
scan-description: $(SIM_LEVELS:%=scan-description-%)
scan-description-check: $(SIM_LEVELS:%=scan-description-check-%)

$(SIM_LEVELS:%=scan-description-%): scan-description-%: $$(sim_netlists_$$*) $(sim_models) $(SCAN_DESCRIPTIONS)/describe.py tb/scan/chains.py
	$(call scan_describe,$*,$(SCAN_DESCRIPTIONS)/$*.txt)

# passes when the description written now equals the committed one and the shift agrees with it
$(SIM_LEVELS:%=scan-description-check-%): scan-description-check-%: $$(sim_netlists_$$*) $(sim_models) \
  $(SCAN_DESCRIPTIONS)/describe.py tb/scan/chains.py tb/scan/probes.py tb/scan/scan_order.sv tb/scan/%_scan_tb.sv
	rm -rf $(SIM_BUILD)/$*/order
	mkdir -p $(SIM_BUILD)/$*/order
	$(call scan_describe,$*,$(SIM_BUILD)/$*/order/description.txt)
	$(call scan_order_run,$*,$(SCAN_DESCRIPTIONS)/$*.txt,$(sim_netlists_$*),$(SIM_BUILD)/$*/order)
	status=0; \
	if ! diff -q $(SCAN_DESCRIPTIONS)/$*.txt $(SIM_BUILD)/$*/order/description.txt > /dev/null; then \
	  diff $(SCAN_DESCRIPTIONS)/$*.txt $(SIM_BUILD)/$*/order/description.txt | head -n 12; \
	  echo "$*: $(SCAN_DESCRIPTIONS)/$*.txt differs from the final netlists (make scan-description)"; status=1; \
	fi; \
	echo "$*: shift against the description: exit $$(cat $(SIM_BUILD)/$*/order/order.exit), $$(grep -oE 'ORDER (PASS|FAIL).*' $(SIM_BUILD)/$*/order/order.log | tail -n 1)"; \
	test $$(cat $(SIM_BUILD)/$*/order/order.exit) -eq 0 && grep -qx 'ORDER PASS' $(SIM_BUILD)/$*/order/order.log && \
	  ! grep -q 'FAIL' $(SIM_BUILD)/$*/order/order.log || status=1; \
	exit $$status

# bad extrapolation netlists, each traced, shifted as in scan-sim and then against the committed description
scan-description-cases: $(SCAN_DESCRIPTION_CASES:%=scan-description-case-%)

$(SCAN_DESCRIPTION_CASES:%=scan-description-case-%): scan-description-case-%: $(SIM_BUILD)/mic_extrap/chains.memh \
  tests/cases/%/generate.py tests/cases/%/expected.txt $(SCAN_DESCRIPTIONS)/mic_extrap.txt tb/scan/probes.py tb/scan/scan_order.sv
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
	$(call scan_order_run,mic_extrap,$(SCAN_DESCRIPTIONS)/mic_extrap.txt,$(call sim_case_dir,$*)/mic_extrap.v,$(call sim_case_dir,$*))
	$(call sim_case_compare,$(call sim_case_dir,$*),$*)

# a stale description: the good netlists shift as it says, and only the comparison with the one written now fails
scan-description-cases: scan-description-case-scan_description_stale
scan-description-case-scan_description_stale: $(sim_netlists_mic_extrap) $(sim_models) \
  tests/cases/scan_description_stale/generate.py tests/cases/scan_description_stale/expected.txt $(SCAN_DESCRIPTIONS)/mic_extrap.txt
	rm -rf $(call sim_case_dir,scan_description_stale)
	mkdir -p $(call sim_case_dir,scan_description_stale)
	python3 tests/cases/scan_description_stale/generate.py $(SCAN_DESCRIPTIONS)/mic_extrap.txt \
	  $(call sim_case_dir,scan_description_stale)/stale.txt
	$(call scan_describe,mic_extrap,$(call sim_case_dir,scan_description_stale)/description.txt)
	status=0; diff $(call sim_case_dir,scan_description_stale)/stale.txt $(call sim_case_dir,scan_description_stale)/description.txt \
	  > $(call sim_case_dir,scan_description_stale)/compare.log || status=$$?; \
	  echo $$status > $(call sim_case_dir,scan_description_stale)/compare.exit
	$(call scan_order_run,mic_extrap,$(call sim_case_dir,scan_description_stale)/stale.txt,$(sim_netlists_mic_extrap),$(call sim_case_dir,scan_description_stale))
	$(call sim_case_compare,$(call sim_case_dir,scan_description_stale),scan_description_stale)

# memory BIST with a coupling fault planted in some macros: the faulty run of the bench's mbist test must
# set exactly the fail bits named, on the RTL and on the final netlists of each level with the RTL around them
MBIST_RTL ?= $(call rtl_files,kimberley_mic)
MBIST_BENCH ?= model/mic_model.sv tb/kimberley_mic_tb.sv
MBIST_LEVELS := rtl $(SIM_LEVELS)
mbist_period_ns := 0.693

mbist_bank = u_sector$(1).g_bank[$(2)].u_bank.u_sram.u_ram
mbist_charge = u_extrap.u_table.g_charge[$(1)].u_sram.u_ram
mbist_fault_rtl = $(call mbist_bank,1,5),$(call mbist_charge,1)
mbist_expect_rtl = 1:0002,3:0020
mbist_fault_kimberley_mic = $(mbist_fault_rtl)
mbist_expect_kimberley_mic = $(mbist_expect_rtl)
mbist_fault_mic_sector = $(call mbist_bank,0,0),$(call mbist_bank,3,11)
mbist_expect_mic_sector = 2:0001,5:0800
mbist_fault_mic_extrap = $(call mbist_charge,0)
mbist_expect_mic_extrap = 1:0001

# the package first, then cells, the RTL that the level's netlists leave, the netlists and the bench
mbist_package = $(filter %/mic_pkg.sv,$(MBIST_RTL))
mbist_sources_rtl = $(mbist_package) $(sim_models) $(filter-out %/mic_pkg.sv,$(MBIST_RTL)) $(MBIST_BENCH)
mbist_sources_kimberley_mic = $(mbist_package) $(sim_models) $(sim_netlists_kimberley_mic) $(MBIST_BENCH)
mbist_sources_mic_sector = $(mbist_package) $(sim_models) $(filter-out %/mic_pkg.sv %/mic_sector.sv,$(MBIST_RTL)) \
  $(sim_netlists_mic_sector) $(MBIST_BENCH)
mbist_sources_mic_extrap = $(mbist_package) $(sim_models) $(filter-out %/mic_pkg.sv %/mic_extrap.sv,$(MBIST_RTL)) \
  $(sim_netlists_mic_extrap) $(MBIST_BENCH)

# words: sources, fault list, expected bits, folder; the run's log is FOLDER/mbist.log
mbist_run = printf '%s\n' $(1) > $(4)/mbist.f; \
  $(SIM_RUN) kimberley_mic_tb $(4)/mbist.log $(4)/mbist.f $(SIM_THREADS) +test=mbist +period_ns=$(mbist_period_ns) \
    "+sram_fault=$(2)" "+mbist_expect_fail=$(3)"

# a run passes on exit 0, the bench's pass line last, no fail line, one fault line for each macro named and
# a fail word read from every node; words: log, fault list
mbist_judge = macros=$$(echo '$(2)' | tr ',' '\n' | grep -c .); \
  planted=$$(grep -c 'carries the coupling fault$$' $(1)); \
  read_back=$$(grep -c '^mbist: node [0-5] BIST_FAIL 0x[0-9a-f]* after the faulty run$$' $(1)); \
  grep -E '^(mbist: node .* BIST_FAIL .* after the faulty run|FIGURE mbist_cycles|ERROR).*' $(1) | head -n 12; \
  test "$$planted" -eq "$$macros" || echo "mbist: $$planted macros carry the fault, $$macros named"; \
  test "$$read_back" -eq 6 || echo "mbist: $$read_back of 6 fail words read"; \
  test "$$planted" -eq "$$macros" && test "$$read_back" -eq 6 && test "$$(grep 'BENCH' $(1) | tail -n 1)" = 'BENCH PASS' && \
    ! grep -q 'BENCH FAIL' $(1) && ! grep -q '^ERROR' $(1)

.PHONY: mbist-fault $(MBIST_LEVELS:%=mbist-fault-%) mbist-fault-cases
mbist-fault: $(MBIST_LEVELS:%=mbist-fault-%)

$(MBIST_LEVELS:%=mbist-fault-%): mbist-fault-%: $$(mbist_sources_$$*)
	mkdir -p $(SIM_BUILD)/mbist/$*
	start=$$(date +%s); status=0; \
	$(call mbist_run,$(mbist_sources_$*),$(mbist_fault_$*),$(mbist_expect_$*),$(SIM_BUILD)/mbist/$*) || status=$$?; \
	echo "mbist-fault-$*: exit $$status in $$(( $$(date +%s) - start )) s, expecting $(mbist_expect_$*)"; \
	test $$status -eq 0 && { $(call mbist_judge,$(SIM_BUILD)/mbist/$*/mbist.log,$(mbist_fault_$*)); }

# bad case: the faults of the RTL run judged against a wrong mask
mbist-fault-cases: $(mbist_sources_rtl) tests/cases/mbist_wrong_mask/expected.txt tests/cases/mbist_wrong_mask/expect_fail.txt
	rm -rf $(call sim_case_dir,mbist_wrong_mask)
	mkdir -p $(call sim_case_dir,mbist_wrong_mask)
	status=0; \
	$(call mbist_run,$(mbist_sources_rtl),$(mbist_fault_rtl),$$(cat tests/cases/mbist_wrong_mask/expect_fail.txt),$(call sim_case_dir,mbist_wrong_mask)) \
	  && { $(call mbist_judge,$(call sim_case_dir,mbist_wrong_mask)/mbist.log,$(mbist_fault_rtl)); } \
	  || status=$$?; \
	echo $$status > $(call sim_case_dir,mbist_wrong_mask)/mbist.exit
	$(call sim_case_compare,$(call sim_case_dir,mbist_wrong_mask),mbist_wrong_mask)

# bench cases: the top's RTL with the case's change, if it has one, and the bench run of run.txt that
# must catch it
# The table case runs the RTL unchanged with core_clk at 1.45 ns. At 0.693 ns the ring side cannot see
# the acknowledge of a table write before the SRAM write is due, so a core reset cannot lose the entry;
# at 1.45 ns it can, and the check must see it.
# The assertion case runs compiled in two states, as the sign-off bench does. The four-state run
# evaluates the release check's disable condition in the cycle that bist_block rises, which is the
# cycle the first missing result reaches the merge, so only the compiled run sees the failure.
sim_bench_cases := r17_running_lanes r18_table_reset bist_status_stale bist_window_ring_reset bist_node_assertion
sim_bench_run_bist_node_assertion = $(SIM_COMPILED_RUN)
sim_bench_rtl = $(call rtl_files,kimberley_mic)
sim_bench_files = tb/fakeram_256x128.sv model/mic_model.sv tb/kimberley_mic_tb.sv

$(sim_bench_cases:%=sim-case-%): sim-case-%: $$(sim_bench_rtl) $(sim_bench_files) $$(wildcard tests/cases/$$*/change.patch) \
  tests/cases/%/run.txt tests/cases/%/expected.txt
	rm -rf $(call sim_case_dir,$*)
	mkdir -p $(call sim_case_dir,$*)
	cp --parents $(sim_bench_rtl) $(call sim_case_dir,$*)
	if [ -f tests/cases/$*/change.patch ]; then patch -s -d $(call sim_case_dir,$*) -p1 < tests/cases/$*/change.patch; fi
	printf '%s\n' $(sim_kit_cells) $(addprefix $(call sim_case_dir,$*)/,$(sim_bench_rtl)) $(sim_bench_files) \
	  > $(call sim_case_dir,$*)/bench.f
	status=0; $(or $(sim_bench_run_$*),$(SIM_RUN)) kimberley_mic_tb $(call sim_case_dir,$*)/bench.log $(call sim_case_dir,$*)/bench.f \
	  $(SIM_THREADS) $$(cat tests/cases/$*/run.txt) || status=$$?; \
	  echo $$status > $(call sim_case_dir,$*)/bench.exit
	$(call sim_case_compare,$(call sim_case_dir,$*),$*)
