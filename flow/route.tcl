# =============================================================================
# route.tcl  Detailed route
# =============================================================================

source flow/common.tcl
read_db $build_dir/5_1_grt.odb

if {![grt::have_routes]} {
    error "$build_dir/5_1_grt.odb holds no global route"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# ROUTE_END_ITERATION bounds a trial pass, which then keeps its violations
set end_iteration $route_end_iteration
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
    set end_iteration $::env(ROUTE_END_ITERATION)
    puts "detailed route bounded at $end_iteration iterations"
}
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
    -droute_end_iter $end_iteration -verbose 1

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

set violations [router_violations $drc_report]
set handle [open $report_dir/route_summary.txt w]
puts $handle "router violations: $violations"
close $handle
require_clean_route $drc_report

check_antennas -report_file $report_dir/route_antennas.txt
if {![design_is_routed]} {
    error "design has unrouted nets"
}
report_stage_area route
save_stage 5_2_route
