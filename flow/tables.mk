# Cottonwood-FMS generated tables of the plan and the integration notes

TABLES_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TABLES_SCRIPTS := $(TABLES_PROJECT)/flow/scripts
TABLES_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
TABLES_WORK ?= $(TABLES_PROJECT)/build/tables
TABLES_DB ?= $(TABLES_PROJECT)/build/orfs/results/asap7/cottonwood_fms/base/3_place.odb
TABLES_VIEWS ?= $(TABLES_PROJECT)/build/views

# The databases and views do not record the run or commit they came from,
# so both are given on the command line, e.g.
# make doc-tables TABLES_RUN=route_3 TABLES_COMMIT=7920fc8
TABLES_RUN ?=
TABLES_COMMIT ?=
TABLES_SOURCE := TABLES_RUN="$(TABLES_RUN)" TABLES_COMMIT="$(TABLES_COMMIT)"

TABLES_ORFS = $(MAKE) --no-print-directory -f $(TABLES_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TABLES_PROJECT)/flow/config.mk WORK_HOME=$(TABLES_WORK)/orfs \
	FILE_LIST=$(TABLES_PROJECT)/rtl/files.f NUM_CORES=2 \
	TABLES_VIEWS=$(TABLES_VIEWS) TABLES_WORK=$(TABLES_WORK)
TABLES_VIEW_FILES := $(addprefix $(TABLES_VIEWS)/cottonwood_fms,.v .spef .lef _func.sdc _slow.lib _fast.lib)

.PHONY: doc-tables plan-tables port-tables tables-source tables-latency-slow tables-latency-fast

doc-tables: plan-tables port-tables

tables-source:
	@test -n "$(TABLES_RUN)" -a -n "$(TABLES_COMMIT)" || \
		{ echo "tables: give TABLES_RUN and TABLES_COMMIT, the run and commit of the database and views" >&2; exit 1; }

plan-tables: tables-source
	test -f $(TABLES_DB) || { echo "tables: no database $(TABLES_DB)" >&2; exit 1; }
	$(TABLES_SOURCE) TABLES_DB=$(TABLES_DB) TABLES_DOC=$(TABLES_PROJECT)/doc/plan.rst \
		openroad -no_init -no_splash -threads 2 -exit $(TABLES_SCRIPTS)/plan_tables.tcl

# Clock arrivals, one corner a session. They are redone every time, since
# the views' own rules would rebuild stale views from the database.
tables-latency-slow tables-latency-fast: tables-latency-%: tables-source
	@for view in $(TABLES_VIEW_FILES); do \
		test -f $$view || { echo "tables: missing view $$view (make views)" >&2; exit 1; }; \
	done
	$(TABLES_ORFS) TABLES_CORNER=$* TABLES_OUT=$(TABLES_WORK)/latency_$*.txt \
		RUN_SCRIPT=$(TABLES_SCRIPTS)/port_latency.tcl RUN_LOG_NAME_STEM=latency_$* run

port-tables: tables-latency-slow tables-latency-fast
	$(TABLES_ORFS) $(TABLES_SOURCE) TABLES_DOC=$(TABLES_PROJECT)/doc/integration.rst \
		RUN_SCRIPT=$(TABLES_SCRIPTS)/port_tables.tcl RUN_LOG_NAME_STEM=port_tables run
