# make views: the timing view of one corner (CORNERS) and the abstract LEF of
# the routed database in VIEWS_DB, written to VIEWS_DIR from the constraints
# in VIEWS_SDC and the extraction in VIEWS_SPEF
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {VIEWS_DB VIEWS_DIR VIEWS_SDC VIEWS_SPEF CORNERS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "write_views: $name is not set"
    }
}
if {[llength $::env(CORNERS)] != 1} {
    error "write_views: CORNERS must name one corner, not '$::env(CORNERS)'"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(VIEWS_DB)/6_final.odb
set ::clock_tree_built 1
log_cmd read_sdc $::env(VIEWS_SDC)

# The extraction is read after the constraints, as in the flow's abstract
# step, so the first delays with parasitics are found inside
# write_timing_model, after it has set the port loads aside.
log_cmd read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set corner $::env(CORNERS)
log_cmd write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
log_cmd write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
