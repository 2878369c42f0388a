# =============================================================================
# synth.tcl  Hierarchical synthesis of the decoder macro
# =============================================================================

yosys -import
source flow/settings.tcl

set build_dir   $::env(BUILD_DIR)
set rtl_dir     [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set slow_libs   [cell_libs $base_flavour $slow_corner]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Cells and macros as black boxes
# -----------------------------------------------------------------------------

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib $lib
}

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

foreach file [lsort [glob $rtl_dir/*.v]] {
    read_verilog -sv -defer -I$rtl_dir $file
}
chparam -set LANES $design_lanes $design_top
hierarchy -check -top $design_top

# Assertions are for simulation only
chformal -remove

# -----------------------------------------------------------------------------
# Generic synthesis, flattened
# -----------------------------------------------------------------------------

# Flattening before mapping lets constants and unloaded outputs cross the
# unit boundaries. Each cell keeps the path of its source scope, and before
# technology mapping the units, and the inner scopes that the floorplan
# names, are split out again, so that every gate is named under its unit
# (u_ingress/u_init_syndrome/g_row[1]/_0123_).
proc run_scopes {action} {
    set source $::build_dir/scopes_$action.il
    set target $::build_dir/scopes_${action}_out.il
    write_rtlil $source
    exec env "SCOPES=$action $source $target" "SCOPES_KEEP=$::synth_kept_scopes" yosys -q -y flow/synth_scopes.py >@ stdout 2>@ stderr
    design -reset
    read_rtlil $target
    file delete $source $target
}

yosys proc
flatten -scopename -separator /
run_scopes mark
synth -top $design_top -flatten -noabc

# -----------------------------------------------------------------------------
# Clock gates on register enables
# -----------------------------------------------------------------------------

# Synchronous resets become data logic first, so that a reset register's
# enable and its gate include the reset. A reset that overrides the enable
# is first turned into one that the enable admits (the enable becomes
# enable | reset); unmapping the reset then keeps the enable, where a direct
# legalisation would have rebuilt the enable as a feedback mux on an
# ungated flop. Legalisation gives each bit its own OR gate, so equal gates
# are merged and their aliases cleaned before the enables are grouped.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_PN0_} 01 -cell {$_SDFFCE_PP?P_} 01
dffunmap -srst-only
opt_merge
opt_clean
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_PN0_} 01
clockgate -pos $synth_gate_cell $synth_gate_pins -tie_lo $synth_gate_tie -min_net_size $synth_gate_min_bits
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01

# -----------------------------------------------------------------------------
# Flops, then logic
# -----------------------------------------------------------------------------

set handle [open [lindex $slow_libs end]]
set sequential [regexp -all -inline {cell \(([A-Za-z0-9_]+)\)} [read $handle]]
close $handle
set flop_dont_use {}
foreach {- cell} $sequential {
    if {$cell ni $synth_flop_cells} {
        lappend flop_dont_use -dont_use $cell
    }
}
# Flops are named after the register they hold, for equivalence and scan.
# splitnets creates the single-bit wires in an order that differs from run
# to run (two runs of the same inputs gave netlists with the same cells but
# nets bound to other ports of the unit modules, and r14's tree stage then
# differed from r13's), so the design is sorted by name after it and after
# the renaming; three runs then gave the same netlist byte for byte.
splitnets
sort
yosys rename -wire {t:$_DFF_*}
sort
dfflibmap -liberty [lindex $slow_libs end] {*}$flop_dont_use
opt -purge
run_scopes split
hierarchy -top $design_top

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_abc_driver"
puts $handle "set_load $synth_abc_load"
close $handle

set abc_libs {}
foreach lib $slow_libs {
    lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach pattern $dont_use_cells {
    lappend abc_dont_use -dont_use $pattern
}
setundef -zero
abc -script $synth_abc_script {*}$abc_libs {*}$abc_dont_use -constr $constraints -D $synth_period

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

tee -o $build_dir/reports/synth_stat.txt stat -top $design_top {*}$abc_libs -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
