# ============================================================================
# handoff_read.tcl : Liberty and shared procs of the hand-off timers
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

# ----------------------------------------------------------------------------
# Top-level sessions
# ----------------------------------------------------------------------------

# Loaded nets of the block without parasitics, except the top's own nets
proc report_bare_loads {ideal} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set bare 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {$name in $ideal} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            puts "UNANNOTATED $name"
            incr bare
        }
    }
    puts "PARASITICS $bare"
}

# Mean arrival at the rising-edge registers of each clock, midway between
# early and late. Macros and clock gates hang on the tree apart from them.
proc mean_insertion {clock} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[string match fake* [get_property $instance ref_name]]} continue
        set gate 0
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
            puts "FAIL no clock arrival at [get_full_name $pin]"
            exit 1
        }
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {$count == 0} {
        puts "FAIL no register of the block is clocked by $clock"
        exit 1
    }
    puts [format "INSERTION %s %d %.2f" $clock $count [expr {$sum / $count}]]
    return [expr {$sum / $count}]
}
