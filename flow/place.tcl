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
# and repair_design would skip them and leave scan_en as one net to every
# scan flop. They are released for the electrical repair alone, which then
# builds a buffer tree for them, and held again before any timing.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
set port_register_status PLACED
source flow/port_registers.tcl
repair_design
read_mode func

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
save_stage 3_2_place
