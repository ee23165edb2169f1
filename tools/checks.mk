# project checks: choice loop, Vt mix, scan shift and the four-state reset run

CHECKS_BUILD ?= build/checks
CHECKS_LANES ?= 8
CHECKS_FLOW ?= $(or $(FLOW_BUILD),build/flow)
CHECKS_SYNTH_NETLIST ?= $(CHECKS_FLOW)/synth/kodiak_rdoq.v
CHECKS_FINAL_DEF ?= $(lastword $(sort $(wildcard $(CHECKS_FLOW)/[0-9]_*.def)))
CHECKS_SCAN_REPORT ?= $(CHECKS_FLOW)/scan_chains.txt
CHECKS_RTL ?= rtl
CHECKS_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

POPPY ?= poppy
CHECKS_POPPY = $(POPPY) sim --timescale 1ns/1ps --threads 4 --build-threads 4
CHECKS_SCAN_SIMULATOR = $(CHECKS_POPPY) -f {files} --top {top} -nospecify

.PHONY: checks checks-self-test check-loop check-vt check-scan xcheck \
        check-loop-self-test check-vt-self-test check-scan-self-test xcheck-bad

checks: check-loop check-vt check-scan xcheck

checks-self-test: check-loop-self-test check-vt-self-test check-scan-self-test xcheck-bad

check-loop:
	python3 scripts/check_loop.py $(CHECKS_SYNTH_NETLIST) --lanes $(CHECKS_LANES) --work $(CHECKS_BUILD)/loop

check-loop-self-test:
	python3 scripts/check_loop.py $(CHECKS_SYNTH_NETLIST) --lanes $(CHECKS_LANES) --work $(CHECKS_BUILD)/loop --self-test

check-vt:
	python3 scripts/check_vt.py $(CHECKS_SYNTH_NETLIST)
	python3 scripts/check_vt.py $(or $(CHECKS_FINAL_DEF),$(CHECKS_FLOW)/no_final.def)

check-vt-self-test:
	python3 scripts/check_vt.py --self-test $(CHECKS_BUILD)/vt

check-scan:
	python3 scripts/check_scan_shift.py $(or $(CHECKS_FINAL_DEF),$(CHECKS_FLOW)/no_final.def) \
	  --report $(CHECKS_SCAN_REPORT) --work $(CHECKS_BUILD)/scan --simulator '$(CHECKS_SCAN_SIMULATOR)'

check-scan-self-test:
	python3 scripts/check_scan_shift.py $(or $(CHECKS_FINAL_DEF),$(CHECKS_FLOW)/no_final.def) \
	  --report $(CHECKS_SCAN_REPORT) --work $(CHECKS_BUILD)/scan --simulator '$(CHECKS_SCAN_SIMULATOR)' --self-test

# a pass needs exit 0, the pass line, and no unknown control output
xcheck:
	@mkdir -p $(CHECKS_BUILD)/xcheck
	printf '%s\n' $(foreach folder,$(CHECKS_RTL),'-y $(folder)') '-y tb/models' '+libext+.sv' tests/xcheck/xcheck_tb.sv \
	    > $(CHECKS_BUILD)/xcheck/files.f
	$(CHECKS_POPPY) -f $(CHECKS_BUILD)/xcheck/files.f -v $(CHECKS_CELLS) --top xcheck_tb > $(CHECKS_BUILD)/xcheck/run.log 2>&1; \
	  status=$$?; tail -n 8 $(CHECKS_BUILD)/xcheck/run.log; \
	  test $$status -eq 0 && grep -qx 'XCHECK PASS' $(CHECKS_BUILD)/xcheck/run.log

# a copy of the RTL whose AXI4-Lite write response has lost its reset must fail
XCHECK_BAD = $(CHECKS_BUILD)/xcheck_bad
xcheck-bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/rtl
	cp rtl/*.sv $(XCHECK_BAD)/rtl/
	sed -i '0,/^\( *\)bvalid_q <= 1.b0;/{/^\( *\)bvalid_q <= 1.b0;/d}' $(XCHECK_BAD)/rtl/rdoq_axil.sv
	! cmp -s rtl/rdoq_axil.sv $(XCHECK_BAD)/rtl/rdoq_axil.sv
	printf '%s\n' '-y $(XCHECK_BAD)/rtl' '-y tb/models' '+libext+.sv' tests/xcheck/xcheck_tb.sv > $(XCHECK_BAD)/files.f
	$(CHECKS_POPPY) -f $(XCHECK_BAD)/files.f -v $(CHECKS_CELLS) --top xcheck_tb > $(XCHECK_BAD)/run.log 2>&1; \
	  status=$$?; tail -n 8 $(XCHECK_BAD)/run.log; \
	  test $$status -ne 0 && grep -q 'axil_bvalid unknown' $(XCHECK_BAD)/run.log && echo 'xcheck-bad: fails as expected'
