# =============================================================================
# port_slack.tcl  Port setup slack counted from the mean clock arrival
# =============================================================================

source flow/common.tcl

# Setup floor, 5% of the core period
set slack_floor 44.0
set out_dir [expr {[info exists ::env(OUT)] && $::env(OUT) ne "" ? $::env(OUT) : $report_dir}]

proc fail {message} {
    puts "port_slack: FAIL $message"
    exit 1
}

# Outside budgets of the specification, section 12.2 Ports. The scan ports
# take the sign-off configuration's functional-mode budget, except chain 7,
# which runs on the fabric clock with the AHB budget, as the functional SDC
# gives it. That SDC writes its figures as numbers, so they are repeated here.
set budgets {
    {hard-read inputs}               input  core_clk 355  {hr_valid hr_data[*] hr_last}
    hr_ready                         output core_clk 355  {hr_ready}
    {host outputs and host_ready}    input  core_clk 400  {host_ready}
    {host outputs and host_ready}    output core_clk 400  {host_valid host_data[*] host_last host_status[*]}
    {fallback outputs and fb_ready}  input  core_clk 485  {fb_ready}
    {fallback outputs and fb_ready}  output core_clk 485  {fb_valid fb_data[*] fb_last fb_status[*]}
    AHB                              input  ahb_clk  2000 {ahb_*}
    AHB                              output ahb_clk  2000 {ahb_*}
    scan                             input  core_clk 445  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    scan                             output core_clk 445  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan                             input  ahb_clk  2000 {scan_in[7]}
    scan                             output ahb_clk  2000 {scan_out[7]}
}

# -----------------------------------------------------------------------------
# Read at SS
# -----------------------------------------------------------------------------

set database $build_dir/6_final.odb
set spef     $build_dir/6_final.spef
foreach file [list $database $spef] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

read_db $database
set ::clock_tree_built 1
set corners [list ss]
read_corner_views
set_parasitic_estimates
read_mode func
read_routed_spef ss $spef
report_parasitic_annotation

# Mean arrival of each clock
set mean [dict create]
foreach clock {core_clk ahb_clk} {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0} {
        fail "no mean arrival of $clock at its registers: the clock is ideal or reaches none"
    }
    dict set mean $clock $arrival
}

# -----------------------------------------------------------------------------
# Delays from the mean arrival
# -----------------------------------------------------------------------------

# The SDC counts these delays from a reference register, which a setup check
# takes at its late arrival. Set again without one, they count from the
# ideal edge, so the mean is added to an input's delay and taken from an
# output's.
set groups {}
array set group_ports {}
foreach {group direction clock outside patterns} $budgets {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern -filter "direction==$direction"]
        if {![llength $matched]} {
            fail "no $direction port matches $pattern"
        }
        lappend ports {*}$matched
    }
    if {$direction eq "input"} {
        set_input_delay  -clock $clock -max [expr {$outside + [dict get $mean $clock]}] $ports
    } else {
        set_output_delay -clock $clock -max [expr {$outside - [dict get $mean $clock]}] $ports
    }
    if {$group ni $groups} {
        lappend groups $group
    }
    lappend group_ports($group,$direction) {*}$ports
}

# -----------------------------------------------------------------------------
# Worst setup by port group
# -----------------------------------------------------------------------------

proc worst_path {ports direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "slack '$slack' of a setup path $side the $direction ports is not a number"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set report {}
lappend report "database  $database"
lappend report "spef      $spef"
lappend report "corner    ss, functional SDC of $constraint_dir"
foreach clock {core_clk ahb_clk} {
    lappend report [format "mean clock arrival %-8s %6.1f ps" $clock [dict get $mean $clock]]
}
lappend report [format "floor     %.1f ps of setup" $slack_floor]
lappend report ""
lappend report [format "%-31s %10s %10s %10s  %-5s %s" "port group" "inputs" "outputs" "worst" "" "worst setup path"]

set missing {}
set short {}
foreach group $groups {
    set worst ""
    set shown {}
    set complete 1
    foreach direction {input output} {
        if {![info exists group_ports($group,$direction)]} {
            lappend shown -
            continue
        }
        set path [worst_path $group_ports($group,$direction) $direction]
        if {$path eq ""} {
            lappend missing "$direction ports of $group"
            lappend shown none
            set complete 0
            continue
        }
        lappend shown [format %+.1f [lindex $path 0]]
        if {$worst eq "" || [lindex $path 0] < [lindex $worst 0]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        lappend report [format "%-31s %10s %10s %10s  %-5s %s" $group {*}$shown none FAIL -]
        continue
    }
    lassign $worst slack start end
    if {$slack < $slack_floor} {
        lappend short $group
    }
    set verdict [expr {$slack < $slack_floor || !$complete ? "FAIL" : "pass"}]
    lappend report [format "%-31s %10s %10s %+10.1f  %-5s %s -> %s" $group {*}$shown $slack $verdict $start $end]
}

# Table and report file
set text [join $report \n]
puts $text
file mkdir $out_dir
set handle [open $out_dir/port_slack.txt w]
puts $handle $text
close $handle

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $missing]} {
    fail "no constrained setup path through the [join $missing {, }]"
}
if {[llength $short]} {
    fail "[llength $short] port groups below $slack_floor ps of setup from the mean arrival at SS: [join $short {, }]"
}
puts "port_slack: PASS every port group has $slack_floor ps or more of setup from the mean arrival at SS"
