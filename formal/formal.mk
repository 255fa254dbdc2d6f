FORMAL_BUILD := $(BUILD)/formal
FORMAL_CASES := $(wildcard tests/cases/formal/*.patch)
FORMAL_TASKS := table pair

# Yosys's abc, which the proof's model goes through, can hang with a long TMPDIR
FORMAL_RUN = TMPDIR=/tmp sby -f

.PHONY: proof-match proof-match-bad

# the match table against its rule, from reset to each task's depth, both
# tasks side by side
proof-match:
	@rm -rf $(FORMAL_BUILD)/match_*; mkdir -p $(FORMAL_BUILD)
	@$(FORMAL_RUN) -j 2 --prefix $(FORMAL_BUILD)/match formal/match.sby > $(FORMAL_BUILD)/match.log 2>&1; \
	status=0; for task in $(FORMAL_TASKS); do \
		work=$(FORMAL_BUILD)/match_$$task; verdict=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
		seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$work/logfile.txt 2>/dev/null); \
		if [ "$$verdict" = PASS ]; then echo "proof-match $$task: PASS in $$seconds s"; \
		else echo "proof-match $$task: FAIL ($${verdict:-no verdict}, see $$work/logfile.txt)"; status=1; \
			grep -m 2 "failed assertion\|TIMEOUT\|ERROR" $$work/logfile.txt; fi; \
	done; exit $$status

# Each case patches a copy of enc_match in the build folder, and the tasks
# in turn must find a counterexample on it. A pass, a time-out or an error
# in the last task fails.
proof-match-bad:
	@rm -rf $(FORMAL_BUILD)/bad; mkdir -p $(FORMAL_BUILD)/bad
	@status=0; for case in $(FORMAL_CASES); do \
		name=$$(basename $$case .patch); copy=$(FORMAL_BUILD)/bad/$$name; \
		mkdir -p $$copy/rtl $$copy/tb $$copy/formal; \
		cp rtl/enc_pkg.sv rtl/enc_match.sv rtl/enc_clock_gate.sv $$copy/rtl/; cp tb/sg13g2_slgcp_1.sv $$copy/tb/; \
		cp formal/match.sby formal/match_check.sv $$copy/formal/; \
		if ! patch -s -d $$copy -p1 < $$case > $$copy/patch.log 2>&1; then \
			echo "$$name: FAIL, the patch does not apply to rtl/enc_match.sv"; status=1; continue; fi; \
		caught=""; for task in $(FORMAL_TASKS); do \
			log=$$copy/$$task.log; \
			(cd $$copy && $(FORMAL_RUN) -d $$task formal/match.sby $$task) > $$log 2>&1; \
			verdict=$$(cut -d' ' -f1 $$copy/$$task/status 2>/dev/null); \
			step=$$(sed -n 's/.*failed assertion.* step \([0-9]*\)$$/\1/p' $$log | head -n 1); \
			if [ "$$verdict" = FAIL ] && [ -n "$$step" ]; then caught="$$task, counterexample at step $$step"; break; fi; \
		done; \
		if [ -n "$$caught" ]; then echo "$$name: caught by $$caught"; \
		else echo "$$name: NOT CAUGHT ($${verdict:-no verdict}, see $$log)"; status=1; fi; \
	done; [ -n "$(FORMAL_CASES)" ] && exit $$status
