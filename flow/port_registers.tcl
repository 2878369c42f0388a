# =============================================================================
# port_registers.tcl  Stream output registers placed by their pins
# =============================================================================

# Each output port of the streams is driven by a register through its port
# buffer. Both go to the row of the pin, the buffer at the core edge and
# the register beside it, and the legalisation that follows keeps them
# there. A pin over a macro gets them at the macro's inner edge instead.

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set halo      [ord::microns_to_dbu $macro_halo]

set macro_boxes {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc port_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Position of a cell of the given width whose east (or west) edge is at x
# on the row of y, moved off any macro toward the core
proc edge_position {side x y width} {
    set x [expr {$side eq "east" ? $x - $width : $x}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y >= $y1 || $x + $width <= $x0 || $x >= $x1} continue
        set x [expr {$side eq "east" ? $x0 - $width : $x1}]
    }
    return $x
}

# -----------------------------------------------------------------------------
# Registers and buffers by query
# -----------------------------------------------------------------------------

set moved 0
foreach port [get_ports -filter "direction == output" $port_register_ports] {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]

    # Reserved status bits are tied
    set buffer [port_driver $net]
    if {$buffer ne "NULL" && [string match TIE* [[$buffer getMaster] getName]]} continue
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "output $name has no port buffer"
    }
    set register [port_driver [input_net $buffer]]
    if {$register ne "NULL" && [string match TIE* [[$register getMaster] getName]]} continue
    if {$register eq "NULL" || ![regexp {^(DFF|SDF)} [[$register getMaster] getName]]} {
        error "output $name is not driven by a register through its buffer"
    }

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set side  [expr {$pin_x > ([$core xMin] + [$core xMax]) / 2 ? "east" : "west"}]
    set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_pitch) * $row_pitch}]
    set row_y [expr {min(max($row_y, [$core yMin]), [$core yMax] - $row_pitch)}]
    set edge  [expr {$side eq "east" ? [$core xMax] : [$core xMin]}]

    set buffer_width [[$buffer getMaster] getWidth]
    set buffer_x [edge_position $side $edge $row_y $buffer_width]
    set register_edge [expr {$side eq "east" ? $buffer_x : $buffer_x + $buffer_width}]
    set register_x [edge_position $side $register_edge $row_y [[$register getMaster] getWidth]]

    $buffer setLocation $buffer_x $row_y
    $buffer setPlacementStatus PLACED
    $register setLocation $register_x $row_y
    $register setPlacementStatus PLACED
    incr moved
}
puts "output registers placed by their pins: $moved"
if {$moved == 0} {
    error "no output register matched $port_register_ports"
}
