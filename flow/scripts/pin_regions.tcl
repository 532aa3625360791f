# Pin regions by interface, shared by both levels

proc edge_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] { lappend bits [get_full_name $port] }
    lappend names {*}[lsort -dictionary $bits]
  }
  lappend ::constrained_pins {*}$names
  return $names
}
set ::constrained_pins {}

# ppl ignores the region of a group, so each interface gets both. Edges are
# named bottom, right, top and left.
proc pin_region {region patterns} {
  set names [edge_pins $patterns]
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# A port that no region names would be placed on any edge.
proc check_pin_regions {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $::constrained_pins} { lappend loose [$bterm getName] }
  }
  if {[llength $loose]} {
    utl::error FLW 950 "ports without a pin region: $loose"
  }
}
