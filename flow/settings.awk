# =============================================================================
# settings.awk : settings of config.mk under chosen section titles
# =============================================================================

# Run as: awk -v titles='Floorplan|Placement' -f settings.awk config.mk
# Prints the lines ahead of the first section and those under the titles
# given, without comments or blank lines, so that a stage stamp changes
# only with the settings that the stage reads.

BEGIN {
  count = split(titles, list, "|")
  for (i = 1; i <= count; i++) {
    wanted[list[i]] = 1
  }
  keep = 1
  ruled = -1
}

/^# -+$/ {
  ruled = NR
  next
}

/^# / && ruled == NR - 1 {
  keep = (substr($0, 3) in wanted)
  next
}

/^[ \t]*(#|$)/ {
  next
}

keep {
  print
}
