# the project's own checks of targets that sign-off does not measure

CHECKS_BUILD ?= $(BUILD)/checks
PART_RUN ?= $(BUILD)/signoff/enc_part
TOP_RUN ?= $(BUILD)/signoff/enc_top
PART_LEF := $(PART)/abstract/enc_part.lef
CHECK_CASES := tests/cases/checks
FLAT_RUNS := func:slow func:typ func:fast shift:slow shift:typ shift:fast

.PHONY: checks checks-bad check-routed check-hold check-channels check-tm2 check-ir check-scan check-flat-timing \
	check-views

checks:
	@$(MAKE) --no-print-directory -k check-routed check-hold check-channels check-tm2 check-ir check-scan \
		check-flat-timing check-views bench-four-state checks-bad; status=$$?; \
	if [ $$status -eq 0 ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL"; fi; exit $$status

# the routed stage of each level: no router DRC violation and no negative slack
# that the pending list does not name
ROUTED_STAGE ?= final
check-routed:
	@status=0; for level in enc_part enc_top; do \
		python3 scripts/checks/check_routed.py --level $$level --pending signoff/pending \
			--drc $(FLOW_BUILD)/$$level/$(ROUTED_STAGE)_drc.rpt \
			--summary $(FLOW_BUILD)/$$level/$(ROUTED_STAGE)_summary.rpt || status=1; \
	done; exit $$status

check-hold:
	python3 scripts/checks/check_hold_cells.py $(PART) $(TOP) --lef $(PART_LEF)

check-channels:
	python3 scripts/checks/check_channels.py $(TOP) --lef $(PART_LEF)

check-tm2:
	python3 scripts/checks/check_tm2_spacing.py $(TOP) --lef $(PART_LEF)

check-ir:
	python3 scripts/checks/check_ir_sum.py $(PART_RUN) $(TOP_RUN)

check-scan:
	python3 scripts/checks/check_scan_shift.py --simulator "$(SIMULATE_FOUR_STATE)" \
		--part $(PART) --top $(TOP) --work $(CHECKS_BUILD)/scan

# One session for each mode and corner, since a session holds one corner's
# libraries. The typical runs measure clock slew, and their slack is printed
# without a verdict.
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@printf '%s\n' $(FLAT_RUNS) | xargs -P 3 -I{} sh -c 'mode=$${1%%:*}; corner=$${1##*:}; \
		FLAT_TOP=$(TOP_RUN) FLAT_PART=$(PART_RUN) FLAT_PARTITIONS=4 \
		FLAT_SDC=constraints/enc_top.sdc \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit scripts/checks/flat_timing.tcl \
		> $(CHECKS_BUILD)/flat/$$mode.$$corner.log 2>&1; true' sh {}
	@status=0; for run in $(FLAT_RUNS); do \
		log=$(CHECKS_BUILD)/flat/$$(echo $$run | tr : .).log; \
		grep -E "^clock " $$log || true; \
		if ! grep -E "^(pass|FAIL|note) flat" $$log; then echo "FAIL flat $$run: no result, see $$log"; status=1; fi; \
		if ! grep -E "^(pass|FAIL) clock slew" $$log; then echo "FAIL clock slew $$run: no result, see $$log"; status=1; fi; \
		if grep -q "^FAIL" $$log; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; exit $$status

# The top's timing views against flat timing of both levels, one session a
# corner. The ring_clk pins of both levels reach their first tree cell over a
# long port net, which a view can state only as pin capacitance, so the ports
# of ring_clk read up to 29 ps off flat timing at the slow corner in release
# 1.1, and every other port within 7 ps. The tolerance left 6 ps above that.
# Release 2.0's ring_in setup arcs read up to 33 ps off, since the timer that
# writes the views also times a tied cell's when-arc in the ring decode.
VIEW_CORNERS := slow fast
VIEW_TOLERANCE := 0.035
VIEW_HANDOFF ?= $(HANDOFF)
VIEW_RUN = VIEW_TOLERANCE=$(VIEW_TOLERANCE) FLAT_TOP=$(TOP_RUN) FLAT_PART=$(PART_RUN) \
	FLAT_PARTITIONS=4 FLAT_SDC=constraints/enc_top.sdc sta -no_init -exit scripts/timing/view_against_flat.tcl

check-views:
	@mkdir -p $(CHECKS_BUILD)/views
	@printf '%s\n' $(VIEW_CORNERS) | xargs -P 2 -I{} sh -c 'VIEW_CORNER=$$1 VIEW_LIBERTY=$(VIEW_HANDOFF)/enc_top/enc_top_$$1.lib \
		VIEW_WORK=$(CHECKS_BUILD)/views $(VIEW_RUN) > $(CHECKS_BUILD)/views/$$1.log 2>&1; true' sh {}
	@status=0; for corner in $(VIEW_CORNERS); do \
		log=$(CHECKS_BUILD)/views/$$corner.log; \
		grep -E "^(pass|FAIL) view" $$log || { echo "FAIL view $$corner: no result, see $$log"; status=1; }; \
		if grep -q "^FAIL view" $$log; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; fi; exit $$status

# every check must fail on its bad input
checks-bad:
	@status=0; \
	check() { name=$$1; shift; if "$$@" > $(CHECKS_BUILD)/bad.$$name.log 2>&1; then \
		echo "FAIL $$name passed its bad input"; status=1; \
		else echo "pass $$name fails its bad input: $$(grep -m1 '^FAIL' $(CHECKS_BUILD)/bad.$$name.log)"; fi; }; \
	mkdir -p $(CHECKS_BUILD); \
	check routed python3 scripts/checks/check_routed.py --level enc_part \
		--drc $(CHECK_CASES)/routed_bad/final_drc.rpt --summary $(CHECK_CASES)/routed_bad/final_summary.rpt \
		--pending $(CHECK_CASES)/routed_bad/pending; \
	check hold python3 scripts/checks/check_hold_cells.py $(CHECK_CASES)/hold_heavy.def; \
	check channels python3 scripts/checks/check_channels.py $(CHECK_CASES)/channels_wide.def \
		--lef $(CHECK_CASES)/channels_part.lef; \
	check tm2 python3 scripts/checks/check_tm2_spacing.py $(CHECK_CASES)/tm2_close.def; \
	check ir python3 scripts/checks/check_ir_sum.py $(CHECK_CASES)/ir_high/enc_part $(CHECK_CASES)/ir_high/enc_top; \
	check scan python3 scripts/checks/check_scan_shift.py --simulator "$(SIMULATE_FOUR_STATE)" \
		--part $(CHECK_CASES)/scan_broken/enc_part --top $(CHECK_CASES)/scan_broken/enc_top \
		--work $(CHECKS_BUILD)/scan_broken; \
	check flat sh -c 'FLAT_TOP=$(CHECK_CASES)/flat_slow/enc_top FLAT_PART=$(CHECK_CASES)/flat_slow/enc_part \
		FLAT_SDC=$(CHECK_CASES)/flat_slow/enc_top.sdc FLAT_PARTITIONS=1 FLAT_MODE=func FLAT_CORNER=slow \
		sta -no_init -exit scripts/checks/flat_timing.tcl'; \
	check clock-slew sh -c 'FLAT_TOP=$(CHECK_CASES)/flat_clock_slew/enc_top FLAT_PART=$(CHECK_CASES)/flat_clock_slew/enc_part \
		FLAT_SDC=$(CHECK_CASES)/flat_clock_slew/enc_top.sdc FLAT_PARTITIONS=1 FLAT_MODE=func FLAT_CORNER=slow \
		sta -no_init -exit scripts/checks/flat_timing.tcl | grep "^FAIL clock slew" && exit 1; exit 0'; \
	mkdir -p $(CHECKS_BUILD)/views_bad; \
	check views sh -c 'tclsh $(CHECK_CASES)/view_shift_arc.tcl $(VIEW_HANDOFF)/enc_top/enc_top_slow.lib \
		$(CHECKS_BUILD)/views_bad/enc_top_slow.lib ring_out_valid 0.05 > /dev/null || exit 0; \
		VIEW_CORNER=slow VIEW_LIBERTY=$(CHECKS_BUILD)/views_bad/enc_top_slow.lib VIEW_WORK=$(CHECKS_BUILD)/views_bad \
		$(VIEW_RUN) | grep -E "^FAIL view .* ring_out (setup|hold)" && exit 1; exit 0'; \
	exit $$status
