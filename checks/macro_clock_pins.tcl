# ============================================================================
# macro_clock_pins.tcl : clock arrival at each SRAM clock pin
# ============================================================================

set corner   $::env(MACRO_PINS_CORNER)
set def_file $::env(MACRO_PINS_DEF)
set sdc_file $::env(MACRO_PINS_SDC)

source [file join [file dirname [info script]] read_layout.tcl]

unset_timing_derate
set_propagated_clock [all_clocks]
load_parasitics extract

# Arrivals need the timing graph, which the first report builds.
report_tns

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set pins 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival < -1e20 || $arrival > 1e20} {
      puts "FAIL macro_clock_pins: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    puts [format "ARRIVAL %s %.2f" [get_full_name $pin] $arrival]
    incr pins
  }
}
puts "PINS $pins"
