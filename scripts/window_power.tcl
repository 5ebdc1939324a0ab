set platform $::env(PLATFORM_DIR)

# TYPICAL CORNER
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(POWER_MACROS) {
  read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
}

# ACTIVITY OF ONE WINDOW
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -format json -digits 6 > $::env(POWER_JSON)
report_power -digits 4

# POWER OF EACH INSTANCE
# Classed as the group report classes them: macros, cells that drive only clock nets, registers,
# and logic.
if { [info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne "" } {
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
      if { ![sta::is_clock $pin] } {
        set clock 0
        break
      }
    }
    if { [string match RM_IHPSG13_* $cell] } {
      set class macro
    } elseif { $clock } {
      set class clock
    } elseif { [dict exists $registers $name] } {
      set class register
    } else {
      set class logic
    }
    puts $table [join [list [string map {\\ {}} $name] $cell $class {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  }
  close $table
  puts "instances written"
}
