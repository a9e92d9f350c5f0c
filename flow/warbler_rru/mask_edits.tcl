# TRACK MASK EDITS ON THE ROUTED TOP
# Sourced by the ECO round (mask_eco.tcl) once the routed top of release 1.0 and its parasitics are read. The cells
# come from MASK_CONES, which scripts/eco_cones.py writes from the synthesized netlists of both releases. Every 1.0
# cell stays where it is: new cells go to free sites beside the logic they serve, with the 1.0 cells locked.
source flow/warbler_rru/eco_library.tcl

eco_read_cones $::env(MASK_CONES) mask
eco_add_cells
eco_connect_cells

# MASK AT THE SOLVER'S MAP INPUT
# The remaining register of track t loads the landed map bit t when a map lands. The OR with mask_pending[t] goes on
# the one pin of that register's cone where the map bit enters, behind any buffer or inverter that the bit shares
# with the syndrome logic, so the codeword path keeps its 1.0 cells and delays.
set block [ord::get_db_block]
set db [ord::get_db]
set changed_count 0
foreach entry $eco_changed {
  lassign $entry register sources
  if {![regexp {remaining\[([0-9]+)\]$} $register -> track] || [llength $sources] != 1} {
    error "no rule for the changed register $register"
  }
  set capture [dict get $eco_registers_by_name $register]
  set landed [dict get $eco_registers_by_name \
    "u_codeword_pipeline.u_landing[expr {$track / 8}].out_data\[[expr {$track % 8}]\]"]
  set mask_net [[[dict get $eco_registers_by_name [lindex $sources 0]] findITerm Q] getNet]

  set cut [eco_entry_pins $capture $landed]
  if {[llength $cut] != 1} {
    error "track $track: [llength $cut] pins of the map bit in the cone of $register, where one was expected"
  }
  lassign [lindex $cut 0] pin inverted

  # OR on a true map bit, and on an inverted one its dual, the bit ANDed with the inverted mask.
  set net [$pin getNet]
  set output [odb::dbNet_create $block "mask_map_$track"]
  $output setSigType SIGNAL
  $pin disconnect
  $pin connect $output
  if {$inverted} {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] "mask_map_gate_$track"]
    eco_connect $gate A $mask_net
    eco_connect $gate B_N $net
    eco_connect $gate Y $output
  } else {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] "mask_map_gate_$track"]
    eco_connect $gate A $net
    eco_connect $gate B $mask_net
    eco_connect $gate X $output
  }
  lappend eco_new_cells $gate
  incr changed_count
  puts "Mask: track $track at [[$pin getInst] getName]/[[$pin getMTerm] getName] ([expr {$inverted ? {inverted, NOR2B} : {OR2}}])"
}
puts "Mask: [llength $eco_registers] registers, [llength $eco_gates] clock gates, [llength $eco_cells] cone cells,\
  $changed_count map gates"

eco_place_cells
eco_clock_subtree
eco_scan_chains
eco_legalize
puts "Mask: [llength $eco_new_cells] cells added"
