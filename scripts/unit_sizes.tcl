yosys -import

set out $::env(SDIGW_UNITS_OUT)
set flat $::env(SDIGW_UNITS_FLAT)
set scripts $::env(FLOW_HOME)/scripts
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(SDIGW_UNITS_SRAM_LIB)
set dont_use {}
foreach cell $::env(SDIGW_UNITS_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib $kit_lib $sram_lib
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $kit_lib $sram_lib
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top sdigw \
    --blackboxed-module sky130_sram_2kbyte_1rw1r_32x512_8 {*}[lsort [glob rtl/*.sv]]
setattr -unset init
hierarchy -check -top sdigw

# CANONICALIZE
source flow/synth_canonicalize.tcl
opt_clean -purge

# The flow synthesizes from a saved copy, and ABC follows the order in which it reads the design.
write_rtlil $out/canonical.rtlil
design -reset
read_rtlil $out/canonical.rtlil
hierarchy -check -top sdigw

# Every module of the design keeps its boundary.
if {!$flat} {
    setattr -mod -set keep_hierarchy 1 sdigw_*
}

# COARSE AND FINE
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top sdigw -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# MAPPING
techmap -map $platform/cells_latch_hd.v
dfflibmap -liberty $kit_lib -liberty $sram_lib {*}$dont_use
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constr "set_load 5"
close $constr
abc -script $scripts/abc_speed.script -liberty $kit_lib -liberty $sram_lib {*}$dont_use -constr $out/abc.constr \
    -D $::env(SDIGW_UNITS_PERIOD)
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# The flow buffers pass-through wires of the flat top only, so the unit modules get none.
insbuf -buf sky130_fd_sc_hd__buf_4 A X sdigw

# REPORTS
tee -q -o $out/stat.json stat -json -liberty $kit_lib -liberty $sram_lib
tee -o $out/stat.txt stat -liberty $kit_lib -liberty $sram_lib
write_verilog -noattr -nohex -nodec $out/netlist.v
