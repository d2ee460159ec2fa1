SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp

FLOW := build/flow
STAMPS := $(FLOW)/stamps
RESULTS := $(FLOW)/results/sky130hd/sdigw/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW)
OPENROAD := openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan global-place place timing check-floorplan early model bench function test

synth: $(FLOW)/synth.odb
floorplan: $(FLOW)/floorplan.odb
global-place: $(FLOW)/global_place.odb
place: $(FLOW)/place.odb

# STAGE INPUTS
# Each stage's hash covers its own files, the settings of flow/config.mk up to its own section
# (comments aside), and the hash of the stage before it.
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/sdigw_flow.sdc constraints/sdigw_func.sdc \
    scripts/sram_views.py
FLOORPLAN_INPUTS := $(STAMPS)/synth.hash flow/pins.tcl flow/post_floorplan.tcl flow/scan_replace.tcl \
    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl
GLOBAL_PLACE_INPUTS := $(STAMPS)/floorplan.hash flow/port_cells.tcl
PLACE_INPUTS := $(STAMPS)/global_place.hash flow/tie_padding.tcl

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
