# DETAILED ROUTE OF AN ECO
# The router can stop with DRT-1231 on a pin that new neighbours left without access, on
# a net that the ECO did not touch. That net then loses its wires too, and the route is
# run again, up to five times.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
      error $message
    }
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set term_name [string range $pin_name [expr {$separator + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for the pin without access"
    }
    set net [[$inst findITerm $term_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: $pin_name has no access, net [$net getName] is routed again (attempt $attempt)"
  }
  error "eco: detailed route still stops on pins without access after five attempts"
}
