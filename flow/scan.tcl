# Replace every plain flop by the scan flop of the same drive. The kit's SDFH cells have
# only QN, like the DFFHQN cells that synthesis maps to, so the data polarity stays and the
# chains invert. odb can't swap masters with different pin lists, so each flop is rebuilt
# under its own name. SI stays open until the chains are stitched.
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_R$} [[$inst getMaster] getName] -> drive]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# Chain the given scan flops in list order from scan_in[index] to scan_out[index]. The
# port may be tied off in the netlist, in which case the tie cell goes once it drives
# nothing. A chain never ends on a synchronizer's first stage.
proc stitch_scan_chain {block index flops} {
  # Several first stages can sort to the end, so the last flop that is not one moves there.
  if {[string match *sync*stage1* [[lindex $flops end] getName]]} {
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *sync*stage1* [[lindex $flops $last] getName]]} { break }
    }
    if {$last < 0} {
      error "scan: chain $index holds only synchronizer first stages"
    }
    set flop [lindex $flops $last]
    set flops [lreplace $flops $last $last]
    lappend flops $flop
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $index has [llength $flops] flops"
}

# Scan flops of the block, optionally only those that the timer clocks by one clock.
proc scan_flops {block {clock ""}} {
  set flops {}
  if {$clock eq ""} {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
  } else {
    foreach cell [all_registers -cells -clock $clock] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
  }
  return $flops
}

proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}
