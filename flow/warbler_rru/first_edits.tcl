# FIRST GROUP REQUEST EDITS ON THE ROUTED TOP
# Sourced by the ECO round (mask_eco.tcl) once the routed top of release 1.1 and its parasitics are read. The cells
# come from FIRST_CONES, which scripts/eco_cones.py writes from the synthesized netlists of releases 1.1 and 1.2.
# Every 1.0 and 1.1 cell stays where it is.
source flow/warbler_rru/eco_library.tcl

eco_read_cones $::env(FIRST_CONES) first
eco_add_cells
eco_connect_cells

set block [ord::get_db_block]
set db [ord::get_db]

# ROOM OF THE SEQUENCER
# In 1.2 the sequencer's room, the AND of the four request stations' ready registers, also needs group_wait low.
# group_wait is high only in READ, so the substitution leaves IDLE and the later groups as they were. A gate goes
# behind each cell that forms room from the four ready registers, so every load of room, the request valid, the
# station pushes and the group counter among them, sees the new term at the cost of one stage. Release 1.1 copied
# room into the cone of its mask registers' clock gates, whose enable is the DECODE take. That copy is gated too:
# equivalence compares next states from every state, and with an unreachable state code the take could differ.
set wait_net [eco_kept_net u_slice_sequencer.group_wait]
set ready_nets {}
for {set station 0} {$station < 4} {incr station} {
  set register [dict get $eco_registers_by_name "g_request\[$station\].u_station.in_ready"]
  lappend ready_nets [[$register findITerm Q] getNet]
}

# Cells that read all four ready registers. This patch's own copy, in the cone of map_current, is new and needs no
# gate.
set room_cells {}
foreach iterm [[lindex $ready_nets 0] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [eco_is_register $inst] || $inst in $eco_new_cells} {
    continue
  }
  set reads 0
  foreach net $ready_nets {
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        incr reads
        break
      }
    }
  }
  if {$reads == 4} {
    lappend room_cells $inst
  }
}
if {![llength $room_cells]} {
  error "no cell forms room from the four ready registers"
}

set room_nets {}
set gate_index 0
foreach room_cell $room_cells {
  set room_output [eco_output_iterm $room_cell]
  set room_net [$room_output getNet]
  set room_master [[$room_cell getMaster] getName]
  set inner_net [odb::dbNet_create $block first_room_inner_$gate_index]
  $inner_net setSigType SIGNAL
  $room_output disconnect
  $room_output connect $inner_net
  if {[string match sg13g2_nand4_* $room_master]} {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] first_room_gate_$gate_index]
    eco_connect $gate A $inner_net
    eco_connect $gate B $wait_net
    eco_connect $gate X $room_net
  } elseif {[string match sg13g2_and4_* $room_master]} {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] first_room_gate_$gate_index]
    eco_connect $gate A $wait_net
    eco_connect $gate B_N $inner_net
    eco_connect $gate Y $room_net
  } else {
    error "no rule for the room cell [$room_cell getName] ($room_master)"
  }
  lappend eco_new_cells $gate
  lappend room_nets $room_net
  incr gate_index
  puts "First: room gate [$gate getName] behind [$room_cell getName] ($room_master) on [$room_net getName]"
}

# Every changed register of the cones must read room through one of these gates.
proc first_fanout_registers {net} {
  set found [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[eco_is_register $inst]} {
        regsub {\$_[A-Z0-9_]+_(_[0-9]+)?$} [eco_plain [$inst getName]] {} base
        dict set found $base 1
        continue
      }
      set output [eco_output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stack [$output getNet]
      }
    }
  }
  return $found
}

set reached [dict create]
foreach room_net $room_nets {
  set reached [dict merge $reached [first_fanout_registers $room_net]]
}
foreach entry $eco_changed {
  set register [lindex $entry 0]
  if {![dict exists $reached $register]} {
    error "no rule for the changed register $register, which does not read room"
  }
}
puts "First: [llength $eco_registers] registers, [llength $eco_cells] cone cells, [llength $eco_changed] changed\
  registers behind [llength $room_cells] room gates"

eco_place_cells
eco_clock_subtree
eco_scan_chains
eco_legalize
puts "First: [llength $eco_new_cells] cells added"
