read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set touched_file [open $::env(ECO_TOUCHED_NETS) r]
set touched [split [string trim [read $touched_file]] "\n"]
close $touched_file

# HELD NETS
# The router rips up neighbours and clock trunks on a whole database, so every net that the patch
# did not touch becomes special wires, which it leaves alone. The session reads the patched DEF,
# not the database, which keeps state that the router trips over.
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
# Names read from the DEF keep their escapes, and the list has none.
foreach net [$block getNets] {
  if { [$net isSpecial] || [string map {\\ ""} [$net getName]] in $touched } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        if { [$shape getTechVia] ne "NULL" } {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "route: [llength $held] nets held as special wires, [llength $touched] to route"

# ROUTING
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2-Metal4 0.3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

set report [open $::env(ECO_ROUTE_DRC) r]
set violations [regexp -all {violation type} [read $report]]
close $report
if { $violations > 0 } {
  error "route: $violations routing violations left, see $::env(ECO_ROUTE_DRC)"
}

# Antenna repair may only move wires to other layers, so a violation stops the patch.
set violations 0
foreach name $touched {
  incr violations [check_antennas -net $name]
}
if { $violations > 0 } {
  error "route: $violations antenna violations on the touched nets"
}

# Only the touched nets' wiring is written. Some held shapes, such as patches narrower than a
# wire, can't be written as special wiring, so the held nets go back to plain nets without wires.
foreach net $held {
  $net destroySWires
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
