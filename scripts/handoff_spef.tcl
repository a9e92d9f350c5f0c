read_db $::env(HANDOFF_ODB)

# EXTRACTION
# OpenRCX crashes on a rules file that it cannot read, so the file is checked first.
if {![file readable $::env(HANDOFF_RCX_RULES)]} {
  error "cannot read the extraction rules $::env(HANDOFF_RCX_RULES)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

# CORNER SCALE
# The kit's rules are nominal only. Sign-off writes that same extraction at slow and fast under C_UNIT 1.12 and
# 0.88 PF, which scales ground and coupling capacitance and leaves resistance nominal. The scale goes into the values
# here, so that every file keeps C_UNIT 1 PF and a reader that ignores the unit's multiplier still sees those loads.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(HANDOFF_CORNER)]
adjust_rc -gndc_factor $scale -cc_factor $scale
write_spef $::env(HANDOFF_SPEF)

# DIVIDER
# The writer always declares '/' as divider, and a reader takes every '/' in a name as a level of hierarchy. The
# database is flat, but the names under a kept module (pair selection) hold slashes, so such a file declares '|' as
# its divider instead, as sign-off's files do.
set block [ord::get_db_block]
set names [lmap object [concat [$block getNets] [$block getInsts]] { $object getName }]
if {[lsearch -glob $names */*] >= 0} {
  if {[lsearch -glob $names {*|*}] >= 0} {
    error "names hold both '/' and '|', so no divider fits"
  }
  set stream [open $::env(HANDOFF_SPEF)]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    error "no '*DIVIDER /' line in $::env(HANDOFF_SPEF)"
  }
  set stream [open $::env(HANDOFF_SPEF) w]
  puts -nonewline $stream $text
  close $stream
}
