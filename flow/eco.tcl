# ============================================================================
# eco.tcl : routed repair of hold, slew, capacitance and fanout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

source [file join [file dirname [info script]] modes.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set scenes  {func_slow func_fast shift_slow shift_fast}

proc worst_slack {scene delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_state {title file} {
    global scenes
    set channel [open $file w]
    puts $channel "# $title"
    foreach scene $scenes {
        puts $channel [format "%-11s setup %8.1f ps  hold %8.1f ps" $scene \
            [worst_slack $scene max] [worst_slack $scene min]]
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc extract {results name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/$name.spef
    read_spef $results/$name.spef
}

# ----------------------------------------------------------------------------
# State as routed
# ----------------------------------------------------------------------------

extract $results 5_4_eco_before
report_state "routed, before the ECO" $reports/5_4_eco_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold target is 8 ps: the 6 ps that the block must keep for flat
# timing in the NPU top, and the 1.6 ps by which this extraction read the
# worst FF hold better than sign-off on the run 04 layout.
remove_fillers

repair_design -verbose
repair_timing -setup_margin 0 -hold_margin 8 -verbose

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# The whole design is routed again from new guides, which takes well under
# a minute here and leaves no wire that runs to a moved or resized cell.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}

pin_access
global_route -congestion_iterations 30 \
    -congestion_report_file $reports/5_4_eco_congestion.rpt

detailed_route \
    -output_drc      $reports/5_4_eco_route_drc.rpt \
    -output_maze     $results/5_4_eco_maze.log \
    -or_seed         $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose         1

if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

drt::check_drc -output_file $reports/5_4_eco_drc.rpt
set channel [open $reports/5_4_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router markers after the ECO: $markers"
if {$markers > 0} {
    error "the ECO left $markers router markers"
}

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which drops the router's
# patches.
orfs_write_db  $results/5_route.odb
orfs_write_sdc $results/5_route.sdc

extract $results 5_4_eco_after
report_state "after the ECO" $reports/5_4_eco_after.rpt
