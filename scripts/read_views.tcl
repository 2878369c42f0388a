# =============================================================================
# read_views.tcl  Hand-off views read back in a chip top
# =============================================================================

source flow/settings.tcl

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

proc fail {message} {
    if {[info exists ::work_dir] && ![info exists ::env(KEEP_WORK)]} {
        file delete -force $::work_dir
    }
    puts "read_views: FAIL $message"
    exit 1
}

if {![info exists ::env(VIEWS)] || $::env(VIEWS) eq ""} {
    fail "VIEWS must name a views folder"
}
set views_dir $::env(VIEWS)
set corner    [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
if {$corner ni {ss ff}} {
    fail "CORNER must be ss or ff, not '$corner'"
}
set instance_count [expr {[info exists ::env(INSTANCES)] ? $::env(INSTANCES) : 4}]
if {![string is integer -strict $instance_count] || $instance_count < 1} {
    fail "INSTANCES must be a positive count, not '$instance_count'"
}
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]

# Where the chip's registers sit against each clock pin: at the mean clock
# arrival of the macro's registers that the views give (mean, the
# integration notes' figure), or at the midpoint of the Liberty view's
# earliest and latest clock tree path (midpoint, what a top that reads
# only the Liberty view would take)
set balance [expr {[info exists ::env(BALANCE)] ? $::env(BALANCE) : "mean"}]
if {$balance ni {mean midpoint}} {
    fail "BALANCE must be mean or midpoint, not '$balance'"
}

set macro_lef     $views_dir/$design_top.lef
set macro_liberty $views_dir/${design_top}_$corner.lib
set macro_arrival $views_dir/${design_top}_$corner.arrival
set cell_liberty  [lsearch -inline [cell_libs $base_flavour [string toupper $corner]] *INVBUF*]
foreach file [list $tech_lef [cell_lef $base_flavour] [cell_lef $repair_flavour] $macro_lef $macro_liberty $macro_arrival $cell_liberty] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

set work_dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] read_views.[pid]]
file mkdir $work_dir

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

read_lef $tech_lef
read_lef [cell_lef $base_flavour]
read_lef [cell_lef $repair_flavour]
read_lef $macro_lef

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    fail "$macro_lef holds no macro $design_top"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Signal pins by edge and layer, supply straps by net
set signal_bits {}
array set edge_pins {}
array set supply_straps {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set box  [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                lappend supply_straps($name,[[$shape getTechLayer] getName]) [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
            }
        }
        continue
    }
    lappend signal_bits $name [string tolower [$term getIoType]]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    lappend edge_pins($edge,$layer) $name
}

# -----------------------------------------------------------------------------
# Timing views, one corner
# -----------------------------------------------------------------------------

read_liberty $cell_liberty
read_liberty $macro_liberty

set model_cell [get_lib_cells -quiet */$design_top]
if {[llength $model_cell] != 1} {
    fail "$macro_liberty holds no cell $design_top"
}
set model_library [get_name [get_property $model_cell library]]
foreach {name direction} $signal_bits {
    if {![llength [get_lib_pins -quiet $model_library/$design_top/$name]]} {
        fail "pin $name of $macro_lef is not in $macro_liberty"
    }
}

# Clock insertion, which the chip balances its own registers against
proc clock_tree_path {text pin type edge} {
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
        fail "no pin $pin in $::macro_liberty"
    }
    set block [string range $text $start $end]
    foreach group [lrange [split [string map {timing() \x01} $block] \x01] 1 end] {
        if {![regexp "timing_type\\s*:\\s*$type\\s*;" $group]} continue
        if {![regexp "$edge\\(scalar\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"\\)" $group -> value]
                || ![string is double -strict $value]} {
            fail "the $type $edge value of pin $pin in $::macro_liberty is not a number"
        }
        return $value
    }
    fail "pin $pin has no $type arc in $::macro_liberty"
}

set handle [open $macro_liberty]
set liberty_text [read $handle]
close $handle

array set insertion {}
foreach pin {clk hclk} {
    foreach type {min_clock_tree_path max_clock_tree_path} {
        foreach edge {cell_rise cell_fall} {
            set insertion($pin,$type,$edge) [clock_tree_path $liberty_text $pin $type $edge]
        }
    }
    set insertion($pin,midpoint) [expr {($insertion($pin,min_clock_tree_path,cell_rise) + $insertion($pin,max_clock_tree_path,cell_rise)) / 2}]
}

# Mean arrival per clock pin: lines 'PIN CLOCK PS' after '#' comments
set handle [open $macro_arrival]
set arrival_lines [split [string trim [read $handle]] \n]
close $handle
foreach line $arrival_lines {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
        fail "line '$line' of $macro_arrival is not 'PIN CLOCK PS'"
    }
    lassign $line pin clock value
    set insertion($pin,mean) $value
}
foreach pin {clk hclk} {
    if {![info exists insertion($pin,mean)]} {
        fail "$macro_arrival gives no mean arrival for $pin"
    }
}

# -----------------------------------------------------------------------------
# Top netlist
# -----------------------------------------------------------------------------

# Bus ranges from the bit names of the LEF
array set port_width {}
array set port_direction {}
set port_order {}
foreach {name direction} $signal_bits {
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
        fail "pin name $name is not a scalar or a bus bit"
    }
    if {![info exists port_direction($base)]} {
        lappend port_order $base
        set port_width($base) ""
    }
    set port_direction($base) $direction
    if {$bit ne ""} {
        set port_width($base) [expr {$port_width($base) eq "" ? $bit + 1 : max($port_width($base), $bit + 1)}]
    }
}
set port_order [lsort $port_order]
set shared_ports {clk hclk}

proc range_of {base} {
    set bits $::port_width($base)
    return [expr {$bits eq "" ? "" : "\[[expr {$bits - 1}]:0\] "}]
}

set top_name bfd_chip
set declarations {}
set top_ports $shared_ports
foreach base $shared_ports {
    lappend declarations "  input $base;"
}
for {set index 0} {$index < $instance_count} {incr index} {
    foreach base $port_order {
        if {$base in $shared_ports} continue
        set direction [expr {$port_direction($base) eq "output" ? "output" : "input"}]
        lappend declarations "  $direction [range_of $base]u${index}_$base;"
        lappend top_ports u${index}_$base
    }
}

set netlist $work_dir/$top_name.v
set handle [open $netlist w]
puts $handle "module $top_name ([join $top_ports {, }]);"
puts $handle [join $declarations \n]
for {set index 0} {$index < $instance_count} {incr index} {
    set connections {}
    foreach base $port_order {
        set net [expr {$base in $shared_ports ? $base : "u${index}_$base"}]
        lappend connections "    .$base\($net\)"
    }
    puts $handle "  $design_top u_bfd$index (\n[join $connections ,\n]\n  );"
}
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design $top_name

# -----------------------------------------------------------------------------
# Top constraints
# -----------------------------------------------------------------------------

# The chip's registers sit at the macro's insertion delay, so each top
# port delay is the outside budget shifted by that insertion. The block's
# own pins then see the budget of the specification, counted from the
# macro's registers.
set budgets {
    {hard-read inputs}               input  core_clk 355  {^(hr_valid|hr_data\[\d+\]|hr_last)$}
    hr_ready                         output core_clk 355  {^hr_ready$}
    {host outputs and host_ready}    input  core_clk 400  {^host_ready$}
    {host outputs and host_ready}    output core_clk 400  {^host_(valid|data\[\d+\]|last|status\[\d+\])$}
    {fallback outputs and fb_ready}  input  core_clk 485  {^fb_ready$}
    {fallback outputs and fb_ready}  output core_clk 485  {^fb_(valid|data\[\d+\]|last|status\[\d+\])$}
    AHB                              input  ahb_clk  2000 {^ahb_}
    AHB                              output ahb_clk  2000 {^ahb_}
    scan                             input  core_clk 445  {^scan_in\[[0-6]\]$}
    scan                             output core_clk 445  {^scan_out\[[0-6]\]$}
    scan                             input  ahb_clk  2000 {^scan_in\[7\]$}
    scan                             output ahb_clk  2000 {^scan_out\[7\]$}
}
set clock_ports {core_clk clk ahb_clk hclk}

set sdc $work_dir/$top_name.sdc
set handle [open $sdc w]
puts $handle "create_clock -name core_clk -period 889  \[get_ports clk\]"
puts $handle "create_clock -name ahb_clk  -period 4000 \[get_ports hclk\]"
puts $handle "set_clock_uncertainty -setup 27 \[all_clocks\]"
puts $handle "set_clock_uncertainty -hold  8  \[all_clocks\]"
puts $handle "set_clock_groups -asynchronous -group core_clk -group ahb_clk"
puts $handle "set_propagated_clock \[all_clocks\]"
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $shared_ports ? [continue] : [get_full_name $port]}
}]
puts $handle "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[get_ports {$data_inputs}\]"
puts $handle "set_load 10 \[all_outputs\]"

# The model is written without the block's derate, so the top applies the
# same 5% to the macro's arcs. Its setup and hold arcs are checks, which
# this derate leaves alone, so input paths read about 5% optimistic.
puts $handle "set_timing_derate -cell_delay -net_delay -early 0.95"
puts $handle "set_timing_derate -cell_delay -net_delay -late  1.05"
for {set index 0} {$index < $instance_count} {incr index} {
    puts $handle "set_case_analysis 0 \[get_ports {u${index}_scan_en u${index}_scan_mode}\]"
}

array set group_ports {}
set groups {}
foreach {group direction clock outside pattern} $budgets {
    set shift $insertion([dict get $clock_ports $clock],$balance)
    set names {}
    foreach {name bit_direction} $signal_bits {
        if {$bit_direction eq $direction && [regexp $pattern $name]} {
            for {set index 0} {$index < $instance_count} {incr index} {
                lappend names u${index}_$name
            }
        }
    }
    if {![llength $names]} {
        fail "no $direction pin of the macro matches $pattern"
    }
    if {$group ni $groups} {
        lappend groups $group
    }
    lappend group_ports($group,$direction) {*}$names
    set ports "\[get_ports {$names}\]"
    if {$direction eq "input"} {
        puts $handle [format "set_input_delay  -clock %s -max %.3f %s" $clock [expr {$shift + $outside}] $ports]
        puts $handle [format "set_input_delay  -clock %s -min %.3f %s" $clock $shift $ports]
    } else {
        puts $handle [format "set_output_delay -clock %s -max %.3f %s" $clock [expr {$outside - $shift}] $ports]
        puts $handle [format "set_output_delay -clock %s -min %.3f %s" $clock [expr {-$shift}] $ports]
    }
}
close $handle
read_sdc $sdc

# -----------------------------------------------------------------------------
# Worst slack by port group
# -----------------------------------------------------------------------------

proc worst_path {ports direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "slack '$slack' of a $delay path is not a number"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set report {}
lappend report "views   $views_dir"
lappend report "corner  $corner ([file tail $macro_liberty]), $instance_count instances of $design_top"
lappend report "balance the chip's registers at the [expr {$balance eq "mean" ? "mean clock arrival of the macro's registers" : "midpoint of the Liberty clock tree paths"}]"
lappend report ""
lappend report [format "outline %.3f x %.3f um" $width $height]
foreach key [lsort [array names edge_pins]] {
    lassign [split $key ,] edge layer
    lappend report [format "  %-6s %-3s %4d signal pins" $edge $layer [llength $edge_pins($key)]]
}
foreach key [lsort [array names supply_straps]] {
    lassign [split $key ,] net layer
    set centres [lsort -real $supply_straps($key)]
    set pitch [expr {[llength $centres] > 1 ? ([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1) : 0}]
    lappend report [format "  %-6s %-3s %4d straps, pitch %.2f um" $net $layer [llength $centres] $pitch]
}
lappend report ""
lappend report "clock insertion (ps)      min rise  min fall  max rise  max fall   midpoint  mean arrival"
foreach pin {clk hclk} {
    lappend report [format "  %-22s %9.1f %9.1f %9.1f %9.1f %10.1f %13.1f" $pin \
        $insertion($pin,min_clock_tree_path,cell_rise) $insertion($pin,min_clock_tree_path,cell_fall) \
        $insertion($pin,max_clock_tree_path,cell_rise) $insertion($pin,max_clock_tree_path,cell_fall) \
        $insertion($pin,midpoint) $insertion($pin,mean)]
}
lappend report ""
lappend report [format "%-32s %10s %10s  %s" "port group" "setup (ps)" "hold (ps)" "worst setup path / worst hold path"]

set missing 0
set negative {}
foreach group $groups {
    set worst(max) ""
    set worst(min) ""
    foreach delay {max min} {
        foreach direction {input output} {
            if {![info exists group_ports($group,$direction)]} continue
            set path [worst_path $group_ports($group,$direction) $direction $delay]
            if {$path eq ""} {
                puts "read_views: no $delay path through the $direction ports of $group"
                incr missing
            } elseif {$worst($delay) eq "" || [lindex $path 0] < [lindex $worst($delay) 0]} {
                set worst($delay) $path
            }
        }
    }
    foreach delay {max min} {
        if {$worst($delay) eq ""} {
            set worst($delay) {none - -}
        } elseif {[lindex $worst($delay) 0] < 0} {
            lappend negative "$group [expr {$delay eq "max" ? "setup" : "hold"}]"
        }
    }
    set shown [lmap delay {max min} {
        set slack [lindex $worst($delay) 0]
        expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}
    }]
    lappend report [format "%-32s %10s %10s  %s -> %s / %s -> %s" $group \
        {*}$shown {*}[lrange $worst(max) 1 2] {*}[lrange $worst(min) 1 2]]
}
lappend report ""
lappend report "negative slack: [expr {[llength $negative] ? [join $negative {, }] : {none}}]"

set text [join $report \n]
puts $text
if {$out_dir ne ""} {
    file mkdir $out_dir
    set handle [open $out_dir/read_views_${corner}_$balance.txt w]
    puts $handle $text
    close $handle
}
if {![info exists ::env(KEEP_WORK)]} {
    file delete -force $work_dir
}

if {$missing} {
    fail "$missing port sets have no timed path"
}
# A port group with negative slack in the chip top is a miss of the
# hand-off, not a figure to read past: r16's fallback outputs missed at SS
# while the make went on.
if {[llength $negative]} {
    puts "read_views: FAIL [llength $negative] port-group checks with negative slack at $corner, balanced at the $balance: [join $negative {, }]"
    exit 1
}
puts "read_views: done, no port-group check with negative slack at $corner, balanced at the $balance"
