include tools/tools.mk

THREADS ?= 8
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
BUILD := build
CELLS := $(BUILD)/cells
FLOW_BUILD := $(BUILD)/flow
PART := $(FLOW_BUILD)/enc_part
TOP := $(FLOW_BUILD)/enc_top

RTL_FILES ?= rtl/enc_pkg.sv $(filter-out rtl/enc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LIBERTY := $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib))
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)

.SECONDARY:

.PHONY: cells check-cells synth-part synth-top place-part place-top place abstract-part \
	clock-part clock-top eco-part eco-top check-floorplan clean-flow

# cell list
cells: $(CELLS)/allowed.txt

$(CELLS)/allowed.txt $(CELLS)/dont_use.txt &: scripts/cells/make_cell_list.tcl $(LIBERTY)
	tclsh scripts/cells/make_cell_list.tcl $(CELLS)

check-cells: $(CELLS)/allowed.txt
	@netlists="$(wildcard $(PART)/*.v $(PART)/*.def)"; \
	top="$(wildcard $(TOP)/*.v $(TOP)/*.def)"; \
	if [ -z "$$netlists$$top" ]; then echo "FAIL no netlist or layout written yet"; exit 1; fi; \
	status=0; \
	if [ -n "$$netlists" ]; then tclsh scripts/cells/check_cells.tcl $(CELLS)/allowed.txt $$netlists || status=1; fi; \
	if [ -n "$$top" ]; then tclsh scripts/cells/check_cells.tcl $(CELLS)/allowed.txt -allow enc_part $$top || status=1; fi; \
	exit $$status

# synthesis
synth-part: $(PART)/synth.v
synth-top: $(TOP)/synth.v

$(FLOW_BUILD)/%/synth.v: $(RTL_FILES) constraints/%.sdc $(CELLS)/dont_use.txt tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTHESIZE) $* $(@D) constraints/$*.sdc $(CELLS)/dont_use.txt $(THREADS) $(RTL_FILES) \
		> $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|Error" $(@D)/synth.log || true

# layout stages, each saving a database and a DEF
STAGE_RUN = BLOCK=$* BUILD_DIR=$(abspath $(FLOW_BUILD)/$*) CELL_LIST=$(abspath $(CELLS)) \
	THREADS=$(THREADS) $(LAYOUT)

$(FLOW_BUILD)/%/1_floorplan.odb: $(FLOW_BUILD)/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl \
		$(FLOW_LIBRARY) constraints/%.sdc
	STAGE=floorplan $(STAGE_RUN) flow/run_stage.tcl > $(@D)/1_floorplan.log 2>&1 \
		|| (tail -30 $(@D)/1_floorplan.log; exit 1)

$(FLOW_BUILD)/%/2_grid.odb: $(FLOW_BUILD)/%/1_floorplan.odb flow/%/grid.tcl
	STAGE=grid $(STAGE_RUN) flow/run_stage.tcl > $(@D)/2_grid.log 2>&1 \
		|| (tail -30 $(@D)/2_grid.log; exit 1)

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/2_grid.odb flow/%/place.tcl
	STAGE=place $(STAGE_RUN) flow/run_stage.tcl > $(@D)/3_place.log 2>&1 \
		|| (tail -30 $(@D)/3_place.log; exit 1)
	STAGE=3_place BLOCK=$* BUILD_DIR=$(abspath $(FLOW_BUILD)/$*) $(OPENROAD) flow/lib/picture.tcl > $(@D)/3_place_picture.log 2>&1 \
		|| (tail -10 $(@D)/3_place_picture.log; exit 1)

$(FLOW_BUILD)/%/4_clock.odb: $(FLOW_BUILD)/%/3_place.odb flow/%/clock.tcl
	STAGE=clock $(STAGE_RUN) flow/run_stage.tcl > $(@D)/4_clock.log 2>&1 \
		|| (tail -30 $(@D)/4_clock.log; exit 1)

$(FLOW_BUILD)/%/5_eco.odb: $(FLOW_BUILD)/%/4_clock.odb flow/%/eco.tcl
	STAGE=eco $(STAGE_RUN) flow/run_stage.tcl > $(@D)/5_eco.log 2>&1 \
		|| (tail -30 $(@D)/5_eco.log; exit 1)

# the partition's abstract for the top, one corner a session
$(PART)/abstract/enc_part.lef: $(PART)/3_place.odb flow/lib/abstract.tcl constraints/enc_part.sdc
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
		CORNER=$$corner BLOCK=enc_part BUILD_DIR=$(abspath $(PART)) THREADS=$(THREADS) \
		$(LAYOUT) flow/lib/abstract.tcl > $(@D)/$$corner.log 2>&1 \
		|| { tail -30 $(@D)/$$corner.log; exit 1; }; \
	done

$(TOP)/1_floorplan.odb: $(PART)/abstract/enc_part.lef

abstract-part: $(PART)/abstract/enc_part.lef
place-part: $(PART)/3_place.odb
place-top: $(TOP)/3_place.odb
place: place-part place-top
clock-part: $(PART)/4_clock.odb
clock-top: $(TOP)/4_clock.odb
eco-part: $(PART)/5_eco.odb
eco-top: $(TOP)/5_eco.odb

# floorplan and scan targets
check-floorplan:
	@BLOCK=enc_part LAYOUT=$(PART)/3_place.def $(OPENROAD) scripts/checks/check_floorplan.tcl \
		> $(PART)/check_floorplan.log 2>&1; status=$$?; grep -E "^(pass|FAIL|note)" $(PART)/check_floorplan.log; \
	BLOCK=enc_top LAYOUT=$(TOP)/3_place.def $(OPENROAD) scripts/checks/check_floorplan.tcl \
		> $(TOP)/check_floorplan.log 2>&1 || status=1; grep -E "^(pass|FAIL|note)" $(TOP)/check_floorplan.log; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)/enc_part $(FLOW_BUILD)/enc_top

# verification
include model/model.mk
include tb/tb.mk

# sign-off, whole or in part; each run has a folder of its own
SIGNOFF = signoff run -j $(THREADS)

signoff-bench:
	$(SIGNOFF) signoff/enc_part.toml --only lock,design,bench --out $(BUILD)/signoff/enc_part.bench
	$(SIGNOFF) signoff/enc_top.toml --only lock,design,bench --out $(BUILD)/signoff/enc_top.bench

signoff-early: place
	$(SIGNOFF) signoff/enc_part.toml --early $(PART)/3_place.def --out $(BUILD)/signoff/enc_part.early
	$(SIGNOFF) signoff/enc_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/enc_top.early

# the landing checks
ci: model-check signoff-bench place check-cells check-floorplan signoff-early

.PHONY: signoff-bench signoff-early ci

# equivalence with the RTL
include tools/equiv.mk

# checks of the targets that sign-off does not measure
include scripts/checks/checks.mk
