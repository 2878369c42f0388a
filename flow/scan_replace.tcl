# =============================================================================
# scan_replace.tcl  Swap flops for their scan twins
# =============================================================================

# OpenROAD's scan_replace crashes on this platform, so the swap is done in
# the database. Each twin keeps the flop's name, nets and QN polarity.

set block      [ord::get_db_block]
set twin_of    [dict create {*}$scan_twins]
set scan_net   [[$block findBTerm scan_en] getNet]
set swapped    0
set unscanned  {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match $scan_unscanned $master_name]} {
        lappend unscanned [$inst getName]
        continue
    }
    if {![dict exists $twin_of $master_name]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twin_of $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_net
    incr swapped
}

# Leaf clock gates come out of synthesis with SE tied low. The tie nets are
# removed in the order found. Sorted, their handles went by memory address,
# and the order of removal, which sets the ids that the tie cells made later
# reuse, changed from run to run: two floorplans of r16's netlist gave two
# tie cells each other's ids (t15), and global placement from r15's and
# r16's floorplans parted in its second iteration (HPWL 293,308,461 and
# 293,329,401).
set ties [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_net} continue
    if {$net ne "NULL"} {
        $enable disconnect
        dict set ties $net 1
    }
    $enable connect $scan_net
}
foreach net [dict keys $ties] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

set file [open $report_dir/scan_replace.txt w]
puts $file "swapped $swapped flops for scan twins"
puts $file "left off the chains ([llength $unscanned], asynchronous clear):"
foreach name [lsort $unscanned] {
    puts $file "  $name"
}
close $file
puts "scan: swapped $swapped flops, [llength $unscanned] left off the chains"
