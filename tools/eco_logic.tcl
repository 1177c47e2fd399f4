# ============================================================================
# eco_logic.tcl : gatesyn synthesis of the error-response ECO's cells
# ============================================================================

set output [lindex $argv 0]
file mkdir $output

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The release's libraries and barred cells, RVT and LVT
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -dont_use $barred [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
    }
}

# ----------------------------------------------------------------------------
# Logic and netlist
# ----------------------------------------------------------------------------

read_rtl -top dce_eco_logic [lindex $argv 1]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
link_design
read_sdc [lindex $argv 2]
synthesize -effort medium
write_netlist $output/dce_eco_logic.v
report_cell_usage > $output/cells.rpt
