# =============================================================================
# scan_enable_tree.tcl  Buffer tree of the scan enable
# =============================================================================

# repair_design gave scan_en a BUFx2 for each 32 SE pins, and the branch
# gates kept their leaves when the tree stage moved them 80 um south to the
# clock pin: sign-off read 312.2 ps on u_gate_decode/u_icg/SE in r16 (limit
# 320 ps). The tree is built here from the port buffer down, and the branch
# gates get a buffer of their own once they sit at the clock pin.

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# Centre of an instance, in database units
proc scan_enable_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_enable_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The net that the distribution starts from: the output of the port's
# buffer, or the port's own net if it has none
proc scan_enable_root_net {} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Nets of the distribution of a port, from the port down through buffers
proc scan_enable_nets {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Worst slew in ps over the loads of a net, with the load that has it
proc scan_enable_worst_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        # In the timer's user unit, ps for these views
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    return [list $worst $worst_pin]
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# Splits entries {iterm x y} into parts of at most size entries and, if a
# span (um) is given, of at most that width plus height: each split halves
# the entries' wider side at the share of whole parts on each side, so that
# the parts come out nearly equal and compact. The span keeps a few far
# pins out of a full leaf, whose wire to them alone read 172 ps behind a
# BUFx16f on a trial of r16's placement.
proc scan_enable_split {entries size {span 0}} {
    set count [llength $entries]
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide   [expr {$span > 0 && $width + $height > [ord::microns_to_dbu $span]}]
    if {$count <= 1 || ($count <= $size && !$wide)} { return [list $entries] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set parts  [expr {max(2, ($count + $size - 1) / $size)}]
    set cut    [expr {$count * ($parts / 2) / $parts}]
    return [concat [scan_enable_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [scan_enable_split [lrange $sorted $cut end] $size $span]]
}

# A buffer of the tree at x y (database units) driving a net of its own.
# The net takes the name with _out appended: a net and an instance of one
# name are two declarations of it in the Verilog netlist, and the SPEF
# reader takes the net's nodes (name:1) for pins of the instance (r17).
proc scan_enable_buffer {cell name x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "scan enable cell $cell not found" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_out]
    return $inst
}

proc scan_enable_centroid {entries} {
    set count [llength $entries]
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 2}]] / double($count))}]
    return [list $x $y]
}

# One level: a buffer at the centre of each part, driving the part's pins.
# Returns the entries of the buffers' inputs, for the level above.
proc scan_enable_level {entries size cell level {span 0}} {
    set inputs {}
    set index 0
    foreach part [scan_enable_split $entries $size $span] {
        lassign [scan_enable_centroid $part] x y
        set inst [scan_enable_buffer $cell scan_enable_${level}_[incr index] $x $y]
        set net  [[$inst findITerm Y] getNet]
        foreach entry $part {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [list [$inst findITerm A] $x $y]
    }
    puts [format "scan enable level %s: %d buffers of %s for %d loads" $level $index $cell [llength $entries]]
    return $inputs
}

# A wire from a driver at x0 y0 to a load further than the wire length
# gets repeaters spaced evenly along its path, vertical leg first
proc scan_enable_repeat {iterm x0 y0 x1 y1} {
    set step     [ord::microns_to_dbu $::scan_enable_wire_length]
    set vertical [expr {abs($y1 - $y0)}]
    set distance [expr {$vertical + abs($x1 - $x0)}]
    set count    [expr {($distance - 1) / $step}]
    set repeaters {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$distance * $index / ($count + 1)}]
        if {$along <= $vertical} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
            set y $y1
        }
        lappend repeaters [list $x $y]
    }
    set net [$iterm getNet]
    foreach location $repeaters {
        set inst [scan_enable_buffer $::scan_enable_trunk_cell \
            scan_enable_wire_[incr ::scan_enable_repeaters] {*}$location]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm Y] getNet]
    }
    $iterm disconnect
    $iterm connect $net
}

# Repeaters on every wire of the tree longer than the wire length, from
# the driver of each net to each of its loads
proc scan_enable_repeat_long_wires {nets} {
    set limit [ord::microns_to_dbu $::scan_enable_wire_length]
    set before $::scan_enable_repeaters
    foreach net $nets {
        set driver [scan_enable_driver $net]
        if {$driver eq "NULL"} continue
        lassign [scan_enable_centre $driver] x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [scan_enable_centre [$iterm getInst]] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
                scan_enable_repeat $iterm $x0 $y0 $x1 $y1
            }
        }
    }
    puts "scan enable repeaters on wires over $::scan_enable_wire_length um: [expr {$::scan_enable_repeaters - $before}]"
}

# Each driver of a net over the slew target is upsized one step along
# scan_enable_buffers, until none is over or a driver is at the largest
proc scan_enable_upsize {} {
    set largest [lindex $::scan_enable_buffers end]
    for {set pass 1} {1} {incr pass} {
        estimate_parasitics -placement
        set over {}
        foreach net [scan_enable_nets scan_en] {
            if {[scan_enable_driver $net] eq "NULL"} continue
            lassign [scan_enable_worst_slew $net] slew
            if {$slew > $::scan_enable_max_slew} { lappend over $net }
        }
        if {[llength $over] == 0} break
        foreach net $over {
            set inst [scan_enable_driver $net]
            set index [lsearch -exact $::scan_enable_buffers [[$inst getMaster] getName]]
            if {[[$inst getMaster] getName] eq $largest} {
                lassign [scan_enable_worst_slew $net] slew pin
                error [format "scan enable net %s reaches %.1f ps on %s with %s (target %s ps)" \
                    [$net getName] $slew $pin $largest $::scan_enable_max_slew]
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $::scan_enable_buffers [expr {$index + 1}]]]
        }
        puts "scan enable upsize pass $pass: [llength $over] drivers upsized"
    }
}

# Builds the tree below the port buffer. The SE pins must hang on it
# directly, as after buffer_ports.
proc build_scan_enable_tree {} {
    set root [scan_enable_root_net]
    set entries {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            error "scan_en is buffered already ([$inst getName] on [$root getName])"
        }
        lappend entries [list $iterm {*}[scan_enable_centre $inst]]
    }
    puts "scan enable loads: [llength $entries] on [$root getName]"
    set ::scan_enable_repeaters 0
    set entries [scan_enable_level $entries $::scan_enable_leaf_loads $::scan_enable_leaf_cell leaf \
        $::scan_enable_leaf_span]
    set level 0
    while {[llength $entries] > $::scan_enable_branch_loads} {
        set entries [scan_enable_level $entries $::scan_enable_branch_loads $::scan_enable_trunk_cell branch[incr level]]
    }
    foreach entry $entries {
        [lindex $entry 0] connect $root
    }
    set driver [scan_enable_driver $root]
    if {$driver ne "NULL"} {
        $driver swapMaster [[ord::get_db] findMaster $::scan_enable_trunk_cell]
    }
    scan_enable_repeat_long_wires [scan_enable_nets scan_en]
    scan_enable_upsize
}

# -----------------------------------------------------------------------------
# Branch gates
# -----------------------------------------------------------------------------

# The tree stage has moved the branch gates beside the clock pin, next to
# the scan_en port buffer. Their SE pins leave the leaves that served them
# where they were placed and get a buffer of their own beside them, on the
# port buffer's net; the next legalization places it.
proc scan_enable_gate_branch {} {
    set block [ord::get_db_block]
    set entries {}
    foreach name $::branch_gate_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "branch gate $name not found" }
        lappend entries [list [$inst findITerm SE] {*}[scan_enable_centre $inst]]
    }
    lassign [scan_enable_centroid $entries] x y
    set inst [scan_enable_buffer $::scan_enable_gate_cell scan_enable_gates $x $y]
    set net  [[$inst findITerm Y] getNet]
    foreach entry $entries {
        set iterm [lindex $entry 0]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        puts [format "%-26s SE from %s to %s" [[$iterm getInst] getName] [$old getName] [$net getName]]
    }
    [$inst findITerm A] connect [scan_enable_root_net]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Every net of the scan_en and scan_mode distributions with its driver,
# loads and worst slew (the slow corner's when both are loaded), on the
# parasitics in force
proc report_scan_enable {stage} {
    set file [open $::report_dir/${stage}_scan_enable.txt w]
    set header [format "%-24s %-36s %5s %9s  %s" net driver loads "slew ps" "worst load"]
    puts $file $header
    set worst 0.0
    foreach port {scan_en scan_mode} {
        foreach net [scan_enable_nets $port] {
            set driver [scan_enable_driver $net]
            set cell [expr {$driver eq "NULL" ? "port $port" : [[$driver getMaster] getName]}]
            set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
            lassign [scan_enable_worst_slew $net] slew pin
            puts $file [format "%-24s %-36s %5d %9.1f  %s" [$net getName] $cell $loads $slew $pin]
            set worst [expr {max($worst, $slew)}]
        }
    }
    close $file
    puts [format "scan enable worst slew at %s: %.1f ps" $stage $worst]
}
