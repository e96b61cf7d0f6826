# Hold every signal pin to the edge that its settings name. The constraints are not kept in
# the database, so each stage that places pins calls this again.
proc constrain_pin_edges {block west_pins east_pins skip} {
  set west {}
  set east {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $skip} {
      continue
    }
    set side ""
    foreach pattern $west_pins {
      if {[string match $pattern $name]} { set side west }
    }
    foreach pattern $east_pins {
      if {[string match $pattern $name]} { set side east }
    }
    if {$side eq ""} {
      error "pins: port $name has no edge"
    }
    lappend $side $name
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  puts "pins: [llength $west] west, [llength $east] east"
}
