# ============================================================================
# handoff_top.tcl : the block inside registers at its ports, one corner
# ============================================================================

source [file join [file dirname [info script]] handoff_read.tcl]

set block $::env(HANDOFF_BLOCK)
if {$block eq "liberty"} {
    read_liberty $::env(HANDOFF_LIBERTY)
} else {
    read_verilog $::env(HANDOFF_NETLIST)
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design dce_handoff_top

set ports {}
set source [open $::env(HANDOFF_PORTS)]
foreach line [split [string trim [read $source]] \n] {
    lappend ports $line
}
close $source

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The block's clocks are propagated through its tree, or through the arcs
# of its timing view. The registers outside are clocked ideally, at the
# block's mean insertion delay.
create_clock -name core_clk       -period  938 [get_ports core_clk]
create_clock -name fabric_clk     -period 4000 [get_ports fabric_clk]
create_clock -name core_outside   -period  938 [get_ports core_outside_clk]
create_clock -name fabric_outside -period 4000 [get_ports fabric_outside_clk]
set_propagated_clock [get_clocks {core_clk fabric_clk}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

# The timing view was written with these arcs cut, and the netlist needs the
# same cut, since scan_mode alone does not stop the timer's clock search.
if {$block eq "netlist"} {
    set_disable_timing -from A2 -to Y [get_cells {u_dce/u_clock_mux.select u_dce/u_*_reset*sync.bypass}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {$block eq "netlist"} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# The budgets outside are exact figures, not cells of the block.
set outside_cells [get_cells {launch_* capture_*}]
set_timing_derate -early 1.0 -cell_delay $outside_cells
set_timing_derate -late  1.0 -cell_delay $outside_cells

# A second run leaves the derates off the view's own arcs. Where that moves
# its slacks, the view carries no derate of its own, and the top's applies.
if {$block eq "liberty" && $::env(HANDOFF_VIEW_DERATE) eq "none"} {
    set_timing_derate -early 1.0 -cell_delay [get_cells u_dce]
    set_timing_derate -late  1.0 -cell_delay [get_cells u_dce]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# As in the block's functional constraints, each crossing is bounded to one
# core period and has no hold check.
set core_clocks   [get_clocks {core_clk core_outside}]
set fabric_clocks [get_clocks {fabric_clk fabric_outside}]
set_max_delay 938 -ignore_clock_latency -from $fabric_clocks -to $core_clocks
set_max_delay 938 -ignore_clock_latency -from $core_clocks -to $fabric_clocks
set_false_path -hold -from $fabric_clocks -to $core_clocks
set_false_path -hold -from $core_clocks -to $fabric_clocks

# ----------------------------------------------------------------------------
# Parasitics and insertion delay
# ----------------------------------------------------------------------------

set_cmd_units -time ps

# A driver with loads and no parasitics would leave the netlist's side
# optimistic. The top's ideal clock ports and the launch registers' common
# D input are the only such nets.
if {$block eq "netlist"} {
    read_spef $::env(HANDOFF_SPEF)
    report_bare_loads {core_outside_clk fabric_outside_clk data_in}
}

if {$block eq "netlist"} {
    set core_insertion   [mean_insertion core_clk]
    set fabric_insertion [mean_insertion fabric_clk]
} else {
    set core_insertion   $::env(HANDOFF_CORE_INSERTION)
    set fabric_insertion $::env(HANDOFF_FABRIC_INSERTION)
}
set_clock_latency $core_insertion   [get_clocks core_outside]
set_clock_latency $fabric_insertion [get_clocks fabric_outside]

# ----------------------------------------------------------------------------
# Budgets outside the block
# ----------------------------------------------------------------------------

# A launch register's clock-to-output and a capture register's setup time
# each stand for the whole path outside, so the block's side is what is left
# of the period, as in the block's own constraints.
foreach port $ports {
    lassign $port name direction interface budget cell
    if {$direction eq "input"} {
        set_assigned_delay -cell -max -from [get_pins $cell/CLK] -to [get_pins $cell/QN] $budget
        set_assigned_delay -cell -min -from [get_pins $cell/CLK] -to [get_pins $cell/QN] 0
    } else {
        set_assigned_check -setup -from [get_pins $cell/CLK] -to [get_pins $cell/D] $budget
        set_assigned_check -hold  -from [get_pins $cell/CLK] -to [get_pins $cell/D] 0
    }
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

foreach port $ports {
    lassign $port name direction interface budget cell
    set pin [get_pins [expr {$direction eq "input" ? "$cell/QN" : "$cell/D"}]]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts [format "SLACK %s %s %s %s %s" $name $direction $interface \
        [expr {[finite $setup] ? [format %.2f $setup] : "INF"}] \
        [expr {[finite $hold] ? [format %.2f $hold] : "INF"}]]
}

# Worst path of each interface and side, for the record
set report $::env(HANDOFF_REPORT)
set stream [open $report w]
close $stream
foreach interface [lsort -unique [lmap port $ports {lindex $port 2}]] {
    set launch  [get_cells -quiet launch_${interface}_*]
    set capture [get_pins -quiet capture_${interface}_*/D]
    foreach side {max min} {
        if {[llength $launch]} {
            report_checks -from $launch -path_delay $side -format full_clock_expanded -digits 2 >> $report
        }
        if {[llength $capture]} {
            report_checks -to $capture -path_delay $side -format full_clock_expanded -digits 2 >> $report
        }
    }
}
puts "DONE"
