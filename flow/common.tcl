# =============================================================================
# common.tcl  Shared steps of the OpenROAD stages
# =============================================================================

source flow/settings.tcl

set build_dir  $::env(BUILD_DIR)
set constraint_dir [expr {[info exists ::env(CONSTRAINT_DIR)] ? $::env(CONSTRAINT_DIR) : "constraints"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach flavour [list $::base_flavour $::repair_flavour] {
        read_lef [cell_lef $flavour]
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

proc read_timing_views {corner} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach file [cell_libs $::base_flavour $corner] {
        read_liberty $file
    }
    foreach file $::macro_libs {
        read_liberty $file
    }
}

# Both flavours at the slow and the fast corner. The memories have a
# typical view only, read once for each corner, and STA-1140 only notes the
# second reading of the same library.
set corners [list [string tolower $slow_corner] [string tolower $fast_corner]]

proc read_corner_views {} {
    define_corners {*}$::corners
    source $::platform_dir/liberty_suppressions.tcl
    suppress_message STA 1140
    foreach corner $::corners {
        foreach flavour [list $::base_flavour $::repair_flavour] {
            foreach file [cell_libs $flavour [string toupper $corner]] {
                read_liberty -corner $corner $file
            }
        }
        foreach file $::macro_libs {
            read_liberty -corner $corner $file
        }
    }
}

# Extraction of a routed database. The technology LEF gives the cut layers
# no resistance, so the vias' resistances come from the kit's RC file (in
# kilo-ohms there). Without them the flow's SPEF read slews below the
# sign-off extraction's: r12's final stage saw no slew miss where sign-off
# read 339.7 ps on a 56-pin net (limit 320 ps).
proc extract_routed {spef} {
    plain_scope_names
    set tech [ord::get_db_tech]
    set handle [open $::platform_dir/setRC.tcl]
    set cuts 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            set layer [$tech findLayer $via]
            if {$layer eq "NULL"} { error "via layer $via of setRC.tcl not in the technology" }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr cuts
        }
    }
    close $handle
    if {$cuts == 0} { error "no via resistance found in $::platform_dir/setRC.tcl" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef

    # Flat names hold '/', which the writer escapes in some names and not
    # in others, and with '/' as the divider the timer then found no net
    # for the rest: r12's final stage and views read 2,002 warnings of
    # names not found, and r13's ECO more than the 1,000 printed. The
    # header names '|' as the divider instead, so that '/' is part of a
    # name; read_routed_spef reads it so.
    set handle [open $spef r]
    set text [read $handle]
    close $handle
    if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
        error "$spef has no '*DIVIDER /' line"
    }
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
}

# Repair and the tree name the cells and nets that they add inside the
# nested synthesis scopes (u_ingress/u_init_syndrome and its rows) after the
# scope's escaped name, as in 'u_ingress\/u_init_syndrome/hold7620', while
# synthesis names that scope's own cells 'u_ingress/u_init_syndrome/_3372_'.
# The SPEF writes the escaped names as they stand, and the reader, with '|'
# as the divider, drops the escape and finds neither the cell nor the net:
# on r13's final database 1,005 drivers had no parasitics and 483 only
# some, all in that unit, and 775 in r13's ECO. The escape is dropped from
# the names in the database before a SPEF is written or read (r13's final
# database: 2,000 names, then 5 drivers without parasitics and none partly).
proc plain_scope_names {} {
    set renamed 0
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first "\\/" $name] < 0} continue
        if {![$object rename [string map {"\\/" /} $name]]} {
            error "could not rename $name"
        }
        incr renamed
    }
    puts "names of nested scopes without their escape: $renamed"
}

# Reads a SPEF of extract_routed, whose divider is '|', for one corner
proc read_routed_spef {corner spef} {
    plain_scope_names
    sta::set_path_divider |
    set failed [catch {read_spef -corner $corner $spef} message]
    sta::set_path_divider /
    if {$failed} { error $message }
}

# Violations that the detailed router left, from its -output_drc report,
# which it writes empty when none is left. A missing report is an error,
# never a zero.
proc router_violations {report} {
    if {![file readable $report]} {
        error "$report is missing: the detailed route wrote no violation report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    return [regexp -all -line {^\s*violation type:} $text]
}

# A detailed route that ended with violations stops the stage, unless
# ROUTE_END_ITERATION bounds it as a trial. r15's ECO route stopped at 945
# violations after 64 passes, 20 of them shorts, and nothing stopped it.
proc require_clean_route {report} {
    set violations [router_violations $report]
    puts "router violations: $violations"
    if {$violations > 0 && !([info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne "")} {
        error "the detailed route ended with $violations violations ($report)"
    }
    return $violations
}

# Repair uses no cell that synthesis was not allowed to use
proc exclude_cells {} {
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }
}

proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    # M8 and M9 carry no resistance in the platform, which stops grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every warning while an SDC is read is an error: most are objects that
# match nothing, and the rest are constraints that cannot be applied.
proc read_mode {mode} {
    set sdc $::constraint_dir/bfd_$mode.sdc
    tee -quiet -variable messages [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings\n[join $warnings \n]"
    }
    # Repair splits nets of more loads than this. In r12 a placement buffer
    # drove 56 rotator select pins, whose slew sign-off read at 339.7 ps
    # (limit 320) while the flow's own timing read 109 ps on the same
    # parasitics; the fan-out bound acts on the cause, not on a figure the
    # flow cannot see.
    set_max_fanout $::max_fanout [current_design]
    puts "read $sdc"
}

proc check_constraints {mode} {
    tee -quiet -variable messages { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
    set file [open $::report_dir/check_setup_$mode.txt w]
    puts $file $messages
    close $file
    if {[regexp {\S} $messages]} {
        error "check_setup in $mode mode is not clean:\n[string range $messages 0 3000]"
    }
    puts "check_setup $mode: clean"
}

# Reads each mode once for its warnings and its check, and leaves the
# functional mode in force.
proc check_modes {} {
    foreach mode {shift func} {
        read_mode $mode
        if {$mode eq "func"} {
            check_constraints $mode
        }
    }
}

# -----------------------------------------------------------------------------
# Macros and supplies
# -----------------------------------------------------------------------------

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# A macro must be placed and fixed, lie inside the core with its pins on
# their routing tracks, and overlap no other macro.
proc pins_on_tracks {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                set grid [$block findTrackGrid $layer]
                if {$grid eq "NULL"} continue
                set box [$iterm getBBox]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lassign [$grid getGridPatternY 0] origin count step
                    set center [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    lassign [$grid getGridPatternX 0] origin count step
                    set center [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                return [expr {($center - $origin) % $step == 0}]
            }
        }
    }
    return 0
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [block_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x % $grid || $y % $grid || ![pins_on_tracks $inst]} {
            lappend faults "$name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) is off the placement grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength [block_instances]] legal"
}

# Every supply pin must be on a supply net, and each net must pass the grid check.
proc check_supplies {placed} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected:\n[join [lrange $faults 0 20] \n]"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt
        } else {
            check_power_grid -net $net -floorplanning -error_file $::report_dir/grid_$net.rpt
        }
    }
    puts "supplies: connected"
}

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

# The legalizer keeps every cell outside a group out of its region, so new
# clock, port and repair buffers that landed in a region join its group
# first. Buffers on the west ports start at their pins, just outside the
# core, so a region's sides on the core boundary are widened by the margin.
proc join_regions {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set margin [ord::microns_to_dbu $::core_margin]
    set boxes  {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set box [lindex [$region getBoundaries] 0]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 <= [$core xMin]} { set x0 [expr {$x0 - $margin}] }
        if {$y0 <= [$core yMin]} { set y0 [expr {$y0 - $margin}] }
        if {$x1 >= [$core xMax]} { set x1 [expr {$x1 + $margin}] }
        if {$y1 >= [$core yMax]} { set y1 [expr {$y1 + $margin}] }
        lappend boxes [list $group $x0 $y0 $x1 $y1]
        set joined([$group getName]) 0
    }
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined([$group getName])
                break
            }
        }
    }
    foreach name [lsort [array names joined]] {
        puts "cells joining the $name group: $joined($name)"
    }
}

# A failed legalization leaves its database for inspection
proc legalize {} {
    join_regions
    if {[catch detailed_placement message]} {
        write_db $::build_dir/legalize-failed.odb
        error $message
    }
    check_placement -verbose
}

# -----------------------------------------------------------------------------
# Stage records
# -----------------------------------------------------------------------------

# Worst setup and hold slack and TNS in ps, for each mode and corner. The
# functional mode stays in force. A reload script runs after each SDC, since
# a load that an SDC sets after the SPEF is timed wrongly until the SPEF is
# read again.
proc report_stage_timing {stage {reload {}}} {
    set file [open $::report_dir/${stage}_timing.txt w]
    set header [format "%-6s %-6s %12s %12s %14s %14s" mode corner "setup ps" "hold ps" "setup TNS ps" "hold TNS ps"]
    puts $file $header
    puts "$stage timing\n$header"
    foreach mode {shift func} {
        read_mode $mode
        uplevel #0 $reload
        foreach corner $::corners {
            set scene [sta::find_scene $corner]
            set row [list $mode $corner]
            foreach delay {max min} {
                lappend row [expr {[sta::worst_slack_scene $scene $delay] * 1e12}]
            }
            foreach delay {max min} {
                lappend row [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e12}]
            }
            set line [format "%-6s %-6s %12.1f %12.1f %14.1f %14.1f" {*}$row]
            puts $file $line
            puts $line
        }
    }
    close $file
}

# Cell count, utilization and the share of the repair flavour
# Branch of a clock net: the branch gate or buffer chain it hangs from,
# followed up the tree to the clock port ("root" for the ungated registers)
proc clock_branch {net} {
    if {$net eq "NULL"} {
        return unconnected
    }
    if {[info exists ::branch_of([$net getName])]} {
        return $::branch_of([$net getName])
    }
    set branch root
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $::branch_gate_names [$inst getName]] >= 0} {
            set branch [$inst getName]
        } elseif {[string match ICG* $master]} {
            set branch [clock_branch [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set branch [clock_branch [[$inst findITerm A] getNet]]
        } else {
            set branch [$inst getName]
        }
    }
    set ::branch_of([$net getName]) $branch
    return $branch
}

# {clock/branch {latencies in ps}} of every register and memory clock pin
# at one corner, from the arrival that the port budgets count from
proc branch_latencies {corner} {
    array unset ::branch_of
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict lappend found $clock/[clock_branch $net] [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_clock_branches {stage} {
    set file [open $::report_dir/${stage}_clock_branches.txt w]
    set header [format "%-6s %-32s %6s %9s %9s %9s %9s" corner branch pins "mean ps" "min ps" "max ps" "skew ps"]
    puts $file $header
    puts "$stage clock branches\n$header"
    foreach corner $::corners {
        set latencies [branch_latencies $corner]
        foreach branch [lsort [dict keys $latencies]] {
            set values [dict get $latencies $branch]
            set minimum [tcl::mathfunc::min {*}$values]
            set maximum [tcl::mathfunc::max {*}$values]
            set line [format "%-6s %-32s %6d %9.1f %9.1f %9.1f %9.1f" $corner $branch [llength $values] \
                [mean $values] $minimum $maximum [expr {$maximum - $minimum}]]
            puts $file $line
            puts $line
        }
    }
    close $file
}

proc report_stage_area {stage} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_$::repair_flavour [$master getName]]} { incr fast }
    }
    set file [open $::report_dir/${stage}_area.txt w]
    tee -quiet -variable area report_design_area
    puts $file $area
    puts $file [format "standard cells %d, taps and fill excluded, %s-flavour %d (%.1f%%)" \
        $cells $::repair_flavour $fast [expr {100.0 * $fast / $cells}]]
    close $file
    puts $area
    puts [format "standard cells %d, %s-flavour %d (%.1f%%)" $cells $::repair_flavour $fast [expr {100.0 * $fast / $cells}]]
}

# A net that shares its name with an instance is declared twice in the
# netlist, and the SPEF reader takes its nodes for the instance's pins
# (r17's scan-enable tree), so no stage writes such a database
proc save_stage {name} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] nets share their names with instances: [lrange $clashes 0 9]"
    }
    write_db $::build_dir/$name.odb
    puts "wrote $::build_dir/$name.odb"
}
