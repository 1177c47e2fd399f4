# ============================================================================
# handoff_sdc.tcl : port slacks of the routed netlist under one SDC
# ============================================================================

source [file join [file dirname [info script]] handoff_read.tcl]

read_verilog $::env(HANDOFF_NETLIST)
link_design dce

# Warnings between the two markers come from the constraints alone.
puts "BEGIN_SDC"
read_sdc $::env(HANDOFF_SDC)
puts "END_SDC"

foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
        puts "HELPER $command"
    }
}

# The constraints set output loads, which reach the timer only once the
# parasitics are read after them.
read_spef $::env(HANDOFF_SPEF)

# The committed constraints leave the clocks ideal, and sign-off propagates
# them. A stand-alone file must do so itself, so it gets no help here.
if {$::env(HANDOFF_ROLE) eq "reference"} {
    set_propagated_clock [all_clocks]
}
set_cmd_units -time ps

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin  [$pins next]
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {[sta::is_clock $pin]} {
        set state clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set state constant
    } else {
        set state untimed
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$state eq "untimed" && ([finite $setup] || [finite $hold])} {
        set state timed
    }
    puts [format "PORT %s %s %s %s %s" $name $direction $state \
        [expr {[finite $setup] ? [format %.2f $setup] : "INF"}] \
        [expr {[finite $hold] ? [format %.2f $hold] : "INF"}]]
}
$pins finish

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------

puts "BEGIN_CHECK_SETUP"
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -multiple_clock -no_clock -loops -generated_clocks
puts "END_CHECK_SETUP"
puts "DONE"
