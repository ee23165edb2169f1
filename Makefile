# rtl and bench
export FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := test
SIGNOFF_CONFIG := signoff/kodiak_rdoq.toml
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
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/function -j $(SIGNOFF_THREADS)

sim: sim-verilator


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

# a stage is redone when the content of its sources changes, not their dates
STAMPS := build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call content,tools/synth.tcl $(FLOW_SDC) $(DESIGN_JSON) $(RTL_FILES))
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
$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_NETLIST) $(call content,$(FLOW_OUTLINE) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl $(FLOW_SDC))
$(FLOW_BUILD)/2_scan_swap.odb: STAGE_SCRIPT = scan_swap.tcl
$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/1_floorplan.odb $(call content,flow/scan_swap.tcl)
$(FLOW_BUILD)/3_place_global.odb: STAGE_SCRIPT = place.tcl
$(FLOW_BUILD)/3_place_global.odb: $(FLOW_BUILD)/2_scan_swap.odb $(call content,flow/place.tcl)
$(FLOW_BUILD)/4_scan_stitch.odb: STAGE_SCRIPT = scan_stitch.tcl
$(FLOW_BUILD)/4_scan_stitch.odb: $(FLOW_BUILD)/3_place_global.odb $(call content,flow/scan_stitch.tcl)
$(FLOW_BUILD)/5_place_detail.odb: STAGE_SCRIPT = detail_place.tcl
$(FLOW_BUILD)/5_place_detail.odb: $(FLOW_BUILD)/4_scan_stitch.odb $(call content,flow/detail_place.tcl)
$(FLOW_BUILD)/6_route_global.odb: STAGE_SCRIPT = global_route.tcl
$(FLOW_BUILD)/6_route_global.odb: $(FLOW_BUILD)/5_place_detail.odb $(call content,flow/global_route.tcl)

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/5_place_detail.odb
route: $(FLOW_BUILD)/6_route_global.odb

reports: $(FLOW_BUILD)/6_route_global.odb $(call content,flow/report.tcl)
	for stage in 4_scan_stitch 5_place_detail 6_route_global; do \
	    REPORT_STAGE=$$stage $(PLACE_ROUTE_COMMAND) flow/report.tcl > $(FLOW_BUILD)/logs/report_$$stage.log 2>&1 \
	        || exit 1; done
	python3 flow/worst_paths.py $(REPORTS) > $(REPORTS)/worst_paths.txt
	cat $(REPORTS)/*_summary.txt

picture: $(FLOW_BUILD)/6_route_global.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/6_route_global.def PICTURE_PNG=$(FLOW_BUILD)/layout.png \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

# gates of the flow: constraints that match, constrained endpoints, legal macros, joined supplies
flow-check: $(FLOW_BUILD)/5_place_detail.odb $(call content,flow/check.tcl)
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

# clock tree, detailed route and the finished layout; from the tree on, hold is repaired at the fast corner too
LATE_CORNERS := slow fast
FINAL_STAGE ?= 8_route
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_SPEF := $(FLOW_BUILD)/$(TOP).spef
GDS := $(FLOW_BUILD)/$(TOP).gds
VIEWS := $(FLOW_BUILD)/views
HANDOFF ?= build/handoff
KLAYOUT ?= klayout

.PHONY: cts detail-route eco finish gds final-reports clocks-check clocks-check-fails m7-check m7-check-fails \
    views handoff layout-check floorplan-picture

$(FLOW_BUILD)/7_cts.odb: STAGE_SCRIPT = cts.tcl
$(FLOW_BUILD)/7_cts.odb: export FLOW_CORNERS = $(LATE_CORNERS)
$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_route_global.odb $(call content,flow/cts.tcl)
$(FLOW_BUILD)/8_route.odb: STAGE_SCRIPT = route.tcl
$(FLOW_BUILD)/8_route.odb: export FLOW_CORNERS = $(LATE_CORNERS)
$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/7_cts.odb $(call content,flow/route.tcl)
$(FLOW_BUILD)/9_eco.odb: STAGE_SCRIPT = eco.tcl
$(FLOW_BUILD)/9_eco.odb: export FLOW_CORNERS = $(LATE_CORNERS)
$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/8_route.odb $(call content,flow/eco.tcl)

cts: $(FLOW_BUILD)/7_cts.odb
detail-route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/9_eco.odb

# final DEF, database, netlists and parasitics of the stage that is handed off (FINAL_STAGE=9_eco after an ECO)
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
	tail -1 $(FLOW_BUILD)/logs/floorplan_picture.log

# setup and hold of both modes at both corners on the extracted layout
final-reports: $(FINAL_DEF) flow/report.tcl
	for mode in func shift; do \
	    FLOW_SDC=constraints/$$mode.sdc FLOW_CORNERS="$(LATE_CORNERS)" REPORT_STAGE=final REPORT_LABEL=final_$$mode \
	        REPORT_SPEF=$(FINAL_SPEF) $(PLACE_ROUTE_COMMAND) flow/report.tcl \
	        > $(FLOW_BUILD)/logs/report_final_$$mode.log 2>&1 || exit 1; done
	cat $(REPORTS)/final_func_summary.txt $(REPORTS)/final_shift_summary.txt

# skew and insertion delay at the registers and SRAMs, per clock and corner
CLOCK_TABLE := $(REPORTS)/clock_arrivals.tsv
$(CLOCK_TABLE): $(FINAL_DEF) $(call content,flow/clock_arrivals.tcl)
	CLOCK_STAGE=final CLOCK_SPEF=$(FINAL_SPEF) CLOCK_TABLE=$@ FLOW_CORNERS="$(LATE_CORNERS)" \
	    $(PLACE_ROUTE_COMMAND) flow/clock_arrivals.tcl > $(FLOW_BUILD)/logs/clock_arrivals.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/clock_arrivals.log; exit 1; }

clocks-check: $(CLOCK_TABLE)
	python3 scripts/check_clocks.py $(CLOCK_TABLE) > $(REPORTS)/clock_check.txt \
	    || { grep -E '^FAIL|check:' $(REPORTS)/clock_check.txt; exit 1; }
	tail -1 $(REPORTS)/clock_check.txt

# the clock check must reject a table with one register clocked 100 ps late
clocks-check-fails: $(CLOCK_TABLE)
	awk -F'\t' -v OFS='\t' '!done && $$3 == "register" && $$2 == "slow" { $$5 += 100; $$6 += 100; done = 1 } 1' \
	    $(CLOCK_TABLE) > $(REPORTS)/clock_arrivals_faulty.tsv
	if python3 scripts/check_clocks.py $(REPORTS)/clock_arrivals_faulty.tsv > $(REPORTS)/clock_check_faulty.txt; then \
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
$(VIEWS)/$(TOP).lef: $(FINAL_DEF) $(call content,flow/views.tcl flow/abstract.tcl flow/extract_rc.tcl flow/via_resistance.tcl $(FLOW_SDC))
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

handoff: $(GDS) $(VIEWS)/$(TOP).lef
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	cp $(GDS) $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(FLOW_BUILD)/$(TOP).v $(HANDOFF)/
	cp $(VIEWS)/extracted.spef $(HANDOFF)/$(TOP).spef
	for case in $(HANDOFF_CASES); do \
	    HANDOFF_ROLE=write HANDOFF_CORNER=$${case#*_} HANDOFF_MODE_SDC=constraints/$${case%_*}.sdc \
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

$(HANDOFF_SDC_CHECK)/reference_%.tsv: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef \
    $(call content,scripts/handoff_sdc.tcl $(MODE_SDC))
	$(CHECK_HANDOFF_SDC) reference --mode $(call case_mode,$*) --corner $(call case_corner,$*) \
	    --sdc constraints/$(call case_mode,$*).sdc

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

# the committed LEF and Liberty views in handoff/, refreshed from the build, and the pin map from that LEF
.PHONY: handoff-views views-check views-check-fails
HANDOFF_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib
handoff-views: $(VIEWS)/$(TOP).lef
	mkdir -p handoff
	cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) handoff/
	python3 scripts/lef_pin_map.py handoff/$(TOP).lef > doc/integration_pins.rst

# each Liberty view in an empty top against the flat block at its corner
VIEWS_CHECK := $(FLOW_BUILD)/views_check
CHECK_VIEWS = python3 scripts/check_views.py compare --work $(VIEWS_CHECK) --netlist $(FLOW_BUILD)/$(TOP).v \
    --sta "$(STA) -no_init -no_splash -threads 4 -exit"

$(VIEWS_CHECK)/reference_%.tsv: $(FINAL_DEF) $(call content,scripts/port_timing.tcl flow/via_resistance.tcl constraints/func.sdc)
	python3 scripts/check_views.py reference --corner $* --work $(VIEWS_CHECK) --def $(FINAL_DEF) \
	    --sdc constraints/func.sdc --openroad "$(OPENROAD) -no_init -no_splash -threads 4 -exit"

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

# worst slack into and out of the SRAMs, setup at the slow corner and hold at the fast one, on the views' parasitics
.PHONY: sram-paths
sram-paths: $(VIEWS)/$(TOP).lef
	for process in SS FF; do \
	    SRAM_PATHS_PROCESS=$$process SRAM_PATHS_DEF=$(FINAL_DEF) SRAM_PATHS_SPEF=$(VIEWS)/extracted.spef \
	    SRAM_PATHS_SDC=constraints/func.sdc $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/sram_paths.tcl \
	        > $(FLOW_BUILD)/logs/sram_paths_$$process.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/sram_paths_$$process.log; exit 1; }; \
	done
	grep -h -E '^(SS max|FF min) ' $(FLOW_BUILD)/logs/sram_paths_SS.log $(FLOW_BUILD)/logs/sram_paths_FF.log \
	    | tee $(REPORTS)/sram_paths.txt
	test $$(wc -l < $(REPORTS)/sram_paths.txt) -eq 4

# the layout checks of sign-off on the final DEF and GDS
layout-check: $(FINAL_DEF) $(GDS)
	signoff run signoff/$(TOP).toml --only slack,electrical,clocks,placement,macros,grid,routing \
	    --out build/signoff/layout_check -j 8

# project checks that the sign-off command doesn't make
CHECKS_LANES := 4
include tools/checks.mk

own-checks: check-loop check-vt check-scan xcheck

# each own check must reject a bad input
own-checks-fail: check-loop-self-test check-vt-self-test check-scan-self-test xcheck-bad clock-gate-table-fails

# the clock gates of the synthesized netlist, each with its share of open workload cycles from a gate-level run
CLOCK_GATE_NETLIST ?= $(SYNTH_NETLIST)
CLOCK_GATE_BUILD ?= build/clock_gates
CLOCK_GATE_SCRIPT = python3 scripts/clock_gate_activity.py $(CLOCK_GATE_NETLIST) --work $(CLOCK_GATE_BUILD)

.PHONY: clock-gate-table clock-gate-table-fails
clock-gate-table: $(CLOCK_GATE_NETLIST)
	$(CLOCK_GATE_SCRIPT) --simulator '$(GATE_SIMULATOR)' --plusargs '$(call sim_args,workload)' \
	    --out doc/clock_gates.rst

# the table generator must reject a gate whose clock drives nothing and a log without the counts
clock-gate-table-fails: $(CLOCK_GATE_NETLIST)
	$(CLOCK_GATE_SCRIPT) --self-test

# continuous integration: the README's test command
test: model-test function flow-ci own-checks own-checks-fail

# the whole sign-off: every result rebuilt from the sources, then the sign-off command and the own checks
SIGNOFF_FINAL_CHECKS = CHECKS_FINAL_DEF=$(FINAL_DEF) CHECKS_SYNTH_NETLIST=$(SYNTH_NETLIST)
signoff: handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) floorplan-check clocks-check m7-check views-check handoff-sdc-check || status=1; \
	$(MAKE) $(SIGNOFF_FINAL_CHECKS) own-checks || status=1; \
	exit $$status
