# ============================================================================
# post_cts.tcl : macro clocks, trunk rule, then timing repair
# ============================================================================

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register_clock {term} {
    set master [[$term getInst] getMaster]
    expr {[[$term getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}
}

# ----------------------------------------------------------------------------
# Clock network walk
# ----------------------------------------------------------------------------

# Nets are collected from each root through buffers, inverters and clock
# gates. A net that reaches a register or macro clock pin is a leaf, and
# every other one belongs to the trunk. The nets of the ungated core_clk tree
# that carry the clock uninverted are kept for the macro clock pins.
set core_root   [[$block findBTerm core_clk] getNet]
set fabric_root [[[$block findInst u_clock_mux.select] findITerm Y] getNet]

set trunk_nets  {}
set core_leaves {}
set core_nets   {}
set pending [list [list $core_root core 0] [list $fabric_root fabric 0]]
array set seen {}
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net branch inverted
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    set leaf 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[is_register_clock $term]} {
            set leaf 1
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            lappend pending [list [[$inst findITerm GCLK] getNet] gated $inverted]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend pending [list $out $branch [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    if {!$leaf} {
        lappend trunk_nets $net
    } elseif {$branch eq "core" && [llength [$net getBTerms]] == 0} {
        lappend core_leaves $net
    }
    if {$branch eq "core" && !$inverted && [llength [$net getBTerms]] == 0} {
        lappend core_nets $net
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro clock pin loads as much as 40 register clock pins, so each one
# gets its own buffer beside it. Most registers sit behind a unit or finer
# clock gate, so few leaves of the ungated tree reach registers, and those
# lie far from the macros. The buffer hangs instead on the net of the
# ungated core_clk tree, driven from within 60 um of the pin, whose arrival
# plus the branch's own delay comes nearest the mean arrival at the
# register clock pins. The macro is then clocked with the registers that it
# exchanges data with. Where no driver lies that near, the nearest is taken.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrival_sum   0.0
set arrival_count 0
foreach clock_pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $clock_pin arrival_max]
    if {$arrival eq ""} continue
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
}
if {$arrival_count == 0} {
    error "no register clock pin of core_clk has an arrival"
}
set target_arrival [expr {$arrival_sum / $arrival_count}]

# Delay from the hang point to the macro pin at the slow corner, after
# placement: a BUFx12f with one macro clock pin, and its input wire from the
# net. A first layout placed each macro 51 to 75 ps after the arrival of
# its hang point, from 24 to 60 um away, which this fits. The flow sources
# this file inside a procedure, so the two figures are global for the
# procedure below.
set ::sram_buffer_delay 45.0
set ::sram_wire_delay   0.5
set sram_reach [expr {60 * [$block getDbUnitsPerMicron]}]
proc sram_branch_delay {distance} {
    expr {$::sram_buffer_delay + $::sram_wire_delay * double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set hang_points {}
foreach net $core_nets {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver findITerm Y] eq "NULL"} continue
    if {[catch {get_property [get_pins "[$driver getName]/Y"] arrival_max} arrival] || $arrival eq ""} {
        continue
    }
    lappend hang_points [list $net $arrival {*}[center $driver]]
}
if {[llength $hang_points] == 0} {
    error "no buffer of the core_clk tree has an arrival"
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach pin $::sram_clock_pins {
    lassign $pin inst pin_name
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best ""
    set best_error 0
    set nearest ""
    set nearest_distance 0
    foreach point $hang_points {
        lassign $point net arrival point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest  $point
            set nearest_distance $distance
        }
        if {$distance > $sram_reach} continue
        set error [expr {abs($arrival + [sram_branch_delay $distance] - $target_arrival)}]
        if {$best eq "" || $error < $best_error} {
            set best $point
            set best_error $error
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    lassign $best net arrival point_x point_y

    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
    set macro_net [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $macro_net
    [$inst findITerm $pin_name] connect $macro_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    puts [format "%s on %s for %s/%s: driver %.1f um away, arrival %.1f + %.1f ps against a mean of %.1f ps" \
        [$buffer getName] [$net getName] [$inst getName] $pin_name \
        [expr {double($distance) / [$block getDbUnitsPerMicron]}] \
        $arrival [sram_branch_delay $distance] $target_arrival]
    incr index
}
detailed_placement

estimate_parasitics -placement
for {set i 0} {$i < $index} {incr i} {
    foreach macro_pin [get_pins -of_objects [get_nets sram_clock_$i]] {
        if {[get_property $macro_pin direction] ne "input"} continue
        puts [format "%s arrives at %.1f ps against a mean of %.1f ps" \
            [get_property $macro_pin full_name] [get_property $macro_pin arrival_max] $target_arrival]
    }
}

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------

# Trunk nets get twice the width and spacing on M5 to M7. Leaf nets keep the
# default rule, because they end on M1 pins among the registers.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "[llength $trunk_nets] trunk nets on clock_trunk, [llength $core_leaves] ungated core_clk leaf nets."

# ----------------------------------------------------------------------------
# Modes on the built tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] modes.tcl]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew    -digits 1 > $reports/cts_skew.rpt

report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
