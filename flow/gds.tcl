# =============================================================================
# gds.tcl  Stream the final layout with the cells' GDS
# =============================================================================

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set utility_dir $::env(FLOW_HOME)/util

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

# KLayout reads a .lyt's LEF paths from the DEF's folder and drops the vias
# of any LEF it cannot find with only a warning, so the run-time copy is
# written next to the DEF.
set lefs [list $tech_lef]
foreach flavour [list $base_flavour $repair_flavour] {
    lappend lefs [cell_lef $flavour]
}
lappend lefs {*}$macro_lefs
exec >@stdout 2>@stderr python3 $utility_dir/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $build_dir

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

set cell_gds {}
foreach flavour [list $base_flavour $repair_flavour] {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# The memories are abstracts without layout, so their cells stay empty
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec >@stdout 2>@stderr klayout -zz \
    -rd design_name=$design_top \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map= \
    -r $utility_dir/def2stream.py
puts "wrote $build_dir/6_final.gds"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

file mkdir $build_dir/reports
exec >@stdout 2>@stderr klayout -zz -r flow/gds_image.py \
    -rd gds=$build_dir/6_final.gds -rd image=$build_dir/reports/final.png
