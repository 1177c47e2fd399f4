# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------

# A flop belongs to the fabric domain when its clock comes from the clock
# multiplexer, through buffers and clock gates, and to the core domain when
# it comes from the core_clk pin.
proc clock_domain {net} {
    global domain_of_net
    set key [$net getName]
    if {[info exists domain_of_net($key)]} {
        return $domain_of_net($key)
    }
    set domain unknown
    if {[llength [$net getBTerms]] > 0} {
        set domain [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk" ? "core" : "unknown"}]
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq "u_clock_mux.select"} {
            set domain fabric
        } elseif {[string match ICG* $master]} {
            set domain [clock_domain [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set domain [clock_domain [[$inst findITerm A] getNet]]
        }
    }
    set domain_of_net($key) $domain
    return $domain
}

# The clock gate that drives a flop's clock pin before the tree is built, or
# the clock root for a flop without one
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] of [$inst getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Chain elements
# ----------------------------------------------------------------------------

# The reset synchronizers keep their asynchronous flops and stay out. The
# first stage of every other synchronizer travels with its own second stage,
# so that it only ever feeds that stage and never ends a chain.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set partner_of [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(u_.*sync.*)\.stage_first(.*)$} $name -> prefix suffix]} {
        set second [$block findInst $prefix.data_out$suffix]
        if {$second eq "NULL"} {
            error "synchronizer stage $name has no second stage"
        }
        dict set partner_of $name $second
    }
}

set seconds [dict create]
dict for {name second} $partner_of {
    dict set seconds [$second getName] 1
}

# Each unit is {x y domain flops gate}.
set units {}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name]} continue
    set members [list $inst]
    if {[dict exists $partner_of $name]} {
        lappend members [dict get $partner_of $name]
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq "unknown"} {
        error "flop $name has no clock from core_clk or the clock multiplexer"
    }
    lassign [center $inst] x y
    lappend units [list $x $y $domain $members [clock_gate_of $inst]]
}

# ----------------------------------------------------------------------------
# Bands of equal length
# ----------------------------------------------------------------------------

# Chains run in horizontal bands from south to north, each holding an equal
# share of the flops. The scan pins sit on the west edge, so every chain
# starts there, runs east through the lower half of its band and comes back
# west through the upper half.
set units [lsort -integer -index 1 $units]
set total [llength $flops]

set bands {}
set band {}
set count 0
foreach unit $units {
    lappend band $unit
    incr count [llength [lindex $unit 3]]
    if {$count >= round(double($total) * ([llength $bands] + 1) / $chain_count)
        && [llength $bands] < $chain_count - 1} {
        lappend bands $band
        set band {}
    }
}
lappend bands $band

# Within a band the flops are walked gate by gate. Two flops under one clock
# gate share their clock path down to that gate, so the timer's OCV derate
# reaches only the short leaf branch that they do not share. Across two
# gates it reaches every buffer below the branch point, and at FF that
# pessimism alone made half of such links miss hold by up to 15 ps while the
# nominal arrivals differed by 5 ps or less. Each gate's flops are therefore
# kept together, the gates are taken in the order of their mean x, and each
# gate's flops are walked nearest first from where the last gate ended, so
# that a chain passes to the next gate between neighbours.
proc gate_walk {units start westward} {
    set groups [dict create]
    foreach unit $units {
        dict lappend groups [lindex $unit 4] $unit
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum 0
        foreach unit $members {
            incr sum [lindex $unit 0]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $gate]
    }
    set keyed [lsort -integer -index 0 $keyed]
    if {$westward} {
        set keyed [lreverse $keyed]
    }

    lassign $start x y
    set path {}
    foreach item $keyed {
        set rest [dict get $groups [lindex $item 1]]
        while {[llength $rest] > 0} {
            set best 0
            set best_distance -1
            set index 0
            foreach unit $rest {
                set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set unit [lindex $rest $best]
            set rest [lreplace $rest $best $best]
            lappend path $unit
            lassign $unit x y
        }
    }
    return [list $path [list $x $y]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode   [[$block findBTerm scan_mode] getNet]
set fabric_clock [[[$block findInst u_clock_mux.select] findITerm Y] getNet]

set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc output_net {block inst pin name} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc place_between {inst first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $inst setPlacementStatus PLACED
}

set report {}
set listing {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band_units [lindex $bands $chain]

    # Fabric flops first, near the west pins, then one lockup latch, then the
    # core flops. The latch holds the fabric flop's value through the high
    # phase, because the fabric flops see core_clk in shift only behind the
    # clock multiplexer.
    set fabric_units {}
    set core_units {}
    foreach unit $band_units {
        if {[lindex $unit 2] eq "fabric"} {
            lappend fabric_units $unit
        } else {
            lappend core_units $unit
        }
    }

    set middle [lindex [lsort -integer [lmap unit $core_units {lindex $unit 1}]] \
                    [expr {[llength $core_units] / 2}]]
    set lower {}
    set upper {}
    foreach unit $core_units {
        if {[lindex $unit 1] < $middle} {
            lappend lower $unit
        } else {
            lappend upper $unit
        }
    }

    set walk_point [list [[$block getCoreArea] xMin] $middle]
    lassign [gate_walk $fabric_units $walk_point 0] order walk_point
    set fabric_length 0
    foreach unit $order {
        incr fabric_length [llength [lindex $unit 3]]
    }
    lassign [gate_walk $lower $walk_point 0] path walk_point
    lappend order {*}$path
    lassign [gate_walk $upper $walk_point 1] path walk_point
    lappend order {*}$path

    set elements {}
    set gate_changes 0
    set last_gate ""
    foreach unit $order {
        lappend elements {*}[lindex $unit 3]
        if {$last_gate ne "" && [lindex $unit 4] ne $last_gate} {
            incr gate_changes
        }
        set last_gate [lindex $unit 4]
    }
    puts "chain $chain: [llength $elements] flops, $gate_changes links between clock gates"

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }

    set latches 0
    set position 0
    set step 0
    set previous_inst ""
    foreach inst $elements {
        if {$position == $fabric_length && $fabric_length > 0} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect $fabric_clock
            [$latch findITerm D] connect $previous_net
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $latch_net
            place_between $latch $previous_inst $inst
            set previous_net $latch_net
            lappend listing "$chain [incr step] [$latch getName] latch"
            incr latches
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        lappend listing "$chain [incr step] [$inst getName] flop"
        set previous_net [output_net $block $inst QN "scan_link_${chain}_$position"]
        set previous_inst $inst
        incr position
    }

    # scan_out is gated by scan_mode, so that it stays low in functional mode
    # as the RTL ties it. The port gets its own buffer like every other
    # output, held by dont_touch because repair takes out buffers it finds.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$scan_out getNet]
    if {$tied_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied_net getITerms] 0] getInst]
            odb::dbNet_destroy $tied_net
        }
    }
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $gated_net
    place_between $gate $previous_inst $previous_inst

    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    place_between $buffer $previous_inst $previous_inst
    $buffer setDoNotTouch 1

    set flop_count [llength $elements]
    set parity [expr {$flop_count % 2 ? "inverting" : "non-inverting"}]
    lappend report [format "%-6d %-13s %-13s %6d %7d %-14s %6d" \
        $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flop_count $latches $parity $fabric_length]
}

# ----------------------------------------------------------------------------
# Chain records
# ----------------------------------------------------------------------------

# Every flop inverts (SDFH has QN only) and the latch and the output gate do
# not, so a chain inverts when it holds an odd number of flops.
set summary [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $summary [format "%-6s %-13s %-13s %6s %7s %-14s %6s" \
    chain input output flops latches polarity fabric]
foreach line $report {
    puts $summary $line
}
close $summary

# Supply pins of the lockup latches and output gates
global_connect

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance kind, from scan_in to scan_out"
foreach line $listing {
    puts $order_file $line
}
close $order_file

puts "Scan chains stitched:"
foreach line $report {
    puts "  $line"
}
