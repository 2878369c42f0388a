# =============================================================================
# leaf_clock_slew.tcl  Clock slew at TT at every register, by driving cell
# =============================================================================
#
# Run from a checkout, on a final database and a TT SPEF of it, or on a
# database with global routes and no SPEF (their estimate is then read):
#
#   BUILD_DIR=build/bfd NUM_THREADS=4 DB=build/bfd/6_final.odb \
#       SPEF=SIGNOFF_OUT/parasitics/TT.spef OUT=slew.txt \
#       openroad -no_init -exit runs/probes/leaf_clock_slew.tcl
#
# One session, the TT corner only, the functional SDC. It writes one line a
# register clock pin to OUT (slew in ps, register, clock net, pins on the
# net, driving instance and cell), and prints the count of pins over 40,
# 45, 50 and 55 ps and the 15 drivers with the largest slew at a pin.
# Memories and clock gates are left out, as they are sinks of the tree's
# upper levels. It is a probe, not part of the flow or of the own checks.
# Record: "r21 Release 1.2", section 4.

source flow/common.tcl
read_db $::env(DB)
set ::clock_tree_built 1
set corners tt
read_corner_views
read_mode func
# Without SPEF, a database with global routes is read on their estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_routed_spef tt $::env(SPEF)
} elseif {[grt::have_routes]} {
    set_parasitic_estimates
    estimate_parasitics -global_routing
    puts "parasitics estimated from the global route"
} else {
    error "SPEF is not set and [set ::env(DB)] holds no global route"
}

set out [open $::env(OUT) w]
set by_driver [dict create]
set over {40 0 45 0 50 0 55 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    set driver "- -"
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver "[[$other getInst] getName] [[[$other getInst] getMaster] getName]"
        }
    }
    puts $out [format "%.2f %s %s %d %s" $slew [$inst getName] [$net getName] [llength [$net getITerms]] $driver]
    foreach limit {40 45 50 55} {
        if {$slew > $limit} { dict incr over $limit }
    }
    if {![dict exists $by_driver $driver] || $slew > [lindex [dict get $by_driver $driver] 0]} {
        dict set by_driver $driver [list $slew [expr {[llength [$net getITerms]] - 1}]]
    }
}
close $out
foreach limit {40 45 50 55} {
    puts "register clock pins over $limit ps at TT: [dict get $over $limit]"
}
set rows {}
dict for {driver value} $by_driver { lappend rows [list {*}$value {*}$driver] }
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 14] {
    lassign $row slew loads name cell
    puts [format "%6.1f ps  %-45s %-20s %3d loads" $slew $name $cell $loads]
}
