# ============================================================================
# insertion_delay.tcl : core clock latency at one corner
# ============================================================================

set corner   $::env(INSERTION_CORNER)
set def_file $::env(INSERTION_DEF)
set sdc_file $::env(INSERTION_SDC)

source [file join [file dirname [info script]] read_layout.tcl]

# Latency is reported without the OCV derates of the constraints, which
# belong to timing, not to the balance with the NPU clock.
unset_timing_derate
set_propagated_clock [all_clocks]

load_parasitics $::env(INSERTION_PARASITICS)

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# The timer counts the SRAM macros among the registers, so their clock pins
# are taken out here and reported as a group of their own.
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
set macros {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {![get_property $pin is_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] == "core_clk"} {
        lappend macros $pin
      }
    }
  }
}
if {[llength $registers] == 0} {
  puts "FAIL insertion_delay: no register is clocked by core_clk"
  exit 1
}

# The AHB-Lite registers of the fabric domain, reported for the top level's
# own balance with its fabric clock
set fabric [all_registers -clock fabric_clk -clock_pins]
if {[llength $fabric] == 0} {
  puts "FAIL insertion_delay: no register is clocked by fabric_clk"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock tree structure
# ----------------------------------------------------------------------------

array set buffered {}
array set tree_buffers {}
array set buffer_master {}

proc is_buffer_master {master} {
  global buffer_master
  if {![info exists buffer_master($master)]} {
    set cell [get_lib_cells -quiet */$master]
    set buffer_master($master) [expr {$cell != "" \
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $buffer_master($master)
}

# A net is buffered when a buffer or inverter lies between it and the clock
# port. Clock gates and any other cell on the way are passed through.
proc net_buffered {net} {
  global buffered tree_buffers
  set name [$net getName]
  if {[info exists buffered($name)]} {
    return $buffered($name)
  }
  set buffered($name) 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == ""} {
    return 0
  }
  set instance [$driver getInst]
  set master   [[$instance getMaster] getName]
  set result   0
  if {[is_buffer_master $master]} {
    set tree_buffers([$instance getName]) 1
    set result 1
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      if {[[$iterm getMTerm] getName] == "SE" || [[$iterm getMTerm] getName] == "ENA"} {
        continue
      }
      if {[net_buffered [$iterm getNet]]} {
        set result 1
      }
    }
  }
  set buffered($name) $result
  return $result
}

set unbuffered 0
set example ""
foreach pin [concat $registers $macros $fabric] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL" || $iterm == "" || [$iterm getNet] == "NULL"} {
    puts "FAIL insertion_delay: clock pin [get_full_name $pin] not found in the layout"
    exit 1
  }
  if {![net_buffered [$iterm getNet]]} {
    incr unbuffered
    set example [get_full_name $pin]
  }
}
puts "TREE $corner buffers [array size tree_buffers] unbuffered_sinks $unbuffered example $example"

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

proc latency_line {corner group pins} {
  if {[llength $pins] == 0} {
    puts "LATENCY $corner $group 0"
    return
  }
  set low  1e30
  set high -1e30
  set sum  0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival < -1e20 || $arrival > 1e20} {
      puts "FAIL insertion_delay: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum  [expr {$sum + $arrival}]
  }
  puts [format "LATENCY %s %s %d %.1f %.1f %.1f" $corner $group [llength $pins] \
    $low $high [expr {$sum / [llength $pins]}]]
}

latency_line $corner registers $registers
latency_line $corner macros $macros
latency_line $corner all [concat $registers $macros]
latency_line $corner fabric $fabric
exit 0
