# =============================================================================
# hold_buffers.tcl  Hold buffers of a database by endpoint class
# =============================================================================

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# The shared procs need a build folder and a thread count; the database's own
# folder, where they make a reports folder if none is there, and one thread
# serve
if {![info exists ::env(DESIGN_FILE)] || $::env(DESIGN_FILE) eq ""} {
    puts "hold_buffers: FAIL DESIGN_FILE must name a database"
    exit 1
}
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $::env(DESIGN_FILE)]
}
if {![info exists ::env(NUM_THREADS)]} {
    set ::env(NUM_THREADS) 1
}
if {[catch {source scripts/read_design.tcl} message]} {
    puts "hold_buffers: FAIL cannot read $::env(DESIGN_FILE): $message"
    exit 1
}
if {[file extension $design_file] ne ".odb"} {
    puts "hold_buffers: FAIL $design_file is not a database"
    exit 1
}
source flow/common.tcl
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells and pins
# -----------------------------------------------------------------------------

# Repair names its hold buffers hold<n>, inside a nested scope as
# 'u_ingress\/u_init_syndrome/hold7620'
proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc is_clock_pin {iterm} {
    set name [[$iterm getMTerm] getName]
    return [expr {$name eq "CLK" || $name in $::memory_clock_pins}]
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_clock_pin $iterm]} { return $iterm }
    }
    return ""
}

# Port of the clock that a clock net hangs from
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            if {[$inst findITerm $input] ne "NULL"} {
                set next [[$inst findITerm $input] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Memory clock pins hang on buffers of their own; registers take the branch
# of the gate above them, and the AHB registers their own clock
proc branch {inst} {
    if {[[$inst getMaster] isBlock]} {
        return memory
    }
    set iterm [clock_pin $inst]
    if {$iterm eq ""} {
        return unclocked
    }
    set net [$iterm getNet]
    if {[clock_port $net] eq $::scan_fabric_clock} {
        return ahb
    }
    set name [clock_branch $net]
    if {[regexp {^u_gate_([a-z]+)/} $name -> short]} {
        return $short
    }
    return $name
}

# -----------------------------------------------------------------------------
# Endpoints and startpoints
# -----------------------------------------------------------------------------

# Forward through buffers and logic to register, macro and port pins. A
# search stops after a few hundred nets, since a buffer ahead of a wide
# cone is rare and the first endpoints name its class.
set search_limit 400

proc endpoints {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < $::search_limit} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_clock_pin $iterm]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend found [list memory [$inst getName]]
            } elseif {[string match ICG* [$master getName]]} {
                lappend found [list gate [$inst getName]]
            } elseif {[$master isSequential]} {
                lappend found [list register $inst [[$iterm getMTerm] getName]]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Backward through buffers and logic to register, macro and port outputs
proc startpoints {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < $::search_limit} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend found [list register $inst]
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Classify
# -----------------------------------------------------------------------------

# A buffer takes the class of the endpoints it feeds: a memory input, an
# output port or a gate enable before registers. Between registers it takes
# the launch and capture branch pair, and a path from an input port counts
# as a port input whatever it captures. Where the cones reach more than one
# pair, the pair of the most endpoints counts.
set counts      [dict create]
set pairs       [dict create]
set scan_counts [dict create]
set holds       0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr holds

    set sinks [endpoints [[$inst findITerm Y] getNet]]
    set sources [startpoints [[$inst findITerm A] getNet]]
    set launch [dict create]
    foreach source $sources {
        lassign $source kind object
        dict incr launch [expr {$kind eq "port" ? "port" : [branch $object]}]
    }
    set capture [dict create]
    set scan 0
    foreach sink $sinks {
        lassign $sink kind object pin
        dict incr capture [expr {$kind eq "register" ? [branch $object] : $kind}]
        if {$pin eq "SI"} { set scan 1 }
    }

    set from [lindex [lsort -stride 2 -index 1 -integer -decreasing $launch] 0]
    set to   [lindex [lsort -stride 2 -index 1 -integer -decreasing $capture] 0]
    if {[dict exists $launch port]} {
        set class "port input"
        set pair "port -> [expr {$to eq "" ? "none" : $to}]"
    } elseif {[dict exists $capture memory]} {
        set class "memory input"
        set pair "$from -> memory"
    } elseif {[dict exists $capture port]} {
        set class "output port"
        set pair "$from -> port"
    } elseif {[dict exists $capture gate]} {
        set class "gate enable"
        set pair "$from -> gate"
    } elseif {$from eq "" || $to eq ""} {
        set class "no endpoint found"
        set pair "$from -> $to"
    } elseif {$from eq $to} {
        set class "register, same branch"
        set pair "$from -> $to"
    } else {
        set class "register, two branches"
        set pair "$from -> $to"
    }
    dict incr counts $class
    dict incr pairs [list $class $pair]
    if {$scan} { dict incr scan_counts $class }
}

if {$holds == 0} {
    puts "hold_buffers: FAIL no hold buffers (hold<n>) in $design_file"
    exit 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "%-30s %8s %7s %8s" class buffers share "to SI"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set scan [expr {[dict exists $scan_counts $class] ? [dict get $scan_counts $class] : 0}]
    puts [format "%-30s %8d %6.1f%% %8d" $class $count [expr {100.0 * $count / $holds}] $scan]
    foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
        lassign $key owner pair
        if {$owner ne $class} continue
        puts [format "  %-28s %8d %6.1f%%" $pair $number [expr {100.0 * $number / $holds}]]
    }
}
puts [format "%-30s %8d %7s %8d" total $holds "" [tcl::mathop::+ 0 {*}[dict values $scan_counts]]]
