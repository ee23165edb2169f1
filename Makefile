# rtl and bench
export FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := test
# speed grade, in MHz: 850 (the default) or 1000. The grades share the RTL, the mode SDCs and every script; each
# has its own design description, core clock SDC, sign-off configuration and build folders
GRADE ?= 850
ifeq ($(GRADE),850)
GRADE_SUFFIX :=
else ifeq ($(GRADE),1000)
GRADE_SUFFIX := _1000
else
$(error GRADE is 850 or 1000, not $(GRADE))
endif

# ECO selects a metal-only change, built and judged in place of the layout that it starts from. ECO=errctl is the
# ERRCTL ECO (register map revision 2) on a grade's base layout (revision 1), from the copy of the sources in
# build/eco/errctl with eco/errctl.patch applied. ECO=table_reset holds table writes and their acknowledge off at
# the first edge after a core reset, from the copy in build/eco/table_reset with eco/table_reset.patch applied
# after it, on a grade's ERRCTL ECO layout or on a derivative's layout. Each ECO wires the committed spare-cell
# patch eco/NAME_GRADE.tsv or eco/NAME_VARIANT.tsv, which its start layout must give again.
ECO ?=
ERRCTL_COPY := build/eco/errctl
TABLE_RESET_COPY := build/eco/table_reset
LAYOUT_JSON := design$(GRADE_SUFFIX).json
LAYOUT_SUFFIX := $(GRADE_SUFFIX)
LAYOUT_BUILD := build/flow$(GRADE_SUFFIX)

# VARIANT=compact builds the compact derivative: the ERRCTL copy's sources (register map revision 2) synthesized
# afresh at 850 MHz and laid out in its own smaller outline, with its own pins, spare-cell plan, build folder and
# sign-off configuration. VARIANT=x8 builds the eight-lane derivative the same way, from a description whose top
# file sets LANES to 8, in its own outline at 52%. Their design descriptions lie in the copy, which is made first
# where it is missing.
VARIANT ?=
FLOW_PINS := flow/pins.tcl
FLOW_SPARE_PLAN := flow/spare_plan.tcl
FLOORPLAN_UTILIZATION := 0.52
LANES := 4
FLOW_LANE_FENCES :=
CLOCK_TREE_SLEW_PS := 45
# settings of the layout from the clock tree on (flow/cts.tcl, flow/route.tcl, flow/eco.tcl); an empty one takes
# the script's default, which is that of every layout up to release 1.7: the tree's buffers BUFx4 to BUFx12f,
# hold repaired to 15, 18 and 16 ps at the tree, route and ECO stages with any buffer, scan chains as stitched by
# place, lite_clk balanced on the tree's estimate alone
CLOCK_TREE_BUFFERS :=
HOLD_MARGIN_TREE_PS :=
HOLD_MARGIN_ROUTE_PS :=
HOLD_MARGIN_ECO_PS :=
HOLD_REPAIR_CELLS :=
SCAN_TREE_ORDER :=
LITE_CLK_ROUTED_BALANCE :=
CLOCK_PORT_BUFFER :=
CLOCK_SLEW_REPAIR :=
ifneq ($(filter compact x8,$(VARIANT)),)
ifneq ($(GRADE)$(filter-out table_reset,$(ECO)),850)
$(error VARIANT=$(VARIANT) is an 850 MHz build of its own: leave GRADE unset and ECO unset or table_reset)
endif
LAYOUT_JSON := $(ERRCTL_COPY)/design_$(VARIANT).json
LAYOUT_SUFFIX := _$(VARIANT)
LAYOUT_BUILD := build/flow_$(VARIANT)
FLOW_OUTLINE := flow/outline_$(VARIANT).tcl
FLOW_PINS := flow/pins_$(VARIANT).tcl
FLOW_SPARE_PLAN := flow/spare_plan_$(VARIANT).tcl
ifeq ($(VARIANT),compact)
FLOORPLAN_UTILIZATION := 0.642
else
LANES := 8
FLOW_LANE_FENCES := flow/lane_fences_x8.tcl
# a 45 ps aim builds 8 to 10 levels over this die and puts the latest register 304 ps after the clock pin at SS,
# over the quarter period that the clock check allows; at 60 ps the tree has 6 to 8 levels
CLOCK_TREE_SLEW_PS := 60
# X8_LAYOUT selects the derivative's layout: 1.8 (the default), which release 1.8 signs off as kodiak_rdoq_x8 in
# build/flow_x8, or 1.7, release 1.7's layout, rebuilt in build/flow_x8_r17 from the same netlist and plan
X8_LAYOUT ?= 1.8
ifeq ($(X8_LAYOUT),1.7)
LAYOUT_BUILD := build/flow_x8_r17
ifneq ($(ECO),)
$(error release 1.7's layout of the eight-lane derivative takes no ECO)
endif
else ifeq ($(X8_LAYOUT),1.8)
# the fixes of release 1.8, each from the hold-buffer report on release 1.7's layout (runs/15_release_1_8.rst)
CLOCK_SLEW_REPAIR := 1
HOLD_MARGIN_TREE_PS := 5
HOLD_MARGIN_ROUTE_PS := 8
HOLD_MARGIN_ECO_PS := 14
HOLD_REPAIR_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
SCAN_TREE_ORDER := 1
LITE_CLK_ROUTED_BALANCE := 1
else
$(error X8_LAYOUT is 1.7 or 1.8, not $(X8_LAYOUT))
endif
endif
else ifneq ($(VARIANT),)
$(error VARIANT is empty, compact or x8, not $(VARIANT))
endif

ifeq ($(ECO),)
DESIGN_JSON := $(LAYOUT_JSON)
BASE_BUILD := $(LAYOUT_BUILD)
FLOW_BUILD := $(LAYOUT_BUILD)
VARIANT_SUFFIX := $(LAYOUT_SUFFIX)
else ifeq ($(ECO),errctl)
ifneq ($(VARIANT),)
$(error the derivatives hold ERRCTL in their own synthesis: ECO=errctl is for the grades)
endif
ECO_COPY := $(ERRCTL_COPY)
BASE_BUILD := $(LAYOUT_BUILD)
ECO_SPARE_PATCHES := eco/errctl_$(GRADE).tsv
ECO_PATCH_SCRIPTS := scripts/eco_patch.py
else ifeq ($(ECO),table_reset)
ECO_COPY := $(TABLE_RESET_COPY)
BASE_BUILD := $(if $(VARIANT),$(LAYOUT_BUILD),$(ERRCTL_COPY)/flow$(GRADE_SUFFIX))
ECO_SPARE_PATCHES := $(if $(VARIANT),,eco/errctl_$(GRADE).tsv) eco/table_reset_$(or $(VARIANT),$(GRADE)).tsv
ECO_PATCH_SCRIPTS := scripts/eco_patch_table_reset.py scripts/eco_patch.py
else
$(error ECO is empty, errctl or table_reset, not $(ECO))
endif
ifneq ($(ECO),)
DESIGN_JSON := $(ECO_COPY)/design$(LAYOUT_SUFFIX).json
FLOW_BUILD := $(ECO_COPY)/flow$(LAYOUT_SUFFIX)
VARIANT_SUFFIX := $(LAYOUT_SUFFIX)_$(ECO)
ECO_SPARE_PATCH := $(lastword $(ECO_SPARE_PATCHES))
endif

# a description in a copy of the sources is read as make starts, so the copies are made first where it is missing
ifneq ($(filter build/eco/%,$(DESIGN_JSON)),)
ifneq ($(shell test -f $(DESIGN_JSON) && echo found),found)
$(info $(DESIGN_JSON) is missing: making the copies of the sources first)
$(shell $(MAKE) --no-print-directory VARIANT= ECO= eco-copy 1>&2)
ifneq ($(shell test -f $(DESIGN_JSON) && echo found),found)
$(error $(DESIGN_JSON) is still missing after make eco-copy)
endif
endif
endif
SIGNOFF_CONFIG := signoff/kodiak_rdoq$(VARIANT_SUFFIX).toml
SIGNOFF_THREADS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

include tools/sim.mk

.PHONY: test model-test model-cases function sim own-checks own-checks-fail signoff

# reference model: unit tests, and the committed cases against a fresh copy
model-test:
	$(MAKE) -C model test
	$(MAKE) -C model check-cases

model-cases:
	$(MAKE) -C model cases

# the sign-off command's function group on the RTL and bench
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/function$(VARIANT_SUFFIX) \
	    -j $(SIGNOFF_THREADS)

sim: sim-verilator


# implementation flow
include tools/tools.mk

TOP := kodiak_rdoq
# the grade's core clock period in ps, from its design description
CLK_PERIOD_PS := $(shell python3 -c 'import json, sys; print(round(1000 * [c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]))' $(DESIGN_JSON))
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# FLOW_BUILD, set above, is exported to the layout scripts, so it is set with := there: a make called from another
# build's make would take that build's folder from the environment if it were a default
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_OUTLINE ?= flow/outline.tcl

# each mode's constraints as the tools read them, one file each: in func the grade's core clocks
# (constraints/clocks_GRADE.sdc) ahead of constraints/func.sdc, as the sign-off configuration lists them; in shift
# constraints/shift.sdc alone; rewritten only when its content changes
CLOCK_SDC := constraints/clocks_$(GRADE).sdc
SDC_DIR := $(FLOW_BUILD)/constraints
FLOW_SDC := $(SDC_DIR)/func.sdc
MODE_SDC := $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
SDC_func := $(CLOCK_SDC) constraints/func.sdc
SDC_shift := constraints/shift.sdc

$(SDC_DIR)/%.sdc: $(call content,$(CLOCK_SDC) constraints/func.sdc constraints/shift.sdc)
	mkdir -p $(SDC_DIR)
	{ echo "# generated by the Makefile from $(SDC_$*), in that order; do not edit"; \
	    for file in $(SDC_$*); do echo; echo "# $$file"; cat $$file; done; } > $@.part
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi
REPORTS := $(FLOW_BUILD)/reports
OPENROAD ?= openroad

export FLOW_BUILD FLOW_OUTLINE FLOW_SDC FLOW_PINS FLOW_SPARE_PLAN FLOW_LANE_FENCES
export CLOCK_TREE_BUFFERS HOLD_MARGIN_TREE_PS HOLD_MARGIN_ROUTE_PS HOLD_MARGIN_ECO_PS HOLD_REPAIR_CELLS SCAN_TREE_ORDER \
    LITE_CLK_ROUTED_BALANCE CLOCK_PORT_BUFFER CLOCK_SLEW_REPAIR CLOCK_TREE_SLEW_PS
export FLOW_NETLIST := $(SYNTH_NETLIST)

.PHONY: synth outline floorplan place route reports picture flow-check floorplan-check floorplan-check-fails \
    equivalence signoff-early flow-ci flow-check-fails

# a stage is redone when the content of its sources changes, not their dates
STAMPS := build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

.PHONY: FORCE
FORCE:

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_SDC) $(call content,tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES))
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cell_count.txt

# the compact derivative's pins, moved from the grades' list onto its outline
.PHONY: pins-compact
pins-compact:
	python3 scripts/pin_remap.py flow/pins.tcl --old 203.31 135.54 --new 181.44 120.96 \
	    --source "flow/pins.tcl for the compact outline (make pins-compact)" > flow/pins_compact.tcl

# the eight-lane derivative's pins, moved from the grades' list onto its outline
.PHONY: pins-x8
pins-x8:
	python3 scripts/pin_remap.py flow/pins.tcl --old 203.31 135.54 --new 255.15 170.10 \
	    --source "flow/pins.tcl for the eight-lane outline (make pins-x8)" > flow/pins_x8.tcl

# the outline is sized once from synthesis and then kept
outline: $(SYNTH_NETLIST)
	$(PLACE_ROUTE_COMMAND) flow/size_outline.tcl > $(FLOW_BUILD)/size_outline.log 2>&1
	cat $(FLOW_OUTLINE)

$(FLOW_BUILD)/%.odb: | $(FLOW_BUILD)/logs
	$(PLACE_ROUTE_COMMAND) flow/$(STAGE_SCRIPT) > $(FLOW_BUILD)/logs/$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$*.log; exit 1; }

$(FLOW_BUILD)/logs:
	mkdir -p $@ $(REPORTS)

$(FLOW_BUILD)/1_floorplan.odb: STAGE_SCRIPT = floorplan.tcl
$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SDC) $(call content,$(FLOW_OUTLINE) flow/setup.tcl flow/floorplan.tcl $(FLOW_PINS) flow/pdn.tcl)
$(FLOW_BUILD)/2_scan_swap.odb: STAGE_SCRIPT = scan_swap.tcl
$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/1_floorplan.odb $(call content,flow/scan_swap.tcl)
$(FLOW_BUILD)/3_place_global.odb: STAGE_SCRIPT = place.tcl
$(FLOW_BUILD)/3_place_global.odb: $(FLOW_BUILD)/2_scan_swap.odb $(call content,flow/place.tcl $(FLOW_LANE_FENCES))
$(FLOW_BUILD)/3_spares.odb: STAGE_SCRIPT = spares.tcl
$(FLOW_BUILD)/3_spares.odb: $(FLOW_BUILD)/3_place_global.odb $(call content,flow/spares.tcl $(FLOW_SPARE_PLAN))
$(FLOW_BUILD)/4_scan_stitch.odb: STAGE_SCRIPT = scan_stitch.tcl
$(FLOW_BUILD)/4_scan_stitch.odb: $(FLOW_BUILD)/3_spares.odb $(call content,flow/scan_stitch.tcl)
$(FLOW_BUILD)/5_place_detail.odb: STAGE_SCRIPT = detail_place.tcl
$(FLOW_BUILD)/5_place_detail.odb: $(FLOW_BUILD)/4_scan_stitch.odb $(call content,flow/detail_place.tcl)
$(FLOW_BUILD)/6_route_global.odb: STAGE_SCRIPT = global_route.tcl
$(FLOW_BUILD)/6_route_global.odb: $(FLOW_BUILD)/5_place_detail.odb $(call content,flow/global_route.tcl)

# Up to global route the stages time the slow corner alone. A later stage's target passes its corners on to the
# stages it needs, so these are set here, or a clean build would place with both corners and an incremental one not.
PLACE_STAGES := 1_floorplan 2_scan_swap 3_place_global 3_spares 4_scan_stitch 5_place_detail 6_route_global
$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(PLACE_STAGES))): export FLOW_CORNERS = slow

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/5_place_detail.odb
route: $(FLOW_BUILD)/6_route_global.odb

reports: $(FLOW_BUILD)/6_route_global.odb $(call content,flow/report.tcl flow/path_groups.tcl)
	for stage in 4_scan_stitch 5_place_detail 6_route_global; do \
	    REPORT_STAGE=$$stage $(PLACE_ROUTE_COMMAND) flow/report.tcl > $(FLOW_BUILD)/logs/report_$$stage.log 2>&1 \
	        || exit 1; done
	python3 flow/worst_paths.py $(REPORTS) > $(REPORTS)/worst_paths.txt
	REPORT_STAGE=6_route_global $(PLACE_ROUTE_COMMAND) flow/path_groups.tcl > $(FLOW_BUILD)/logs/path_groups.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/logs/path_groups.log; exit 1; }
	python3 -c 'import re, sys; area = float(open(sys.argv[1]).read().split()[1]); \
	    width, height = map(float, re.search(r"core ([\d.]+) x ([\d.]+) um", open(sys.argv[2]).read()).groups()); \
	    print(f"starting utilization {100 * area / (width * height):.1f}% (synthesized cells and macros " \
	        f"{area:.0f} um2 over a core of {width * height:.0f} um2)")' \
	    $(SYNTH_DIR)/synth_area.txt $(FLOW_OUTLINE) > $(REPORTS)/starting_utilization.txt
	cat $(REPORTS)/starting_utilization.txt $(REPORTS)/*_summary.txt $(REPORTS)/6_route_global_path_groups.txt

# use of each routing layer at global route, and congestion maps of M4 to M7 from the router's guides
.PHONY: congestion
CONGESTION_GUIDES := $(FLOW_BUILD)/6_route_global.guide
congestion: $(FLOW_BUILD)/6_route_global.odb $(call content,flow/congestion.tcl scripts/congestion_map.py)
	CONGESTION_GUIDES=$(CONGESTION_GUIDES) $(PLACE_ROUTE_COMMAND) flow/congestion.tcl \
	    > $(FLOW_BUILD)/logs/congestion.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/congestion.log; exit 1; }
	sed -n '/Final congestion report/,/^Total /p' $(FLOW_BUILD)/logs/congestion.log > $(REPORTS)/congestion_layers.txt
	grep -E '$(ROUTER_ROUTE_SUMMARY)|Total wirelength' $(FLOW_BUILD)/logs/congestion.log >> $(REPORTS)/congestion_layers.txt
	grep -q '^Total ' $(REPORTS)/congestion_layers.txt
	python3 scripts/congestion_map.py $(CONGESTION_GUIDES) $(FLOW_BUILD)/6_route_global.def --layers M4 M5 M6 M7 \
	    --png $(REPORTS)/congestion_map.png >> $(REPORTS)/congestion_layers.txt
	cat $(REPORTS)/congestion_layers.txt

# the layout at global route, or the final one with PICTURE_STAGE=final
PICTURE_STAGE ?= 6_route_global
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FLOW_BUILD)/layout_$(PICTURE_STAGE).png \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

# gates of the flow: constraints that match, constrained endpoints, legal macros, joined supplies
flow-check: $(FLOW_BUILD)/5_place_detail.odb $(MODE_SDC) $(call content,flow/check.tcl)
	CHECK_STAGE=5_place_detail CHECK_SDC="$(MODE_SDC)" $(PLACE_ROUTE_COMMAND) flow/check.tcl \
	    > $(FLOW_BUILD)/logs/check.log 2>&1 || { grep -E '^FAIL|check:' $(FLOW_BUILD)/logs/check.log; exit 1; }
	tail -1 $(FLOW_BUILD)/logs/check.log

# in ECO mode the base layout's, whose cells the ECO leaves in place
floorplan-check: $(LAYOUT_BUILD)/5_place_detail.odb
	mkdir -p $(REPORTS)
	python3 scripts/check_floorplan.py --utilization $(FLOORPLAN_UTILIZATION) --floorplan $(LAYOUT_BUILD)/1_floorplan.def \
	    --placed $(LAYOUT_BUILD)/5_place_detail.def > $(REPORTS)/floorplan_check.txt \
	    || { grep -E '^FAIL|check:' $(REPORTS)/floorplan_check.txt; exit 1; }
	tail -1 $(REPORTS)/floorplan_check.txt

# the floorplan check must reject a layout with planted faults
floorplan-check-fails: $(FLOW_BUILD)/5_place_detail.odb
	python3 tests/cases/mutate_floorplan.py $(FLOW_BUILD)/5_place_detail.def $(FLOW_BUILD)/faulty_placed.def
	if python3 scripts/check_floorplan.py --utilization $(FLOORPLAN_UTILIZATION) --floorplan $(FLOW_BUILD)/1_floorplan.def \
	    --placed $(FLOW_BUILD)/faulty_placed.def > $(REPORTS)/floorplan_check_faulty.txt; then \
	    echo "floorplan check passed a faulty layout"; exit 1; fi
	for fault in 'faces east, west expected' 'lies in the pin-edge strip' 'west expected' 'of the M7 tracks'; do \
	    grep -q "^FAIL.*$$fault" $(REPORTS)/floorplan_check_faulty.txt || { echo "not caught: $$fault"; exit 1; }; done
	echo "floorplan check rejects the faulty layout"

equivalence: EQUIV_DIR = $(realpath $(FLOW_BUILD))/equivalence
equivalence: EQUIV_NETLIST = $(FLOW_BUILD)/5_place_detail.v
equivalence: $(FLOW_BUILD)/5_place_detail.odb
	$(equivalence_recipe)

signoff-early: $(FLOW_BUILD)/5_place_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_place_detail.def --out $(FLOW_BUILD)/signoff_early -j 4

flow-ci: flow-check floorplan-check floorplan-check-fails equivalence signoff-early

# the flow gates must reject a layout with planted faults
flow-check-fails: $(FLOW_BUILD)/5_place_detail.odb
	$(PLACE_ROUTE_COMMAND) tests/cases/break_layout.tcl > $(FLOW_BUILD)/logs/break_layout.log 2>&1
	if FLOW_SDC=tests/cases/unmatched.sdc CHECK_STAGE=faulty_placed CHECK_SDC=tests/cases/unmatched.sdc \
	    $(PLACE_ROUTE_COMMAND) flow/check.tcl > $(FLOW_BUILD)/logs/check_faulty.log 2>&1; then \
	    echo "flow gates passed a faulty layout"; exit 1; fi
	for fault in 'no object for' 'timing:' 'overlaps' 'not fixed' 'supply pin'; do \
	    grep -q "^FAIL.*$$fault" $(FLOW_BUILD)/logs/check_faulty.log || { echo "not caught: $$fault"; exit 1; }; done
	echo "flow gates reject the faulty layout"

# clock tree, detailed route and the finished layout; from the tree on, hold is repaired at the fast corner too
LATE_CORNERS := slow fast
FINAL_STAGE ?= $(if $(ECO),10_functional_eco,9_eco)
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_SPEF := $(FLOW_BUILD)/$(TOP).spef
GDS := $(FLOW_BUILD)/$(TOP).gds
VIEWS := $(FLOW_BUILD)/views
HANDOFF := build/handoff$(VARIANT_SUFFIX)
KLAYOUT ?= klayout

.PHONY: cts detail-route eco functional-eco finish gds final-reports clocks-check clocks-check-fails m7-check m7-check-fails \
    views handoff layout-check floorplan-picture

$(FLOW_BUILD)/7_cts.odb: STAGE_SCRIPT = cts.tcl
$(FLOW_BUILD)/7_cts.odb: export FLOW_CORNERS = $(LATE_CORNERS)
$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_route_global.odb $(FLOW_BUILD)/tree_options.txt \
    $(call content,flow/cts.tcl flow/setup.tcl flow/scan_tree_order.tcl)

# the tree builder's options and the settings of each later stage, rewritten only when they change, so that the
# stage is redone then
STAGE_SETTINGS_tree := $(TREE_BUILDER_OPTIONS) buffers=$(CLOCK_TREE_BUFFERS) hold=$(HOLD_MARGIN_TREE_PS) \
    cells=$(HOLD_REPAIR_CELLS) scan=$(SCAN_TREE_ORDER) port=$(CLOCK_PORT_BUFFER)
STAGE_SETTINGS_route := hold=$(HOLD_MARGIN_ROUTE_PS) cells=$(HOLD_REPAIR_CELLS)
STAGE_SETTINGS_eco := hold=$(HOLD_MARGIN_ECO_PS) cells=$(HOLD_REPAIR_CELLS) lite=$(LITE_CLK_ROUTED_BALANCE) \
    slew=$(CLOCK_SLEW_REPAIR) aim=$(CLOCK_TREE_SLEW_PS)
$(FLOW_BUILD)/%_options.txt: FORCE
	mkdir -p $(FLOW_BUILD)
	echo '$(STAGE_SETTINGS_$*)' > $@.part
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi
$(FLOW_BUILD)/8_route.odb: STAGE_SCRIPT = route.tcl
$(FLOW_BUILD)/8_route.odb: export FLOW_CORNERS = $(LATE_CORNERS)
$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/7_cts.odb $(FLOW_BUILD)/route_options.txt $(call content,flow/route.tcl)
$(FLOW_BUILD)/8_route_extracted.spef: $(FLOW_BUILD)/8_route.odb $(call content,flow/extract_rc.tcl flow/via_resistance.tcl)
	EXTRACT_DEF=$(FLOW_BUILD)/8_route.def EXTRACT_SPEF=$@ $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	    flow/extract_rc.tcl > $(FLOW_BUILD)/logs/8_route_extract.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/8_route_extract.log; exit 1; }
$(FLOW_BUILD)/9_eco.odb: STAGE_SCRIPT = eco.tcl
$(FLOW_BUILD)/9_eco.odb: export FLOW_CORNERS = $(LATE_CORNERS)
$(FLOW_BUILD)/9_eco.odb: export ECO_SPEF = $(FLOW_BUILD)/8_route_extracted.spef
$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route_extracted.spef $(FLOW_BUILD)/eco_options.txt \
    $(call content,flow/eco.tcl flow/lite_clk_balance.tcl flow/clock_slew.tcl)

cts: $(FLOW_BUILD)/7_cts.odb
detail-route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/9_eco.odb

# The ECOs' copies of the sources. make eco-copy applies eco/errctl.patch to a copy of rtl/ and tb/, and
# eco/table_reset.patch after it to a second copy, and writes each copy's design descriptions; every patch must
# apply exactly, without fuzz or offset. An ECO's stage reads its start layout, writes the spare-cell patch from it,
# which must equal the committed one, and wires it in, leaving the start's build folder as it is.
ECO_SOURCE_PATCH := eco/errctl.patch
TABLE_RESET_SOURCE_PATCH := eco/table_reset.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f) design.json design_1000.json)
PATCH_COMMAND := patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

# copy_sources FOLDER, PATCHES
define copy_sources
rm -rf $(1)/rtl $(1)/tb $(1)/lanes8 $(1)/patch.log && mkdir -p $(1)
cp -r rtl tb $(1)/
for patch in $(2); do $(PATCH_COMMAND) -d $(1) < $$patch >> $(1)/patch.log 2>&1 \
    || { cat $(1)/patch.log; exit 1; }; done
! grep -E 'offset|fuzz' $(1)/patch.log
python3 scripts/eco_design.py design_1000.json $(1) > $(1)/design_1000.json
python3 scripts/eco_design.py design.json $(1) > $(1)/design_compact.json
python3 scripts/eco_design.py design.json $(1) --lanes 8 --lanes-folder $(1)/lanes8 > $(1)/design_x8.json
python3 scripts/eco_design.py design.json $(1) > $(1)/design.json
endef

.PHONY: eco-copy eco-copy-fails eco-layout table-cut-fails
eco-copy: $(ERRCTL_COPY)/design.json $(TABLE_RESET_COPY)/design.json
$(ERRCTL_COPY)/design.json: $(call content,$(ECO_SOURCE_PATCH) scripts/eco_design.py $(ECO_SOURCES))
	$(call copy_sources,$(ERRCTL_COPY),$(ECO_SOURCE_PATCH))

$(TABLE_RESET_COPY)/design.json: $(call content,$(ECO_SOURCE_PATCH) $(TABLE_RESET_SOURCE_PATCH) scripts/eco_design.py \
    $(ECO_SOURCES))
	$(call copy_sources,$(TABLE_RESET_COPY),$(ECO_SOURCE_PATCH) $(TABLE_RESET_SOURCE_PATCH))

# the copy must not be made from sources that the patch no longer fits
ECO_COPY_FAULTY := build/eco/faulty
eco-copy-fails:
	rm -rf $(ECO_COPY_FAULTY) && mkdir -p $(ECO_COPY_FAULTY)
	cp -r rtl tb $(ECO_COPY_FAULTY)/
	sed -i 's/^  assign is_status = addr_q == 10.h002;/  assign is_status = addr_q == 10'\''h003;/' \
	    $(ECO_COPY_FAULTY)/rtl/rdoq_axil.sv
	! cmp -s rtl/rdoq_axil.sv $(ECO_COPY_FAULTY)/rtl/rdoq_axil.sv
	if $(PATCH_COMMAND) --dry-run -d $(ECO_COPY_FAULTY) < $(ECO_SOURCE_PATCH) > $(ECO_COPY_FAULTY)/patch.log 2>&1; then \
	    echo "the patch applied to changed sources"; exit 1; fi
	grep 'FAILED' $(ECO_COPY_FAULTY)/patch.log
	echo "the patch does not apply to the changed sources"

# the copy's table_reset run, with its cut writes, must fail with the ERRCTL copy's rdoq_tables.sv, which lacks
# the mend
TABLE_CUT_FAULTY := build/eco/table_cut_faulty
table-cut-fails: eco-copy
	rm -rf $(TABLE_CUT_FAULTY) && mkdir -p $(TABLE_CUT_FAULTY)
	cp -r $(TABLE_RESET_COPY)/rtl $(TABLE_RESET_COPY)/tb $(TABLE_CUT_FAULTY)/
	cp $(ERRCTL_COPY)/rtl/rdoq_tables.sv $(TABLE_CUT_FAULTY)/rtl/
	! cmp -s $(TABLE_RESET_COPY)/rtl/rdoq_tables.sv $(TABLE_CUT_FAULTY)/rtl/rdoq_tables.sv
	if $(MAKE) --no-print-directory sim-quick-table_reset SIM_BUILD=$(TABLE_CUT_FAULTY)/sim \
	    SIM_RTL="$$(echo $(TABLE_CUT_FAULTY)/rtl/*.sv $(TABLE_CUT_FAULTY)/tb/models/*.sv)" \
	    SIM_BENCH=$(TABLE_CUT_FAULTY)/tb/kodiak_rdoq_tb.sv > $(TABLE_CUT_FAULTY)/make.log 2>&1; then \
	    cat $(TABLE_CUT_FAULTY)/make.log; echo "the table_reset run passed the unmended tables"; exit 1; fi
	grep -E '^ERROR|FAIL' $(TABLE_CUT_FAULTY)/make.log | head -5
	grep -q '^ERROR.*rst_n low at edges 4 to 5 after its acceptance (2 cycles)' \
	    $(call sim_quick_log,$(TABLE_CUT_FAULTY)/sim,table_reset) || { echo "not caught: a two-cycle reset from edge 4"; exit 1; }
	echo "the table_reset run fails on the unmended tables"

# the start layouts, then each ECO's copy and layout, and the delivered ECO's hand-off set
.PHONY: eco-handoff layout-digests layout-digests-fails
eco-layout: eco-copy
	$(MAKE) ECO= finish
	$(if $(VARIANT),,$(MAKE) ECO=errctl finish)
	$(MAKE) ECO=table_reset finish

eco-handoff: eco-layout
	$(MAKE) ECO=table_reset handoff

# checksums of the layouts of a grade or derivative, its ECOs' too: the final DEF, and the GDS with its write dates
# set to zero
ECO_FLOW_BUILD := $(ERRCTL_COPY)/flow$(GRADE_SUFFIX)
DIGEST_BUILDS := $(LAYOUT_BUILD) $(if $(VARIANT),,$(ECO_FLOW_BUILD)) \
    $(if $(filter build/flow_x8_r17,$(LAYOUT_BUILD)),,$(TABLE_RESET_COPY)/flow$(LAYOUT_SUFFIX))
layout-digests:
	sha256sum $(addsuffix /final.def,$(DIGEST_BUILDS))
	python3 scripts/gds_digest.py $(addsuffix /$(TOP).gds,$(DIGEST_BUILDS))

# the GDS digest must fail on a stream that is cut off
layout-digests-fails:
	mkdir -p build/digest
	head -c 100000 $(ECO_FLOW_BUILD)/$(TOP).gds > build/digest/cut.gds
	if python3 scripts/gds_digest.py build/digest/cut.gds > build/digest/cut.txt; then \
	    echo "GDS digest passed a cut-off stream"; exit 1; fi
	grep '^FAIL: .*cut off' build/digest/cut.txt

ECO_PATCH_COMMAND = python3 $(firstword $(ECO_PATCH_SCRIPTS)) $(BASE_BUILD)/$(TOP).v $(BASE_BUILD)/final.def

.PHONY: eco-patch eco-checks
$(FLOW_BUILD)/eco_patch.tsv: $(call content,$(BASE_BUILD)/final.def $(BASE_BUILD)/$(TOP).v $(ECO_PATCH_SCRIPTS) \
    $(ECO_SPARE_PATCH)) | $(FLOW_BUILD)/logs
	$(ECO_PATCH_COMMAND) --out $@.new --report $(REPORTS)/eco_patch.txt > /dev/null
	cmp $@.new $(ECO_SPARE_PATCH) || { echo "the base layout gives another patch than $(ECO_SPARE_PATCH)"; exit 1; }
	mv $@.new $@

# writes the committed patch again from the base layout, after a change of the generator
eco-patch:
	mkdir -p $(REPORTS)
	$(ECO_PATCH_COMMAND) --out $(ECO_SPARE_PATCH) --report $(REPORTS)/eco_patch.txt

$(FLOW_BUILD)/10_functional_eco.odb: STAGE_SCRIPT = functional_eco.tcl
$(FLOW_BUILD)/10_functional_eco.odb: export FLOW_CORNERS = $(LATE_CORNERS)
$(FLOW_BUILD)/10_functional_eco.odb: export ECO_START = $(BASE_BUILD)/final.odb
$(FLOW_BUILD)/10_functional_eco.odb: export ECO_PATCH = $(FLOW_BUILD)/eco_patch.tsv
$(FLOW_BUILD)/10_functional_eco.odb: $(FLOW_BUILD)/eco_patch.tsv $(FLOW_SDC) $(call content,flow/functional_eco.tcl)

functional-eco: $(FLOW_BUILD)/10_functional_eco.odb

# the masks of the revision: GDS layers whose shapes differ from the base layout's GDS, read with the klayout
# module of PYTHON_EXE
.PHONY: mask-list mask-list-fails
PYTHON_EXE ?= python3
BASE_GDS := $(BASE_BUILD)/$(TOP).gds
mask-list: $(GDS)
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/mask_list.py $(BASE_GDS) $(GDS) --top $(TOP) \
	    --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(REPORTS)/mask_list.txt \
	    || { cat $(REPORTS)/mask_list.txt; exit 1; }
	cat $(REPORTS)/mask_list.txt

# the mask list must reject a GDS with a cell moved and a shape on the Active layer
mask-list-fails: $(GDS)
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) tests/cases/break_gds.py $(GDS) $(FLOW_BUILD)/faulty.gds
	if $(PYTHON_EXE) scripts/mask_list.py $(BASE_GDS) $(FLOW_BUILD)/faulty.gds --top $(TOP) \
	    --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(REPORTS)/mask_list_faulty.txt; then \
	    echo "mask list passed a faulty GDS"; exit 1; fi
	grep '^FAIL' $(REPORTS)/mask_list_faulty.txt
	for fault in 'cell placements differ' 'layer Active .* not a metal or via layer'; do \
	    grep -q "^FAIL: $$fault" $(REPORTS)/mask_list_faulty.txt || { echo "not caught: $$fault"; exit 1; }; done
	echo "mask list rejects the faulty GDS"

# the ECO's abstract against the base layout's
.PHONY: footprint-check-base
footprint-check-base: $(VIEWS)/$(TOP).lef
	python3 scripts/check_footprint.py $(BASE_BUILD)/views/$(TOP).lef $(VIEWS)/$(TOP).lef

# the ECO's own checks and reports, in make signoff; the base GDS and views are built first
eco-checks: spare-check-patch-fails footprint-check-base mask-list mask-list-fails

# final DEF, database, netlists and parasitics of the stage that is handed off: the hold ECO on the routed layout,
# or in ECO mode the functional ECO on the base layout (FINAL_STAGE=8_route hands off the base without its hold ECO)
finish: $(FINAL_DEF)
$(FINAL_DEF): $(FLOW_BUILD)/$(FINAL_STAGE).odb $(call content,flow/finish.tcl)
	FINISH_STAGE=$(FINAL_STAGE) FLOW_CORNERS="$(LATE_CORNERS)" $(PLACE_ROUTE_COMMAND) flow/finish.tcl \
	    > $(FLOW_BUILD)/logs/finish.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/finish.log; exit 1; }

gds: $(GDS)
$(GDS): $(FINAL_DEF) $(call content,flow/merge_gds.py)
	MERGE_DEF=$(FINAL_DEF) MERGE_GDS=$@ MERGE_TOP=$(TOP) $(KLAYOUT) -zz -r flow/merge_gds.py \
	    > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(FLOW_BUILD)/logs/gds.log

# cells coloured by unit, macros and pins, for the README (copied to doc/floorplan.png)
FLOORPLAN_PICTURE_DEF ?= $(FINAL_DEF)
floorplan-picture: $(FLOORPLAN_PICTURE_DEF) flow/floorplan_picture.py
	mkdir -p $(REPORTS)
	PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) PICTURE_PNG=$(REPORTS)/floorplan_units.png $(KLAYOUT) -zz \
	    -r flow/floorplan_picture.py > $(FLOW_BUILD)/logs/floorplan_picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/floorplan_picture.log; exit 1; }
	grep "^floorplan picture:" $(FLOW_BUILD)/logs/floorplan_picture.log | tee $(REPORTS)/floorplan_units.txt

# the functional ECO's patch drawn over the final layout's cells
.PHONY: patch-picture
patch-picture: $(FINAL_DEF) flow/floorplan_picture.py
	mkdir -p $(REPORTS)
	PICTURE_PATCH=$(ECO_SPARE_PATCH) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(REPORTS)/patch.png PICTURE_WIDTH=1200 \
	    $(KLAYOUT) -zz -r flow/floorplan_picture.py > $(FLOW_BUILD)/logs/patch_picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/patch_picture.log; exit 1; }
	tail -1 $(FLOW_BUILD)/logs/patch_picture.log

# setup and hold of both modes at both corners on the extracted layout
final-reports: $(FINAL_DEF) flow/report.tcl $(MODE_SDC)
	for mode in func shift; do \
	    FLOW_SDC=$(SDC_DIR)/$$mode.sdc FLOW_CORNERS="$(LATE_CORNERS)" REPORT_STAGE=final REPORT_LABEL=final_$$mode \
	        REPORT_SPEF=$(FINAL_SPEF) $(PLACE_ROUTE_COMMAND) flow/report.tcl \
	        > $(FLOW_BUILD)/logs/report_final_$$mode.log 2>&1 || exit 1; done
	cat $(REPORTS)/final_func_summary.txt $(REPORTS)/final_shift_summary.txt

# setup by path group at SS on the finished layout's parasitics: the choice loop lane by lane, the ports, the SRAMs
.PHONY: final-path-groups
final-path-groups: $(FINAL_DEF) $(FLOW_SDC)
	REPORT_STAGE=final REPORT_SPEF=$(FINAL_SPEF) $(PLACE_ROUTE_COMMAND) flow/path_groups.tcl \
	    > $(FLOW_BUILD)/logs/final_path_groups.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/final_path_groups.log; exit 1; }
	cat $(REPORTS)/final_path_groups.txt

# skew and insertion delay at the registers and SRAMs, per clock and corner
CLOCK_TABLE := $(REPORTS)/clock_arrivals.tsv
$(CLOCK_TABLE): $(FINAL_DEF) $(call content,flow/clock_arrivals.tcl)
	CLOCK_STAGE=final CLOCK_SPEF=$(FINAL_SPEF) CLOCK_TABLE=$@ FLOW_CORNERS="$(LATE_CORNERS)" \
	    $(PLACE_ROUTE_COMMAND) flow/clock_arrivals.tcl > $(FLOW_BUILD)/logs/clock_arrivals.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/clock_arrivals.log; exit 1; }

clocks-check: $(CLOCK_TABLE)
	python3 scripts/check_clocks.py $(CLOCK_TABLE) --period-ps $(CLK_PERIOD_PS) > $(REPORTS)/clock_check.txt \
	    || { grep -E '^FAIL|check:' $(REPORTS)/clock_check.txt; exit 1; }
	tail -1 $(REPORTS)/clock_check.txt

# the clock check must reject a table with one register clocked 100 ps late
clocks-check-fails: $(CLOCK_TABLE)
	awk -F'\t' -v OFS='\t' '!done && $$3 == "register" && $$2 == "slow" { $$5 += 100; $$6 += 100; done = 1 } 1' \
	    $(CLOCK_TABLE) > $(REPORTS)/clock_arrivals_faulty.tsv
	if python3 scripts/check_clocks.py $(REPORTS)/clock_arrivals_faulty.tsv --period-ps $(CLK_PERIOD_PS) > $(REPORTS)/clock_check_faulty.txt; then \
	    echo "clock check passed a faulty table"; exit 1; fi
	grep -q '^FAIL.*register skew' $(REPORTS)/clock_check_faulty.txt || { echo "not caught: register skew"; exit 1; }
	echo "clock check rejects the faulty table"

m7-check: $(FINAL_DEF)
	python3 scripts/check_m7.py $(FINAL_DEF) --tech-lef $(TECH_LEF) > $(REPORTS)/m7_check.txt \
	    || { grep -E '^FAIL|check:' $(REPORTS)/m7_check.txt; exit 1; }
	tail -1 $(REPORTS)/m7_check.txt

# the M7 check must reject a layout with a signal wire on a reserved track
m7-check-fails: $(FINAL_DEF)
	awk '/^NETS / { nets = 1 } nets == 1 && /\+ ROUTED/ { print; print "      NEW M7 ( 16 1000 ) ( * 50000 )"; \
	    nets = 2; next } 1' $(FINAL_DEF) > $(FLOW_BUILD)/faulty_m7.def
	if python3 scripts/check_m7.py $(FLOW_BUILD)/faulty_m7.def --tech-lef $(TECH_LEF) \
	    > $(REPORTS)/m7_check_faulty.txt; then echo "M7 check passed a faulty layout"; exit 1; fi
	grep -q '^FAIL.*reach into the reserved tracks' $(REPORTS)/m7_check_faulty.txt \
	    || { echo "not caught: wire on a reserved track"; exit 1; }
	echo "M7 check rejects the faulty layout"

# abstract and timing views, one corner a session
views: $(VIEWS)/$(TOP).lef
$(VIEWS)/$(TOP).lef: $(FINAL_DEF) $(FLOW_SDC) $(call content,flow/views.tcl flow/abstract.tcl flow/extract_rc.tcl flow/via_resistance.tcl)
	mkdir -p $(VIEWS)
	EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$(VIEWS)/extracted.spef $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	    flow/extract_rc.tcl > $(FLOW_BUILD)/logs/views_extract.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/views_extract.log; exit 1; }
	for corner in slow fast; do \
	    FLOW_CORNERS=$$corner $(PLACE_ROUTE_COMMAND) flow/views.tcl > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/logs/views_$$corner.log; exit 1; }; done

# the SPEF handed off is the one the views were timed with, extracted as sign-off extracts; the SDC of each
# mode and corner has its port budgets resolved against the clock tree of that netlist and SPEF
HANDOFF_CASES := func_ss func_ff shift_ss shift_ff
STA ?= sta
HANDOFF_STA = $(STA) -no_init -no_splash -threads 4 -exit

handoff: $(GDS) $(VIEWS)/$(TOP).lef $(MODE_SDC)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	cp $(GDS) $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(FLOW_BUILD)/$(TOP).v $(HANDOFF)/
	cp $(VIEWS)/extracted.spef $(HANDOFF)/$(TOP).spef
	for case in $(HANDOFF_CASES); do \
	    HANDOFF_ROLE=write HANDOFF_CORNER=$${case#*_} HANDOFF_MODE_SDC=$(SDC_DIR)/$${case%_*}.sdc \
	        HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_SPEF=$(HANDOFF)/$(TOP).spef \
	        HANDOFF_SDC=$(HANDOFF)/$(TOP)_$$case.sdc $(HANDOFF_STA) scripts/handoff_sdc.tcl \
	        > $(FLOW_BUILD)/logs/handoff_sdc_$$case.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/logs/handoff_sdc_$$case.log; exit 1; }; done
	ls -l $(HANDOFF)

# each hand-off SDC in a timing session of its own against the project's SDC, on the hand-off netlist and SPEF
.PHONY: handoff-sdc-check handoff-sdc-check-fails
HANDOFF_SDC_CHECK := $(FLOW_BUILD)/handoff_sdc_check
CHECK_HANDOFF_SDC = python3 scripts/check_handoff_sdc.py --work $(HANDOFF_SDC_CHECK) \
    --netlist $(HANDOFF)/$(TOP).v --spef $(HANDOFF)/$(TOP).spef --sta "$(HANDOFF_STA)"
case_mode = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_SDC_CHECK)/reference_%.tsv: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(MODE_SDC) \
    $(call content,scripts/handoff_sdc.tcl)
	$(CHECK_HANDOFF_SDC) reference --mode $(call case_mode,$*) --corner $(call case_corner,$*) \
	    --sdc $(SDC_DIR)/$(call case_mode,$*).sdc

handoff-sdc-check: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_SDC_CHECK)/reference_$(case).tsv)
	mkdir -p $(REPORTS)
	status=0; for case in $(HANDOFF_CASES); do \
	    $(CHECK_HANDOFF_SDC) compare --mode $${case%_*} --corner $${case#*_} --sdc $(HANDOFF)/$(TOP)_$$case.sdc \
	        > $(REPORTS)/handoff_sdc_check_$$case.txt || status=1; \
	    cat $(REPORTS)/handoff_sdc_check_$$case.txt; done; exit $$status

# the hand-off SDC check must reject an SDC with one port's budget 20 ps off and another port's left out, an
# SDC that is missing, and a reference with a number it cannot read
HANDOFF_SDC_FAULTY := $(HANDOFF_SDC_CHECK)/faulty
handoff-sdc-check-fails: $(HANDOFF_SDC_CHECK)/reference_func_ss.tsv
	mkdir -p $(REPORTS) $(HANDOFF_SDC_FAULTY)
	python3 tests/cases/break_handoff_sdc.py $(HANDOFF)/$(TOP)_func_ss.sdc $(HANDOFF_SDC_FAULTY)/$(TOP)_func_ss.sdc
	if $(CHECK_HANDOFF_SDC) compare --mode func --corner ss --sdc $(HANDOFF_SDC_FAULTY)/$(TOP)_func_ss.sdc \
	    --label faulty > $(REPORTS)/handoff_sdc_check_faulty.txt; then echo "hand-off SDC check passed a faulty SDC"; \
	    exit 1; fi
	rm -f $(HANDOFF_SDC_FAULTY)/missing.sdc
	if $(CHECK_HANDOFF_SDC) compare --mode func --corner ss --sdc $(HANDOFF_SDC_FAULTY)/missing.sdc \
	    >> $(REPORTS)/handoff_sdc_check_faulty.txt; then echo "hand-off SDC check passed a missing SDC"; exit 1; fi
	awk -F'\t' -v OFS='\t' '$$1 == "worst" { $$3 = "n/a" } 1' $(HANDOFF_SDC_CHECK)/reference_func_ss.tsv \
	    > $(HANDOFF_SDC_FAULTY)/reference_func_ss.tsv
	if $(CHECK_HANDOFF_SDC) compare --mode func --corner ss --sdc $(HANDOFF)/$(TOP)_func_ss.sdc \
	    --reference $(HANDOFF_SDC_FAULTY)/reference_func_ss.tsv >> $(REPORTS)/handoff_sdc_check_faulty.txt; then \
	    echo "hand-off SDC check passed an unreadable reference"; exit 1; fi
	cat $(REPORTS)/handoff_sdc_check_faulty.txt
	for fault in 'res_tlast setup slack .* ps apart' "cost_ready setup slack is timed with the project's constraints" \
	    'missing file .*missing.sdc' "unparsed number 'n/a'"; do \
	    grep -q "^FAIL func SS: $$fault" $(REPORTS)/handoff_sdc_check_faulty.txt \
	        || { echo "not caught: $$fault"; exit 1; }; done
	echo "hand-off SDC check rejects the faulty inputs"

# the committed LEF and Liberty views in handoff/ (handoff/1000/ for the 1 GHz grade), refreshed from the build, and
# the pin map from the LEF, which both grades share
.PHONY: handoff-views views-check views-check-fails
HANDOFF_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib
HANDOFF_VIEWS_DIR := handoff$(if $(VARIANT),/$(VARIANT),$(if $(GRADE_SUFFIX),/$(GRADE)))
handoff-views: $(VIEWS)/$(TOP).lef
	mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF_VIEWS_DIR)/
ifeq ($(VARIANT),)
	python3 scripts/lef_pin_map.py handoff/$(TOP).lef > doc/integration_pins.rst
	$(MAKE) footprint-check
else
	python3 scripts/lef_pin_map.py $(HANDOFF_VIEWS_DIR)/$(TOP).lef > doc/integration_pins_$(VARIANT).rst
endif

# each Liberty view in an empty top against the flat block at its corner
VIEWS_CHECK := $(FLOW_BUILD)/views_check
CHECK_VIEWS = python3 scripts/check_views.py compare --work $(VIEWS_CHECK) --netlist $(FLOW_BUILD)/$(TOP).v \
    --sta "$(STA) -no_init -no_splash -threads 4 -exit"

$(VIEWS_CHECK)/reference_%.tsv: $(FINAL_DEF) $(FLOW_SDC) $(call content,scripts/port_timing.tcl flow/via_resistance.tcl)
	python3 scripts/check_views.py reference --corner $* --work $(VIEWS_CHECK) --def $(FINAL_DEF) \
	    --sdc $(FLOW_SDC) --openroad "$(OPENROAD) -no_init -no_splash -threads 4 -exit"

views-check: $(VIEWS)/$(TOP).lef $(VIEWS_CHECK)/reference_ss.tsv $(VIEWS_CHECK)/reference_ff.tsv
	status=0; for corner in ss ff; do \
	    $(CHECK_VIEWS) --corner $$corner --liberty $(VIEWS)/$(TOP)_$$corner.lib > $(REPORTS)/views_check_$$corner.txt \
	        || status=1; cat $(REPORTS)/views_check_$$corner.txt; done; exit $$status

# the views check must reject a view that lost an early clock-to-output arc or had one scaled
views-check-fails: $(VIEWS)/$(TOP).lef $(VIEWS_CHECK)/reference_ss.tsv
	python3 tests/cases/break_view.py $(VIEWS)/$(TOP)_ss.lib $(VIEWS_CHECK)/faulty_ss.lib
	if $(CHECK_VIEWS) --corner ss --liberty $(VIEWS_CHECK)/faulty_ss.lib --label faulty_ss \
	    > $(REPORTS)/views_check_faulty.txt; then echo "views check passed a faulty view"; exit 1; fi
	cat $(REPORTS)/views_check_faulty.txt
	for fault in 'cost_ interface: cost_valid .* better' 'lvl_ interface: lvl_tdata\[0\] .* better'; do \
	    grep -q "^FAIL $$fault" $(REPORTS)/views_check_faulty.txt || { echo "not caught: $$fault"; exit 1; }; done
	echo "views check rejects the faulty view"

# both grades' committed abstracts, and their final layouts, must give the parent the same footprint
.PHONY: footprint-check footprint-check-fails footprint-check-layouts
FOOTPRINT_LEFS := handoff/$(TOP).lef handoff/1000/$(TOP).lef
FOOTPRINT_FAULTY := build/footprint
footprint-check:
	python3 scripts/check_footprint.py $(FOOTPRINT_LEFS)

footprint-check-layouts: build/flow/final.def build/flow_1000/final.def
	python3 scripts/check_footprint.py $(FOOTPRINT_LEFS) --def $^

# the eight-lane derivative's new layout must give the parent release 1.7's footprint (its abstract at commit e12eab7)
.PHONY: footprint-check-x8
X8_RELEASE_1_7_COMMIT := e12eab7
footprint-check-x8: $(VIEWS)/$(TOP).lef
	mkdir -p $(FOOTPRINT_FAULTY)
	git show $(X8_RELEASE_1_7_COMMIT):handoff/x8/$(TOP).lef > $(FOOTPRINT_FAULTY)/x8_release_1_7.lef
	python3 scripts/check_footprint.py $(FOOTPRINT_FAULTY)/x8_release_1_7.lef $(VIEWS)/$(TOP).lef

# the footprint check must reject a view with one pin moved by a track
footprint-check-fails:
	mkdir -p $(FOOTPRINT_FAULTY)
	awk '/^  PIN res_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; pin = 0 } 1' \
	    handoff/1000/$(TOP).lef > $(FOOTPRINT_FAULTY)/moved_pin.lef
	if python3 scripts/check_footprint.py handoff/$(TOP).lef $(FOOTPRINT_FAULTY)/moved_pin.lef \
	    > $(FOOTPRINT_FAULTY)/moved_pin.txt; then echo "footprint check passed a moved pin"; exit 1; fi
	cat $(FOOTPRINT_FAULTY)/moved_pin.txt
	grep -q '^FAIL LEF pin res_tvalid moved' $(FOOTPRINT_FAULTY)/moved_pin.txt || { echo "not caught: moved pin"; exit 1; }
	echo "footprint check rejects the moved pin"

# spare cells (specification, section "Spare cells"): the plan's clusters in the final layout and netlist, each
# spare flip-flop on a tree buffer; spare-check-placed reads the placed layout, before the tree, as CI builds it
.PHONY: spare-check spare-check-placed spare-check-fails
SPARE_CHECK = python3 scripts/check_spares.py --plan $(FLOW_SPARE_PLAN)
# the final layout of the functional ECO is checked against its patch
SPARE_PATCH = $(if $(filter 10_functional_eco,$(FINAL_STAGE)),$(addprefix --patch ,$(ECO_SPARE_PATCHES)))
spare-check: $(FINAL_DEF) $(call content,$(FLOW_SPARE_PLAN) scripts/check_spares.py)
	mkdir -p $(REPORTS)
	$(SPARE_CHECK) $(FINAL_DEF) $(FLOW_BUILD)/$(TOP).v --tree $(SPARE_PATCH) > $(REPORTS)/spare_check.txt \
	    || { cat $(REPORTS)/spare_check.txt; exit 1; }
	cat $(REPORTS)/spare_check.txt

spare-check-placed: $(FLOW_BUILD)/5_place_detail.odb $(call content,$(FLOW_SPARE_PLAN) scripts/check_spares.py)
	mkdir -p $(REPORTS)
	$(SPARE_CHECK) $(FLOW_BUILD)/5_place_detail.def $(FLOW_BUILD)/5_place_detail.v > $(REPORTS)/spare_check_placed.txt \
	    || { cat $(REPORTS)/spare_check_placed.txt; exit 1; }
	cat $(REPORTS)/spare_check_placed.txt

# the spare-cell check must reject a layout with an untied spare input and a missing cluster
spare-check-fails: $(FLOW_BUILD)/5_place_detail.odb
	mkdir -p $(REPORTS)
	python3 tests/cases/break_spares.py $(FLOW_BUILD)/5_place_detail.def $(FLOW_BUILD)/faulty_spares.def
	if $(SPARE_CHECK) $(FLOW_BUILD)/faulty_spares.def $(FLOW_BUILD)/5_place_detail.v \
	    > $(REPORTS)/spare_check_faulty.txt; then echo "spare-cell check passed a faulty layout"; exit 1; fi
	for fault in 'cluster spare_r2c4 missing' 'input spare_r3c4_nand2x1_0/A floats'; do \
	    grep -q "^FAIL: .*$$fault" $(REPORTS)/spare_check_faulty.txt || { echo "not caught: $$fault"; exit 1; }; done
	echo "spare-cell check rejects the faulty layout"

# the spare-cell check must reject the ECO layout against a patch that leaves out one spare gate in use
.PHONY: spare-check-patch-fails
spare-check-patch-fails: $(FINAL_DEF)
	awk -F'\t' 'NR == FNR { if ($$1 == "use" && $$4 != "SDFHx1" && left == "") left = $$2; next } $$2 != left' \
	    $(ECO_SPARE_PATCH) $(ECO_SPARE_PATCH) > $(FLOW_BUILD)/faulty_patch.tsv
	if $(SPARE_CHECK) $(FINAL_DEF) $(FLOW_BUILD)/$(TOP).v --tree \
	    $(addprefix --patch ,$(filter-out $(ECO_SPARE_PATCH),$(ECO_SPARE_PATCHES))) --patch $(FLOW_BUILD)/faulty_patch.tsv \
	    > $(REPORTS)/spare_check_patch_faulty.txt; then echo "spare-cell check passed a faulty patch"; exit 1; fi
	grep '^FAIL' $(REPORTS)/spare_check_patch_faulty.txt | head -3
	grep -q '^FAIL: .*in use but not in the patch' $(REPORTS)/spare_check_patch_faulty.txt \
	    || { echo "not caught: a spare in use left out of the patch"; exit 1; }
	echo "spare-cell check rejects the patch without one of its spares"

# worst slack into and out of the SRAMs, setup at the slow corner and hold at the fast one, on the views' parasitics
.PHONY: sram-paths
sram-paths: $(VIEWS)/$(TOP).lef $(FLOW_SDC)
	for process in SS FF; do \
	    SRAM_PATHS_PROCESS=$$process SRAM_PATHS_DEF=$(FINAL_DEF) SRAM_PATHS_SPEF=$(VIEWS)/extracted.spef \
	    SRAM_PATHS_SDC=$(FLOW_SDC) $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/sram_paths.tcl \
	        > $(FLOW_BUILD)/logs/sram_paths_$$process.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/sram_paths_$$process.log; exit 1; }; \
	done
	grep -h -E '^(SS max|FF min) ' $(FLOW_BUILD)/logs/sram_paths_SS.log $(FLOW_BUILD)/logs/sram_paths_FF.log \
	    | tee $(REPORTS)/sram_paths.txt
	test $$(wc -l < $(REPORTS)/sram_paths.txt) -eq 4

# worst setup slack at SS into each lane stage, on the views' parasitics
.PHONY: stage-slack
stage-slack: $(VIEWS)/$(TOP).lef $(FLOW_SDC) $(call content,flow/stage_slack.tcl)
	STAGE_SLACK_SPEF=$(VIEWS)/extracted.spef $(PLACE_ROUTE_COMMAND) flow/stage_slack.tcl \
	    > $(FLOW_BUILD)/logs/stage_slack.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/stage_slack.log; exit 1; }
	cat $(REPORTS)/stage_slack.txt

# Hold repair buffers of the finished layout at FF, by stage, kind of path and unit, with the slack of those paths
# before repair on the placement estimate and on the extraction of a sign-off run, and their area and power in
# that run. HOLD_SIGNOFF is that run's folder.
.PHONY: hold-report hold-report-fails
HOLD_SIGNOFF ?= build/signoff/kodiak_rdoq$(VARIANT_SUFFIX)
HOLD_TABLES := $(REPORTS)/hold_buffers_estimate.tsv $(REPORTS)/hold_buffers_extracted.tsv
HOLD_REPORT_COMMAND = python3 scripts/hold_buffers.py --tree-def $(FLOW_BUILD)/7_cts.def --route-def $(FLOW_BUILD)/8_route.def
hold-report: $(FINAL_DEF) $(FLOW_SDC) $(call content,flow/hold_buffers.tcl scripts/hold_buffers.py)
	test -f $(HOLD_SIGNOFF)/parasitics/FF.spef || { echo "no sign-off extraction in $(HOLD_SIGNOFF)"; exit 1; }
	FLOW_CORNERS=fast HOLD_PARASITICS=estimate HOLD_TABLE=$(REPORTS)/hold_buffers_estimate.tsv \
	    $(PLACE_ROUTE_COMMAND) flow/hold_buffers.tcl > $(FLOW_BUILD)/logs/hold_estimate.log 2>&1 & \
	FLOW_CORNERS=fast HOLD_PARASITICS=$(HOLD_SIGNOFF)/parasitics/FF.spef HOLD_TABLE=$(REPORTS)/hold_buffers_extracted.tsv \
	    $(PLACE_ROUTE_COMMAND) flow/hold_buffers.tcl > $(FLOW_BUILD)/logs/hold_extracted.log 2>&1 & \
	wait %1 && wait %2 || { tail -5 $(FLOW_BUILD)/logs/hold_*.log; exit 1; }
	$(HOLD_REPORT_COMMAND) --estimate $(REPORTS)/hold_buffers_estimate.tsv \
	    --extracted $(REPORTS)/hold_buffers_extracted.tsv --power $(HOLD_SIGNOFF)/power/instances.tsv \
	    --title "hold repair buffers of $(FLOW_BUILD)" > $(REPORTS)/hold_buffers.txt \
	    || { grep '^FAIL' $(REPORTS)/hold_buffers.txt; exit 1; }
	cat $(REPORTS)/hold_buffers.txt

# the report's test tables: the first 40 buffers of a layout, with the stage DEFs cut down to those buffers
.PHONY: hold-report-sample
HOLD_SAMPLE := tests/hold_buffers
hold-report-sample: $(FINAL_DEF) $(FLOW_SDC)
	mkdir -p $(HOLD_SAMPLE)
	FLOW_CORNERS=fast HOLD_LIMIT=40 HOLD_PARASITICS=estimate HOLD_TABLE=$(HOLD_SAMPLE)/estimate.tsv \
	    $(PLACE_ROUTE_COMMAND) flow/hold_buffers.tcl > $(FLOW_BUILD)/logs/hold_sample.log 2>&1
	FLOW_CORNERS=fast HOLD_LIMIT=40 HOLD_PARASITICS=$(HOLD_SIGNOFF)/parasitics/FF.spef \
	    HOLD_TABLE=$(HOLD_SAMPLE)/extracted.tsv $(PLACE_ROUTE_COMMAND) flow/hold_buffers.tcl \
	    >> $(FLOW_BUILD)/logs/hold_sample.log 2>&1
	cut -f1 $(HOLD_SAMPLE)/estimate.tsv | grep '^hold' | sort -u | sed 's/^/- /; s/$$/ /' > build/hold_sample_names.txt
	for stage in tree:7_cts route:8_route; do \
	    { echo "# generated by make hold-report-sample from $(FLOW_BUILD)/$${stage#*:}.def: its repair buffers among the sample's"; \
	      echo "COMPONENTS 0 ;"; grep -F -f build/hold_sample_names.txt $(FLOW_BUILD)/$${stage#*:}.def; \
	      echo "END COMPONENTS"; } > $(HOLD_SAMPLE)/$${stage%%:*}.def; done

# the report must refuse a table that is cut off
hold-report-fails:
	mkdir -p build/hold_report
	head -n 40 tests/hold_buffers/extracted.tsv > build/hold_report/cut.tsv
	if python3 scripts/hold_buffers.py --estimate tests/hold_buffers/estimate.tsv --extracted build/hold_report/cut.tsv \
	    --tree-def tests/hold_buffers/tree.def --route-def tests/hold_buffers/route.def \
	    > build/hold_report/cut.txt; then echo "hold buffer report passed a cut-off table"; exit 1; fi
	grep '^FAIL: .*cut off' build/hold_report/cut.txt
	python3 scripts/hold_buffers.py --estimate tests/hold_buffers/estimate.tsv \
	    --extracted tests/hold_buffers/extracted.tsv --tree-def tests/hold_buffers/tree.def \
	    --route-def tests/hold_buffers/route.def > build/hold_report/whole.txt
	echo "hold buffer report refuses the cut-off table and reads the whole one"

# the layout checks of sign-off on the final DEF and GDS
layout-check: $(FINAL_DEF) $(GDS)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks,placement,macros,grid,routing \
	    --out build/signoff/layout_check$(VARIANT_SUFFIX) -j 8

# project checks that the sign-off command doesn't make
CHECKS_LANES := $(LANES)
CHECKS_BUILD := build/checks$(VARIANT_SUFFIX)
include tools/checks.mk

own-checks: check-loop check-vt check-scan xcheck

# each own check must reject a bad input
own-checks-fail: check-loop-self-test check-vt-self-test check-scan-self-test xcheck-bad clock-gate-table-fails

# the clock gates of the synthesized netlist, each with its share of open workload cycles from a gate-level run
CLOCK_GATE_NETLIST ?= $(SYNTH_NETLIST)
CLOCK_GATE_BUILD ?= build/clock_gates$(GRADE_SUFFIX)
CLOCK_GATE_SCRIPT = python3 scripts/clock_gate_activity.py $(CLOCK_GATE_NETLIST) --work $(CLOCK_GATE_BUILD)

.PHONY: clock-gate-table clock-gate-table-fails
clock-gate-table: $(CLOCK_GATE_NETLIST)
	$(CLOCK_GATE_SCRIPT) --simulator '$(GATE_SIMULATOR)' --plusargs '$(call sim_args,workload)' \
	    --out doc/clock_gates.rst

# the table generator must reject a gate whose clock drives nothing and a log without the counts
clock-gate-table-fails: $(CLOCK_GATE_NETLIST)
	$(CLOCK_GATE_SCRIPT) --self-test

# a released layout rebuilt from its commit, once the RTL or the flow has moved on: the commit's files are taken
# from git into build/release/COMMIT/GRADE, which gets a build folder of its own, and the layout of GRADE is built
# there to its final stage (build/release/COMMIT/850/build/flow/final.odb, or 1000/build/flow_1000 for the 1 GHz
# grade); each grade has its own folder, so both can be rebuilt side by side. The flow rebuilds a commit's layout
# bit for bit, so the result is the released layout; RELEASE_DEF, when given, is compared with it.
.PHONY: release-layout
RELEASE_COMMIT ?=
RELEASE_DIR = build/release/$(RELEASE_COMMIT)/$(GRADE)
release-layout:
	test -n "$(RELEASE_COMMIT)" || { echo "give RELEASE_COMMIT, the commit of a release"; exit 1; }
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/build
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	env -u FLOW_BUILD -u FLOW_OUTLINE -u FLOW_SDC -u FLOW_NETLIST $(MAKE) -C $(RELEASE_DIR) GRADE=$(GRADE) finish
	if [ -n "$(RELEASE_DEF)" ]; then cmp $(RELEASE_DIR)/build/flow$(GRADE_SUFFIX)/final.def $(RELEASE_DEF) \
	    && echo "the rebuilt final DEF equals $(RELEASE_DEF)"; fi

# the 1 GHz grade in CI: its design description and bench, the flow's gates, equivalence, the choice loop and the
# spare cells of its placed layout
.PHONY: test-grade-1000 test-eco
test-grade-1000:
	$(MAKE) GRADE=1000 CI_FUNCTION_CHECKS=lock,design,bench function flow-ci check-loop spare-check-placed

# the ECOs in CI: the patches on their copies, the cut table writes on the unmended tables, the function checks of
# both grades' table-reset ECO configurations, and both ECO stages on the base layout of each grade with the
# frozen check of sign-off. Coverage and mutants run on the 850 MHz configuration alone, since both grades' copies
# share RTL and bench and differ only in the workload run's period.
test-eco: eco-copy eco-copy-fails table-cut-fails
	$(MAKE) ECO=table_reset function
	$(MAKE) GRADE=1000 ECO=table_reset CI_FUNCTION_CHECKS=lock,design,bench function
	$(MAKE) eco-layout
	$(MAKE) GRADE=1000 eco-layout
	$(MAKE) ECO=table_reset eco-frozen
	$(MAKE) GRADE=1000 ECO=table_reset eco-frozen

# the compact derivative in CI: lock and design description of its configuration, its flow to global route with
# the flow's gates, equivalence and early sign-off, the congestion report, and the spare cells of its placed layout;
# the bench of its table-reset ECO configuration is the grades', above
.PHONY: test-compact
test-compact: eco-copy
	$(MAKE) VARIANT=compact CI_FUNCTION_CHECKS=lock,design function flow-ci spare-check-placed congestion
	$(MAKE) VARIANT=compact ECO=table_reset CI_FUNCTION_CHECKS=lock,design function

# the eight-lane derivative in CI: its synthesis and flow to global route with the flow's gates, equivalence and
# early sign-off, the choice loop of its eight lanes and the spare cells of its placed layout, and lock, design
# description and the bench's twelve runs at eight lanes in its table-reset ECO configuration
.PHONY: test-x8
test-x8: eco-copy
	$(MAKE) VARIANT=x8 CI_FUNCTION_CHECKS=lock,design function flow-ci spare-check-placed check-loop \
	    hold-report-fails
	$(MAKE) VARIANT=x8 ECO=table_reset CI_FUNCTION_CHECKS=lock,design,bench function

.PHONY: eco-frozen
eco-frozen: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only frozen --out build/signoff/frozen$(VARIANT_SUFFIX) -j 4

# continuous integration: the README's test command
test: model-test function flow-ci own-checks own-checks-fail footprint-check footprint-check-fails \
    spare-check-placed spare-check-fails test-grade-1000 test-eco test-compact test-x8

# The whole sign-off of the release, the table-reset ECO: the start layouts with their GDS and views (a grade's
# base and ERRCTL ECO layouts, or a derivative's layout), the copies and the ECO layout, then the ECO
# configuration's run and every own check on the ECO layout. make signoff-base signs off the layout that the ECOs
# start from (the base of a grade, or a derivative's layout) and make signoff-errctl a grade's ERRCTL ECO.
# SIGNOFF_RUN_ARGS=--record renews the configuration's rows of runs/signoff.csv.
.PHONY: signoff-base signoff-errctl signoff-run
SIGNOFF_RUN_ARGS ?=
signoff: eco-copy
	$(MAKE) ECO= gds views
	$(if $(VARIANT),,$(MAKE) ECO=errctl gds views)
	$(MAKE) ECO=table_reset signoff-run

signoff-base:
	$(MAKE) ECO= signoff-run

signoff-errctl:
	$(MAKE) ECO= gds views
	$(MAKE) ECO=errctl signoff-run

# the scan chains are those of the layout that the ECOs start from, which they leave as they are
# RTL folders of the four-state run, searched in order: the eight-lane derivative's top file comes first
CHECKS_RTL_FOLDERS = $(if $(filter x8,$(VARIANT)),$(dir $(DESIGN_JSON))lanes8) $(dir $(DESIGN_JSON))rtl
SIGNOFF_FINAL_CHECKS = CHECKS_FINAL_DEF=$(FINAL_DEF) CHECKS_SYNTH_NETLIST=$(SYNTH_NETLIST) \
    CHECKS_SCAN_REPORT=$(LAYOUT_BUILD)/scan_chains.txt CHECKS_RTL="$(CHECKS_RTL_FOLDERS)"
SIGNOFF_LAYOUT_CHECKS := floorplan-check clocks-check m7-check views-check handoff-sdc-check spare-check \
    $(if $(VARIANT),,footprint-check) $(if $(filter x8,$(VARIANT)),footprint-check-x8 $(if $(ECO),,hold-report))
signoff-run: $(SYNTH_NETLIST) handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) $(SIGNOFF_LAYOUT_CHECKS) $(if $(ECO),eco-checks) || status=1; \
	$(MAKE) $(SIGNOFF_FINAL_CHECKS) own-checks || status=1; \
	exit $$status
