# Cottonwood-FMS, the project's own checks beside signoff

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK := $(CHECKS_PROJECT)/build/checks
CHECKS_RESULTS := $(CHECKS_PROJECT)/build/orfs/results/asap7/cottonwood_fms/base
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_RTL := $(shell sed -e 's/\#.*//' -e 's://.*::' $(CHECKS_PROJECT)/rtl/files.f)
CHECKS_BAD := $(CHECKS_WORK)/bad

# The latest placed or later database, unless one is given
CHECKS_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 4_cts.odb 3_place.odb)))

# The clk registers' clock arrival spread at SS, in ps, that the figures
# check holds the final database to: release 1.1's figure, which stays
# stated in the README while the 60 ps target is missed
FIGURES_REGISTER_SPREAD_PS ?= 91.9

# The figures run through the flow's Makefile, which gives the Liberty lists
CHECKS_ORFS = $(MAKE) --no-print-directory -f $(CHECKS_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CHECKS_PROJECT)/flow/config.mk WORK_HOME=$(CHECKS_WORK)/orfs \
	FILE_LIST=$(CHECKS_PROJECT)/rtl/files.f NUM_CORES=2 \
	FIGURES_REGISTER_SPREAD_PS=$(FIGURES_REGISTER_SPREAD_PS) \
	RUN_SCRIPT=$(CHECKS_PROJECT)/scripts/implementation_figures.tcl

.PHONY: four-state scan-flush figures checks-bad read-loop read-loop-bad

four-state:
	$(CHECKS_PROJECT)/scripts/four_state_reset.sh

scan-flush:
	$(CHECKS_PROJECT)/scripts/scan_flush.sh $(CHECKS_DB)

figures:
	$(CHECKS_ORFS) FIGURES_DB=$(CHECKS_DB) RUN_LOG_NAME_STEM=figures run

# Each check on its deliberate bad input must fail, and for the planted reason
checks-bad:
	rm -rf $(CHECKS_BAD)
	mkdir -p $(CHECKS_BAD)/rtl

	# Four-state: RTL without the packer's valid reset
	cp $(addprefix $(CHECKS_PROJECT)/,$(CHECKS_RTL)) $(CHECKS_BAD)/rtl/
	sed -i -f $(CHECKS_PROJECT)/tests/cases/four_state_packer_no_reset.sed $(CHECKS_BAD)/rtl/fms_packer.sv
	! cmp -s $(CHECKS_PROJECT)/rtl/fms_packer.sv $(CHECKS_BAD)/rtl/fms_packer.sv
	! CHECKS_WORK=$(CHECKS_BAD)/rtl_run $(CHECKS_PROJECT)/scripts/four_state_reset.sh rtl \
		$(addprefix $(CHECKS_BAD)/,$(CHECKS_RTL)) > $(CHECKS_BAD)/four_state_rtl.log
	grep -m1 "FAIL: blend_valid is x" $(CHECKS_BAD)/four_state_rtl.log

	# Four-state: RTL whose configuration request is not gated by the APB reset,
	# which the core takes at the pclk offsets whose first edge comes late
	rm -rf $(CHECKS_BAD)/rtl_ungated && mkdir -p $(CHECKS_BAD)/rtl_ungated
	cp $(addprefix $(CHECKS_PROJECT)/,$(CHECKS_RTL)) $(CHECKS_BAD)/rtl_ungated/
	sed -i -f $(CHECKS_PROJECT)/tests/cases/four_state_apb_request_ungated.sed $(CHECKS_BAD)/rtl_ungated/fms_apb.sv
	! cmp -s $(CHECKS_PROJECT)/rtl/fms_apb.sv $(CHECKS_BAD)/rtl_ungated/fms_apb.sv
	! CHECKS_WORK=$(CHECKS_BAD)/rtl_ungated_run $(CHECKS_PROJECT)/scripts/four_state_reset.sh rtl \
		$(addprefix $(CHECKS_BAD)/rtl_ungated/,$(notdir $(CHECKS_RTL))) > $(CHECKS_BAD)/four_state_ungated.log
	grep -m1 "rtl at pclk offset 300 ps PASS" $(CHECKS_BAD)/four_state_ungated.log
	grep -m1 "rtl at pclk offset 1700 ps FAIL" $(CHECKS_BAD)/four_state_ungated.log

	# Four-state: netlist with the blend valid flop holding its value
	sed -f $(CHECKS_PROJECT)/tests/cases/four_state_netlist_hold_valid.sed \
		$(CHECKS_RESULTS)/1_2_yosys.v > $(CHECKS_BAD)/hold_valid.v
	grep -q hold_blend_valid_inverter $(CHECKS_BAD)/hold_valid.v
	! CHECKS_WORK=$(CHECKS_BAD)/netlist_run $(CHECKS_PROJECT)/scripts/four_state_reset.sh netlist \
		$(CHECKS_BAD)/hold_valid.v > $(CHECKS_BAD)/four_state_netlist.log
	grep -m1 "FAIL: blend_valid is x" $(CHECKS_BAD)/four_state_netlist.log

	# Scan flush: chain 3 cut, scan enable of one flop in chain 5 tied low
	SCAN_DB=$(CHECKS_DB) SCAN_CHAINS=$(dir $(CHECKS_DB))scan_chains.txt BAD_DIR=$(CHECKS_BAD) \
		openroad -no_init -no_splash -threads 2 -exit $(CHECKS_PROJECT)/tests/cases/scan_flush_bad.tcl
	! CHECKS_WORK=$(CHECKS_BAD)/cut $(CHECKS_PROJECT)/scripts/scan_flush.sh $(CHECKS_BAD)/scan_cut.odb \
		$(dir $(CHECKS_DB))scan_chains.txt > $(CHECKS_BAD)/scan_cut.log
	grep -m1 "FAIL: chain 3 after 9 flops" $(CHECKS_BAD)/scan_cut.log
	! CHECKS_WORK=$(CHECKS_BAD)/low $(CHECKS_PROJECT)/scripts/scan_flush.sh $(CHECKS_BAD)/scan_enable_low.odb \
		$(dir $(CHECKS_DB))scan_chains.txt > $(CHECKS_BAD)/scan_enable_low.log
	grep -m1 "FAIL: chain 5 bit" $(CHECKS_BAD)/scan_enable_low.log

	# Figures: a third of the cells SLVT, one register file's write clock
	# off, one register's clock behind ten more buffers
	FIGURES_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_BAD)/figures_bad.odb \
		openroad -no_init -no_splash -threads 2 -exit $(CHECKS_PROJECT)/tests/cases/figures_bad.tcl
	! $(CHECKS_ORFS) FIGURES_DB=$(CHECKS_BAD)/figures_bad.odb RUN_LOG_NAME_STEM=figures_bad run \
		> $(CHECKS_BAD)/figures_bad.log 2>&1
	grep -m1 "FAIL: SLVT share" $(CHECKS_BAD)/figures_bad.log
	if grep -q "clock figures not computed" $(CHECKS_BAD)/figures_bad.log; then \
		echo "figures_bad: no clock tree, the clock checks are not judged"; \
	else \
		grep -m1 "FAIL: clk register clock arrival at SS spreads over" $(CHECKS_BAD)/figures_bad.log; \
	fi

	@echo "checks-bad: every check failed on its bad input"

# Read loop from the lane request register to the lane capture, on the latency
# run with the bench's references into the RTL, which sign-off does not allow
READ_LOOP_WORK ?= $(CHECKS_PROJECT)/build/read_loop
READ_LOOP_MODELS := $(addprefix $(CHECKS_PROJECT)/,tb/fms_macro_events.sv sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v)
READ_LOOP_CELLS := $(CHECKS_FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call read_loop_run,FOLDER,RTL FILES)
define read_loop_run
	mkdir -p $(1)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(READ_LOOP_CELLS) > $(1)/cells.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -DMEASURE_READ_LOOP --top-module cottonwood_fms_tb --Mdir $(1)/obj -o bench -j 4 \
		$(READ_LOOP_MODELS) $(1)/cells.v $(2) $(CHECKS_PROJECT)/tb/cottonwood_fms_tb.sv > $(1)/build.log 2>&1
	cd $(CHECKS_PROJECT) && $(1)/obj/bench +test=latency +period_ns=1 > $(1)/latency.log 2>&1
	grep -E "^(read loop|FIGURE|ERROR|BENCH)" $(1)/latency.log
endef

read-loop:
	rm -rf $(READ_LOOP_WORK)/rtl
	$(call read_loop_run,$(READ_LOOP_WORK)/rtl,$(addprefix $(CHECKS_PROJECT)/,$(CHECKS_RTL)))
	grep "^BENCH" $(READ_LOOP_WORK)/rtl/latency.log | tail -n 1 | grep -qx "BENCH PASS"

# The same run on a copy of the RTL with one more return stage must fail on the loop
read-loop-bad:
	rm -rf $(READ_LOOP_WORK)/bad
	mkdir -p $(READ_LOOP_WORK)/bad/rtl
	cp $(addprefix $(CHECKS_PROJECT)/,$(CHECKS_RTL)) $(READ_LOOP_WORK)/bad/rtl/
	patch -p1 -s -d $(READ_LOOP_WORK)/bad < $(CHECKS_PROJECT)/tests/cases/read_loop_extra_stage.patch
	$(call read_loop_run,$(READ_LOOP_WORK)/bad,$(addprefix $(READ_LOOP_WORK)/bad/,$(CHECKS_RTL)))
	! grep -qx "BENCH PASS" $(READ_LOOP_WORK)/bad/latency.log
	grep -m1 "read loop measured 7 to 7 cycles, the bank side infers 6 to 6" $(READ_LOOP_WORK)/bad/latency.log
	@echo "read-loop-bad: the extra return stage was measured"
