# ============================================================================
# hold_links.tcl : hold buffers and scan-link clock arrivals
# ============================================================================

set corner   $::env(HOLD_CORNER)
set def_file $::env(HOLD_DEF)
set sdc_file $::env(HOLD_SDC)
set out_dir  $::env(HOLD_OUT)

source [file join [file dirname [info script]] read_layout.tcl]
set_propagated_clock [all_clocks]
if {[file exists $::env(HOLD_PARASITICS)]} {
  read_spef $::env(HOLD_PARASITICS)
} else {
  load_parasitics $::env(HOLD_PARASITICS)
}

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock gate and arrival of each register
# ----------------------------------------------------------------------------

# The gate is the last clock gate above the register's clock pin, or
# "ungated" when only buffers lie between it and the clock root.
array set gate_of_net {}
proc clock_gate {net} {
  global gate_of_net
  set key [$net getName]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set gate ungated
  set term [driver_term $net]
  if {$term ne ""} {
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set gate [clock_gate [[$inst findITerm A] getNet]]
    } elseif {[$inst getName] eq "u_clock_mux.select"} {
      set gate fabric
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

array set clock_pin_of {}
foreach pin [get_pins -hierarchical */CLK] {
  set clock_pin_of([[[sta::sta_to_db_pin $pin] getInst] getName]) $pin
}

proc clock_arrival {inst} {
  global clock_pin_of
  if {![info exists clock_pin_of([$inst getName])]} {
    return ""
  }
  set arrival [get_property $clock_pin_of([$inst getName]) arrival_max_rise]
  if {$arrival eq ""} {
    return ""
  }
  return [format %.1f $arrival]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

# ----------------------------------------------------------------------------
# Hold buffers by the pin that they pad
# ----------------------------------------------------------------------------

# Each hold buffer is followed downstream, through further hold buffers, to
# the pins that it delays, and the pin names give the kind of path.
set buffer_count 0
array set buffers_by_pin {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr buffer_count
  set pending [list [[$inst findITerm Y] getNet]]
  set kinds {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      if {[is_hold_buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match fake* [[$load getMaster] getName]]} {
        lappend kinds macro
      } else {
        lappend kinds [[$term getMTerm] getName]
      }
    }
  }
  set kind [join [lsort -unique $kinds] +]
  if {$kind eq ""} {
    set kind none
  }
  if {[info exists buffers_by_pin($kind)]} {
    incr buffers_by_pin($kind)
  } else {
    set buffers_by_pin($kind) 1
  }
}

set summary [open $out_dir/hold_buffers_$corner.txt w]
puts $summary "hold buffers $buffer_count"
foreach kind [lsort [array names buffers_by_pin]] {
  puts $summary [format "pin %-10s %6d" $kind $buffers_by_pin($kind)]
}
close $summary

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------

# For every register whose SI pin is driven, through hold buffers or other
# buffers, by a register output, the link is written with both clock gates,
# both arrivals, the buffers on it and the hold slack at SI.
set links [open $out_dir/scan_links_$corner.txt w]
puts $links "# capture launch capture_unit launch_unit capture_gate launch_gate capture_arrival launch_arrival hold_buffers other_buffers si_hold_slack"
foreach si_pin [get_pins -hierarchical */SI] {
  set si   [sta::sta_to_db_pin $si_pin]
  set inst [$si getInst]
  if {[$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set hold_buffers  0
  set other_buffers 0
  set source ""
  while {1} {
    set term [driver_term $net]
    if {$term eq ""} break
    set driver [$term getInst]
    set master [[$driver getMaster] getName]
    if {[is_hold_buffer $driver]} {
      incr hold_buffers
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr other_buffers
    } else {
      set source $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source eq ""} continue
  if {[$source findITerm CLK] eq "NULL"} continue

  set slack [get_property $si_pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    set slack NA
  } else {
    set slack [format %.1f $slack]
  }
  puts $links [format "%s %s %s %s %s %s %s %s %d %d %s" \
    [$inst getName] [$source getName] \
    [unit_of [$inst getName]] [unit_of [$source getName]] \
    [clock_gate [[$inst findITerm CLK] getNet]] [clock_gate [[$source findITerm CLK] getNet]] \
    [clock_arrival $inst] [clock_arrival $source] \
    $hold_buffers $other_buffers $slack]
}
close $links
puts "hold_links: $buffer_count hold buffers at $corner"
