# rtl and bench


# implementation flow
include tools/tools.mk

TOP := kodiak_rdoq
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

FLOW_BUILD ?= build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_OUTLINE ?= flow/outline.tcl
FLOW_SDC := constraints/func.sdc
MODE_SDC := constraints/func.sdc constraints/shift.sdc
REPORTS := $(FLOW_BUILD)/reports
OPENROAD ?= openroad

export FLOW_BUILD FLOW_OUTLINE FLOW_SDC
export FLOW_NETLIST := $(SYNTH_NETLIST)

.PHONY: synth outline floorplan place route reports picture flow-check floorplan-check floorplan-check-fails \
    equivalence signoff-early flow-ci flow-check-fails

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): tools/synth.tcl $(FLOW_SDC) $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cell_count.txt

# the outline is sized once from synthesis and then kept
outline: $(SYNTH_NETLIST)
	$(PLACE_ROUTE_COMMAND) flow/size_outline.tcl > $(FLOW_BUILD)/size_outline.log 2>&1
	cat $(FLOW_OUTLINE)

$(FLOW_BUILD)/%.odb: | $(FLOW_BUILD)/logs
	$(PLACE_ROUTE_COMMAND) flow/$(STAGE_SCRIPT) > $(FLOW_BUILD)/logs/$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$*.log; exit 1; }

$(FLOW_BUILD)/logs:
	mkdir -p $@ $(REPORTS)

$(FLOW_BUILD)/1_floorplan.odb: STAGE_SCRIPT = floorplan.tcl
$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_OUTLINE) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl $(FLOW_SDC)
$(FLOW_BUILD)/2_scan_swap.odb: STAGE_SCRIPT = scan_swap.tcl
$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/1_floorplan.odb flow/scan_swap.tcl
$(FLOW_BUILD)/3_place_global.odb: STAGE_SCRIPT = place.tcl
$(FLOW_BUILD)/3_place_global.odb: $(FLOW_BUILD)/2_scan_swap.odb flow/place.tcl
$(FLOW_BUILD)/4_scan_stitch.odb: STAGE_SCRIPT = scan_stitch.tcl
$(FLOW_BUILD)/4_scan_stitch.odb: $(FLOW_BUILD)/3_place_global.odb flow/scan_stitch.tcl
$(FLOW_BUILD)/5_place_detail.odb: STAGE_SCRIPT = detail_place.tcl
$(FLOW_BUILD)/5_place_detail.odb: $(FLOW_BUILD)/4_scan_stitch.odb flow/detail_place.tcl
$(FLOW_BUILD)/6_route_global.odb: STAGE_SCRIPT = global_route.tcl
$(FLOW_BUILD)/6_route_global.odb: $(FLOW_BUILD)/5_place_detail.odb flow/global_route.tcl

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/5_place_detail.odb
route: $(FLOW_BUILD)/6_route_global.odb

reports: $(FLOW_BUILD)/6_route_global.odb flow/report.tcl
	for stage in 4_scan_stitch 5_place_detail 6_route_global; do \
	    REPORT_STAGE=$$stage $(PLACE_ROUTE_COMMAND) flow/report.tcl > $(FLOW_BUILD)/logs/report_$$stage.log 2>&1 \
	        || exit 1; done
	python3 flow/worst_paths.py $(REPORTS) > $(REPORTS)/worst_paths.txt
	cat $(REPORTS)/*_summary.txt

picture: $(FLOW_BUILD)/6_route_global.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/6_route_global.def PICTURE_PNG=$(FLOW_BUILD)/layout.png \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

# gates of the flow: constraints that match, constrained endpoints, legal macros, joined supplies
flow-check: $(FLOW_BUILD)/5_place_detail.odb flow/check.tcl
	CHECK_STAGE=5_place_detail CHECK_SDC="$(MODE_SDC)" $(PLACE_ROUTE_COMMAND) flow/check.tcl \
	    > $(FLOW_BUILD)/logs/check.log 2>&1 || { grep -E '^FAIL|check:' $(FLOW_BUILD)/logs/check.log; exit 1; }
	tail -1 $(FLOW_BUILD)/logs/check.log

floorplan-check: $(FLOW_BUILD)/5_place_detail.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/1_floorplan.def \
	    --placed $(FLOW_BUILD)/5_place_detail.def > $(REPORTS)/floorplan_check.txt \
	    || { grep -E '^FAIL|check:' $(REPORTS)/floorplan_check.txt; exit 1; }
	tail -1 $(REPORTS)/floorplan_check.txt

# the floorplan check must reject a layout with planted faults
floorplan-check-fails: $(FLOW_BUILD)/5_place_detail.odb
	python3 tests/cases/mutate_floorplan.py $(FLOW_BUILD)/5_place_detail.def $(FLOW_BUILD)/faulty_placed.def
	if python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/1_floorplan.def \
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
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/5_place_detail.def --out $(FLOW_BUILD)/signoff_early -j 4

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
