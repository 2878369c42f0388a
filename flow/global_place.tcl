# =============================================================================
# global_place.tcl  Global placement and scan stitching
# =============================================================================

source flow/common.tcl
read_db $build_dir/2_floorplan.odb
read_timing_views $slow_corner
exclude_cells
read_mode func
set_parasitic_estimates

# A floorplan with an illegal macro or a loose supply goes no further
check_macros
check_supplies 0

set port_register_status FIRM
source flow/port_registers.tcl

# The initial placement runs on one thread. On several it did not repeat:
# r16 ran r15's netlist and floorplan and parted from it in the second
# iteration (HPWL 293,329,401 against 293,308,461), and every later stage
# differed.
set_thread_count 1
global_placement -skip_nesterov_place -density $place_density
set_thread_count $::env(NUM_THREADS)
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density

# Output registers are legalised with the rest at placement
foreach name [dict keys $placed_registers] {
    [$block findInst $name] setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

check_modes
# New buffers join the supply nets
global_connect
check_macros
check_supplies 0
report_design_area
save_stage 3_1_gpl
