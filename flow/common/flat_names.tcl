# FLAT NAMES
# A module that synthesis keeps (SYNTH_KEEP_MODULES) reaches the database with '/' between its instance's name and
# its cells' and nets' names. The database is flat, but SPEF and the netlist read '/' as a hierarchy divider, so a
# flat netlist and its parasitics no longer meet in any timer but the flow's own (run p21e). Each such name takes a
# '.' instead, the separator that the rest of the flattened names use.
proc flatten_names {block} {
  set count 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] < 0} {
      continue
    }
    set flat [string map {/ .} $name]
    if {![$object rename $flat]} {
      error "cannot rename $name to $flat"
    }
    incr count
  }
  puts "Flat names: $count cells and nets renamed"
  return $count
}
