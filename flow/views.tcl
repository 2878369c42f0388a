# =============================================================================
# views.tcl  Hand-off views of the finished macro
# =============================================================================

source flow/common.tcl
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# A session without VIEW_CORNER writes the physical, netlist and constraint
# views. With VIEW_CORNER set to one corner it writes that corner's Liberty
# view only.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? [string tolower $::env(VIEW_CORNER)] : ""}]
if {$view_corner ne "" && $view_corner ni $corners} {
    error "VIEW_CORNER must be one of: $corners"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Global-route estimates stand in for the SPEF only on request, so that a
# missing extraction never passes unnoticed into the hand-off.
set spef $build_dir/6_final.spef
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE)}]
if {![file exists $spef]} {
    if {!$estimate} {
        error "$spef is missing"
    }
    if {![grt::have_routes]} {
        error "$build_dir/6_final.odb holds no global route to estimate from"
    }
    puts "WARNING: $spef is missing, parasitics are estimated from the global route"
    set spef ""
}

proc read_parasitics {} {
    if {$::spef eq ""} {
        estimate_parasitics -global_routing
        return
    }
    foreach corner $::corners {
        read_routed_spef $corner $::spef
    }
}

# -----------------------------------------------------------------------------
# Liberty view
# -----------------------------------------------------------------------------

# Only the one corner is loaded, because with both corners loaded the fast
# model takes the slow clock-to-output delays and shows no hold at the top.
if {$view_corner ne ""} {
    set corners [list $view_corner]
    read_corner_views
    set_parasitic_estimates

    # The model is made from a copy of the functional SDC without
    # set_driving_cell. write_timing_model adds the driving cell's delay to
    # every arc from an input, which the parent's own driver would then
    # count a second time. OpenSTA has no command to remove a driving cell.
    set model_dir $view_dir/model_$view_corner
    file mkdir $model_dir
    set handle [open $constraint_dir/bfd_func.sdc]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set handle [open $model_dir/bfd_func.sdc w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "driving cell lines left out of the model SDC: [expr {[llength $lines] - [llength $kept]}]"

    set constraint_dir $model_dir
    read_mode func
    read_parasitics
    report_parasitic_annotation
    write_timing_model -scene $view_corner -library_name ${design_top}_$view_corner -cell_name $design_top \
        $view_dir/${design_top}_$view_corner.lib
    puts "wrote $view_dir/${design_top}_$view_corner.lib"

    # The point that the chip balances its own registers against: the mean
    # clock arrival at the macro's registers, from which the port budgets
    # count (specification, section 12.2). The Liberty view gives only the
    # earliest and latest clock tree path, whose midpoint lies elsewhere.
    set arrival_file $view_dir/${design_top}_$view_corner.arrival
    set handle [open $arrival_file w]
    puts $handle "# Mean clock arrival at the registers of each clock pin, in ps, at $view_corner"
    puts $handle "# (written by flow/views.tcl from the final database and its SPEF)"
    foreach {pin clock} {clk core_clk hclk ahb_clk} {
        set mean [mean_clock_arrival $clock]
        if {![string is double -strict $mean] || $mean <= 0} {
            error "mean clock arrival of $clock at $view_corner is '$mean'"
        }
        puts $handle [format "%s %s %.1f" $pin $clock $mean]
    }
    close $handle
    puts "wrote $arrival_file"
    exit
}

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

read_corner_views
set_parasitic_estimates

write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$design_top.v

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The estimate is written once for each corner, with the corner in the file
# name. The copies are the same, since every corner shares the layer RC.
if {$spef eq ""} {
    estimate_parasitics -global_routing -spef_file $view_dir/$design_top.spef
    file rename -force $view_dir/${design_top}_[lindex $corners 0].spef $view_dir/$design_top.spef
    foreach corner [lrange $corners 1 end] {
        file delete $view_dir/${design_top}_$corner.spef
    }
} else {
    file copy -force $spef $view_dir/$design_top.spef
}

# Each mode's SDC is written with the port budgets of the extracted tree
read_parasitics
foreach mode {shift func} {
    read_mode $mode
    read_parasitics
    write_sdc -no_timestamp $view_dir/${design_top}_$mode.sdc
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

file copy -force $build_dir/6_final.gds $view_dir/$design_top.gds
puts "wrote the views of $design_top in $view_dir"
