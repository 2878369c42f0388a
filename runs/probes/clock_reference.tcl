# =============================================================================
# clock_reference.tcl  Where the port budgets count from, on a final database
# =============================================================================
#
# Run from a checkout whose build folder holds 6_final.odb and 6_final.spef:
#
#   BUILD_DIR=build/bfd NUM_THREADS=2 [CONSTRAINT_DIR=DIR] \
#       openroad -no_init -exit runs/probes/clock_reference.tcl
#
# One session, the SS corner only, the functional SDC of CONSTRAINT_DIR
# (default constraints/, whose SDC drives every input with a BUFx4; the
# views' model SDC in build/bfd/views/model_ss has no driving cell), and
# the flow's own SPEF. It prints the mean clock arrival at the registers of
# each clock, as the sign-off's clock_arrival figure and the views' arrival
# file give it, the worst setup path to the fallback outputs with the
# capture clock path of its reference register expanded, and last the host
# and fallback outputs' setup slack counted from the mean arrival itself.
# Record: "r13 Clock Reference: Mean Arrival, Driving Cell and Reference Register".

source flow/common.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set corners [list ss]
read_corner_views
set_parasitic_estimates
read_mode func
if {[info commands plain_scope_names] ne ""} {
    # Since fc0d0bf read_routed_spef renames these itself
    plain_scope_names
} else {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first "\\/" $name] < 0} continue
        $object rename [string map {"\\/" /} $name]
    }
}
read_routed_spef ss $build_dir/6_final.spef
report_parasitic_annotation
foreach clock {core_clk ahb_clk} {
    puts [format "mean clock arrival %s %.1f ps" $clock [mean_clock_arrival $clock]]
}
report_checks -to [get_ports fb_data*] -path_delay max -format full_clock_expanded -digits 1

# The same outputs counted from the mean arrival itself: the output delay
# less the mean, with no reference register (an output delay without one
# counts from the ideal edge)
set mean [mean_clock_arrival core_clk]
foreach {pattern outside} {host_* 400 fb_* 485} {
    set ports [get_ports $pattern -filter "direction==output"]
    set_output_delay -clock core_clk -max [expr {$outside - $mean}] $ports
    set path [lindex [find_timing_paths -to $ports -path_delay max -sort_by_slack -group_path_count 1] 0]
    puts [format "from the mean %-7s setup %.1f ps to %s" $pattern [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
