# Walks clock nets back to their port, for the clock report and the clock tree survey.
# Sourced after the libraries are read.

set pass_through [dict create]
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  dict set pass_through $name [expr { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] }]
}

proc is_clock_gate { master_name } {
  return [string match sg13g2_*lgcp_* $master_name]
}

# Follows a clock net back to its port, through buffers, inverters and clock gates.
# Returns the port, or "other" for any other driver, and the cells passed from the port down.
proc clock_path { net } {
  global path_of pass_through
  set key [$net getName]
  if { [info exists path_of($key)] } {
    return $path_of($key)
  }
  set result [list other {}]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set result [list [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next_pin ""
    if { [is_clock_gate $master] } {
      set next_pin CLK
    } elseif { [dict exists $pass_through $master] && [dict get $pass_through $master] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          set next_pin [[$input getMTerm] getName]
        }
      }
    }
    if { $next_pin ne "" } {
      set upstream [[$inst findITerm $next_pin] getNet]
      if { $upstream ne "NULL" } {
        lassign [clock_path $upstream] port cells
        lappend cells $inst
        set result [list $port $cells]
      }
    }
  }
  set path_of($key) $result
  return $result
}

# The port of a clock net, and the names of the clock gates passed from the port down.
proc clock_source { net } {
  lassign [clock_path $net] port cells
  set gates {}
  foreach inst $cells {
    if { [is_clock_gate [[$inst getMaster] getName]] } {
      lappend gates [$inst getName]
    }
  }
  return [list $port $gates]
}
