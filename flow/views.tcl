# ============================================================================
# views.tcl : hand-off timing view of one corner, and the LEF abstract
# ============================================================================

# One corner is loaded in each session. With several loaded, a timing view
# can take the slow corner's clock-to-output at the fast one, which would hide
# hold misses at the top level.
#
# The constraints are the functional ones without set_driving_cell. The
# model would otherwise count the driving cell into every arc from the clock
# port, which makes hold at the top look better than it is.

source $::env(SCRIPTS_DIR)/load.tcl

set views_dir   $::env(VIEWS_DIR)
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "views.tcl: CORNERS must name one corner, not '$view_corner'"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db   $::env(RESULTS_DIR)/6_final.odb
read_sdc  $views_dir/dce_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# The tree is built, so clocks propagate, and the model's clock arcs carry
# the insertion delay from the clock ports.
set_propagated_clock [all_clocks]

write_timing_model -library_name dce_$view_corner -cell_name dce $views_dir/dce_$view_corner.lib
puts "views.tcl: wrote $views_dir/dce_$view_corner.lib"

# The abstract does not depend on the corner, so the slow session writes it.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/dce.lef
    puts "views.tcl: wrote $views_dir/dce.lef"
}
