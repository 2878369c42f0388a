# =============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock of each scan flop
# -----------------------------------------------------------------------------

# Follows a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set iterm $input
    }
    return ""
}

set flops_of [dict create $scan_core_clock {} $scan_fabric_clock {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_of $port]} {
        error "[$inst getName] is clocked from '$port', which has no scan chain"
    }
    dict lappend flops_of $port $inst
}

# -----------------------------------------------------------------------------
# Reset flops
# -----------------------------------------------------------------------------

# Nets a reset reaches through buffers and inverters
proc reset_nets {roots} {
    set found [dict create]
    while {[llength $roots]} {
        set net [lindex $roots 0]
        set roots [lrange $roots 1 end]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            lappend roots [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

proc is_first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Synthesis can merge the port copy of the core reset into its last stage
set core_roots {}
foreach inst [$block getInsts] {
    if {[string match u_core_reset/reset_* [$inst getName]] && ![is_first_stage $inst]} {
        lappend core_roots [[$inst findITerm QN] getNet]
    }
}
if {[llength $core_roots] == 0} { error "no core reset flop found in u_core_reset" }
set resets_of [dict create \
    $scan_core_clock   [reset_nets $core_roots] \
    $scan_fabric_clock [reset_nets [list [[$block findBTerm ahb_hresetn] getNet]]]]

# A reset flop has its clock's reset within two gates of D, buffers and
# inverters not counted. Scan flops have no clear, so this synchronous
# term is what makes their value known after reset.
proc reaches_reset {net resets depth} {
    if {[dict exists $resets $net]} { return 1 }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { return 0 }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { incr depth -1 }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getNet] getSigType] in {POWER GROUND}} continue
            if {[reaches_reset [$input getNet] $resets $depth]} { return 1 }
        }
    }
    return 0
}

# A synchronizer's first stage never ends a chain
proc can_end {inst clock} {
    if {[is_first_stage $inst]} { return 0 }
    return [reaches_reset [[$inst findITerm D] getNet] [dict get $::resets_of $clock] 2]
}

# -----------------------------------------------------------------------------
# Chains by location
# -----------------------------------------------------------------------------

proc by_x {a b} { return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}] }
proc by_y {a b} { return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}] }

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {flops target} {
    set best ""
    foreach inst $flops {
        if {$best eq "" || [distance $inst $target] < [distance $best $target]} { set best $inst }
    }
    return $best
}

# A chain climbs the west half of its strip and comes back down the east
# half, so that both of its ends lie near the scan pins on the south edge.
proc strip_order {flops} {
    set flops [lsort -command by_x $flops]
    set half [expr {[llength $flops] / 2}]
    set up   [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
    set down [lreverse [lsort -command by_y [lrange $flops $half end]]]
    return [concat $up $down]
}

set clock_of [dict create]
set flops_in [dict create]
set endings  [dict create]
set core_flops [lsort -command by_x [dict get $flops_of $scan_core_clock]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last  [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    dict set clock_of $chain $scan_core_clock
    dict set flops_in $chain [lrange $core_flops $first $last]
}
dict set clock_of $scan_fabric_chain $scan_fabric_clock
dict set flops_in $scan_fabric_chain [dict get $flops_of $scan_fabric_clock]

dict for {chain flops} $flops_in {
    set clock [dict get $clock_of $chain]
    dict set endings $chain {}
    foreach inst $flops {
        if {[can_end $inst $clock]} { dict lappend endings $chain $inst }
    }
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

# Every chain ends on a reset flop, so that scan_out is known after reset in
# functional mode. A strip without one takes the nearest from another chain
# of its clock that has two or more, and gives back its own flop nearest to
# it, so the lengths stay as they were.
proc replace_item {list old new} {
    set index [lsearch -exact $list $old]
    return [lreplace $list $index $index {*}$new]
}

set trades {}
foreach chain [dict keys $flops_in] {
    if {[llength [dict get $endings $chain]] > 0} continue
    set clock [dict get $clock_of $chain]
    set flops [dict get $flops_in $chain]
    set donors {}
    dict for {other spare} $endings {
        if {[dict get $clock_of $other] eq $clock && [llength $spare] > 1} { lappend donors {*}$spare }
    }
    if {[llength $donors] == 0} {
        error "scan chain $chain has no reset flop and no chain on $clock can spare one"
    }
    set taken [nearest $donors [lindex [strip_order $flops] end]]
    set given [nearest $flops $taken]
    dict for {other spare} $endings {
        if {[lsearch -exact $spare $taken] >= 0} { set donor $other }
    }
    dict set flops_in $chain [replace_item $flops $given $taken]
    dict set flops_in $donor [replace_item [dict get $flops_in $donor] $taken $given]
    dict set endings  $donor [replace_item [dict get $endings $donor] $taken {}]
    dict set endings  $chain [list $taken]
    lappend trades "chain $chain takes [$taken getName] from chain $donor for [$given getName]"
}

# The reset flop nearest the end of the location order is moved to the end
set chains {}
set detours [dict create]
dict for {chain flops} $flops_in {
    set flops [strip_order $flops]
    set end [nearest [dict get $endings $chain] [lindex $flops end]]
    dict set detours $chain [expr {[distance $end [lindex $flops end]] / double([$block getDbUnitsPerMicron])}]
    set index [lsearch -exact $flops $end]
    lappend chains $chain [dict get $clock_of $chain] [concat [lreplace $flops $index $index] [list $end]]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %10s  %-40s %s" chain clock flops "detour/um" first last]
foreach {chain clock flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    # Each flop keeps its chain and place in it, and the reset flops that
    # may end the chain are marked, for the tree stage's choice of the end
    set position 0
    set endings_here [dict get $endings $chain]
    foreach inst $flops {
        odb::dbIntProperty_create $inst scan_chain $chain
        odb::dbIntProperty_create $inst scan_position [incr position]
        if {[lsearch -exact $endings_here $inst] >= 0 || $inst eq [lindex $flops end]} {
            odb::dbBoolProperty_create $inst scan_end_ok 1
        }
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low until the chain takes it over
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tie getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie
        }
    }
    puts $report [format "%-6d %-6s %7d %10.1f  %-40s %s" $chain $clock [llength $flops] \
        [dict get $detours $chain] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
foreach trade $trades { puts $report $trade }
close $report
puts "scan: [expr {[llength $chains] / 3}] chains stitched"
