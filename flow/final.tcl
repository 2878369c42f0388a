# =============================================================================
# final.tcl  Fill, final views, extraction and sign-off timing
# =============================================================================

source flow/common.tcl
read_db $build_dir/5_3_eco.odb
# The netlist, DEF and database below name the cells as the SPEF does
plain_scope_names
read_corner_views
exclude_cells
set ::clock_tree_built 1
read_mode func
set_parasitic_estimates

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches
check_macros
check_supplies 1
report_stage_area final
save_stage 6_final
write_def $build_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners
extract_routed $build_dir/6_final.spef

proc read_parasitics {} {
    foreach corner $::corners {
        read_routed_spef $corner $::build_dir/6_final.spef
    }
}

# Each mode's SDC is written with the port budgets of the extracted tree
read_parasitics
foreach mode {shift func} {
    read_mode $mode
    read_parasitics
    write_sdc -no_timestamp $build_dir/6_final_$mode.sdc
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_clock_skew > $report_dir/final_skew.txt
report_clock_branches final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_stage_timing final read_parasitics
