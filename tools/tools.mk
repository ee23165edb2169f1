# synthesis, place and route, simulation and equivalence: gatesyn, laypnr, poppy and eqcheck

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(KIT_LIB)/fakeregfile_64x64.lib $(KIT_LIB)/fakeram7_64x256.lib

# synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES.., which also writes hints (with its stages) for the equivalence
# checker
SYNTH_COMMAND = $(SYNTHESIS) tools/synth.tcl

# a layout step: one Tcl file of OpenROAD commands
PLACE_ROUTE_COMMAND = $(PLACE_ROUTE) -exit

# the router's own summary lines of a global route: overflow against the free tracks, and the tightest area
ROUTER_ROUTE_SUMMARY := GRT-9010|GRT-9011

# the tree builder's own bounds on skew and slew (ps), which flow/cts.tcl passes on; the slew aim is the design's
# CLOCK_TREE_SLEW_PS
export TREE_BUILDER_OPTIONS := -max_skew 25 -max_slew $(CLOCK_TREE_SLEW_PS)

# equivalence of a layout netlist with the RTL, scan held off; the checker runs in a real folder with its
# inputs one folder below, so EQUIV_DIR must not pass through a link
comma := ,
space := $(subst ,, )

define equivalence_recipe
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then \
    golden_x=dont_care; fi; { \
    echo "input_paths:"; \
    echo "  - [in/ref.v, in/ref.v.boxes]"; \
    echo "  - [in/net.v, in/ref.v.boxes]"; \
    echo "verilog_design1_top: $(TOP)"; \
    echo "verilog_design2_top: $(TOP)"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
    echo "mode: replace"; \
    echo "golden_x: $$golden_x"; \
    echo "coarse_cells: true"; \
    echo "clock: [clk, lite_clk]"; \
    echo "constants: {scan_en: 0}"; \
    echo "control_rule: off"; \
    echo "hints: [in/hints]"; \
    echo "clock_gates: as_enables"; \
    echo "threads: 8"; \
    echo "budget_wall_s: 1800"; \
    echo "report_json: report.json"; \
    echo "log_file: eqcheck.log"; \
    } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml
endef
