# Cottonwood-FMS implementation targets, from synthesis through placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_FILE_LIST ?= $(FLOW_PROJECT)/rtl/files.f
FLOW_THREADS := 8

FLOW_WORK ?= $(FLOW_PROJECT)/build/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cottonwood_fms/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/cottonwood_fms/base
FLOW_SDC := $(FLOW_DIR)/sdc/cottonwood_fms.sdc $(FLOW_DIR)/sdc/func.sdc $(FLOW_DIR)/sdc/shift.sdc

include $(FLOW_DIR)/dont_use.mk

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
	FILE_LIST=$(FLOW_FILE_LIST) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Runs one of our scripts in the flow's environment on a database
flow_run = $(FLOW_ORFS) CHECK_ODB=$(2) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(3)_$(basename $(2)) run

# The gate reads each SDC in a session of its own
define flow_gate
	for sdc in $(FLOW_SDC); do \
		$(FLOW_ORFS) CHECK_ODB=$(1) CHECK_SDC=$$sdc RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_gate.tcl \
			RUN_LOG_NAME_STEM=gate_$$(basename $$sdc .sdc)_$(basename $(1)) run || exit 1; \
	done
endef

# Inputs of each stage, by the prefix of its results. ORFS compares dates
# only and knows nothing of our hooks, so flow/scripts/stamp.sh redoes a stage
# when the content of its inputs changes.
FLOW_SCRIPTS := $(FLOW_DIR)/scripts
flow_comma := ,
flow_empty :=
flow_space := $(flow_empty) $(flow_empty)
flow_list = $(subst $(flow_space),$(flow_comma),$(strip $(1)))

FLOW_RTL := $(addprefix $(FLOW_PROJECT)/,$(shell sed -e 's/\#.*//' -e 's://.*::' $(FLOW_FILE_LIST)))
FLOW_STAGES := \
	1=$(call flow_list,$(FLOW_DIR)/config.mk $(FLOW_DIR)/dont_use.mk $(FLOW_FILE_LIST) $(FLOW_RTL) $(FLOW_SDC) \
		$(FLOW_SCRIPTS)/synth_wrappers.tcl $(FLOW_SCRIPTS)/wrappers.tcl) \
	2=$(call flow_list,$(addprefix $(FLOW_SCRIPTS)/,outline.tcl regions.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl fastroute.tcl)) \
	3=$(call flow_list,$(addprefix $(FLOW_SCRIPTS)/,bank_registers.tcl scan_stitch.tcl reset_buffers.tcl reset_place.tcl supplies.tcl)) \
	4=$(call flow_list,$(addprefix $(FLOW_SCRIPTS)/,cts_pre.tcl cts_post.tcl clock_util.tcl clock_balance.tcl scan_restitch.tcl)) \
	5=$(call flow_list,$(addprefix $(FLOW_SCRIPTS)/,grt_pre.tcl drt_pre.tcl)) \
	5_4=$(call flow_list,$(addprefix $(FLOW_SCRIPTS)/,route_eco_rcx.tcl route_eco.tcl route_eco_drt.tcl eco_util.tcl clock_util.tcl)) \
	6=$(call flow_list,$(addprefix $(FLOW_SCRIPTS)/,layer_rc.tcl))

.PHONY: flow-stamp flow-stamp-record
flow-stamp:
	sh $(FLOW_SCRIPTS)/stamp.sh $(FLOW_WORK) $(FLOW_RESULTS) $(FLOW_STAGES)

flow-stamp-record:
	STAMP_RECORD=1 sh $(FLOW_SCRIPTS)/stamp.sh $(FLOW_WORK) $(FLOW_RESULTS) $(FLOW_STAGES)

.PHONY: flow-synth ci-place flow-place flow-gate check-floorplan check-floorplan-bad \
	flow-report flow-groute flow-crossings flow-picture flow-clean flow-hold-census flow-digest flow-cts flow-grt flow-route flow-eco flow-final

flow-synth: flow-stamp
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)" synth

# CI: synthesis to global placement, then the gate and the floorplan check
ci-place: flow-synth
	$(FLOW_ORFS) 3_3_place_gp
	$(call flow_gate,3_3_place_gp.odb)
	$(call flow_run,$(FLOW_PROJECT)/scripts/check_floorplan.tcl,3_3_place_gp.odb,check_floorplan)

# Through detailed placement, with the same checks and the timing report
flow-place: flow-synth
	$(FLOW_ORFS) place
	$(call flow_gate,3_place.odb)
	$(call flow_run,$(FLOW_PROJECT)/scripts/check_floorplan.tcl,3_place.odb,check_floorplan)
	$(call flow_run,$(FLOW_DIR)/scripts/place_report.tcl,3_place.odb,place_report)

# Clock tree, routing and the final database, DEF, netlist, SPEF and GDS
flow-cts: flow-synth
	$(FLOW_ORFS) cts
	$(call flow_run,$(FLOW_DIR)/scripts/place_report.tcl,4_cts.odb,place_report)

# Global route alone, where floorplan and placement changes are judged
flow-grt: flow-cts
	$(FLOW_ORFS) 5_1_grt

flow-route: flow-cts
	$(FLOW_ORFS) route

# Repair on extracted parasitics, then a second route: route_eco_rcx.tcl
# extracts the routed database in a session of its own, route_eco.tcl
# repairs on that SPEF, places the new and resized cells, takes the wires
# off the changed nets and completes their global routes incrementally, and
# route_eco_drt.tcl routes those nets in detail around the kept wires. A
# cell named by DRT-1231 (a pin without access point) goes to
# 5_4_eco_clear.txt, and the route runs again without the wires of that
# cell's and its neighbours' nets, two attempts in all. After that, or
# after any other failure, every net is routed again from the global routes
# (FMS_ECO_FULL_ROUTE). The result takes the place of the routed database
# that the finish stage reads. No session that writes the database
# extracts before it writes, since extraction rewrites the stored wires
# (runs/route_5.rst).
FLOW_ECO := $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco_before.spef: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/route_eco_rcx.tcl RUN_LOG_NAME_STEM=5_4_eco_rcx run

$(FLOW_RESULTS)/5_4_eco_grt.odb: $(FLOW_RESULTS)/5_4_eco_before.spef
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_grt run

$(FLOW_ECO): $(FLOW_RESULTS)/5_4_eco_grt.odb
	rm -f $(FLOW_RESULTS)/5_4_eco_clear.txt
	attempt=1; \
	until $(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/route_eco_drt.tcl RUN_LOG_NAME_STEM=5_4_eco_$$attempt run; do \
		cells=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' \
			$(FLOW_LOGS)/5_4_eco_$$attempt.log); \
		if [ -z "$$cells" ] || [ $$attempt = 2 ]; then \
			$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/route_eco_drt.tcl RUN_LOG_NAME_STEM=5_4_eco_full \
				FMS_ECO_FULL_ROUTE=1 run || exit 1; \
			break; \
		fi; \
		echo "$$cells" >> $(FLOW_RESULTS)/5_4_eco_clear.txt; \
		attempt=$$((attempt + 1)); \
	done
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

flow-eco: flow-route
	$(MAKE) --no-print-directory -f $(FLOW_PROJECT)/Makefile $(FLOW_ECO)

flow-final: flow-eco
	$(FLOW_ORFS) finish

FLOW_ODB ?= 3_place.odb

flow-gate:
	$(call flow_gate,$(FLOW_ODB))

check-floorplan:
	$(call flow_run,$(FLOW_PROJECT)/scripts/check_floorplan.tcl,$(FLOW_ODB),check_floorplan)

# The check must fail on a damaged copy of the placed database
check-floorplan-bad:
	$(FLOW_ORFS) CHECK_ODB=$(FLOW_ODB) BAD_DB=$(FLOW_WORK)/floorplan_bad.odb \
		RUN_SCRIPT=$(FLOW_PROJECT)/tests/cases/floorplan_bad.tcl RUN_LOG_NAME_STEM=floorplan_bad run
	! $(FLOW_ORFS) CHECK_ODB=$(FLOW_ODB) CHECK_DB=$(FLOW_WORK)/floorplan_bad.odb \
		RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad run
	for failure in "has its pins facing west" "is on the north edge" "does not follow its predecessor" \
		"chain 5: the mean step between neighbours" "has no placement blockage"; do \
		grep -q "FAIL: .*$$failure" $(FLOW_LOGS)/check_floorplan_bad.log || { echo "missed: $$failure"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed on the damaged database, as it must"

flow-report:
	$(call flow_run,$(FLOW_DIR)/scripts/place_report.tcl,$(FLOW_ODB),place_report)

# Global route once on the placed database, for congestion only
# The overflow after a few rounds shows the congestion well enough
GROUTE_ITERATIONS ?= 5

flow-groute:
	GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) $(call flow_run,$(FLOW_DIR)/scripts/groute.tcl,$(FLOW_ODB),groute)

# Nets across vertical cuts by source and layer, on a globally routed
# database: the middle of bank 2's low macro and of bank 5's high macro,
# where global route overflows, and the same two columns of banks 0 and 7
FLOW_CUTS ?= 26.2 103.5 230.8 308.0

flow-crossings:
	CUTS="$(FLOW_CUTS)" $(call flow_run,$(FLOW_DIR)/scripts/crossings.tcl,$(FLOW_ODB),crossings)

FLOW_PICTURE ?= $(FLOW_PROJECT)/runs/placed.png
FLOW_MARKERS ?=

flow-picture:
	CHECK_ODB=$(FLOW_ODB) RESULTS_DIR=$(FLOW_RESULTS) PICTURE=$(FLOW_PICTURE) MARKERS=$(FLOW_MARKERS) \
		openroad -no_init -threads $(FLOW_THREADS) -python -exit $(FLOW_DIR)/scripts/layout_picture.py

# Hold buffers by the path that each fixes: the tree stage's, then those
# that the repair stage added
flow_census = HOLD_CENSUS_ODB=$(FLOW_RESULTS)/$(1) HOLD_CENSUS_KNOWN=$(2) \
	HOLD_CENSUS_LIST=$(FLOW_WORK)/hold_$(basename $(1)).txt \
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_DIR)/scripts/hold_census.tcl RUN_LOG_NAME_STEM=hold_census_$(basename $(1)) run

flow-hold-census:
	$(call flow_census,4_cts.odb,)
	$(call flow_census,5_4_eco_grt.odb,$(FLOW_WORK)/hold_4_cts.txt)

# Digest of each stage's database, for comparing two runs of one commit
flow-digest:
	sh $(FLOW_SCRIPTS)/digest.sh $(FLOW_RESULTS) | tee $(FLOW_WORK)/digest.txt

flow-clean:
	rm -rf $(FLOW_WORK)
