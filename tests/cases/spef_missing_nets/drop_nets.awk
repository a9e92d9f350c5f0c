# Drops every hundredth net of a SPEF, and the flat session must then stop on drivers without parasitics:
#   awk -f tests/cases/spef_missing_nets/drop_nets.awk PARTITION.spef > build/checks/partition_cut.spef
#   make flat-timing-func-slow CHECK_PARTITION_SPEF_slow=build/checks/partition_cut.spef
/^\*D_NET / {
  count++
  skip = count % 100 == 0
}

skip && /^\*END/ {
  skip = 0
  next
}

!skip {
  print
}
