# FLOP SWAP
# Every plain flop but the TAP's and the synchronizers' first stages becomes its scan twin, with SE on
# scan_en. SI stays open until the chains are stitched after the first placement.
proc scan_swap_flops {} {
  global scan_flop_map scan_excluded
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set target ""
    foreach {plain scan} $scan_flop_map {
      if {[string match ${plain}* $master_name]} { set target [string map [list $plain $scan] $master_name] }
    }
    if {$target eq ""} { continue }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set scan_master [[ord::get_db] findMaster $target]
    if {$scan_master eq "NULL"} { error "no scan cell $target for $name" }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan swap: $swapped flops to scan cells, $kept left plain"
}

# NETLIST WALKS
proc scan_is_flop {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

# Scan cells whose SI a net reaches through at most a few gates
proc scan_si_reached {net depth} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} { continue }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[scan_is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
          continue
        }
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} { continue }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# The clock port that drives a flop, through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 40 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    set input ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      if {[[$iterm getMTerm] getName] in {CLK A}} { set input [$iterm getNet] }
    }
    set net $input
  }
  error "no clock port found for [$inst getName]"
}

proc scan_location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

# CHAIN STITCHING
# Chains 0 to 3 continue the boundary segments that the RTL already links. Core flops are ordered along
# a serpentine through the die, cut into pieces that bring every chain to the same length within one
# flop, and grouped by clock inside each piece so that a chain changes clock at most once.
proc scan_stitch_chains {} {
  global scan_chain_count scan_boundary_chains lockup_master scan_chain_file
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # boundary segments
  set heads {}
  for {set k 0} {$k < $scan_boundary_chains} {incr k} {
    set reached [scan_si_reached [[$block findBTerm "scan_in\[$k\]"] getNet] 4]
    if {[llength $reached] != 1} {
      error "scan_in\[$k\] reaches [llength $reached] scan cells, expected the head of one segment"
    }
    lappend heads [lindex $reached 0]
  }
  set head_names [lmap head $heads {$head getName}]
  set in_segment [dict create]
  set segments {}
  foreach head $heads {
    set segment [list $head]
    dict set in_segment [$head getName] 1
    set current $head
    while 1 {
      set next {}
      foreach candidate [scan_si_reached [[$current findITerm QN] getNet] 3] {
        if {[$candidate getName] ni $head_names && ![dict exists $in_segment [$candidate getName]]} {
          lappend next $candidate
        }
      }
      if {[llength $next] == 0} { break }
      if {[llength $next] > 1} {
        error "boundary cell [$current getName] feeds [llength $next] scan inputs: [lmap n $next {$n getName}]"
      }
      set current [lindex $next 0]
      lappend segment $current
      dict set in_segment [$current getName] 1
    }
    lappend segments $segment
  }

  # core flops by clock
  set core_flops {}
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} { continue }
    dict set domain [$inst getName] [scan_clock_root $inst]
    if {[dict exists $in_segment [$inst getName]]} { continue }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan cell [$inst getName] has SI connected but is in no boundary segment"
    }
    lappend core_flops $inst
  }

  # chain lengths
  set total [expr {[llength $core_flops] + [llength [concat {*}$segments]]}]
  set base [expr {$total / $scan_chain_count}]
  set extra [expr {$total % $scan_chain_count}]
  set wanted {}
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    set length [expr {$base + ($k >= $scan_chain_count - $extra ? 1 : 0)}]
    if {$k < $scan_boundary_chains} {
      set have [llength [lindex $segments $k]]
      if {$have > $length} { error "boundary segment $k holds $have cells, more than a chain of $length" }
      lappend wanted [expr {$length - $have}]
    } else {
      lappend wanted $length
    }
  }

  # serpentine order over bands of the die
  set die [$block getDieArea]
  set bands [expr {2 * $scan_chain_count}]
  set band_height [expr {([$die yMax] - [$die yMin]) / double($bands)}]
  set keyed {}
  foreach inst $core_flops {
    lassign [scan_location $inst] x y
    set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]

  # Pieces go to chains in the order in which their starts lie along the same serpentine.
  set starts {}
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    if {$k < $scan_boundary_chains} {
      lassign [scan_location [lindex [lindex $segments $k] end]] x y
    } else {
      lassign [scan_location [$block findBTerm "scan_in\[$k\]"]] x y
    }
    set band [expr {max(0, min($bands - 1, int(($y - [$die yMin]) / $band_height)))}]
    lappend starts [list $k $band [expr {$band % 2 ? -$x : $x}]]
  }
  set chain_order [lmap item [lsort -index 1 -integer [lsort -index 2 -real $starts]] {lindex $item 0}]
  set pieces [dict create]
  set position 0
  foreach k $chain_order {
    set count [lindex $wanted $k]
    dict set pieces $k [lrange $ordered $position [expr {$position + $count - 1}]]
    incr position $count
  }

  # connections
  set lockup [[ord::get_db] findMaster $lockup_master]
  set report [open $scan_chain_file w]
  set lockups 0
  set lengths {}
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    set piece [dict get $pieces $k]
    set first_domain [expr {$k < $scan_boundary_chains ? [dict get $domain [[lindex [lindex $segments $k] 0] getName]] : ""}]
    set clocks [lsort -unique [lmap inst $piece {dict get $domain [$inst getName]}]]
    set index [lsearch -exact $clocks $first_domain]
    if {$index > 0} { set clocks [linsert [lreplace $clocks $index $index] 0 $first_domain] }
    set grouped {}
    foreach clock $clocks {
      foreach inst $piece {
        if {[dict get $domain [$inst getName]] eq $clock} { lappend grouped $inst }
      }
    }
    if {$k < $scan_boundary_chains} {
      set chain [lindex $segments $k]
      set previous [lindex $chain end]
      set source [scan_output_net $previous]
    } else {
      set chain {}
      set previous ""
      set source [[$block findBTerm "scan_in\[$k\]"] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$k"]
        [$block findBTerm "scan_in\[$k\]"] connect $source
      }
    }
    set names [lmap inst $chain {$inst getName}]
    foreach inst $grouped {
      if {$previous ne "" && [dict get $domain [$previous getName]] ne [dict get $domain [$inst getName]]} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_$lockups"]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set source [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
        [$latch findITerm Q] connect $source
        lappend names "[$latch getName] (lockup latch on [dict get $domain [$previous getName]])"
        incr lockups
      }
      [$inst findITerm SI] connect $source
      lappend names [$inst getName]
      set previous $inst
      set source [scan_output_net $inst]
    }

    # The RTL ties scan_out low. The tie is dropped and the port takes the chain's last output.
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $tie }
      }
    }
    $port connect $source
    set flops [llength [lsearch -all -inline -not $names {*lockup latch*}]]
    lappend lengths $flops
    puts $report "chain $k scan_in\[$k\] scan_out\[$k\] length $flops"
    foreach name $names { puts $report "  $name" }
  }
  close $report
  puts "scan chains: lengths $lengths, $lockups lockup latches, list in $scan_chain_file"
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chain lengths differ by more than one flop: $lengths"
  }
}
