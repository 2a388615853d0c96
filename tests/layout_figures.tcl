source [file join [file dirname [info script]] .. flow setup.tcl]

set def_file $::env(FIGURES_DEF)
set stage $::env(FIGURES_STAGE)
if {$stage ni {place final}} { error "FIGURES_STAGE is $stage, not place or final" }
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
set unmeasured 0

proc miss {rule text} {
  incr ::misses
  puts "MISS $rule: $text"
}
proc pass {rule text} { puts "PASS $rule: $text" }
proc um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

puts "layout $def_file, read as a $stage layout"

# CELL COUNTS AND AREA
# Fillers and decaps take no part. Taps count in the area but not among the cells.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set slvt_cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    incr macros
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [um2 $master]}]
  } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    set cell_area [expr {$cell_area + [um2 $master]}]
    incr cells
    if {[string match *_SL $name]} { incr slvt_cells }
  }
}
puts [format "cells %d (%.1f um2), taps %.1f um2, macros %d (%.1f um2)" $cells $cell_area $tap_area $macros $macro_area]

# UTILIZATION
# A placed layout lacks the clock tree and the hold buffers, so it is expected to sit below the target
# and only a final one is held to it.
set core [$block getCoreArea]
set free_core [expr {[$core dx] * [$core dy] / double($dbu) / $dbu - $keepout_size * $keepout_size}]
if {$free_core <= 0} {
  miss utilization "the core is smaller than the keep-out"
} else {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $free_core}]
  set target [expr {100.0 * $target_utilization}]
  set text [format "%.1f%% of %.1f um2 (core less the %.0f x %.0f um keep-out), target %.0f%% +-1" \
    $utilization $free_core $keepout_size $keepout_size $target]
  if {$stage eq "place"} { append text [format " when final, at most %.0f%% when placed" [expr {$target + 1.0}]] }
  if {$utilization > $target + 1.0} {
    miss utilization $text
  } elseif {$stage eq "final" && $utilization < $target - 1.0} {
    miss utilization $text
  } else {
    pass utilization $text
  }
}

# SLVT SHARE
set slvt_limit 35.0
if {$cells == 0} {
  miss slvt "the layout holds no standard cells"
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  set text [format "%d of %d cells are SLVT (%.1f%%), limit %.0f%%" $slvt_cells $cells $share $slvt_limit]
  if {$share > $slvt_limit} { miss slvt $text } else { pass slvt $text }
}

# CLOCK TREES
# A clock port that still drives more than a few dozen pins has no tree yet.
set tree_fanout_limit 32
set clocks {clk_core clk_axi tck}
set untreed {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend untreed "$clock (no port)"
    continue
  }
  set sinks [llength [[$port getNet] getITerms]]
  if {$sinks > $tree_fanout_limit} { lappend untreed "$clock ($sinks pins on the port net)" }
}

proc measure_clocks {} {
  global clocks
  set ::clock_tree_built 1
  read_constraints $::sdc_file
  set_propagated_clock [all_clocks]
  if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
    puts "parasitics from $::env(FIGURES_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }
  tee -variable report {report_clock_latency -digits 1}

  # Only the rise-to-rise block of each clock is read.
  set figures [dict create]
  set current ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set current $name
      set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edge $from$to
    } elseif {$current ne "" && $edge eq "riserise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
      dict set figures $current latency [list $earliest $latest]
    } elseif {$current ne "" && $edge eq "riserise" && [regexp {^\s*(-?[0-9.]+) skew$} $line -> skew]} {
      dict set figures $current skew $skew
    }
  }
  set found {}
  foreach clock $clocks {
    if {![dict exists $figures $clock latency] || ![dict exists $figures $clock skew]} {
      miss clocks "no latency and skew found for $clock in the latency report"
      continue
    }
    lassign [dict get $figures $clock latency] earliest latest
    puts [format "FIGURE clocks: %s insertion delay %.1f to %.1f ps, skew %.1f ps at SS" $clock $earliest $latest [dict get $figures $clock skew]]
    lappend found $clock
  }
  return $found
}

if {[llength $untreed] > 0} {
  set text "no clock tree for [join $untreed {, }]"
  if {$stage eq "final"} {
    miss clocks "not measured, $text"
  } else {
    puts "NOT MEASURED clocks: $text"
    incr unmeasured
  }
} else {
  measure_clocks
  puts "The skew of the port registers against their mean is judged by the sign-off command."
}

if {$misses > 0} {
  puts "layout figures: $misses misses"
  exit 1
}
if {$unmeasured > 0} {
  puts "layout figures: targets met, clock skew and insertion delay not measured"
} else {
  puts "layout figures: all targets met"
}
