# ============================================================================
# handoff_shift.tcl : the block in shift mode inside port registers
# ============================================================================

source [file join [file dirname [info script]] handoff_read.tcl]

set block $::env(HANDOFF_BLOCK)
if {$block eq "liberty"} {
    read_liberty $::env(HANDOFF_LIBERTY)
} else {
    read_verilog $::env(HANDOFF_NETLIST)
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design dce_handoff_shift

set ports {}
set source [open $::env(HANDOFF_PORTS)]
foreach line [split [string trim [read $source]] \n] {
    lappend ports $line
}
close $source

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk clocks every flop of the block in shift mode, and fabric_clk is
# left without a clock. The registers outside are clocked ideally, at the
# block's mean insertion delay.
set period $::env(HANDOFF_PERIOD)
create_clock -name core_clk     -period $period [get_ports core_clk]
create_clock -name core_outside -period $period [get_ports core_outside_clk]
set_propagated_clock [get_clocks core_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_en stays free, as in the shift constraints, so that shift and capture
# paths are timed together.
set_case_analysis 1 [get_ports scan_mode]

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

set outside_cells [get_cells {launch_* capture_*}]
set_timing_derate -early 1.0 -cell_delay $outside_cells
set_timing_derate -late  1.0 -cell_delay $outside_cells

# ----------------------------------------------------------------------------
# Parasitics and insertion delay
# ----------------------------------------------------------------------------

set_cmd_units -time ps

if {$block eq "netlist"} {
    read_spef $::env(HANDOFF_SPEF)
    report_bare_loads {core_outside_clk data_in}
    set insertion [mean_insertion core_clk]
} else {
    set insertion $::env(HANDOFF_CORE_INSERTION)
}
set_clock_latency $insertion [get_clocks core_outside]

# ----------------------------------------------------------------------------
# Budgets outside the block
# ----------------------------------------------------------------------------

foreach port $ports {
    lassign $port name direction group budget cell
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
    lassign $port name direction group budget cell
    set pin [get_pins [expr {$direction eq "input" ? "$cell/QN" : "$cell/D"}]]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts [format "SLACK %s %s %s %s %s" $name $direction $group \
        [expr {[finite $setup] ? [format %.2f $setup] : "INF"}] \
        [expr {[finite $hold] ? [format %.2f $hold] : "INF"}]]
}

# Worst path of each group and side, for the record
set report $::env(HANDOFF_REPORT)
set stream [open $report w]
close $stream
foreach group [lsort -unique [lmap port $ports {lindex $port 2}]] {
    set launch  [get_cells -quiet launch_${group}_*]
    set capture [get_pins -quiet capture_${group}_*/D]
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
