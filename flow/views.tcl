# ============================================================================
# views.tcl : hand-off views of one corner and one mode
# ============================================================================

# One corner is loaded in each session. With several loaded, a timing view
# can take the slow corner's clock-to-output at the fast one, which would hide
# hold misses at the top level.
#
# The timing view is characterized in the functional mode, from the
# functional constraints without set_driving_cell. The model would otherwise
# count the driving cell into every arc from the clock port, which makes hold
# at the top look better than it is. With VIEWS_SHIFT_LIBERTY set to 1, the
# shift session writes a shift-mode view the same way.

source $::env(SCRIPTS_DIR)/load.tcl

set views_dir   $::env(VIEWS_DIR)
set view_corner $::env(CORNERS)
set view_mode   $::env(VIEW_MODE)
if {[llength $view_corner] != 1} {
    error "views.tcl: CORNERS must name one corner, not '$view_corner'"
}
set mode_sdc [dict create func $::env(FUNCTIONAL_SDC) shift $::env(SHIFT_SDC)]
if {![dict exists $mode_sdc $view_mode]} {
    error "views.tcl: VIEW_MODE must be func or shift, not '$view_mode'"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Timer settings that only the layout tool knows come from the tool include.
if {[info exists ::env(VIEWS_TOOL_TCL)] && $::env(VIEWS_TOOL_TCL) ne ""} {
    source $::env(VIEWS_TOOL_TCL)
}

set spef_file $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Timing view and abstract
# ----------------------------------------------------------------------------

if {$view_mode eq "func"} {
    read_sdc  $views_dir/dce_views.sdc
    read_spef $spef_file

    # The tree is built, so clocks propagate, and the model's clock arcs
    # carry the insertion delay from the clock ports.
    set_propagated_clock [all_clocks]

    write_timing_model -library_name dce_$view_corner -cell_name dce $views_dir/dce_$view_corner.lib
    puts "views.tcl: wrote $views_dir/dce_$view_corner.lib"

    # The abstract does not depend on the corner, so the slow session writes it.
    if {$view_corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views_dir/dce.lef
        puts "views.tcl: wrote $views_dir/dce.lef"
    }
} elseif {[info exists ::env(VIEWS_SHIFT_LIBERTY)] && $::env(VIEWS_SHIFT_LIBERTY) eq "1"} {
    set source [open $::env(SHIFT_SDC)]
    set kept   [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
    close $source
    set model_sdc $views_dir/dce_views_shift.sdc
    set target [open $model_sdc w]
    puts $target [join $kept \n]
    close $target

    read_sdc  $model_sdc
    file delete $model_sdc
    read_spef $spef_file
    set_propagated_clock [all_clocks]

    write_timing_model -library_name dce_shift_$view_corner -cell_name dce $views_dir/dce_shift_$view_corner.lib
    puts "views.tcl: wrote $views_dir/dce_shift_$view_corner.lib"
} else {
    read_spef $spef_file
}

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# The committed constraints count each port budget from the clock arrival at
# one register near the mean, which sign-off's helper picks on the built tree
# at the corner being timed. An integrator's timer has no helper, so every
# such delay is written again as a number against the clock port. The timer
# counts a -max delay from that register's late arrival and a -min delay from
# its early one, and both move with the corner, so each corner gets a file.
set ::clock_tree_built 1
set sdc_file [dict get $mode_sdc $view_mode]
read_sdc -mode $view_mode $sdc_file

# The constraints set output loads, which reach the timer only once the
# parasitics are read again.
read_spef $spef_file
set_propagated_clock [all_clocks]

set sdc_name     [file tail $sdc_file]
set handoff_name [file rootname $sdc_name]_handoff_$view_corner.sdc
set mode_words   [dict create func "functional" shift "scan shift"]

set source [open $sdc_file]
set lines  [split [string trimright [read $source]] \n]
close $source

set handoff [list \
    "# [string repeat = 76]" \
    "# $handoff_name : stand-alone [dict get $mode_words $view_mode] constraints, $view_corner corner" \
    "# [string repeat = 76]" \
    "" \
    "# Written by flow/views.tcl from $sdc_name on the routed layout. Port" \
    "# budgets count from the clock port, after the insertion delay of the" \
    "# register that is named with each clock, in ps."]

set references {}
set banner 1
foreach line $lines {
    # The source banner gives way to the one above.
    if {$banner && [regexp {^#} $line]} continue
    set banner 0

    if {[regexp {^\s*source\s} $line]} continue

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set words [set ::$name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "views.tcl: $clock has no reference register in $sdc_name, so no tree was found"
        }
        set pin   [lindex $words $at+1]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || $early <= 0 || $late < $early} {
            error "views.tcl: no clock arrival at [get_full_name $pin] ('$early', '$late')"
        }
        dict set references $name [list $clock $late $early]
        lappend handoff \
            "# $clock reaches [get_full_name $pin], the register" \
            [format "# nearest its mean arrival of %.1f ps, at %.1f ps late and %.1f ps early." \
                [mean_clock_arrival $clock] $late $early]
        continue
    }

    set delay {^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$}
    if {[regexp $delay $line -> command direction name side budget objects]} {
        if {![dict exists $references $name]} {
            error "views.tcl: '$line' in $sdc_name uses \$$name before it is set"
        }
        lassign [dict get $references $name] clock late early
        set insertion [expr {$side eq "max" ? $late : $early}]
        set value [expr {$direction eq "input" ? $budget + $insertion : $budget - $insertion}]
        set edge  [expr {$side eq "max" ? "late" : "early"}]
        set word  [expr {$direction eq "input" ? "after" : "before"}]
        lappend handoff [format "%-16s -clock %s -%s %7.1f %s ;# %s %s %.1f ps of insertion, %s" \
            $command $clock $side $value $objects $budget $word $insertion $edge]
        continue
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
        error "views.tcl: cannot resolve '$line' of $sdc_name"
    }
    lappend handoff $line
}
if {[dict size $references] == 0} {
    error "views.tcl: $sdc_name counts no budget from a clock arrival"
}

set rule [string repeat - 76]
lappend handoff \
    "" \
    "# $rule" \
    "# Clock tree" \
    "# $rule" \
    "" \
    "# The budgets above count from the built tree, so its delays are timed." \
    "set_propagated_clock \[all_clocks\]"

set target [open $views_dir/$handoff_name w]
puts $target [join $handoff \n]
close $target
puts "views.tcl: wrote $views_dir/$handoff_name"
