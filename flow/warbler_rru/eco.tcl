# TIMING ECO ON THE ROUTED TOP
# One round on the final database with the sign-off parasitics: repair, legalize the new and resized cells with the
# rest held, and route again only the nets whose pins changed.
read_db $::env(ECO_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

set clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# HELD PLACEMENT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
  }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# CHANGED NETS
# A net is routed again when one of its cells is new, resized or moved.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "ECO: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_DIR)/eco.odb
