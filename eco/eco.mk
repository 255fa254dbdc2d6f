# Release 1.1: the functional change as patches on a copy of the sources, and
# its layout stages on the released partition's routed database

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PART := $(ECO_FLOW)/enc_part
ECO_TOP := $(ECO_FLOW)/enc_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/* model/* ucode/* tb/* tests/cases/*/*))
ECO_RTL = $(ECO_SRC)/rtl/enc_pkg.sv $(filter-out $(ECO_SRC)/rtl/enc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_RTL_NAMES = rtl/enc_pkg.sv $(filter-out rtl/enc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# the pattern rule signoff-eco-logic-% would not apply to a phony target
.PHONY: eco eco-src eco-logic eco-bench eco-bench-release eco-equiv eco-checks eco-floorplan eco-cells eco-picture \
	model-check-eco

eco: $(ECO_PART)/final.gds $(ECO_PART)/abstract/enc_part.lef $(ECO_TOP)/final.gds $(ECO_TOP)/abstract/enc_top.lef \
	$(HANDOFF)/release-1.1/enc_part/SHA256SUMS $(HANDOFF)/release-1.1/enc_top/SHA256SUMS

# the patched sources, and the microcode images and expectations made from them
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_COPIED)
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)/tests
	cp -r rtl model ucode tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen.py > gen.log 2>&1 || { tail -20 gen.log; exit 1; }
	@echo "$(words $(ECO_PATCHES)) patches applied" > $@

# synthesis of the patched RTL with the cell list
$(ECO_PART)/synth.v: $(ECO_SRC)/applied constraints/enc_part_change.sdc constraints/enc_part.sdc \
		$(CELLS)/dont_use.txt tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTHESIZE) enc_part $(@D) constraints/enc_part_change.sdc $(CELLS)/dont_use.txt $(THREADS) $(ECO_RTL) \
		> $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

# The start databases must be release 1.0's, whose netlists and DEFs have
# the checksums that its hand-off gave; a list with one checksum altered
# must be refused.
$(ECO_BUILD)/start.txt: $(PART)/final.def $(PART)/final.v $(TOP)/final.def $(TOP)/final.v eco/release-1.0.sha256
	@mkdir -p $(@D)
	@sha256sum -c eco/release-1.0.sha256 > $@.tmp 2>&1 || { cat $@.tmp; echo "FAIL the start databases are not release 1.0's"; exit 1; }
	@if sha256sum -c tests/cases/checks/release_start_bad.sha256 > $(@D)/start_bad.log 2>&1; then \
		echo "FAIL an altered checksum list was accepted"; exit 1; fi
	@mv $@.tmp $@; cat $@

# the registers whose function changed, and their new cones
$(ECO_PART)/change.txt: $(ECO_BUILD)/start.txt $(PART)/synth.v $(ECO_PART)/synth.v scripts/eco/compare_netlists.py \
		tools/eco_compare.sh
	tools/eco_compare.sh enc_part $(PART)/synth.v $(ECO_PART)/synth.v $(ECO_PART)/compare
	python3 scripts/eco/compare_netlists.py $(PART)/synth.v $(ECO_PART)/synth.v --liberty $(LIBERTY_SLOW) \
		--differ $(ECO_PART)/compare/differ.txt --patch $@ | tee $(ECO_PART)/change.log

# layout stages on the released database, each saving its own
CHANGE_LIBRARY := flow/change_stage.tcl flow/lib/change.tcl $(FLOW_LIBRARY)
change_run = STEP=$(1) STAGE=$(2) START=$(abspath $(3)) BLOCK=enc_part BUILD_DIR=$(abspath $(ECO_PART)) \
	CELL_LIST=$(abspath $(CELLS)) CHANGE=$(abspath $(ECO_PART)/change.txt) THREADS=$(THREADS) \
	$(LAYOUT) flow/change_stage.tcl > $(ECO_PART)/$(2).log 2>&1 || (tail -30 $(ECO_PART)/$(2).log; exit 1)

$(ECO_PART)/change_1_netlist.odb: $(PART)/final.odb $(ECO_PART)/change.txt flow/enc_part/change_netlist.tcl \
		flow/enc_part/setup.tcl $(CHANGE_LIBRARY)
	$(call change_run,netlist,change_1_netlist,$(PART)/final.odb)

$(ECO_PART)/change_2_route.odb: $(ECO_PART)/change_1_netlist.odb flow/enc_part/change_route.tcl
	$(call change_run,route,change_2_route,$(ECO_PART)/change_1_netlist.odb)

# The chains are those of the release, since no register is added or moved.
$(ECO_PART)/final.odb: $(ECO_PART)/change_2_route.odb flow/enc_part/final.tcl
	$(call change_run,final,final,$(ECO_PART)/change_2_route.odb)
	cp $(PART)/scan_chains.tsv $(ECO_PART)/

$(ECO_PART)/final.gds: $(ECO_PART)/final.odb flow/lib/gds.py
	BLOCK=enc_part BUILD_DIR=$(abspath $(@D)) klayout -zz -r flow/lib/gds.py > $(@D)/final_gds.log 2>&1 \
		|| (tail -20 $(@D)/final_gds.log; exit 1)

# each level's wires as sign-off extracts them, for its timing views
$(ECO_PART)/rc/openrcx.spef: $(ECO_PART)/final.odb flow/lib/extract.tcl
	@mkdir -p $(@D)
	BLOCK=enc_part BUILD_DIR=$(abspath $(ECO_PART)) THREADS=$(THREADS) $(OPENROAD) flow/lib/extract.tcl \
		> $(ECO_PART)/extract.log 2>&1 || (tail -20 $(ECO_PART)/extract.log; exit 1)

$(ECO_TOP)/rc/openrcx.spef: $(ECO_TOP)/final.def $(ECO_PART)/abstract/enc_part.lef flow/lib/extract.tcl
	@mkdir -p $(@D)
	BLOCK=enc_top BUILD_DIR=$(abspath $(ECO_TOP)) THREADS=$(THREADS) $(OPENROAD) flow/lib/extract.tcl \
		> $(ECO_TOP)/extract.log 2>&1 || (tail -20 $(ECO_TOP)/extract.log; exit 1)

# The top's database is the released one, so the partition's abstract must
# be the released one too.
$(ECO_PART)/abstract/enc_part.lef: $(ECO_PART)/final.odb $(ECO_PART)/rc/openrcx.spef $(PART)/abstract/enc_part.lef \
		flow/lib/abstract.tcl \
		constraints/enc_part.sdc
	@mkdir -p $(@D)
	$(call write_abstract,enc_part,$(ECO_PART))
	@cmp -s $@ $(PART)/abstract/enc_part.lef || { echo "FAIL the changed partition's abstract differs from the release's"; exit 1; }

# The top as released, merged with the changed partition. Its DEF opens with
# a comment that names it, since sign-off refuses a frozen comparison of a
# file with itself.
ECO_TOP_FILES := final.odb final.v final_drc.rpt final_summary.rpt scan_chains.tsv
$(ECO_TOP)/final.def: $(addprefix $(TOP)/,$(ECO_TOP_FILES)) $(TOP)/final.def
	@mkdir -p $(@D)
	cp $(addprefix $(TOP)/,$(ECO_TOP_FILES)) $(@D)/
	{ echo "# release 1.1: the released top, as built by make, around the changed partition"; \
		cat $(TOP)/final.def; } > $@

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.def

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PART)/final.gds $(ECO_PART)/abstract/enc_part.lef flow/lib/gds.py
	BLOCK=enc_top BUILD_DIR=$(abspath $(@D)) klayout -zz -r flow/lib/gds.py > $(@D)/final_gds.log 2>&1 \
		|| (tail -20 $(@D)/final_gds.log; exit 1)

$(ECO_TOP)/abstract/enc_top.lef: $(ECO_TOP)/final.def $(ECO_TOP)/rc/openrcx.spef $(ECO_PART)/abstract/enc_part.lef \
		flow/lib/abstract.tcl \
		constraints/enc_top.sdc
	@mkdir -p $(@D)
	$(call write_abstract,enc_top,$(ECO_TOP))

$(eval $(call handoff_views,enc_part,$(ECO_FLOW),$(HANDOFF)/release-1.1))
$(eval $(call handoff_views,enc_top,$(ECO_FLOW),$(HANDOFF)/release-1.1))

# logic of the change: the release's bench on the patched RTL, then the
# patched bench with its new runs
ECO_TB_RUNS = $(TB_RUNS) $(ECO_NEW_RUNS)
eco-bench-release: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory bench TB_BUILD=$(ECO_BUILD)/tb_release RTL_FILES="$(ECO_RTL)"

eco-bench: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/tb.mk bench bench-bad \
		BUILD=$(abspath $(ECO_BUILD)) TB_BUILD=$(abspath $(ECO_BUILD))/tb RTL_FILES="$(ECO_RTL_NAMES)" \
		PDK_ROOT=$(PDK_ROOT) SIMULATE_FOUR_STATE="$(SIMULATE_FOUR_STATE)"

# equivalence of the changed partition's netlists with the patched RTL
eco-equiv: $(ECO_PART)/synth.v $(ECO_PART)/final.v
	@status=0; \
	EQUIV_RTL="$(ECO_RTL)" $(EQUIV) enc_part $(ECO_PART)/synth.v $(ECO_BUILD)/equiv/synth || status=1; \
	EQUIV_RTL="$(ECO_RTL)" $(EQUIV) enc_part $(ECO_PART)/final.v $(ECO_BUILD)/equiv/layout --remove-port scan_out || status=1; \
	exit $$status

# the sign-off command's logic checks on the patched design
signoff-eco-logic-%: $(ECO_SRC)/applied
	$(SIGNOFF) signoff/$*_eco.toml --only $(SIGNOFF_LOGIC) --out $(BUILD)/signoff/$*_eco.logic

eco-logic: model-check-eco signoff-eco-logic-enc_part signoff-eco-logic-enc_top

model-check-eco: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk model-check MODEL_BUILD=$(abspath $(ECO_BUILD))/model

# the project's own checks on the release 1.1 build and its sign-off runs
eco-checks:
	@$(MAKE) --no-print-directory checks FLOW_BUILD=$(ECO_FLOW) CHECKS_BUILD=$(BUILD)/checks/eco \
		PART_RUN=$(BUILD)/signoff/enc_part_eco TOP_RUN=$(BUILD)/signoff/enc_top_eco \
		VIEW_HANDOFF=$(HANDOFF)/release-1.1 RTL_FILES="$(ECO_RTL)" ROUTED_STAGE=final

eco-cells: $(ECO_PART)/final.odb $(ECO_TOP)/final.def
	@$(MAKE) --no-print-directory check-cells FLOW_BUILD=$(ECO_FLOW)

$(ECO_FLOW)/%/final.png: $(ECO_FLOW)/%/final.def flow/lib/picture.tcl
	STAGE=final BLOCK=$* BUILD_DIR=$(abspath $(@D)) $(OPENROAD) flow/lib/picture.tcl > $(@D)/final_picture.log 2>&1 \
		|| (tail -10 $(@D)/final_picture.log; exit 1)

# the README's and the documents' pictures of the routed levels of release 1.1
pictures: $(ECO_PART)/final.png $(ECO_TOP)/final.png
	convert $(ECO_TOP)/final.png -resize 1000x -colors 256 -set comment "made by make pictures from $(ECO_TOP)/final.png" \
		doc/images/enc_top_routed.png
	convert $(ECO_PART)/final.png -resize 520x -colors 256 -set comment "made by make pictures from $(ECO_PART)/final.png" \
		doc/images/enc_part_routed.png

# metal density of the release 1.1 build, for the chip's fill plan
eco-density: $(ECO_PART)/final.gds $(ECO_TOP)/final.gds
	$(measure_density)

# the change's cells over the partition's placement, for the documents
SRAM_LEFS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	RM_IHPSG13_2P_512x32_c2_bm_bist.lef)
eco-picture: $(ECO_PART)/change_1_netlist.odb
	python3 scripts/eco/change_picture.py $(ECO_PART)/change_1_netlist.def doc/images/enc_part_change.png \
		--lef $(SRAM_LEFS)

eco-floorplan: $(ECO_PART)/final.odb $(ECO_TOP)/final.def
	@status=0; \
	for level in enc_part enc_top; do \
		BLOCK=$$level LAYOUT=$(ECO_FLOW)/$$level/final.def PARTITION_ABSTRACT=$(ECO_PART)/abstract/enc_part.lef \
			PENDING=signoff/pending OPEN_PREFIX=eco_floorplan:$$level \
			$(OPENROAD) scripts/checks/check_floorplan.tcl > $(ECO_FLOW)/$$level/check_floorplan.log 2>&1 || status=1; \
		grep -E "^(pass|FAIL|open|note)" $(ECO_FLOW)/$$level/check_floorplan.log; \
	done; exit $$status
