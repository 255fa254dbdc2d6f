# equivalence of each level's netlists with the RTL

EQUIV_BUILD := $(BUILD)/equiv
EQUIV = EQUIV_THREADS=3 tools/equiv.sh

# the newest netlist of the layout: final.v once written, else the last numbered stage's
layout_netlist = $(or $(wildcard $(FLOW_BUILD)/$(1)/final.v),$(lastword $(sort $(wildcard $(FLOW_BUILD)/$(1)/[0-9]_*.v))))

.PHONY: equiv equiv-synth equiv-layout equiv-bad

equiv: equiv-synth equiv-layout equiv-bad

equiv-synth: $(PART)/synth.v $(TOP)/synth.v
	@status=0; \
	$(EQUIV) enc_part $(PART)/synth.v $(EQUIV_BUILD)/enc_part/synth || status=1; \
	$(EQUIV) enc_top $(TOP)/synth.v $(EQUIV_BUILD)/enc_top/synth || status=1; \
	exit $$status

# Scan outputs are rewired by the layout, so they are left out on both sides. At
# the top the partitions' scan inputs are tied low on both sides, because the
# stitched chains feed them from the top's own flops, which matters only with
# scan_en high.
equiv-layout:
	@status=0; \
	$(EQUIV) enc_part "$(call layout_netlist,enc_part)" $(EQUIV_BUILD)/enc_part/layout \
		--remove-port scan_out || status=1; \
	$(EQUIV) enc_top "$(call layout_netlist,enc_top)" $(EQUIV_BUILD)/enc_top/layout \
		--remove-port scan_out --tie-pin enc_part.scan_in:8 || status=1; \
	exit $$status

# a netlist with one gate swapped must not pass
equiv-bad: $(PART)/synth.v
	@mkdir -p $(EQUIV_BUILD)/bad
	@sed -f tests/cases/checks/equiv_swapped_gate.sed $(PART)/synth.v > $(EQUIV_BUILD)/bad/synth.v
	@if $(EQUIV) enc_part $(EQUIV_BUILD)/bad/synth.v $(EQUIV_BUILD)/bad/work > $(EQUIV_BUILD)/bad/result.txt; then \
		echo "FAIL equivalence passed a netlist with a swapped gate"; exit 1; \
	else echo "pass equivalence rejects a netlist with a swapped gate ($$(sed 's/.*: //' $(EQUIV_BUILD)/bad/result.txt))"; fi
