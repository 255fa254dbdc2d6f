# the project's own checks of targets that sign-off does not measure

CHECKS_BUILD ?= $(BUILD)/checks
PART_RUN ?= $(BUILD)/signoff/enc_part
TOP_RUN ?= $(BUILD)/signoff/enc_top
PART_LEF := $(PART)/abstract/enc_part.lef
CHECK_CASES := tests/cases/checks
FLAT_RUNS := func:slow func:fast shift:slow shift:fast

.PHONY: checks checks-bad check-routed check-hold check-channels check-tm2 check-ir check-scan check-flat-timing

checks:
	@$(MAKE) --no-print-directory -k check-routed check-hold check-channels check-tm2 check-ir check-scan \
		check-flat-timing bench-four-state checks-bad; status=$$?; \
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

# one session for each mode and corner, since a session holds one corner's libraries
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
		if ! grep -E "^(pass|FAIL) flat" $$log; then echo "FAIL flat $$run: no result, see $$log"; status=1; fi; \
		if grep -q "^FAIL flat" $$log; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; exit $$status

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
	exit $$status
