export DESIGN_NAME = sdigw
export PLATFORM = sky130hd
export NUM_CORES = 8

# SOURCES
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/sdigw_flow.sdc

# The clock tree stage unsets SDC_FILE, so flow/post_cts.tcl takes the path under this name.
export SDIGW_FLOW_SDC = constraints/sdigw_flow.sdc

# VIEWS
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = build/flow/views
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis maps at the slow corner. The platform sets the typical library unconditionally.
override LIB_FILES = $(SLOW_LIB_FILES)
export LIB_FILES

# SYNTHESIS
# ABC_AREA = 1 selects abc_area.script, whose map has no -a, so it maps for delay and then buffers
# and upsizes. ABC_AREA = 0 maps with &nf and gives about a fifth fewer cells, and the RTL is
# pipelined for it.
export ABC_AREA = 0

# &nf builds carry chains from maj3 cells, at 0.8 ns a bit at ss. They are left out, so that the
# chains use faster and-or-invert cells. The platform appends its own list.
export DONT_USE_CELLS = sky130_fd_sc_hd__maj3_1 sky130_fd_sc_hd__maj3_2 sky130_fd_sc_hd__maj3_4
export SYNTH_CANONICALIZE_TCL = flow/synth_canonicalize.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The outline is the one fixed at RTL freeze, where 46% starting utilization at 1.6:1 with a 4 um
# margin gave these figures. The changes after the freeze added 1.5% of cell area, which the
# utilization would have turned into a die over the specification's ceiling of 7.4 mm2, so the
# outline is given and the starting utilization becomes 46.2%.
export DIE_AREA = 0 0 3436.045 2150.530
export CORE_AREA = 4.140 5.440 3431.600 2146.080
export IO_CONSTRAINTS = flow/pins.tcl

# Every stage estimates wires with the RC that the sign-off extracts at each corner, fitted per
# layer to a routed database (flow/set_layer_rc.tcl, flow/layer_rc.tcl). The platform's values
# gave met1 and met2 half the resistance of the kit's maximum RC rules at ss.
export LAYER_PARASITICS_FILE = flow/set_layer_rc.tcl
export PRE_FLOORPLAN_TCL = flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/check_grid.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
export PLACE_DENSITY = 0.40

# Routability-driven placement inflated the cells by 290% and spread the clk_net logic over the
# central region. In route 3 it left -0.723 ns on clk_net after placement, 294 overflowing cells
# after 10 rounds of global routing and 9.33 m of wire, against +1.208 ns, 109 and 7.13 m without
# it, so it stays off.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven placement first removes every buffer, the port buffers and the fanout trees built
# at the floorplan among them (5,425 in route 3), and its first repair of the unbuffered scan
# enable and reset nets had not finished after 16 minutes, so it stays off.
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = flow/fences.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/tie_padding.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# The tree builder is left only the scan clock's net to the four muxes. flow/post_cts.tcl
# builds the four functional trees with flow/clock_trunks.tcl.
export CTS_ARGS = -clk_nets scan_clk
export HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# flow/global_route.tcl runs this stage, with flow/pre_global_route.tcl and flow/post_global_route.tcl.
# Repair on the global routes keeps a margin on slew and capacitance for the detailed route's
# detours. The stock SLEW_MARGIN and CAP_MARGIN would also reach the repairs of earlier stages,
# whose hashes do not cover this section.
export SDIGW_GRT_SLEW_MARGIN = 20
export SDIGW_GRT_CAP_MARGIN = 20
export SDIGW_GRT_SETUP_MARGIN = 0.3

# DETAILED ROUTE
# A route that does not converge stops at round 20, and the sign-off run lists what is left.
# Route 2 stopped after four rounds with 23,789 violations, while its last round still removed
# two thirds of them.
export DETAILED_ROUTE_END_ITERATION = 20

# ECO
# flow/eco.tcl repairs what detailed routing leaves, on the routed database's own extraction,
# and writes the database that the final stage fills. Its detailed route stops at round 20, as
# the stage's does. On a route that is not clean every round reworks the whole block, so a trial
# run sets a lower limit on the command line.
#
# The ECO extracts each corner with the kit's rules for its RC corner, as the sign-off does. The
# platform's rules read about a quarter less slew at ss than the sign-off on route 4.
export SDIGW_ECO_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export SDIGW_ECO_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
#
# Margins of 30% made the repair rebuild 746 nets and resize 1,597 cells on route 4, and the
# route then read 1,270 slew misses at ss against 211 with 10% (runs/route-4.rst, ECO d).
export SDIGW_ECO_SLEW_MARGIN = 10
export SDIGW_ECO_CAP_MARGIN = 10
export SDIGW_ECO_ROUTE_END_ITERATION = 20
#
# The first round's setup repair works on estimates for the nets that it changes. On route 7 it
# left u_config.u_reply_queue.st_data[27] at +0.014 ns, and the routed extraction read -0.029.
export SDIGW_ECO_SETUP_MARGIN = 0.1
#
# The second round first sizes cells up on the extraction towards this margin. The nets of the
# resized cells are routed again, so their slack moves a little after the round.
export SDIGW_ECO_SIZE_MARGIN = 0.1

# FINISH
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# REPORTS
# The clock muxes sit ahead of the port budgets' reference pins, where report_checks -from
# does not end. Timing is reported by scripts/report_timing.tcl instead.
export SKIP_REPORT_METRICS = 1
