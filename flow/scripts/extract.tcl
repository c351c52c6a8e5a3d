# Parasitic extraction of one stage of rtxq

source [file join [file dirname [info script]] load.tcl]
set stage $::env(EXTRACT_STAGE)
read_libraries
read_db $build_dir/$stage.odb

# Extract in a session of its own, since extraction changes the router's wires
# in the database that it reads. The kit's rules are nominal, so the slow and
# fast corners take their capacitance 12% above and below it, as sign-off does.
define_process_corner -ext_model_index 0 typical
foreach {corner factor} {nominal 1.0 slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef [expr {$corner eq "nominal" ? "$build_dir/$stage.spef" : "$build_dir/$stage.$corner.spef"}]
}
