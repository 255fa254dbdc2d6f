FORMAL_BUILD := $(BUILD)/formal
FORMAL_CASES := $(wildcard tests/cases/formal/*.patch)

# Yosys's abc, which the proof's model goes through, can hang with a long TMPDIR
FORMAL_RUN = TMPDIR=/tmp sby -f

.PHONY: proof-match proof-match-bad

# the match table against its rule, from reset to the job's depth
proof-match:
	@rm -rf $(FORMAL_BUILD)/match; mkdir -p $(FORMAL_BUILD)
	@$(FORMAL_RUN) -d $(FORMAL_BUILD)/match formal/match.sby > $(FORMAL_BUILD)/match.log 2>&1; \
	status=$$?; verdict=$$(cut -d' ' -f1 $(FORMAL_BUILD)/match/status 2>/dev/null); \
	seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(FORMAL_BUILD)/match.log); \
	if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then echo "proof-match: PASS in $$seconds s"; \
	else echo "proof-match: FAIL ($${verdict:-no verdict}, see $(FORMAL_BUILD)/match.log)"; \
		grep -m 3 "Assert failed\|TIMEOUT\|ERROR" $(FORMAL_BUILD)/match.log; exit 1; fi

# Each case patches a copy of enc_match in the build folder, and the same job
# must find a counterexample on it. A pass, a time-out or an error fails.
proof-match-bad:
	@rm -rf $(FORMAL_BUILD)/bad; mkdir -p $(FORMAL_BUILD)/bad
	@status=0; for case in $(FORMAL_CASES); do \
		name=$$(basename $$case .patch); copy=$(FORMAL_BUILD)/bad/$$name; log=$$copy/sby.log; \
		mkdir -p $$copy/rtl $$copy/tb $$copy/formal; \
		cp rtl/enc_pkg.sv rtl/enc_match.sv rtl/enc_clock_gate.sv $$copy/rtl/; cp tb/sg13g2_slgcp_1.sv $$copy/tb/; \
		cp formal/match.sby formal/match_check.sv $$copy/formal/; \
		if ! patch -s -d $$copy -p1 < $$case > $$copy/patch.log 2>&1; then \
			echo "$$name: FAIL, the patch does not apply to rtl/enc_match.sv"; status=1; continue; fi; \
		(cd $$copy && $(FORMAL_RUN) -d work formal/match.sby) > $$log 2>&1; \
		verdict=$$(cut -d' ' -f1 $$copy/work/status 2>/dev/null); \
		step=$$(sed -n 's/.*failed assertion.* step \([0-9]*\)$$/\1/p' $$log | head -n 1); \
		if [ "$$verdict" = FAIL ] && [ -n "$$step" ]; then echo "$$name: caught, counterexample at step $$step"; \
		else echo "$$name: NOT CAUGHT ($${verdict:-no verdict}, see $$log)"; status=1; fi; \
	done; [ -n "$(FORMAL_CASES)" ] && exit $$status
