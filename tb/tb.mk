TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 4
TB_PERIOD_NS := 8

SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
TB_FILES := tb/enc_tb_pkg.sv tb/enc_tb_config.sv tb/enc_ring_master.sv tb/enc_result_monitor.sv \
	tb/enc_encoder.sv tb/enc_tb.sv tb/enc_tb_checks.sv tb/enc_clock_gate_check.sv tb/enc_reset_skew.sv
TB_INCLUDES := $(wildcard tb/*.svh)
TB_CELLS := tb/sg13g2_slgcp_1.sv

# The runs of the bench, as sign-off names them. The second resets run starts
# the design's registers and memories from random values.
TB_RUNS := test=smoke test=ring test=resets test=resets,verilator+rand+reset+2,verilator+seed+5 \
	test=sequencer test=latency test=frames test=snapshot test=workload \
	test=control,limit_us=4000 test=position test=protocols

.PHONY: bench bench-build bench-four-state bench-bad

bench-build: $(TB_BUILD)/obj/bench

$(TB_BUILD)/obj/bench: $(RTL_FILES) $(TB_FILES) $(TB_INCLUDES) $(TB_CELLS)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
		-j $(TB_THREADS) --top-module enc_tb -Itb -Irtl --Mdir $(TB_BUILD)/obj -o bench \
		$(RTL_FILES) $(SRAM_MODELS) $(TB_CELLS) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
		|| (grep -m 20 "%Error" $(TB_BUILD)/build.log; exit 1)

# every run, four at a time; a run passes only when its last line is BENCH PASS
bench: $(TB_BUILD)/obj/bench
	@rm -f $(TB_BUILD)/*.run.log
	@printf '%s\n' $(TB_RUNS) | xargs -P $(TB_THREADS) -I{} sh -c \
		'args=$$(echo "{}" | sed "s/^/+/; s/,/ +/g"); \
		$(TB_BUILD)/obj/bench $$args +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/{}.run.log 2>&1; true'
	@status=0; for run in $(TB_RUNS); do \
		log=$(TB_BUILD)/$$run.run.log; verdict=$$(grep -v "^- \|^FIGURE " $$log | tail -n 1); \
		grep -h "^FIGURE" $$log | sed "s/^/$$run: /"; \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then echo "$$run: PASS"; \
		else echo "$$run: FAIL ($$(grep -v "^- \|^FIGURE " $$log | tail -n 2 | head -n 1))"; status=1; fi; \
	done; exit $$status

# Short runs in four states. The first and the resets run start the design
# from random values in two states, the second from unknown values. After
# reset no control output may be unknown.
TB_SEED ?= 7
TB_FOUR_STATE = $(SIMULATE_FOUR_STATE) -DFUNCTIONAL -Itb -Irtl --top enc_tb \
	$(RTL_FILES) $(SRAM_MODELS) $(TB_CELLS) $(TB_FILES)

bench-four-state: $(RTL_FILES) $(TB_FILES) $(TB_INCLUDES) $(TB_CELLS)
	@mkdir -p $(TB_BUILD)/four_state
	@status=0; \
	$(TB_FOUR_STATE) $(call FOUR_STATE_RANDOM_START,$(TB_SEED),enc_top) +test=smoke +period_ns=$(TB_PERIOD_NS) \
		> $(TB_BUILD)/four_state/smoke_random.log 2>&1; \
	$(TB_FOUR_STATE) +test=smoke +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/four_state/smoke_unknown.log 2>&1; \
	$(TB_FOUR_STATE) $(call FOUR_STATE_RANDOM_START,$(TB_SEED),enc_top) +test=resets +period_ns=$(TB_PERIOD_NS) \
		> $(TB_BUILD)/four_state/resets_random.log 2>&1; \
	for run in smoke_random smoke_unknown resets_random; do \
		log=$(TB_BUILD)/four_state/$$run.log; \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "four-state $$run: PASS"; \
		else echo "four-state $$run: FAIL ($$(tail -n 2 $$log | head -n 1))"; status=1; fi; \
	done; exit $$status

# the bench's own checks on inputs made to fail: each run must end in BENCH
# FAIL, and its first error must contain the line of the case's .error file
TB_BAD_CASES := $(wildcard tests/cases/tb/*.args)

bench-bad: $(TB_BUILD)/obj/bench
	@mkdir -p $(TB_BUILD)/bad
	@status=0; for case in $(TB_BAD_CASES); do \
		name=$$(basename $$case .args); log=$(TB_BUILD)/bad/$$name.log; expected=$${case%.args}.error; \
		case $$name in \
			four_state_*) $(TB_FOUR_STATE) $$(cat $$case) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 ;; \
			*) $(TB_BUILD)/obj/bench $$(cat $$case) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 ;; \
		esac; \
		first=$$(sed -n 's/^[0-9]* errors, first: //p' $$log | tail -n 1); \
		if ! grep -q "^BENCH FAIL" $$log; then echo "$$name: NOT CAUGHT"; status=1; \
		elif [ ! -s $$expected ]; then echo "$$name: caught, but $$expected names no error ($$first)"; status=1; \
		elif printf '%s\n' "$$first" | grep -qF -- "$$(head -n 1 $$expected)"; then echo "$$name: caught ($$first)"; \
		else echo "$$name: caught for another reason ($$first), expected $$(head -n 1 $$expected)"; status=1; fi; \
	done; [ -n "$(TB_BAD_CASES)" ] && exit $$status
