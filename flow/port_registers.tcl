# =============================================================================
# port_registers.tcl  Stream output registers placed by their pins
# =============================================================================

# Each output port of the streams is driven by a register, through its
# port buffer once placement has added one. Both go to the row of the pin,
# the buffer at the core edge and the register beside it. A pin over a
# macro gets them at the macro's inner edge instead. Global placement runs
# with the registers there and fixed (port_register_status FIRM), so that
# their input logic is placed toward them, and placement puts them back
# after the port buffers are in, to be legalised.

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
set placed_registers {}
foreach port [get_ports -filter "direction == output" $port_register_ports] {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]

    # Reserved status bits are tied. Global placement may have buffered a
    # port net already, so every buffer back to the register goes along.
    set buffers {}
    set driver [port_driver $net]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend buffers $driver
        set driver [port_driver [input_net $driver]]
    }
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} continue
    if {![llength $buffers] && $port_register_status ne "FIRM"} {
        error "output $name has no port buffer"
    }
    if {$driver eq "NULL" || ![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
        error "output $name is not driven by a register through buffers"
    }
    set register $driver

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set side  [expr {$pin_x > ([$core xMin] + [$core xMax]) / 2 ? "east" : "west"}]
    set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_pitch) * $row_pitch}]
    set row_y [expr {min(max($row_y, [$core yMin]), [$core yMax] - $row_pitch)}]
    set edge  [expr {$side eq "east" ? [$core xMax] : [$core xMin]}]

    # Synthesis merges registers that always hold the same value, and such
    # a register stays by the first of its pins
    set cells $buffers
    if {![dict exists $placed_registers [$register getName]]} {
        lappend cells $register
        dict set placed_registers [$register getName] $name
    }

    set x $edge
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        set cell_x [edge_position $side $x $row_y $width]
        $cell setPlacementStatus PLACED
        $cell setLocation $cell_x $row_y
        $cell setPlacementStatus $port_register_status
        set x [expr {$side eq "east" ? $cell_x : $cell_x + $width}]
    }
    incr moved
}
puts "output registers placed by their pins: $moved"
if {$moved == 0} {
    error "no output register matched $port_register_ports"
}
