# ============================================================================
# error_responses.tcl : fill test and completion decode on release 1.1
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

source [file join [file dirname [info script]] .. flow modes.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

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

# Setup at SS and hold at SS and FF of the data pins of the given cells
proc report_pins {title file pins} {
    set channel [open $file w]
    puts $channel "# $title"
    puts $channel [format "%-52s %9s %9s %9s" pin "setup SS" "hold SS" "hold FF"]
    foreach pin $pins {
        set found [get_pins -quiet $pin]
        if {[llength $found] == 0} {
            set found [get_pins [string map {"\\" "\\\\"} $pin]]
        }
        puts $channel [format "%-52s %9s %9s %9s" $pin \
            [worst_of [find_timing_paths -to $found -path_delay max -scenes func_slow]] \
            [worst_of [find_timing_paths -to $found -path_delay min -scenes func_slow]] \
            [worst_of [find_timing_paths -to $found -path_delay min -scenes func_fast]]]
    }
    close $channel
}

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

extract 6_eco_before
report_totals "release 1.1" $reports/6_eco_before.rpt
set release_cells [cell_states]

# ----------------------------------------------------------------------------
# Registers of the release
# ----------------------------------------------------------------------------

# Flops carry the register's name, with its brackets escaped, and the
# suffix that synthesis gives its kind, as in u_seq.c_mask\[2\]$_DFFE_PP_.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] - register]} {
        dict set registers [string map {"\\" ""} $register] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the release"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc inverted {name} {
    pin_net [register $name] QN
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Discard term of the completion decode
# ----------------------------------------------------------------------------

# Synthesis builds completions_discarded as one AND gate of the three
# terms that keep completions, and every reader of its output is logic of
# the completion counts. Both are checked before the gate is used.
proc cone_registers {net depth} {
    set found {}
    set driver [driver_of $net]
    if {$driver eq ""} {
        return $found
    }
    set inst [$driver getInst]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] - register]} {
        return [list [string map {"\\" ""} $register]]
    }
    if {$depth == 0} {
        return [list "deep:[$inst getName]"]
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL" || [[$term getNet] isSpecial]} continue
        lappend found {*}[cone_registers [$term getNet] [expr {$depth - 1}]]
    }
    lsort -unique $found
}

set keep_gate [$block findInst _095420_]
if {$keep_gate eq "NULL" || ![string match AND2* [[$keep_gate getMaster] getName]]} {
    error "the completion keep gate _095420_ is missing or not an AND gate"
}
set keep_net [pin_net $keep_gate Y]
set keep_terms [cone_registers $keep_net 10]
if {$keep_terms ne [lsort {u_config.recovering u_config.u_core_reset_sync.data_out u_fabric_reset_sync.stage_last}]} {
    error "the completion keep gate reads $keep_terms"
}
foreach term [$keep_net getITerms] {
    if {[$term isOutputSignal]} continue
    set reader [[[$term getInst] findITerm Y] getNet]
    set readers {}
    foreach load [$reader getITerms] {
        if {![$load isOutputSignal]} {
            lappend readers [[$load getInst] getName]
        }
    }
    set logic [expr {[llength $readers] > 0}]
    foreach name $readers {
        if {![regexp {^(_\d+_|u_config\.(done|error)_gray_seen)} $name]} {
            set logic 0
        }
    }
    if {!$logic} {
        error "[[$term getInst] getName] on the keep term feeds $readers"
    }
}

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

# The cells between the release's flops and the new ones come from the
# synthesized netlist of eco/error_responses_logic.sv. Its ports are
# joined to nets of the layout, its other nets are created here.
set logic_file $::env(ECO_LOGIC_NETLIST)
set channel [open $logic_file]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
    error "$logic_file holds assignments, which the ECO does not join"
}

set port_widths [dict create]
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:0\]\s+)?(\w+);} $text] {
    set width 1
    if {$range ne ""} {
        regexp {\[(\d+):0\]} $range - top
        set width [expr {$top + 1}]
    }
    dict set port_widths $name [list $direction $width]
}

# Port bits of the logic against nets of the layout
set port_nets [dict create]
proc join_port {name bit net} {
    dict set ::port_nets "$name\[$bit\]" $net
}
proc join_scalar {name net} {
    dict set ::port_nets $name $net
}

set core_new {}
set new_cells {}

# Fill command of the sequencer: the bounds of the region in fill, the
# origin as the copies' origin registers take it
for {set region 0} {$region < 4} {incr region} {
    for {set bit 0} {$bit < 5} {incr bit} {
        foreach bound {x0 x1 y0 y1} {
            join_port held_${bound}_n [expr {5 * $region + $bit}] \
                [inverted "u_seq.held_$bound\[[expr {13 * $region + $bit}]\]"]
        }
    }
    join_port held_empty_n $region [inverted "u_seq.held_empty\[$region\]"]
}
join_scalar held_quadrant_mode_n [inverted u_seq.held_quadrant_mode]
join_port fill_region_n 0 [inverted "u_seq.fill_region\[0\]"]
join_port fill_region_n 1 [inverted "u_seq.fill_region\[1\]"]
for {set bit 0} {$bit < 5} {incr bit} {
    foreach axis {x y} {
        set first  [pin_net [register "u_seq.copy_origin_$axis\[0\]\[$bit\]"] D]
        set second [pin_net [register "u_seq.copy_origin_$axis\[1\]\[$bit\]"] D]
        if {$first ne $second} {
            error "the two copies take origin $axis bit $bit from different nets"
        }
        join_port fill_origin_$axis $bit $first
    }
}

# Stage C of the sequencer
for {set bit 0} {$bit < 5} {incr bit} {
    join_port c_wx_n $bit [inverted "u_seq.c_wx\[$bit\]"]
    join_port c_wy_n $bit [inverted "u_seq.c_wy\[$bit\]"]
}
join_scalar c_copy_n [inverted u_seq.c_copy]
for {set bit 0} {$bit < 4} {incr bit} {
    join_port c_mask_n $bit [inverted "u_seq.c_mask\[$bit\]"]
    join_port bank_enable_window $bit [pin_net [register "u_seq.d_bank_enable\[$bit\]"] D]
}
join_scalar single_window [pin_net [register u_seq.d_single] D]

# Completions of the configuration slave
foreach bit {0 1} {
    join_port done_gray_late_n  $bit [inverted "u_config.done_gray_late\[$bit\]"]
    join_port done_gray_seen_n  $bit [inverted "u_config.done_gray_seen\[$bit\]"]
    join_port error_gray_late_n $bit [inverted "u_config.error_gray_late\[$bit\]"]
    join_port error_gray_seen_n $bit [inverted "u_config.error_gray_seen\[$bit\]"]
}
join_scalar completions_kept_window $keep_net
join_scalar core_reset_reported_n [inverted u_config.core_reset_reported]

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Every new register is a scan flop with its own QN net, named as
# synthesis names the patched RTL's registers.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]

proc new_flop {name kind clock_net x y} {
    set escaped [string map {"[" "\\[" "]" "\\]"} $name]
    set inst [odb::dbInst_create $::block $::flop_master "$escaped\$_${kind}_"]
    set net  [odb::dbNet_create $::block "${escaped}_q"]
    [$inst findITerm QN]  connect $net
    [$inst findITerm CLK] connect $clock_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# Each copy's fill bounds take a clock gate of their own, beside the gate
# of the copy's origin, with that gate's clock, enable and test enable.
for {set copy 0} {$copy < 2} {incr copy} {
    set origin [register "u_seq.copy_origin_x\[$copy\]\[0\]"]
    set origin_gate [[driver_of [pin_net $origin CLK]] getInst]
    if {![string match ICG* [[$origin_gate getMaster] getName]]} {
        error "copy $copy's origin is not clocked by a clock gate"
    }
    lassign [$origin_gate getLocation] x y
    set gate [odb::dbInst_create $block [$origin_gate getMaster] "u_seq.copy_fill_gate_$copy"]
    foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [pin_net $origin_gate $pin]
    }
    set gated [odb::dbNet_create $block "u_seq.copy_fill_clock_$copy"]
    [$gate findITerm GCLK] connect $gated
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend new_cells $gate

    lassign [$origin getLocation] x y
    foreach bound {x0 x1 y0 y1} {
        for {set bit 0} {$bit < 5} {incr bit} {
            set flop [new_flop "u_seq.copy_fill_$bound\[$copy\]\[$bit\]" DFFE_PP $gated $x $y]
            join_port copy_fill_${bound}_n [expr {5 * $copy + $bit}] [pin_net $flop QN]
            lappend flop_inputs($copy) [list $flop fill_$bound\[$bit\]]
            lappend core_new $flop
        }
    }
    set flop [new_flop "u_seq.copy_fill_empty\[$copy\]" DFFE_PP $gated $x $y]
    join_port copy_fill_empty_n $copy [pin_net $flop QN]
    lappend flop_inputs($copy) [list $flop fill_empty]
    lappend core_new $flop
}

# The done count and the reported core reset each pass one more fabric
# register
set fabric_new {}
foreach bit {0 1} {
    set late [register "u_config.done_gray_late\[$bit\]"]
    lassign [$late getLocation] x y
    set flop [new_flop "u_config.done_gray_later\[$bit\]" DFF_P [pin_net $late CLK] $x $y]
    join_port done_gray_later_n $bit [pin_net $flop QN]
    lappend fabric_new [list $late $flop $bit]
}
set reported [register u_config.core_reset_reported]
lassign [$reported getLocation] x y
set reported_late [new_flop u_config.core_reset_reported_late DFF_P [pin_net $reported CLK] $x $y]
join_scalar core_reset_reported_late_n [pin_net $reported_late QN]

# ----------------------------------------------------------------------------
# Cells of the logic
# ----------------------------------------------------------------------------

# Output ports get new nets. An output that also feeds cells inside the
# logic keeps one net.
dict for {name info} $port_widths {
    lassign $info direction width
    if {$direction ne "output"} continue
    for {set bit 0} {$bit < $width} {incr bit} {
        set key [expr {$width == 1 ? $name : "$name\[$bit\]"}]
        dict set port_nets $key [odb::dbNet_create $block "eco_errors.$key"]
    }
}
dict for {name info} $port_widths {
    lassign $info direction width
    for {set bit 0} {$bit < $width} {incr bit} {
        set key [expr {$width == 1 ? $name : "$name\[$bit\]"}]
        if {![dict exists $port_nets $key] || [dict get $port_nets $key] eq ""} {
            error "port $key of the inserted logic is not joined"
        }
    }
}

proc logic_net {token} {
    set token [string trim $token]
    if {[dict exists $::port_nets $token]} {
        return [dict get $::port_nets $token]
    }
    if {[regexp {^(\w+)$} $token - name] && [dict exists $::port_nets $name]} {
        return [dict get $::port_nets $name]
    }
    if {![regexp {^_\d+_$} $token]} {
        error "unexpected net $token in the inserted logic"
    }
    set name "eco_errors.net$token"
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

set logic_cells {}
foreach {- master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no master $master for the inserted logic"
    }
    set inst [odb::dbInst_create $block $cell_master "eco_errors.cell$name"]
    if {$inst eq "NULL"} {
        error "could not create eco_errors.cell$name of $master"
    }
    foreach {- pin token} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        if {[string trim $token] eq ""} continue
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "$master has no pin $pin"
        }
        $term connect [logic_net $token]
    }
    lappend logic_cells $inst
    lappend new_cells $inst
}
puts "Cells of the inserted logic: [llength $logic_cells]"

# New flops take the logic's outputs
for {set copy 0} {$copy < 2} {incr copy} {
    foreach item $flop_inputs($copy) {
        lassign $item flop port
        [$flop findITerm D] connect [dict get $port_nets $port]
    }
}
foreach item $fabric_new {
    lassign $item late flop bit
    [$flop findITerm D] connect [dict get $port_nets "done_gray_later_next\[$bit\]"]
}
[$reported_late findITerm D] connect [dict get $port_nets core_reset_reported_late_next]

# ----------------------------------------------------------------------------
# Readers moved to the new signals
# ----------------------------------------------------------------------------

proc inserted {term} {
    string match eco_errors.cell* [[$term getInst] getName]
}

# A reader on a scan path is a scan input, a lockup latch or a buffer that
# leads only to those.
proc scan_reader {term} {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq "SI" || [string match scan_lockup_* [$inst getName]]} {
        return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
        return 0
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        return 0
    }
    foreach load [$out getITerms] {
        if {[$load isOutputSignal]} continue
        if {![scan_reader $load]} {
            return 0
        }
    }
    return 1
}

# Readers of the logic, of the scan path or of both
proc move_readers {from to {which logic}} {
    set moved 0
    foreach term [$from getITerms] {
        if {[$term isOutputSignal] || [inserted $term]} continue
        set scan [scan_reader $term]
        if {($which eq "logic" && $scan) || ($which eq "scan" && !$scan)} continue
        $term disconnect
        $term connect $to
        incr moved
    }
    return $moved
}

# Window test results of stage D
for {set bit 0} {$bit < 4} {incr bit} {
    set term [[register "u_seq.d_bank_enable\[$bit\]"] findITerm D]
    $term disconnect
    $term connect [dict get $port_nets "bank_enable\[$bit\]"]
}
set term [[register u_seq.d_single] findITerm D]
$term disconnect
$term connect [dict get $port_nets single]

# The new done register takes the old one's place in the decode and in its
# scan chain, and the old one feeds only the new one.
set chain_changes {}
foreach item $fabric_new {
    lassign $item late flop
    set late_net [pin_net $late QN]
    set moved [move_readers $late_net [pin_net $flop QN] both]
    [$flop findITerm SI] connect $late_net
    puts "[$flop getName]: $moved readers of [$late getName] moved"
    lappend chain_changes [list [$late getName] [$flop getName]]
}

# The delayed core reset follows the reported one in its scan chain only
set reported_net [pin_net $reported QN]
set moved [move_readers $reported_net [pin_net $reported_late QN] scan]
[$reported_late findITerm SI] connect $reported_net
if {$moved != 1} {
    error "[$reported getName] has $moved scan readers, not one"
}
lappend chain_changes [list [$reported getName] [$reported_late getName]]

foreach bit {0 1} {
    set moved [move_readers [inverted "u_config.error_gray_late\[$bit\]"] [dict get $port_nets "error_gray_taken_n\[$bit\]"]]
    puts "error_gray_late\[$bit\]: $moved readers take the error count as taken"
}
set moved [move_readers $keep_net [dict get $port_nets completions_kept]]
puts "Completion keep term: $moved readers moved"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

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
        set term [driver_of $net]
        if {$term eq ""} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set net_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set net_y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [center_of [$term getInst]] net_x net_y
        }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set scan_nets {}
foreach item [tree_nets [[$block findBTerm scan_en] getNet]] {
    lassign $item net inverted
    if {!$inverted} {
        lappend scan_nets $net
    }
}
foreach item $fabric_new {
    lassign $item late flop
    [$flop findITerm SE] connect [pin_net $late SE]
}
[$reported_late findITerm SE] connect [pin_net $reported SE]
foreach flop $core_new {
    lassign [$flop getLocation] x y
    [$flop findITerm SE] connect [nearest_net $scan_nets $x $y]
}

# Chains as stitched in release 1.0, which release 1.1 left alone
set chains [dict create]
set channel [open $::env(ECO_CHAIN_ORDER)]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [regexp -all -inline {\S+} $line] chain position name kind
    dict lappend chains $chain [list $name $kind]
}
close $channel

# The new done registers follow the old ones in their chains
set new_chains [dict create]
dict for {chain elements} $chains {
    set updated {}
    foreach element $elements {
        lappend updated $element
        foreach change $chain_changes {
            lassign $change late later
            if {[lindex $element 0] eq $late} {
                lappend updated [list $later flop]
            }
        }
    }
    dict set new_chains $chain $updated
}

proc flop_count {elements} {
    set count 0
    foreach element $elements {
        incr count [expr {[lindex $element 1] eq "flop"}]
    }
    return $count
}

# The copies' new flops go to the shortest chains, in runs of neighbours,
# each run ahead of the core flop of its chain nearest to the copies'
# origin registers.
set lengths [dict create]
dict for {chain elements} $new_chains {
    dict set lengths $chain [flop_count $elements]
}
set assigned [dict create]
foreach flop $core_new {
    set shortest ""
    dict for {chain length} $lengths {
        if {$shortest eq "" || $length < [dict get $lengths $shortest]} {
            set shortest $chain
        }
    }
    dict lappend assigned $shortest $flop
    dict incr lengths $shortest
}

dict for {chain run} $assigned {
    lassign [center_of [lindex $run 0]] x y
    set elements [dict get $new_chains $chain]
    set best ""
    for {set index 1} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements [expr {$index - 1}]] previous previous_kind
        lassign [lindex $elements $index] name kind
        if {$kind ne "flop" || $previous_kind ne "flop"} continue
        if {[string match u_config.* $name] || [string match u_config.* $previous]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "chain $chain lists $name, which the layout lacks"
        }
        lassign [center_of $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set successor [$block findInst [lindex [lindex $elements $best] 0]]
    set scan_input [$successor findITerm SI]
    set previous_net [$scan_input getNet]
    foreach flop $run {
        [$flop findITerm SI] connect $previous_net
        set previous_net [pin_net $flop QN]
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    set names {}
    foreach flop $run {
        lappend names [list [$flop getName] flop]
    }
    dict set new_chains $chain [linsert $elements $best {*}$names]
    puts "chain $chain: [llength $run] new flops ahead of [$successor getName]"
}

# Chain records in the format of the stitching step. Every flop inverts and
# the latch does not, so a chain inverts when it holds an odd number of
# flops.
set listing [open $results/scan_chains.txt w]
puts $listing "# chain position instance kind, from scan_in to scan_out"
set summary [open $reports/scan_chains.rpt w]
puts $summary [format "%-6s %-13s %-13s %6s %7s %-14s %6s" \
    chain input output flops latches polarity fabric]
dict for {chain elements} $new_chains {
    set position 0
    set latches 0
    set ahead 0
    set fabric 0
    foreach element $elements {
        lassign $element name kind
        puts $listing "$chain [incr position] $name $kind"
        if {$kind eq "latch"} {
            incr latches
            set fabric $ahead
        } elseif {$latches == 0} {
            incr ahead
        }
    }
    set flops [flop_count $elements]
    set parity [expr {$flops % 2 ? "inverting" : "non-inverting"}]
    puts $summary [format "%-6d %-13s %-13s %6d %7d %-14s %6d" \
        $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops $latches $parity $fabric]
}
close $listing
close $summary

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# Each cell of the logic starts at the middle of the cells that it joins,
# and the placer moves it to the nearest free sites.
foreach inst $logic_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[string match eco_errors.* [$other_inst getName]]} continue
            lassign [center_of $other_inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        set xs [list [lindex [center_of [lindex $core_new 0]] 0]]
        set ys [list [lindex [center_of [lindex $core_new 0]] 1]]
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}
global_connect

place_only $new_cells
global_route -end_incremental
set touched [clear_wires [changed_cells $release_cells]]
puts "Nets routed again for the change: $touched"
route 6_eco_cells

extract 6_eco_cells
report_totals "cells in" $reports/6_eco_cells.rpt

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Repairs size and buffer only the new cells. The release's cells are held
# by dont_touch meanwhile, since a resized cell would count as changed in
# the frozen layout.
set release_touch [dict create]
proc hold_release {on} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::release_cells $name]} continue
        if {$on} {
            dict set ::release_touch $name [$inst isDoNotTouch]
            $inst setDoNotTouch 1
        } else {
            $inst setDoNotTouch [dict get $::release_touch $name]
        }
    }
}

proc worst_setup {} {
    set worst ""
    foreach scene {func_slow shift_slow} {
        set slack [worst_of [find_timing_paths -path_delay max -scenes $scene]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The repair can set a few ends apart as out of its reach. On each path
# that still misses the margin, every new cell then takes the fastest
# threshold flavour of its own footprint, which moves no cell and no pin.
proc fastest_flavour {margin} {
    set swapped 0
    foreach scene {func_slow shift_slow} {
        foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 200 -endpoint_path_count 1] {
            if {[$end slack] * 1e12 >= $margin} continue
            foreach pin [[$end path] pins] {
                set sta_inst [$pin instance]
                if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
                set inst [sta::sta_to_db_inst $sta_inst]
                if {$inst eq "NULL" || [dict exists $::release_cells [$inst getName]]} continue
                set master [[$inst getMaster] getName]
                # Cells of the clock tree and clock gates keep theirs.
                if {[regexp {^(ICG|BUFx\d+f_)} $master]} continue
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master - stem]} continue
                set fast [[ord::get_db] findMaster ${stem}SL]
                if {$fast eq "NULL"} continue
                $inst swapMaster $fast
                puts "Faster flavour on a late path: [$inst getName] $master to ${stem}SL"
                incr swapped
            }
        }
    }
    return $swapped
}

set setup [worst_setup]
puts "Worst setup with the change in: $setup ps"
if {$setup < 0} {
    set cells_in [cell_states]
    hold_release 1
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10 -skip_cell_moves -verbose
    puts "Cells set to a faster flavour: [fastest_flavour 10]"
    puts "Worst setup after the flavours: [worst_setup] ps"
    hold_release 0
    set repaired [changed_cells $cells_in]
    puts "Cells added or changed by setup repair: [llength $repaired]"
    place_only $repaired
    global_route -end_incremental
    set touched [clear_wires [changed_cells $cells_in]]
    puts "Nets routed again for setup repair: $touched"
    route 6_eco_setup
    extract 6_eco_setup
    report_totals "setup repaired" $reports/6_eco_setup.rpt
}

# The release's routed hold margin of 8 ps at SS and FF is kept. The repair
# runs only where an end misses it.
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
puts "Worst hold with the change in: $hold ps"
if {$hold < $hold_margin} {
    set cells_in [cell_states]
    hold_release 1
    global_route -start_incremental
    repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -skip_cell_moves -verbose
    hold_release 0
    set repaired [changed_cells $cells_in]
    puts "Cells added or changed by hold repair: [llength $repaired]"
    place_only $repaired
    global_route -end_incremental
    set touched [clear_wires [changed_cells $cells_in]]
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

set pins {}
foreach inst $new_cells {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
        lappend pins "[$inst getName]/D" "[$inst getName]/SI"
    }
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend pins "[[register "u_seq.d_bank_enable\[$bit\]"] getName]/D"
}
lappend pins "[[register u_seq.d_single] getName]/D"
foreach name {u_config.done_gray_seen[0] u_config.done_gray_seen[1] u_config.error_gray_seen[0]
              u_config.error_gray_seen[1] u_config.jobs[0] u_config.jobs[1]
              u_config.events[0] u_config.events[1]} {
    lappend pins "[[register $name] getName]/D"
}
report_pins "new and changed register inputs after the ECO" $reports/6_eco_pins.rpt $pins

# Fill cells are placed anew and are left out.
set channel [open $reports/6_eco_cells_added.rpt w]
set counts [dict create]
foreach inst [changed_cells $release_cells] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[dict exists $release_cells [$inst getName]]} {
        puts $channel "changed [$inst getName] [[$inst getMaster] getName]"
    } else {
        dict incr counts [[$inst getMaster] getName]
    }
}
dict for {master count} $counts {
    puts $channel [format "added %-28s %5d" $master $count]
}
close $channel
