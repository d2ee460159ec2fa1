SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp

FLOW := build/flow
STAMPS := $(FLOW)/stamps
RESULTS := $(FLOW)/results/sky130hd/sdigw/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW)
OPENROAD := openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan global-place place cts global-route route final timing check-floorplan early \
    model bench function test signoff scan-shift reset-x clock-report video-pairs final-floorplan eco eco-fix

synth: $(FLOW)/synth.odb
floorplan: $(FLOW)/floorplan.odb
global-place: $(FLOW)/global_place.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
global-route: $(FLOW)/global_route.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
eco-fix: $(FLOW)/eco_fix.odb
final: $(FLOW)/final.odb

# STAGE INPUTS
# Each stage's hash covers its own files, the settings of flow/config.mk up to its own section
# (comments aside), and the hash of the stage before it.
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/sdigw_flow.sdc constraints/sdigw_func.sdc \
    scripts/sram_views.py flow/synth_canonicalize.tcl
FLOORPLAN_INPUTS := $(STAMPS)/synth.hash flow/pre_floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl flow/scan_replace.tcl \
    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl flow/set_layer_rc.tcl flow/layer_rc.tcl
GLOBAL_PLACE_INPUTS := $(STAMPS)/floorplan.hash flow/fences.tcl flow/post_global_place.tcl flow/port_cells.tcl \
    flow/scan_stitch.tcl
PLACE_INPUTS := $(STAMPS)/global_place.hash flow/tie_padding.tcl
CTS_INPUTS := $(STAMPS)/place.hash flow/pre_cts.tcl flow/post_cts.tcl flow/clock_trunks.tcl \
    flow/clock_padding.tcl flow/clock_padding_plan.tcl constraints/sdigw_flow.sdc
GLOBAL_ROUTE_INPUTS := $(STAMPS)/cts.hash flow/global_route.tcl flow/pre_global_route.tcl \
    flow/post_global_route.tcl
ROUTE_INPUTS := $(STAMPS)/global_route.hash flow/detail_route.tcl
ECO_INPUTS := $(STAMPS)/route.hash flow/eco.tcl flow/eco_edits.tcl flow/eco_common.tcl flow/eco_route.tcl \
    flow/eco_extract.tcl \
    flow/pre_global_route.tcl constraints/sdigw_flow.sdc
ECO_FIX_INPUTS := $(STAMPS)/eco.hash flow/eco_fix.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_extract.tcl \
    flow/pre_global_route.tcl constraints/sdigw_flow.sdc
FINAL_INPUTS := $(STAMPS)/eco_fix.hash

# CONTENT HASHES
# A hash file is rewritten only when the hash of its inputs changes, so a stage reruns on a
# change of content and never on a date alone.
define content_hash
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); sed -n '1,/^# $(2)$$/p' flow/config.mk | grep -v '^#' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS),FLOORPLAN)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS),PLACEMENT)

$(STAMPS)/global_place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call content_hash,$(GLOBAL_PLACE_INPUTS),CLOCK TREE)

$(STAMPS)/place.hash: $(STAMPS)/global_place.hash FORCE
	$(call content_hash,$(PLACE_INPUTS),CLOCK TREE)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call content_hash,$(CTS_INPUTS),GLOBAL ROUTE)

$(STAMPS)/global_route.hash: $(STAMPS)/cts.hash FORCE
	$(call content_hash,$(GLOBAL_ROUTE_INPUTS),DETAILED ROUTE)

$(STAMPS)/route.hash: $(STAMPS)/global_route.hash FORCE
	$(call content_hash,$(ROUTE_INPUTS),ECO)

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call content_hash,$(ECO_INPUTS),FINISH)

$(STAMPS)/eco_fix.hash: $(STAMPS)/eco.hash FORCE
	$(call content_hash,$(ECO_FIX_INPUTS),FINISH)

$(STAMPS)/final.hash: $(STAMPS)/eco_fix.hash FORCE
	$(call content_hash,$(FINAL_INPUTS),REPORTS)

.PHONY: FORCE
FORCE:

# STAGES
$(FLOW)/synth.odb: $(STAMPS)/synth.hash
	python3 scripts/sram_views.py $(FLOW)/views
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_synth.odb $@

$(FLOW)/floorplan.odb: $(STAMPS)/floorplan.hash | $(FLOW)/synth.odb
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(FLOW)/global_place.odb: $(STAMPS)/global_place.hash | $(FLOW)/floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

$(FLOW)/place.odb: $(STAMPS)/place.hash | $(FLOW)/global_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $@

$(FLOW)/cts.odb: $(STAMPS)/cts.hash | $(FLOW)/place.odb
	$(ORFS) do-4_1_cts do-4_cts
	cp $(RESULTS)/4_cts.odb $@

# Global routing runs flow/global_route.tcl in the flow's environment (see that file).
$(FLOW)/global_route.odb: $(STAMPS)/global_route.hash | $(FLOW)/cts.odb
	$(ORFS) run RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

# Detailed routing runs flow/detail_route.tcl in the flow's environment (see that file).
ECO_ROUTE_NETS := $(RESULTS)/5_5_eco_route_nets.txt

$(FLOW)/route.odb: $(STAMPS)/route.hash | $(FLOW)/global_route.odb
	$(ORFS) run RUN_SCRIPT=flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(ECO_ROUTE_NETS)
	cp $(RESULTS)/5_route.odb $@

# The ECO reads 5_2_route.odb and writes 5_route.odb and 5_route.sdc over the route stage's, so the
# final stage takes its result. It runs in two rounds (see flow/eco.tcl), the second on the
# extraction of the first round's route. Each round's route starts again, up to seven times, while
# each stop has named a net to reroute (see flow/eco_route.tcl). The nets named belong to the routed database,
# so the list is kept until the route stage runs again.

define eco_route
for attempt in 1 2 3 4 5 6 7; do \
    named=$$(cat $(ECO_ROUTE_NETS) 2>/dev/null | wc -l); \
    $(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$${round}_$$attempt && break; \
    [ $$attempt -lt 7 ] && [ $$(cat $(ECO_ROUTE_NETS) 2>/dev/null | wc -l) -gt $$named ] || exit 1; \
done
endef

$(FLOW)/eco.odb: $(STAMPS)/eco.hash | $(FLOW)/route.odb
	for round in 1 2; do \
	    SDIGW_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	    $(eco_route); \
	done
	cp $(RESULTS)/5_route.odb $@

# The fix stage mends the slew misses that the ECO's last route left (see flow/eco_fix.tcl). It
# starts from the ECO's result on every run, and routes only when it has changed a net.
$(FLOW)/eco_fix.odb: $(STAMPS)/eco_fix.hash | $(FLOW)/eco.odb
	cp $(FLOW)/eco.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_eco_fix
	if [ -s $(RESULTS)/5_6_eco_fix_nets.txt ]; then round=fix; $(eco_route); fi
	cp $(RESULTS)/5_route.odb $@

# The final stage writes 6_final.odb, .v, .def and .spef, and streams the GDS.
$(FLOW)/final.odb: $(STAMPS)/final.hash | $(FLOW)/eco_fix.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $@

# REPORTS
# The timing report takes under a minute and is written afresh on every call.
timing: $(FLOW)/place.odb
	@mkdir -p $(FLOW)/reports
	SDIGW_ODB=$< SDIGW_SDC=constraints/sdigw_func.sdc $(OPENROAD) scripts/report_timing.tcl \
	    > $(FLOW)/reports/place_timing.txt

# CHECKS
# Both judge the database after global placement unless PLACED names another.
PLACED ?= $(FLOW)/global_place.odb

check-floorplan: $(PLACED)
	$(OPENROAD) -python scripts/check_floorplan.py --synth $(FLOW)/synth.odb \
	    --config flow/config.mk $(PLACED)

early: $(PLACED)
	signoff run signoff/sdigw.toml --early $(PLACED) --out build/signoff-early

# MODELS AND BENCH
model:
	model/murphi/run.sh

bench:
	signoff run signoff/sdigw.toml --only lock,design,bench --out build/signoff-bench

function:
	signoff run signoff/sdigw.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# TEST
# The function checks of the sign-off, then the flow through global placement with its checks.
test: function
	bash .ci/flow.sh

# SIGN-OFF
# The whole run: the flow to GDS, the sign-off command over every group, mode and corner, and
# the project's own checks on the final netlist and database. Every step runs even when one
# before it fails, each writes its output to build/checks, and the target fails if any failed.
SIGNOFF_OUT := build/signoff/sdigw
CHECKS := build/checks
NETLIST := $(RESULTS)/6_final.v
SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
OWN_CHECKS := scan-shift reset-x clock-report video-pairs final-floorplan

# The own checks run after the sign-off command whatever its verdict, since the clock scripts read
# the parasitics that it extracts.
signoff: final
	@mkdir -p $(CHECKS)
	$(MAKE) signoff-run || status=1; $(MAKE) -k $(OWN_CHECKS) || status=1; exit $${status:-0}

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff-run
signoff-run:
	@mkdir -p $(CHECKS)
	signoff run signoff/sdigw.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(CHECKS)/signoff.txt

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) 2>&1 | tee $(CHECKS)/scan_shift.txt

reset-x:
	python3 scripts/reset_x.py $(NETLIST) 2>&1 | tee $(CHECKS)/reset_x.txt

# The clock scripts read the parasitics that the sign-off run extracted, one corner a session.
clock-report:
	@rm -f $(CHECKS)/clock_report.txt
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    SDIGW_CORNER=$$corner SDIGW_ODB=$(RESULTS)/6_final.odb SDIGW_SPEF=$(call SPEF,$$corner) \
	        $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee -a $(CHECKS)/clock_report.txt || status=1; \
	done; exit $${status:-0}

video-pairs:
	@rm -f $(CHECKS)/video_pairs.txt
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    SDIGW_CORNER=$$corner SDIGW_ODB=$(RESULTS)/6_final.odb SDIGW_SPEF=$(call SPEF,$$corner) \
	        $(OPENROAD) scripts/video_pairs.tcl 2>&1 | tee -a $(CHECKS)/video_pairs.txt || status=1; \
	done; exit $${status:-0}

final-floorplan:
	$(OPENROAD) -python scripts/check_floorplan.py --synth $(FLOW)/synth.odb --config flow/config.mk \
	    $(RESULTS)/6_final.odb 2>&1 | tee $(CHECKS)/floorplan.txt

# HAND-OFF VIEWS
# One openroad session a corner, since with several corners loaded the fast timing model takes
# the slow clock-to-output. Each corner's parasitics are those of the last sign-off run, so the
# views follow make signoff. The netlist comes from the ss session and the SDC of each mode from
# a session with all three corners, which writes the reference pins of the port budgets by name.
VIEWS := build/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: views
views:
	for file in $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds \
	    $(foreach corner,$(VIEW_CORNERS),$(call SPEF,$(corner))); do \
	    test -f $$file || { echo "views: $$file is missing, run make signoff first"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    lef=; netlist=; \
	    if [ $$corner = ss_100C_1v60 ]; then lef=$(VIEWS)/sdigw.lef; netlist=$(VIEWS)/sdigw.v; fi; \
	    SDIGW_CORNER=$$corner SDIGW_ODB=$(RESULTS)/6_final.odb SDIGW_SPEF=$(call SPEF,$$corner) \
	        SDIGW_LEF=$$lef SDIGW_NETLIST=$$netlist SDIGW_LIB=$(VIEWS)/sdigw_$$corner.lib \
	        $(OPENROAD) scripts/views.tcl || exit 1; \
	    cp $(call SPEF,$$corner) $(VIEWS)/sdigw_$$corner.spef; \
	done
	for mode in func shift; do \
	    SDIGW_SDC_MODE=$$mode SDIGW_SDC=$(VIEWS)/sdigw_$$mode.sdc SDIGW_ODB=$(RESULTS)/6_final.odb \
	        SDIGW_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(OPENROAD) scripts/views.tcl || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/sdigw.gds

# Each part loads its views in a session of its own and fails on any warning or error.
# CHECKED_VIEWS can name a copy of the folder.
CHECKED_VIEWS ?= $(VIEWS)

.PHONY: check-views
check-views:
	for part in abstract func shift; do \
	    SDIGW_VIEWS=$(CHECKED_VIEWS) SDIGW_CHECK=$$part $(OPENROAD) scripts/check_views.tcl || status=1; \
	done; exit $${status:-0}

# UNIT SIZES
# Cells and flops of each unit from a flat and a hierarchical synthesis of their own, as the
# specification's planned size gives them. No check depends on it.
UNIT_SIZES := build/unit_sizes

.PHONY: unit-sizes
unit-sizes:
	@mkdir -p $(UNIT_SIZES)
	python3 scripts/unit_sizes.py --out $(UNIT_SIZES) | tee $(UNIT_SIZES)/units.txt

# CROSSING REPORT AND PIN ORDERS
# Both are committed in doc/ with their generators. CROSSING_NETLIST, CROSSING_REPORT, PIN_ODB and
# PIN_ORDERS can point elsewhere, to see the scripts fail on a changed netlist or database.
# HANDOFF_RUN names the run that made the database, for the report's header.
HANDOFF_RUN ?= route 17, SIGNOFF PASS
CROSSING_NETLIST ?= $(NETLIST)
CROSSING_REPORT ?= doc/crossings.rst
PIN_ODB ?= $(RESULTS)/6_final.odb
PIN_ORDERS ?= doc

.PHONY: crossing-report
crossing-report:
	@mkdir -p $(CHECKS)
	SDIGW_NETLIST=$(CROSSING_NETLIST) SDIGW_SPEF=$(call SPEF,ss_100C_1v60) SDIGW_SDC=constraints/sdigw_func.sdc \
	    SDIGW_PATHS=$(CHECKS)/crossing_paths.tsv $(OPENROAD) scripts/crossing_report.tcl \
	    > $(CHECKS)/crossing_report.log || { tail -5 $(CHECKS)/crossing_report.log; exit 1; }
	python3 scripts/crossing_report.py --paths $(CHECKS)/crossing_paths.tsv --sdc constraints/sdigw_func.sdc \
	    --config signoff/sdigw.toml --netlist $(CROSSING_NETLIST) --spef $(call SPEF,ss_100C_1v60) \
	    --run "$(HANDOFF_RUN)" --out $(CROSSING_REPORT)

.PHONY: pin-orders
pin-orders:
	SDIGW_ODB=$(PIN_ODB) SDIGW_OUT=$(PIN_ORDERS) $(OPENROAD) scripts/pin_orders.tcl
