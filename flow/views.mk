# Cottonwood-FMS hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC

VIEWS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_SCRIPTS := $(VIEWS_PROJECT)/flow/scripts
VIEWS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
VIEWS_THREADS ?= 4
VIEWS_PARTIAL ?= 0

# The routed database, with its GDS and SPEF beside it
VIEWS_DB ?= $(VIEWS_PROJECT)/build/orfs/results/asap7/cottonwood_fms/base/6_final.odb
VIEWS_GDS_IN := $(dir $(VIEWS_DB))6_final.gds
VIEWS_SPEF_IN := $(dir $(VIEWS_DB))6_final.spef

VIEWS_OUT ?= $(VIEWS_PROJECT)/build/views
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_LOGS := $(VIEWS_WORK)/logs/asap7/cottonwood_fms/base
VIEWS_STEM := $(VIEWS_OUT)/cottonwood_fms

# With VIEWS_PARTIAL=1 a missing GDS or SPEF is skipped, and the Liberty is
# timed with parasitics estimated from placement. Only for trial runs.
ifeq ($(VIEWS_PARTIAL),1)
VIEWS_SKIPPED := $(if $(wildcard $(VIEWS_GDS_IN)),,gds) $(if $(wildcard $(VIEWS_SPEF_IN)),,spef)
VIEWS_SPEF := $(wildcard $(VIEWS_SPEF_IN))
else
VIEWS_SKIPPED :=
VIEWS_SPEF := $(VIEWS_SPEF_IN)
endif
VIEWS_COPIES := $(addprefix $(VIEWS_STEM).,$(filter-out $(VIEWS_SKIPPED),gds spef))

VIEWS_FILES := $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM)_slow.lib $(VIEWS_STEM)_fast.lib \
	$(VIEWS_STEM)_func.sdc $(VIEWS_STEM)_shift.sdc $(VIEWS_COPIES)
VIEWS_SDC := $(wildcard $(VIEWS_PROJECT)/flow/sdc/*.sdc)

# Each script runs in a session of its own, in the flow's environment
VIEWS_ORFS = $(MAKE) --no-print-directory -f $(VIEWS_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEWS_PROJECT)/flow/config.mk WORK_HOME=$(VIEWS_WORK) \
	FILE_LIST=$(VIEWS_PROJECT)/rtl/files.f NUM_CORES=$(VIEWS_THREADS) \
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_WORK=$(VIEWS_WORK)
views_run = $(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) run

.PHONY: views views-check views-check-bad

views: views-check
ifneq ($(strip $(VIEWS_SKIPPED)),)
	@echo "views: VIEWS_PARTIAL=1, skipped for want of input: $(VIEWS_SKIPPED)"
endif

# Inputs
$(VIEWS_DB) $(VIEWS_GDS_IN) $(VIEWS_SPEF_IN):
	@echo "views: missing input $@ (the views need the routed database with its GDS and SPEF beside it)" >&2
	@exit 1

$(VIEWS_OUT):
	mkdir -p $@

# Abstract and netlist
$(VIEWS_STEM).lef $(VIEWS_STEM).v &: $(VIEWS_DB) $(VIEWS_SCRIPTS)/views_abstract.tcl | $(VIEWS_OUT)
	$(call views_run,views_abstract.tcl,abstract,VIEWS_LEF=$(VIEWS_STEM).lef VIEWS_NETLIST=$(VIEWS_STEM).v)

# Timing views, one corner a session
$(VIEWS_STEM)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_PROJECT)/flow/config.mk $(VIEWS_SCRIPTS)/views_timing.tcl | $(VIEWS_OUT)
	$(call views_run,views_timing.tcl,liberty_$*,VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_LIBERTY=$@)

# Standalone constraints, one mode a session, at the slow corner
$(VIEWS_STEM)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SCRIPTS)/views_timing.tcl | $(VIEWS_OUT)
	$(call views_run,views_timing.tcl,sdc_$*,VIEWS_CORNER=slow VIEWS_MODE=$* VIEWS_CONSTRAINTS=$@)

# Copies
$(VIEWS_STEM).gds: $(VIEWS_GDS_IN) | $(VIEWS_OUT)
	test -s $< || { echo "views: $< is empty" >&2; exit 1; }
	cp $< $@.tmp
	mv $@.tmp $@

$(VIEWS_STEM).spef: $(VIEWS_SPEF_IN) | $(VIEWS_OUT)
	test -s $< || { echo "views: $< is empty" >&2; exit 1; }
	cp $< $@.tmp
	mv $@.tmp $@

# Read back in a fresh session
VIEWS_CHECK_INPUTS = VIEWS_NETLIST=$(VIEWS_STEM).v VIEWS_LEF=$(VIEWS_STEM).lef \
	VIEWS_LIBERTY="$(VIEWS_STEM)_slow.lib $(VIEWS_STEM)_fast.lib"

views-check: $(VIEWS_FILES)
	$(call views_run,views_check.tcl,check,$(VIEWS_CHECK_INPUTS))

# The check must fail on a Liberty that lost one pin, and on a fast view
# that carries the slow clock-to-output
VIEWS_BAD := $(VIEWS_WORK)/bad
VIEWS_DROP_PIN := !skip && /pin\("depth_ready"\)/ { skip = 1; depth = 0 } \
	skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	{ print }

views-check-bad: $(VIEWS_FILES)
	mkdir -p $(VIEWS_BAD)/pin $(VIEWS_BAD)/corner
	awk '$(VIEWS_DROP_PIN)' $(VIEWS_STEM)_fast.lib > $(VIEWS_BAD)/pin/cottonwood_fms_fast.lib
	! cmp -s $(VIEWS_STEM)_fast.lib $(VIEWS_BAD)/pin/cottonwood_fms_fast.lib
	! $(call views_run,views_check.tcl,check_bad_pin,$(VIEWS_CHECK_INPUTS) \
		VIEWS_LIBERTY="$(VIEWS_STEM)_slow.lib $(VIEWS_BAD)/pin/cottonwood_fms_fast.lib")
	grep -q "FAIL: cottonwood_fms_fast.lib: port depth_ready is missing" $(VIEWS_LOGS)/check_bad_pin.log
	sed 's/cottonwood_fms_slow/cottonwood_fms_fast/' $(VIEWS_STEM)_slow.lib > $(VIEWS_BAD)/corner/cottonwood_fms_fast.lib
	! $(call views_run,views_check.tcl,check_bad_corner,$(VIEWS_CHECK_INPUTS) \
		VIEWS_LIBERTY="$(VIEWS_STEM)_slow.lib $(VIEWS_BAD)/corner/cottonwood_fms_fast.lib")
	grep -q "FAIL: blend_valid from clk: clock to output" $(VIEWS_LOGS)/check_bad_corner.log
	@echo "views-check-bad: the check failed on both damaged views, as it must"
