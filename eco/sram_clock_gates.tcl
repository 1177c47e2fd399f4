# ============================================================================
# sram_clock_gates.tcl : gate each SRAM clock pin with its access
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

source [file join [file dirname [info script]] .. flow modes.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set units   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "-"
    }
    format "%.1f" $worst
}

proc macro_pins {inst} {
    set inputs {}
    set outputs {}
    set clocks {}
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {[$term getNet] eq "NULL" || $type in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$term getMTerm] getName]"
        if {$type eq "CLOCK"} {
            lappend clocks $pin
        } elseif {[$term isOutputSignal]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    list $clocks $inputs $outputs
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [$inst getName]
        }
    }
    lsort $found
}

# Per macro: the worst setup and hold of its data and control inputs and of
# its read data.
proc report_macros {title file} {
    set channel [open $file w]
    puts $channel "# $title"
    puts $channel [format "%-40s %9s %9s %9s %9s %9s" \
        macro "in setup" "in hold" "in hold" "rd setup" "rd hold"]
    puts $channel [format "%-40s %9s %9s %9s %9s %9s" "" SS SS FF SS FF]
    foreach name [macros] {
        lassign [macro_pins [[ord::get_db_block] findInst $name]] clocks inputs outputs
        set in_pins  [get_pins $inputs]
        set out_pins [get_pins $outputs]
        set in_setup  [worst_of [find_timing_paths -to $in_pins -path_delay max -scenes func_slow]]
        set in_hold   [worst_of [find_timing_paths -to $in_pins -path_delay min -scenes func_slow]]
        set in_fast   [worst_of [find_timing_paths -to $in_pins -path_delay min -scenes func_fast]]
        set out_setup [worst_of [find_timing_paths -from $out_pins -path_delay max -scenes func_slow]]
        set out_hold  [worst_of [find_timing_paths -from $out_pins -path_delay min -scenes func_fast]]
        puts $channel [format "%-40s %9s %9s %9s %9s %9s" \
            $name $in_setup $in_hold $in_fast $out_setup $out_hold]
    }
    close $channel
}

proc report_totals {title file} {
    set channel [open $file w]
    puts $channel "# $title"
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts $channel [format "%-11s setup %8s ps  hold %8s ps" $scene \
            [worst_of [find_timing_paths -path_delay max -scenes $scene]] \
            [worst_of [find_timing_paths -path_delay min -scenes $scene]]]
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Master and place of every cell, to find what a step added or changed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $inst
        }
    }
    return $changed
}

# New cells are placed with every other cell locked, so nothing of the
# release moves.
proc place_only {cells} {
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Wires of every net on a changed cell are taken out, and the router
# draws them again from the incremental guides.
proc clear_wires {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}

proc route {stem} {
    set reports $::env(REPORTS_DIR)
    detailed_route \
        -output_drc      $reports/$stem.drc.rpt \
        -or_seed         $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose         1
    if {![design_is_routed]} {
        error "$stem left unrouted nets"
    }
    drt::check_drc -output_file $reports/$stem.check.rpt
    set channel [open $reports/$stem.check.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "Router markers after $stem: $markers"
    if {$markers > 0} {
        error "$stem left $markers router markers"
    }
}

# ----------------------------------------------------------------------------
# Release 1.0 as routed
# ----------------------------------------------------------------------------

extract 6_eco_before
report_totals  "release 1.0" $reports/6_eco_before.rpt
report_macros  "release 1.0" $reports/6_eco_macros_before.rpt
set release_cells [cell_states]

# ----------------------------------------------------------------------------
# Macro clock pins and their buffers
# ----------------------------------------------------------------------------

# Each macro clock pin hangs on the register tree through a BUFx12f of its
# own. The gates take the names that synthesis gives the wrappers' gates.
# An enable cell and its output net get different names, because a reader
# of the parasitics takes NAME:N of a net for a pin of a cell NAME. The pin's access enable is the one that the macro samples at that
# clock: chip enable for a halo bank, read and write enables for a psum.
set access_pins {clk ce_in rclk ren_in wclk wen_in}
set gate_names  {clk macro_gate rclk read_gate wclk write_gate}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc net_center {net} {
    set term [driver_of $net]
    if {$term ne ""} {
        set box [[$term getInst] getBBox]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sram_pins {}
foreach name [macros] {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
        set pin    [[$term getMTerm] getName]
        set net    [$term getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "BUFx12f_ASAP7_75t_L"
            || [llength [$net getITerms]] != 2} {
            error "$name/$pin does not hang on a buffer of its own"
        }
        set access [[$inst findITerm [dict get $access_pins $pin]] getNet]
        lappend sram_pins [list $inst $pin $net [$driver getInst] $access]
    }
}
if {[llength $sram_pins] != 12} {
    error "found [llength $sram_pins] macro clock pins, not 12"
}

# ----------------------------------------------------------------------------
# Taps of the core_clk tree
# ----------------------------------------------------------------------------

# arrival_max gives the late arrival at SS and arrival_min the early one at
# FF, both derated. The nets of the ungated core_clk tree that carry the
# clock uninverted are the taps that a gate may hang on, as the buffers
# did.
proc pin_arrivals {pin} {
    set pin [get_pins $pin]
    list [expr {[get_property $pin arrival_max_rise] * 1.0}] [expr {[get_property $pin arrival_min_rise] * 1.0}]
}

set taps {}
set pending [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    set driver [driver_of $net]
    if {!$inverted && $driver ne "" && [llength [$net getBTerms]] == 0
        && ![string match sram_clock_* [$net getName]]} {
        lassign [pin_arrivals "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow fast
        lappend taps [list $net $slow $fast {*}[net_center $net]]
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master] || [string match sram_clock_buffer_* [$inst getName]]} continue
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    }
}
puts "[llength $taps] taps on the ungated core_clk tree"

set release_arrivals [dict create]
foreach item $sram_pins {
    lassign $item inst pin
    dict set release_arrivals "[$inst getName]/$pin" [pin_arrivals "[$inst getName]/$pin"]
}

# Setup at SS of each access enable at its macro pin, as released
set release_enables [dict create]
foreach item $sram_pins {
    lassign $item inst pin
    set access "[$inst getName]/[dict get $access_pins $pin]"
    dict set release_enables $access [worst_of [find_timing_paths -to [get_pins $access] -path_delay max -scenes func_slow]]
}

# ----------------------------------------------------------------------------
# Core reset and scan enable
# ----------------------------------------------------------------------------

# Nets of a buffer tree with their polarity against its root
proc tree_nets {root} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net inverted
        lappend found [list $net $inverted]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend pending [list $out [expr {$inverted ^ [string match INV* $master]}]]
        }
    }
    return $found
}

proc nearest_net {candidates x y} {
    set best ""
    set best_distance 0
    foreach net $candidates {
        lassign [net_center $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The gates stay open while the core reset is asserted, as every core gate
# does. The reset synchronizer's scan bypass drives core_reset_n, and the
# nets of its tree that carry it inverted are active-high resets.
set reset_root [[[$block findInst u_core_reset_sync.bypass] findITerm Y] getNet]
set reset_nets {}
foreach item [tree_nets $reset_root] {
    lassign $item net inverted
    if {$inverted} {
        lappend reset_nets $net
    }
}

set scan_nets {}
foreach item [tree_nets [[$block findBTerm scan_en] getNet]] {
    lassign $item net inverted
    if {!$inverted} {
        lappend scan_nets $net
    }
}
if {[llength $reset_nets] == 0 || [llength $scan_nets] == 0} {
    error "no active-high core reset or scan enable net"
}

# ----------------------------------------------------------------------------
# Clock gates in place of the buffers
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ICGx8DC is the strongest gate, and its SLVT flavour the fastest. With the
# LVT one the pins came 7 to 8 ps later at FF than through the buffer.
set gate_master   [$db findMaster ICGx8DC_ASAP7_75t_SL]
set enable_master [$db findMaster OR2x2_ASAP7_75t_L]
set new_cells {}
foreach item $sram_pins {
    lassign $item inst pin clock_net buffer access_net
    set wrapper [regsub {\.macro$} [$inst getName] ""]
    set stem    [dict get $gate_names $pin]
    lassign [$buffer getLocation] x y
    set tap [[$buffer findITerm A] getNet]
    set buffer_name [$buffer getName]
    odb::dbInst_destroy $buffer

    set reset [nearest_net $reset_nets $x $y]
    set scan  [nearest_net $scan_nets $x $y]

    set gate       [odb::dbInst_create $block $gate_master "$wrapper.$stem.g_x5.icg"]
    set enable     [odb::dbInst_create $block $enable_master "$wrapper.${stem}_or"]
    set enable_net [odb::dbNet_create $block "$wrapper.${stem}_enable"]
    [$gate findITerm CLK]  connect $tap
    [$gate findITerm ENA]  connect $enable_net
    [$gate findITerm SE]   connect $scan
    [$gate findITerm GCLK] connect $clock_net
    [$enable findITerm A]  connect $access_net
    [$enable findITerm B]  connect $reset
    [$enable findITerm Y]  connect $enable_net
    foreach cell [list $gate $enable] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend new_cells $cell
    }
    puts [format "%s/%s: %s in place of %s on %s, enable %s or %s, test %s" \
        [$inst getName] $pin [$gate getName] $buffer_name [$tap getName] \
        [$access_net getName] [$reset getName] [$scan getName]]
}
global_connect

place_only $new_cells
global_route -end_incremental
set touched [clear_wires [changed_cells $release_cells]]
puts "Nets routed again for the gates: $touched"
route 6_eco_gates

extract 6_eco_gates
report_totals "gates in" $reports/6_eco_gates.rpt
report_macros "gates in" $reports/6_eco_macros_gates.rpt

# ----------------------------------------------------------------------------
# Taps that keep each macro pin in its window
# ----------------------------------------------------------------------------

# A gate is slower than the buffer it replaces, and its clock pin loads the
# tap more. A pin that comes more than 2.5 ps later at FF or moves more
# than 12 ps at SS is hung on another tap within 60 um, one that carries no
# other macro gate, whose arrival plus the gate's own branch delay as routed
# comes nearest the release. The margins under the 5 ps and 15 ps of the
# budget cover the difference between this extraction and the timer of the
# per-pin check. Every pin is measured before any gate moves, and a round
# that moves gates is routed and measured again.
set ff_later  2.5
set ss_window 12.0
set reach     [expr {60 * $units}]

for {set round 1} {$round <= 3} {incr round} {
    set routed_arrivals [dict create]
    set busy [dict create]
    foreach item $sram_pins {
        lassign $item inst pin clock_net
        dict set routed_arrivals "[$inst getName]/$pin" [pin_arrivals "[$inst getName]/$pin"]
        dict set busy [[[[driver_of $clock_net] getInst] findITerm CLK] getNet] 1
    }

    set moved {}
    global_route -start_incremental
    foreach item $sram_pins {
        lassign $item inst pin clock_net
        set name "[$inst getName]/$pin"
        lassign [dict get $release_arrivals $name] release_slow release_fast
        lassign [dict get $routed_arrivals $name] slow fast
        set gate [[driver_of $clock_net] getInst]
        set tap  [[$gate findITerm CLK] getNet]
        puts [format "round %d, %s: %+.1f ps at SS, %+.1f ps at FF on %s" $round $name \
            [expr {$slow - $release_slow}] [expr {$fast - $release_fast}] [$tap getName]]
        if {$fast - $release_fast <= $ff_later && abs($slow - $release_slow) <= $ss_window} continue

        # The tap's arrival as listed is the release's, before a gate loaded it.
        set listed [lsearch -index 0 $taps $tap]
        if {$listed < 0} {
            error "[$tap getName] is not a tap of the ungated core_clk tree"
        }
        lassign [lindex $taps $listed] - tap_slow tap_fast
        set branch_slow [expr {$slow - $tap_slow}]
        set branch_fast [expr {$fast - $tap_fast}]
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach candidate $taps {
            lassign $candidate net net_slow net_fast net_x net_y
            if {[dict exists $busy $net] || abs($net_x - $x) + abs($net_y - $y) > $reach} continue
            set change_slow [expr {$net_slow + $branch_slow - $release_slow}]
            set change_fast [expr {$net_fast + $branch_fast - $release_fast}]
            if {$change_fast > $ff_later || abs($change_slow) > $ss_window} continue
            set cost [expr {abs($change_fast) + abs($change_slow)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_changes [list $change_slow $change_fast]
            }
        }
        if {$best eq ""} {
            error "no free tap within reach keeps $name in its window"
        }
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
        dict set busy $best 1
        lappend moved $tap $best
        puts [format "round %d, %s moves to %s, expected %+.1f ps at SS and %+.1f ps at FF" $round \
            [$gate getName] [$best getName] {*}$best_changes]
    }
    global_route -end_incremental
    if {[llength $moved] == 0} break

    set nets [dict create]
    foreach net $moved {
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Nets routed again for new taps: [dict size $nets]"
    route 6_eco_taps_$round
    extract 6_eco_taps_$round
    report_totals "new taps, round $round" $reports/6_eco_taps_$round.rpt
    report_macros "new taps, round $round" $reports/6_eco_macros_taps_$round.rpt
}
if {[llength $moved] > 0} {
    error "macro pins still outside their window after three rounds of new taps"
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The routed hold margin of the release, 8 ps at SS and FF, is kept. The
# repair runs only where an end misses it, because it also pads ends that
# meet it narrowly.
proc worst_hold {} {
    set worst ""
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set slack [worst_of [find_timing_paths -path_delay min -scenes $scene]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set hold_margin 8.0
set hold [worst_hold]
puts "Worst hold with the gates in: $hold ps"
if {$hold < $hold_margin} {
    set gates_in [cell_states]
    global_route -start_incremental
    repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -skip_cell_moves -verbose
    set repaired [changed_cells $gates_in]
    puts "Cells added or changed by hold repair: [llength $repaired]"
    place_only $repaired
    global_route -end_incremental
    set touched [clear_wires [changed_cells $gates_in]]
    puts "Nets routed again for hold repair: $touched"
    route 6_eco_hold
}

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db  $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc

extract 6_eco_after
report_totals "after the ECO" $reports/6_eco_after.rpt
report_macros "after the ECO" $reports/6_eco_macros_after.rpt

# Each access enable: its setup at SS at the macro pin, as released and now,
# and at the gate's enable pin
set channel [open $reports/6_eco_enables.rpt w]
puts $channel "# setup at SS in ps of the access enables"
puts $channel [format "%-44s %9s %9s %9s" "macro pin" "released" "at macro" "at gate"]
foreach item $sram_pins {
    lassign $item inst pin clock_net
    set access "[$inst getName]/[dict get $access_pins $pin]"
    set gate [[driver_of $clock_net] getInst]
    puts $channel [format "%-44s %9s %9s %9s" $access [dict get $release_enables $access] \
        [worst_of [find_timing_paths -to [get_pins $access] -path_delay max -scenes func_slow]] \
        [worst_of [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -path_delay max -scenes func_slow]]]
}
close $channel
