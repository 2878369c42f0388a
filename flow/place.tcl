# =============================================================================
# place.tcl  Port buffers, electrical repair and detailed placement
# =============================================================================

source flow/common.tcl
read_db $build_dir/3_1_gpl.odb
read_timing_views $slow_corner
exclude_cells
read_mode func
set_parasitic_estimates
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Both modes hold scan_en and scan_mode by case analysis, so buffer_ports
# would skip them. They are released for the port buffers alone and held
# again before the repair, which then leaves them alone: scan_en gets the
# tree of flow/scan_enable_tree.tcl, and scan_mode has a single load.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
set port_register_status PLACED
source flow/port_registers.tcl
read_mode func
source flow/scan_enable_tree.tcl
build_scan_enable_tree
repair_design

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

check_modes
# New buffers join the supply nets
global_connect
check_macros
check_supplies 1
report_design_area
estimate_parasitics -placement
report_scan_enable place
save_stage 3_2_place
