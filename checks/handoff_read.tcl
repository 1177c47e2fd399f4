# ============================================================================
# handoff_read.tcl : ASAP7 Liberty of one corner for hand-off checks
# ============================================================================

set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_corner  $::env(HANDOFF_CORNER)

# Output-pin timing groups in the SIMPLE libraries only draw warnings.
suppress_msg 1212

foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        set liberty $liberty_dir/asap7sc7p5t_[format $group $vt $lib_corner]
        if {![file readable $liberty]} {
            puts "FAIL no Liberty $liberty"
            exit 1
        }
        read_liberty $liberty
    }
}

# The macros have one typical view, used at every corner.
read_liberty $liberty_dir/fakeram_256x64.lib
read_liberty $liberty_dir/fakeregfile_64x64.lib

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}
