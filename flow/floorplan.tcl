# =============================================================================
# floorplan.tcl  Outline, macros, pins, taps, scan flops and power grid
# =============================================================================

source flow/common.tcl
read_physical_views
read_timing_views $slow_corner
read_verilog $build_dir/1_synth.v
link_design $design_top

# The flat netlist holds each instance path as one escaped name. Without the
# escapes the database names read as the paths of a linked hierarchy, which
# the constraints, the tree and the sign-off configuration name.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
        $object rename [string map [list "\\/" /] $name]
    }
}

exclude_cells
check_modes

set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width  [snap_up [expr {$core_height * $core_aspect}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Synthesis buffers go, since repair after placement buffers from real distances
remove_buffers

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set core_ym [expr {($core_y0 + $core_y1) / 2}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc put_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts [format "  %-14s %-3s at %8.3f %8.3f" $name $orientation [um [$box xMin]] [um [$box yMin]]]
}

lassign [macro_size $bank_west] bank_width bank_height
lassign [macro_size [lindex $memory_north 0]] memory_width memory_height

# West group: the banks face each other across the ingress channel
set bank_y [snap [expr {$core_ym - $bank_height / 2}] $row_height]
put_macro $bank_west $core_x0 $bank_y MY
set bank_east_x [expr {$core_x0 + $bank_width + [snap_up $ingress_channel $site_width]}]
put_macro $bank_east $bank_east_x $bank_y R0

# East: handoff buffer flush with the edge, pins toward the core
set buffer_x [snap [expr {$core_x1 - $bank_width}] $site_width]
put_macro $handoff_buffer $buffer_x $bank_y R0

# Band corners: each pair faces across its channel, next to the buffer's channel
# place_macro moves each macro onto its pin tracks, so a channel is
# measured from where its neighbour landed and given one site to spare
set buffer_x    [um [[[$block findInst $handoff_buffer] getBBox] xMin]]
set pair_width  [expr {2 * $memory_width + $memory_channel}]
set pair_x      [snap [expr {$buffer_x - $minimum_channel - $pair_width - $site_width}] $site_width]
set pair_east_x [snap_up [expr {$pair_x + $memory_width + $memory_channel}] $site_width]
set north_y     [snap [expr {$core_y1 - $memory_height}] $row_height]
lassign $memory_north decisions history
put_macro $decisions $pair_x $north_y MY
put_macro $history $pair_east_x $north_y R0
lassign $memory_south decisions history
put_macro $decisions $pair_x $core_y0 MY
put_macro $history $pair_east_x $core_y0 R0

foreach inst [block_instances] {
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc bit_sorted {pattern} {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

# Pins are spread evenly between two points of an edge, on the layer's tracks
proc place_edge {names edge from to} {
    set layer [[ord::get_db_tech] findLayer [expr {$edge in {west east} ? $::pin_layer_side : $::pin_layer_south}]]
    set grid  [lindex [[ord::get_db_block] findTrackGrid $layer] 0]
    set width [um [$layer getWidth]]
    if {$edge in {west east}} {
        set origin [um [lindex [$grid getGridPatternY 0] 0]]
        set pitch  [um [lindex [$grid getGridPatternY 0] 2]]
    } else {
        set origin [um [lindex [$grid getGridPatternX 0] 0]]
        set pitch  [um [lindex [$grid getGridPatternX 0] 2]]
    }
    set step [expr {max($pitch, floor(($to - $from) / [llength $names] / $pitch) * $pitch)}]
    set position [expr {$origin + ceil(($from - $origin) / $pitch) * $pitch}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0.2 $position];                  set size [list 0.4 $width] }
            east  { set location [list [expr {$::die_width - 0.2}] $position]; set size [list 0.4 $width] }
            south { set location [list $position 0.2];                  set size [list $width 0.4] }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -placed_status
        set position [expr {$position + $step}]
    }
}

# Hard reads in bit order up the west edge, lane 0 to the south
set west_pins [concat {hr_valid hr_ready} [bit_sorted {hr_data[*]}] hr_last]
place_edge $west_pins west $core_y0 $core_y1

# Host stream on the north half of the east edge, fallback on the south half
# Each ready input fans out to every output register of its port, so the
# handshake pins sit in the middle of the port's pins
proc stream_pins {port} {
    set data [bit_sorted ${port}_data\[*\]]
    return [concat [lrange $data 0 79] ${port}_valid ${port}_ready [lrange $data 80 end] \
        ${port}_last [bit_sorted ${port}_status\[*\]]]
}
set host_pins     [stream_pins host]
set fallback_pins [stream_pins fb]
place_edge $fallback_pins east [expr {$core_y0 + 2}] [expr {$core_ym - 2}]
place_edge $host_pins east [expr {$core_ym + 2}] [expr {$core_y1 - 2}]

# Everything else on the south edge, the clocks in the middle
set placed [concat $west_pins $host_pins $fallback_pins]
set clocks_and_resets {rst_n clk hclk ahb_hresetn}
set ahb_pins  {}
set scan_pins {}
foreach name [bit_sorted *] {
    if {$name in $placed || $name in $clocks_and_resets} continue
    if {[string match scan_* $name]} {
        lappend scan_pins $name
    } else {
        lappend ahb_pins $name
    }
}
set south_pins [concat $ahb_pins $clocks_and_resets $scan_pins]
set south_span [expr {0.6 * $core_width}]
place_edge $south_pins south [expr {$die_width / 2 - $south_span / 2}] [expr {$die_width / 2 + $south_span / 2}]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# -----------------------------------------------------------------------------
# Clock gates that never stop
# -----------------------------------------------------------------------------

# Flat synthesis infers no gate for a constant enable. A gate tied open
# would leave its registers untimed in OpenROAD, so one is an error.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            error "clock gate [$inst getName] has a constant enable"
        }
    }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source flow/scan_replace.tcl

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------

# Synthesis leaves one tie cell for a constant module input, which in r09
# drove 512 rotator inputs across the decode band with a 2.4 ns slew. Each
# constant input gets a tie cell of its own.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# -----------------------------------------------------------------------------
# Ingress regions
# -----------------------------------------------------------------------------

# The ingress unit is held in the west, so that the decode band carries only
# the decode loop. Its input register, bank fan-out and read mux stay in the
# bank rows, and the initial-syndrome rows go above (rows 0 and 1) and below
# (rows 2 and 3) the banks. In r07 and r08 a single west region let the
# placer pile the rotators into the 20 um channel, and their wires took
# 130 ps at global route. The regions are set after the scan swap, which
# makes new instances.
set ingress_east [expr {$bank_east_x + $bank_width + $minimum_channel}]
set bank_y0      [expr {$bank_y - $macro_halo}]
set bank_y1      [expr {$bank_y + $bank_height + $macro_halo}]

proc make_region {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    return [odb::dbGroup_create $region $name]
}

set group_ingress [make_region ingress $core_x0 $bank_y0 $ingress_east $bank_y1]
set group_north   [make_region loading_north $core_x0 $bank_y1 $ingress_east $core_y1]
set group_south   [make_region loading_south $core_x0 $core_y0 $ingress_east $bank_y0]

# Row of an initial-syndrome cell, from its rotator or from the bit of its
# register (512-bit words by 128, shift copies by their per-row fields)
proc loading_row {name} {
    set plain [string map {\\ ""} $name]
    if {[regexp {^u_ingress/u_init_syndrome/g_row\[(\d)\]} $plain -> row]} {
        return $row
    }
    set pattern {^u_ingress/u_init_syndrome/(low_q|mid_q|syndrome|shift_q|shift_mid|shift_upper)\[(\d+)\]}
    if {![regexp $pattern $plain -> register bit]} {
        return ""
    }
    lassign [dict get {low_q {512 128} mid_q {512 128} syndrome {512 128}
                       shift_q {28 7} shift_mid {20 5} shift_upper {8 2}} $register] width step
    return [expr {($bit % $width) / $step}]
}

set loading_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_ingress/* $name]} continue
    set row [loading_row $name]
    if {$row eq ""} {
        lappend loading_cells $inst
    } elseif {$row < 2} {
        $group_north addInst $inst
    } else {
        $group_south addInst $inst
    }
}

# The other cells of the initial-syndrome unit (sum and enable gates) join
# the row group of the registers they feed or read, over a few passes.
# Cells that touch several rows or none, such as the beat register and the
# clock gates, stay with the ingress group. Broadcast nets, such as the load
# and accumulate selects of all 512 bits, say nothing of a cell's row. In
# r09 they kept 760 next-state gates of the syndrome in the ingress group,
# packed east of the upper bank, and detailed routing spent most of its time
# on 2,300 violations there.
proc neighbour_groups {inst} {
    set groups {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] > $::broadcast_pins} continue
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} {
                dict set groups [$group getName] $group
            }
        }
    }
    return $groups
}

set broadcast_pins 32
for {set pass 0} {$pass < 4} {incr pass} {
    set waiting {}
    foreach inst $loading_cells {
        set groups [dict remove [neighbour_groups $inst] ingress]
        if {[dict size $groups] == 1 && [string match u_ingress/u_init_syndrome/* [$inst getName]]} {
            [lindex [dict values $groups] 0] addInst $inst
        } else {
            lappend waiting $inst
        }
    }
    set loading_cells $waiting
}
foreach inst $loading_cells {
    $group_ingress addInst $inst
}
foreach group [list $group_ingress $group_north $group_south] {
    puts [format "  group %-14s %6d cells" [$group getName] [llength [$group getInsts]]]
}

# -----------------------------------------------------------------------------
# Power grid and checks
# -----------------------------------------------------------------------------

source flow/pdn.tcl

check_macros
check_supplies 0
report_design_area
save_stage 2_floorplan
