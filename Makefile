include tools/tools.mk

THREADS ?= 8

# the default goal builds both levels to GDS and writes their hand-off views
all: final handoff
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
BUILD := build
CELLS := $(BUILD)/cells
FLOW_BUILD := $(BUILD)/flow
PART := $(FLOW_BUILD)/enc_part
TOP := $(FLOW_BUILD)/enc_top

RTL_FILES ?= rtl/enc_pkg.sv $(filter-out rtl/enc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LIBERTY := $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib))
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl) flow/run_stage.tcl tools/layout.tcl

.SECONDARY:

.PHONY: all handoff cells check-cells synth-part synth-top place-part place-top place abstract-part \
	clock-part clock-top route-part route-top route final-part final-top gds final \
	check-floorplan pin-order supply-sources clean-flow density pictures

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
	$(call run_stage,floorplan,1_floorplan)

# the top's floorplan also reads its outline script and the pin order
$(TOP)/1_floorplan.odb: flow/enc_top/outline.tcl flow/enc_top/pin_order.tsv

# the top's outline and partitions without pins, from which the pin order is made
$(FLOW_BUILD)/%/outline.odb: $(FLOW_BUILD)/%/synth.v flow/%/setup.tcl flow/%/outline.tcl \
		$(FLOW_LIBRARY) constraints/%.sdc
	$(call run_stage,outline,outline)

# Each later stage starts from the one before it, so that make restarts from the
# first stage whose script changed.
define layout_stage
$$(FLOW_BUILD)/%/$(2).odb: $$(FLOW_BUILD)/%/$(3).odb flow/%/$(1).tcl
	$$(call run_stage,$(1),$(2))
endef
$(eval $(call layout_stage,grid,2_grid,1_floorplan))
$(eval $(call layout_stage,place,3_place,2_grid))
$(eval $(call layout_stage,scan,4_scan,3_place))
$(eval $(call layout_stage,clock,5_clock,4_scan))
$(eval $(call layout_stage,repair,6_repair,5_clock))
$(eval $(call layout_stage,groute,7_groute,6_repair))
$(eval $(call layout_stage,route,8_route,7_groute))
$(eval $(call layout_stage,eco,9_eco,8_route))
$(eval $(call layout_stage,final,final,9_eco))

run_stage = STAGE=$(1) $(STAGE_RUN) flow/run_stage.tcl > $(@D)/$(2).log 2>&1 \
		|| (tail -30 $(@D)/$(2).log; exit 1)

# pictures of the placed and the routed layout
$(FLOW_BUILD)/%/3_place.png: $(FLOW_BUILD)/%/3_place.odb flow/lib/picture.tcl
	STAGE=3_place BLOCK=$* BUILD_DIR=$(abspath $(@D)) $(OPENROAD) flow/lib/picture.tcl > $(@D)/3_place_picture.log 2>&1 \
		|| (tail -10 $(@D)/3_place_picture.log; exit 1)

$(FLOW_BUILD)/%/final.png: $(FLOW_BUILD)/%/final.odb flow/lib/picture.tcl
	STAGE=final BLOCK=$* BUILD_DIR=$(abspath $(@D)) $(OPENROAD) flow/lib/picture.tcl > $(@D)/final_picture.log 2>&1 \
		|| (tail -10 $(@D)/final_picture.log; exit 1)

# GDS, the cells' and the SRAMs' layouts merged in
$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.odb flow/lib/gds.py
	BLOCK=$* BUILD_DIR=$(abspath $(@D)) klayout -zz -r flow/lib/gds.py > $(@D)/final_gds.log 2>&1 \
		|| (tail -20 $(@D)/final_gds.log; exit 1)

# each finished level's wires as sign-off extracts them, for its timing views
$(FLOW_BUILD)/%/rc/openrcx.spef: $(FLOW_BUILD)/%/final.odb flow/lib/extract.tcl
	@mkdir -p $(@D)
	BLOCK=$* BUILD_DIR=$(abspath $(FLOW_BUILD)/$*) THREADS=$(THREADS) $(OPENROAD) flow/lib/extract.tcl \
		> $(FLOW_BUILD)/$*/extract.log 2>&1 || (tail -20 $(FLOW_BUILD)/$*/extract.log; exit 1)

$(TOP)/rc/openrcx.spef: $(PART)/abstract/enc_part.lef

# A level's abstract and the flow's timing views, which the top's layout reads,
# then the views that ship, one corner a session.
write_abstract = for views in flow handoff; do for corner in slow typ fast; do \
		VIEWS=$$views CORNER=$$corner BLOCK=$(1) BUILD_DIR=$(abspath $(2)) THREADS=$(THREADS) \
		$(LAYOUT) flow/lib/abstract.tcl > $(2)/abstract/$$views.$$corner.log 2>&1 \
		|| { tail -30 $(2)/abstract/$$views.$$corner.log; exit 1; }; \
	done; done

# the partition's abstract for the top
$(PART)/abstract/enc_part.lef: $(PART)/final.odb $(PART)/rc/openrcx.spef flow/lib/abstract.tcl constraints/enc_part.sdc
	@mkdir -p $(@D)
	$(call write_abstract,enc_part,$(PART))

# the top's own abstract, for the integration
$(TOP)/abstract/enc_top.lef: $(TOP)/final.odb $(TOP)/rc/openrcx.spef flow/lib/abstract.tcl constraints/enc_top.sdc
	@mkdir -p $(@D)
	$(call write_abstract,enc_top,$(TOP))

# Hand-off views of each level: routed netlist, DEF, parasitics, constraints of
# each mode, abstract, a timing view per corner, GDS, and their checksums.
HANDOFF := $(BUILD)/handoff
define handoff_views
$(3)/$(1)/SHA256SUMS: $(2)/$(1)/final.odb $(2)/$(1)/final.gds \
		$(2)/$(1)/abstract/$(1).lef flow/lib/handoff.tcl constraints/$(1).sdc \
		$$(CELLS)/allowed.txt flow/enc_top/pin_order.tsv
	@rm -rf $$(@D); mkdir -p $$(@D)
	for mode in func shift; do \
		MODE=$$$$mode BLOCK=$(1) BUILD_DIR=$$(abspath $(2)/$(1)) HANDOFF_DIR=$$(abspath $$(@D)) \
		THREADS=$$(THREADS) $$(LAYOUT) flow/lib/handoff.tcl > $$(@D)/$$$$mode.log 2>&1 \
		|| { tail -30 $$(@D)/$$$$mode.log; exit 1; }; \
	done
	cp $(2)/$(1)/abstract/$(1).lef $(2)/$(1)/abstract/views/$(1)_*.lib $$(@D)/
	cp $(2)/$(1)/final.gds $$(@D)/$(1).gds
	cp $$(CELLS)/allowed.txt $$(CELLS)/dont_use.txt scripts/cells/make_cell_list.tcl scripts/cells/check_cells.tcl $$(@D)/
	$$(if $$(filter enc_top,$(1)),cp flow/enc_top/pin_order.tsv $$(@D)/$(1)_pin_order.tsv)
	cd $$(@D) && sha256sum $$$$(ls | grep -v -e '^SHA256SUMS$$$$' -e '\.log$$$$') > SHA256SUMS && cat SHA256SUMS
endef
$(eval $(call handoff_views,enc_part,$(FLOW_BUILD),$(HANDOFF)))
$(eval $(call handoff_views,enc_top,$(FLOW_BUILD),$(HANDOFF)))

handoff: $(HANDOFF)/enc_part/SHA256SUMS $(HANDOFF)/enc_top/SHA256SUMS

$(TOP)/1_floorplan.odb: $(PART)/abstract/enc_part.lef flow/enc_top/outline.tcl flow/enc_top/pin_order.tsv
$(TOP)/outline.odb: $(PART)/abstract/enc_part.lef
$(TOP)/final.gds: $(PART)/final.gds

abstract-part: $(PART)/abstract/enc_part.lef
place-part: $(PART)/3_place.odb $(PART)/3_place.png
place-top: $(TOP)/3_place.odb $(TOP)/3_place.png
place: place-part place-top
clock-part: $(PART)/5_clock.odb
clock-top: $(TOP)/5_clock.odb
route-part: $(PART)/8_route.odb
route-top: $(TOP)/8_route.odb
route: route-part route-top
final-part: $(PART)/final.odb $(PART)/final.png $(PART)/abstract/enc_part.lef
final-top: $(TOP)/final.odb $(TOP)/final.png
gds: $(PART)/final.gds $(TOP)/final.gds
final: final-part final-top gds

# Metal density of both levels for the chip's fill plan. It is a measurement,
# not a check against the kit's density rules, since fill is left to the chip.
DENSITY_BAD := tests/cases/checks/density_cut.gds
measure_density = @mkdir -p $(BUILD)/checks; \
	{ echo "build of commit $$(git describe --always --dirty)"; echo; \
		$${PYTHON_EXE:-python3} scripts/checks/metal_density.py --threads $(THREADS) $^; } > $(BUILD)/checks/density.txt; \
	status=$$?; cat $(BUILD)/checks/density.txt; \
	if $${PYTHON_EXE:-python3} scripts/checks/metal_density.py $(DENSITY_BAD) > $(BUILD)/checks/density_bad.log 2>&1 \
		|| ! grep -q '^FAIL' $(BUILD)/checks/density_bad.log; then \
		echo "FAIL $(DENSITY_BAD) is not refused, see $(BUILD)/checks/density_bad.log"; status=1; \
	else echo "pass $(DENSITY_BAD) is refused: $$(grep -m1 '^FAIL' $(BUILD)/checks/density_bad.log)"; fi; \
	exit $$status

density: $(PART)/final.gds $(TOP)/final.gds
	$(measure_density)

# the top's pin order, from the rules in its script and the top's outline
pin-order: $(TOP)/outline.odb
	FLOORPLAN=$(TOP)/outline.def PARTITION_ABSTRACT=$(PART)/abstract/enc_part.lef \
		$(OPENROAD) flow/enc_top/make_pin_order.tcl > $(TOP)/pin_order.log 2>&1 \
		|| (tail -20 $(TOP)/pin_order.log; exit 1)
	@tail -1 $(TOP)/pin_order.log

# sign-off's supply sources of the top, at both ends of each TopMetal2 strap
supply-sources: $(TOP)/final.def
	python3 scripts/power/supply_sources.py $< signoff/enc_top.sources.toml

# Floorplan and scan targets of both levels at a placed or routed stage, with
# the open items of signoff/pending. Each bad case names on its first lines the
# items that it must fail, and may bring its own pin order.
FLOORPLAN_STAGE ?= final
check-floorplan: $(PART)/$(FLOORPLAN_STAGE).odb $(TOP)/$(FLOORPLAN_STAGE).odb $(PART)/abstract/enc_part.lef
	@status=0; \
	for level in enc_part enc_top; do \
		BLOCK=$$level LAYOUT=$(FLOW_BUILD)/$$level/$(FLOORPLAN_STAGE).def PENDING=signoff/pending \
			$(OPENROAD) scripts/checks/check_floorplan.tcl > $(FLOW_BUILD)/$$level/check_floorplan.log 2>&1 || status=1; \
		grep -E "^(pass|open|FAIL|note|PASS|OPEN)" $(FLOW_BUILD)/$$level/check_floorplan.log; \
	done; \
	mkdir -p $(FLOW_BUILD)/floorplan_cases; \
	for case in tests/cases/floorplan/*.def; do \
		level=$$(basename $$case | cut -d_ -f1-2); \
		order=$${case%.def}.tsv; \
		[ -f $$order ] || order=""; \
		log=$(FLOW_BUILD)/floorplan_cases/$$(basename $$case .def).log; \
		BLOCK=$$level LAYOUT=$$case PIN_ORDER=$$order PENDING= PARTITION_ABSTRACT=$(PART)/abstract/enc_part.lef \
			$(OPENROAD) scripts/checks/check_floorplan.tcl > $$log 2>&1 && { echo "FAIL  $$case passes the floorplan check"; status=1; continue; }; \
		items=$$(sed -n 's/^# fails: //p' $$case); \
		[ -n "$$items" ] || { echo "FAIL  $$case names no item that it fails"; status=1; continue; }; \
		missed=$$(echo "$$items" | while read -r item; do grep -q "^FAIL  $$item:" $$log || echo "$$item"; done); \
		if [ -n "$$missed" ]; then echo "FAIL  $$case does not fail on $$(echo $$missed)"; status=1; \
		else echo "pass  $$case fails on $$(echo "$$items" | paste -sd, | sed 's/,/, /g')"; fi; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)/enc_part $(FLOW_BUILD)/enc_top

# verification
include model/model.mk
include formal/formal.mk
include tb/tb.mk

# sign-off, whole or in part; each run has a folder of its own
SIGNOFF = signoff run -j $(THREADS)

# the logic checks of each level: lock, design, bench on RTL, coverage and mutants
SIGNOFF_LOGIC := lock,design,bench,mutants,coverage
signoff-logic-%:
	$(SIGNOFF) signoff/$*.toml --only $(SIGNOFF_LOGIC) --out $(BUILD)/signoff/$*.logic
signoff-logic: signoff-logic-enc_part signoff-logic-enc_top

signoff-early: place
	$(SIGNOFF) signoff/enc_part.toml --early $(PART)/3_place.def --out $(BUILD)/signoff/enc_part.early
	$(SIGNOFF) signoff/enc_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/enc_top.early

# The landing checks, in three lanes: the logic checks of each level, and the
# flow of both levels as far as release 2.0 goes, with the checks that read it.
ci: model-check
	@$(MAKE) --no-print-directory -j4 -Oline ci-logic-enc_part ci-logic-enc_top ci-layout ci-checks

# The bench with its checkers inside the design, which sign-off's own build
# leaves out, and its bad cases; the match table's bounded proof and its
# counterexamples on the bad copies.
ci-checks:
	@$(MAKE) --no-print-directory -j1 bench bench-bad proof-match proof-match-bad TB_THREADS=2

# The lanes leave out the mutants, which the whole sign-off runs: with the
# recovered RTL a bench run simulates five times longer than before (126 s
# against 24 s for all runs), and the mutants alone took the lanes past 30
# minutes.
CI_LOGIC := lock,design,bench,coverage
ci-logic-%:
	@$(MAKE) --no-print-directory -j1 signoff-logic-$* THREADS=4 SIGNOFF_LOGIC=$(CI_LOGIC)

# The layout lane takes both levels through detailed routing to their final
# databases, then the routed-stage gate, equivalence of the last netlists, the
# cell list, the floorplan check and the early sign-off runs on the placed
# levels.
ci-layout:
	@$(MAKE) --no-print-directory -j1 final-part final-top check-routed equiv check-cells check-floorplan \
		signoff-early THREADS=5

# The whole sign-off: both levels from a clean checkout to GDS, the sign-off
# command on the partition and then on the top around it, and the own checks.
# Each of the top's DRC processes can take 11 GB, so its run uses fewer cores
# to stay inside the machine's 47 GB. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from these runs; make release applies the release bars
# instead, which compare the figures with that file.
TOP_SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: final handoff
	@status=0; \
	$(SIGNOFF) signoff/enc_part.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/enc_part || status=1; \
	signoff run -j $(TOP_SIGNOFF_JOBS) signoff/enc_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/enc_top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory density || status=1; \
	exit $$status

# Past releases, each from its own commit in a folder outside the checkout,
# with their final netlists and DEFs held to the release checksums in runs/
RELEASE_FOLDER ?= /var/cache/zilinar-release
build-release-%:
	scripts/release/build_release.sh $* $(RELEASE_FOLDER)-$*

# pictures of the routed levels for the README and the documents
pictures: $(PART)/final.png $(TOP)/final.png
	convert $(TOP)/final.png -resize 1000x -colors 256 -set comment "made by make pictures from $(TOP)/final.png" \
		doc/images/enc_top_routed.png
	convert $(PART)/final.png -resize 520x -colors 256 -set comment "made by make pictures from $(PART)/final.png" \
		doc/images/enc_part_routed.png

.PHONY: signoff-logic signoff-early ci ci-layout ci-checks signoff release pictures

# equivalence with the RTL
include tools/equiv.mk

# checks of the targets that sign-off does not measure
include scripts/checks/checks.mk

