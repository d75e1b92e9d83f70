# hand-off views of every level, dirty or not: GDS, SPEF per corner and SDC per mode (the top's scan
# capture mode too), the partitions' netlists, LEF and Liberty per corner, and the block's own LEF,
# Liberty per corner and hierarchical netlist, written from the routed top
HANDOFF = build/handoff
handoff_work = $(HANDOFF)/work
handoff_block = $(HANDOFF)/kimberley_mic
handoff_corners = $(FLOW_VIEW_CORNERS)
handoff_routed = $(FLOW_BUILD)/kimberley_mic/place/13_final.odb
handoff_env = HANDOFF_SDC=$(handoff_work)/func.sdc $(call flow_run,kimberley_mic)

# Placing never starts synthesis, so a clean checkout is synthesized first.
.PHONY: handoff handoff-check handoff-cases handoff-pins $(LEVELS:%=handoff-%)
handoff:
	$(MAKE) synth
	$(MAKE) -j2 $(LEVELS:%=handoff-%)

$(LEVELS:%=handoff-%): handoff-%: %-gds $$(if $$(filter $$*,$(PARTITIONS)),$$*-abstract)
	mkdir -p $(HANDOFF)/$*
	cp $(FLOW_BUILD)/$*/place/$*.gds $(FLOW_BUILD)/$*/place/$*_*.spef $(HANDOFF)/$*/
	cp $(MODES:%=constraints/$*/%.sdc) $(wildcard constraints/$*/capture.sdc) $(HANDOFF)/$*/
	if [ -n "$(filter $*,$(PARTITIONS))" ]; then \
	  cp $(FLOW_BUILD)/$*/place/13_final.v $(HANDOFF)/$*/$*.v; \
	  cp $(FLOW_BUILD)/$*/place/$*.lef $(FLOW_BUILD)/$*/place/$*_*.lib $(HANDOFF)/$*/; \
	fi
	ls -l $(HANDOFF)/$*

handoff-kimberley_mic: $(handoff_block)/kimberley_mic.lef $(handoff_corners:%=$(handoff_block)/kimberley_mic_%.lib) \
  $(handoff_block)/kimberley_mic.v

# the block's views are timed without the port drivers, which would count into every arc
$(handoff_work)/func.sdc: constraints/kimberley_mic/func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# one corner a session, the LEF with the slow view
define handoff_view
$(handoff_block)/kimberley_mic_$(1).lib $(if $(filter ss,$(1)),$(handoff_block)/kimberley_mic.lef) &: \
  $(handoff_routed) $(flow_views_kimberley_mic) $(handoff_work)/func.sdc flow/handoff_views.tcl flow/common.tcl \
  flow/kimberley_mic.tcl
	mkdir -p $(handoff_block)
	FLOW_CORNER=$(1) HANDOFF_OUT=$(handoff_block) $$(handoff_env) -log $(handoff_work)/views_$(1).log flow/handoff_views.tcl
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_view,$(corner))))

# the top's netlist with the partitions' modules behind it, each module once
$(handoff_block)/kimberley_mic.v: $(FLOW_LEVELS:%=$(FLOW_BUILD)/%/place/13_final.odb)
	mkdir -p $(@D)
	cat $(foreach level,kimberley_mic $(PARTITIONS),$(FLOW_BUILD)/$(level)/place/13_final.v) > $@
	test -z "$$(grep -o '^module [^ (]*' $@ | sort | uniq -d)"
	for module in kimberley_mic $(PARTITIONS); do grep -q "^module $$module " $@; done

# the block's Liberty against the routed top's own timing at each corner, and its LEF against the DEF
$(handoff_work)/timing_%.tsv: $(handoff_routed) $(flow_views_kimberley_mic) $(handoff_work)/func.sdc flow/handoff_timing.tcl \
  flow/common.tcl flow/kimberley_mic.tcl
	FLOW_CORNER=$* HANDOFF_TIMING=$@.new $(handoff_env) -log $(handoff_work)/timing_$*.log flow/handoff_timing.tcl
	mv $@.new $@

handoff_check = python3 flow/handoff_check.py --lef $(1) --def $(FLOW_BUILD)/kimberley_mic/place/13_final.def \
  --sdc $(handoff_work)/func.sdc $(foreach corner,$(2),--view $(corner) $(3)_$(corner).lib $(handoff_work)/timing_$(corner).tsv)

handoff-check: handoff-kimberley_mic $(handoff_corners:%=$(handoff_work)/timing_%.tsv)
	$(call handoff_check,$(handoff_block)/kimberley_mic.lef,$(handoff_corners),$(handoff_block)/kimberley_mic)

# the check must fail on views with one arc changed and one pin moved, and on a missing view
handoff-cases: handoff-kimberley_mic $(handoff_work)/timing_ss.tsv $(handoff_work)/timing_ff.tsv
	rm -rf $(handoff_work)/cases/handoff_bad
	mkdir -p $(handoff_work)/cases/handoff_bad
	python3 tests/cases/handoff_bad/edit_views.py $(handoff_block)/kimberley_mic_ss.lib \
	  $(handoff_work)/cases/handoff_bad/bad_ss.lib $(handoff_block)/kimberley_mic.lef $(handoff_work)/cases/handoff_bad/bad.lef
	status=0; \
	$(call handoff_check,$(handoff_work)/cases/handoff_bad/bad.lef,ss ff,$(handoff_work)/cases/handoff_bad/bad) \
	  > $(handoff_work)/cases/handoff_bad.log 2>&1 || status=$$?; \
	grep -o '^FAIL [^:]*' $(handoff_work)/cases/handoff_bad.log | sort > $(handoff_work)/cases/handoff_bad.found; \
	sort tests/cases/handoff_bad/expected.txt > $(handoff_work)/cases/handoff_bad.expected; \
	if [ $$status -ne 1 ] || ! grep -q '^handoff: [0-9]* failed' $(handoff_work)/cases/handoff_bad.log || \
	  ! cmp -s $(handoff_work)/cases/handoff_bad.expected $(handoff_work)/cases/handoff_bad.found; then \
	  echo "tests/cases/handoff_bad: exit $$status, failures differ from the list"; \
	  diff $(handoff_work)/cases/handoff_bad.expected $(handoff_work)/cases/handoff_bad.found; \
	  exit 1; \
	fi; \
	echo "tests/cases/handoff_bad: fails as listed"

# pin map of the routed top for the integration note
handoff-pins: $(handoff_routed)
	python3 flow/pin_map.py $(FLOW_BUILD)/kimberley_mic/place/13_final.def doc/handoff_pins.rst
