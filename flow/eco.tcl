# =============================================================================
# eco.tcl  Timing repair on the routed database
# =============================================================================

source flow/common.tcl

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# Extraction runs in a session of its own. In r09 it ran here, and the
# database saved after it had lost 115,000 of the router's patches, which
# left 23,000 vias without their M2 end caps in the GDS. A later round
# writes its routed database for that session and goes on with its own.
proc extract {db spef} {
    set ::env(EXTRACT_DB)   $db
    set ::env(EXTRACT_SPEF) $spef
    exec >@stdout 2>@stderr openroad -no_init -exit -threads $::env(NUM_THREADS) flow/extract.tcl
    set ::spef $spef
}

extract $build_dir/5_2_route.odb $build_dir/5_3_eco_routed.spef
read_db $build_dir/5_2_route.odb
read_corner_views
exclude_cells
set ::clock_tree_built 1
set_parasitic_estimates

proc read_parasitics {} {
    foreach corner $::corners {
        read_routed_spef $corner $::spef
    }
}

read_mode func
read_parasitics
report_stage_timing eco_routed read_parasitics

proc worst_slack {delay} {
    set worst 1.0
    foreach mode {shift func} {
        read_mode $mode
        read_parasitics
        set worst [expr {min($worst, [sta::worst_slack_cmd $delay])}]
    }
    return [expr {$worst * 1e12}]
}

# Drivers of the nets whose pins are over their slew limit at either
# corner in the functional mode, as sign-off reads them on extracted
# parasitics (the shift mode changes no net's load). The pins come from
# the violator report; a line that names no pin of the database stops the
# stage rather than go unrepaired.
proc slew_drivers {} {
    read_mode func
    read_parasitics
    set block [ord::get_db_block]
    set drivers {}
    with_output_to_variable text { report_check_types -max_slew -violators }
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        set path [string map {\\ {}} [lindex $line 0]]
        set slash [string last / $path]
        set name [string range $path 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # Flop names keep their bit index escaped in the database
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$slash < 0 || $inst eq "NULL"} {
            set port [$block findBTerm $path]
            if {$port eq "NULL"} { error "slew violator not found in the database: $line" }
            set net [$port getNet]
        } else {
            set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} { error "slew violator not found in the database: $line" }
            set net [$iterm getNet]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$net getName] }
        }
    }
    return $drivers
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The detailed route of an ECO can stop with DRT-1231, a pin without an
# access point, on a net that the repair did not touch. r14's and r15's
# incremental routes (the touched nets freed, every other net keeping its
# wires) stopped so in their third pass (r15: three scan SI pins, then an SE pin;
# three of the four flops sit at x = 128.25 um, a global-route cell
# boundary, 225 cells of 0.57 um); freeing
# the named pins' nets and routing again stopped on another pin in both
# runs, and each stop cost about 45 minutes of routing. (r15 and r16 parted
# in global placement, because the floorplan then gave two tie cells
# different ids from run to run, so a stop is not certain in a given run.) The ECO therefore frees every signal net, keeps the clock
# nets' wires, and routes the design from the global route's guides, as
# the route stage does (which has not stopped on DRT-1231 in any run). If
# that route names pins without access points, the nets among them that
# still have wires (clock nets) are freed and the route runs once more; a
# second stop, or a named pin whose net has no wires, ends the stage.
# A route that ends with violations stops the stage (require_clean_route).
set access_retries 1

proc pin_net {pin} {
    set block [ord::get_db_block]
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set term_name [string range $pin [expr {$split + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\\[" "\[" "\\\]" "\]"} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "DRT-1231 names pin $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names pin $pin, which has no net"
    }
    return [$iterm getNet]
}

# Frees the wired nets of the named pins; returns how many it freed
proc free_pin_nets {pins} {
    set freed 0
    foreach pin [lsort -unique $pins] {
        set net [pin_net $pin]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
            puts "pin $pin without access: net [$net getName] routed again"
        } else {
            puts "pin $pin without access: net [$net getName] has no wires to free"
        }
    }
    return $freed
}

# Clock nets keep their wires: the repair leaves them alone (a clock net
# that it does change is freed with the touched nets). In r15, where the
# fallback freed them too, the route could not clear 945 violations: 810
# lay against the M1 and M2 rails, 716 of them at the tree's BUFx12
# buffers, on clock nets under the tree's double-spacing rule.
proc free_all_nets {} {
    set freed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
    }
    puts "signal nets routed again from their guides: $freed, clock nets kept"
}

proc route_touched {} {
    set end_iteration $::route_end_iteration
    if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
        set end_iteration $::env(ROUTE_END_ITERATION)
    }
    set drc_report $::report_dir/eco_drc.rpt
    set command [list detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1]
    free_all_nets
    for {set attempt 0} {1} {incr attempt} {
        set log ""
        file delete $drc_report
        if {![catch {tee -variable log $command} message]} {
            break
        }
        set pins [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= $::access_retries} {
            error $message
        }
        if {[free_pin_nets $pins] == 0} {
            error "DRT-1231 on pins whose nets have no wires to free: the route would stop again"
        }
    }
    if {![design_is_routed]} {
        error "design has unrouted nets after the repair"
    }
    require_clean_route $drc_report
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $pins
}

# Each driver of a net over the slew limit takes the buffer two sizes
# larger, or gets a buffer of the largest beside it if it is not a buffer.
# The loop below extracts again and repeats while a net misses.
proc repair_slew {drivers} {
    set block [ord::get_db_block]
    set sizes $::eco_slew_buffers
    set added 0
    dict for {name net_name} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            set size [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]
            $inst swapMaster [[ord::get_db] findMaster $size]
            puts "slew: $name $master -> $size on $net_name"
            continue
        }
        set net [$block findNet $net_name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell [lindex $sizes end] -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_slew_[incr ::slew_buffers]
        puts "slew: $name ($master) gets eco_slew_$::slew_buffers on $net_name"
    }
}
set ::slew_buffers 0

# One round: memory clock buffers, slew, setup and hold, then a route of
# the nets that changed. Each step changes only what misses.
proc repair_round {drivers setup_before} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set connected [net_pins]

    global_route -start_incremental

    # The tree stage gives each memory clock pin a buffer of its own; a pin
    # that still shares a net with other loads gets one here (r12's ECO
    # gave all eleven, before the tree stage did).
    # The floorplan gives each constant load its own tie cell, so ties are
    # left as they are (r12's ECO replaced all 269 with new ones).
    set memory_buffers 0
    foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $::memory_clock_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getITermCount] < 3} continue
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            insert_buffer -buffer_cell $::cts_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -location $location -buffer_name memory_clock_[incr memory_buffers]_[incr ::eco_round_buffers]
        }
    }
    puts "memory clock pins given a buffer: $memory_buffers"

    # repair_design works on estimated parasitics, which miss what the
    # extraction shows (r12), so slew is repaired from the extracted misses
    repair_slew $drivers

    read_mode func
    read_parasitics
    # Sign-off reads one corner at a time and found hold 2 ps short of what
    # this session saw with both corners loaded (r11, hr_data[60] at FF), so
    # the routed repair keeps a few picoseconds more than that.
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0 -verbose
    }
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0 -verbose
    read_mode shift
    read_parasitics
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0 -verbose
    legalize

    # A net keeps its wires unless its pins changed or one of its cells is
    # new, resized or moved
    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $connected $name] || [dict get $connected $name] ne $pins} {
            dict set touched $name [[ord::get_db_block] findNet $name]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: [dict size $touched]"

    global_route -end_incremental -congestion_report_file $::report_dir/eco_congestion.rpt
    if {[dict size $touched] == 0} {
        puts "nothing changed: the routes stand"
    } else {
        route_touched
    }
    return [dict size $touched]
}
set ::eco_round_buffers 0

# Rounds go on while the extracted database misses setup, the hold floor
# or slew, up to eco_rounds. ECO_REPAIR=0
# passes a trial route through as it is, since the repair's detailed route
# would start on that route's violations.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair} {
    puts "repair skipped (ECO_REPAIR=0)"
}
set round 0
while {$repair} {
    set setup [worst_slack max]
    set hold  [worst_slack min]
    set drivers [slew_drivers]
    puts [format "eco round %d: extracted setup %.1f ps, hold %.1f ps over both modes, %d nets over the slew limit" \
        $round $setup $hold [dict size $drivers]]
    if {$setup >= 0 && $hold >= $eco_hold_floor && [dict size $drivers] == 0} {
        puts "eco round $round: no miss left"
        break
    }
    if {$round == $eco_rounds} {
        puts "eco round $round: misses remain after $eco_rounds rounds"
        break
    }
    incr round
    if {[repair_round $drivers $setup] == 0} {
        puts "eco round $round: nothing changed, misses remain"
        break
    }
    write_db $build_dir/5_3_eco_round$round.odb
    extract $build_dir/5_3_eco_round$round.odb $build_dir/5_3_eco_round$round.spef
    file delete $build_dir/5_3_eco_round$round.odb
}

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

global_connect
check_supplies 1
report_stage_area eco
save_stage 5_3_eco
