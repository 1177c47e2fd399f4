# ============================================================================
# block_power.tcl : block and macro power of each traced window
# ============================================================================

set corner   SS
set def_file $::env(POWER_DEF)
set sdc_file $::env(POWER_SDC)

source [file join [file dirname [info script]] read_layout.tcl]

set_propagated_clock [all_clocks]
load_parasitics $::env(POWER_PARASITICS)

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
puts "MACROS [llength $macros]"

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

foreach {window trace} $::env(POWER_TRACES) {
  puts "WINDOW $window $trace"
  read_vcd -scope power_trace/bench/dut $trace
  report_activity_annotation
  report_power -format json -digits 6 > $::env(POWER_OUTPUT)/$window.json
  puts "MACRO POWER $window"
  report_power -instances $macros -digits 6
  puts "WINDOW END $window"
}
exit 0
