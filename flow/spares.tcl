# SPARE CLUSTERS
# Each cluster holds the set of spare_set for metal-only fixes, beside the registers of its unit: a
# unit's registers are split into equal groups from west to east, one cluster each, and the cluster
# starts at the middle of its group. Inputs are tied low through the cluster's tie cell. The logic
# cells are kept from removal and resizing; the flop is left free, since a kept flop stops the tree
# builder, and its clock pin is on the tie net, so no tree reaches it.
proc insert_spare_clusters {} {
  global spare_set spare_tie spare_clusters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set unit_points [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} { continue }
    set prefix [lindex [split [$inst getName] .] 0]
    set box [$inst getBBox]
    dict lappend unit_points $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set kept {}
  set count_all 0
  foreach {prefixes label count} $spare_clusters {
    set points {}
    foreach prefix $prefixes {
      if {![dict exists $unit_points $prefix]} { error "spares: no registers of $prefix" }
      lappend points {*}[dict get $unit_points $prefix]
    }
    set points [lsort -integer -index 0 $points]
    set size [expr {int(ceil([llength $points] / double($count)))}]
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      set group [lrange $points [expr {$cluster * $size}] [expr {($cluster + 1) * $size - 1}]]
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      set tie_net [odb::dbNet_create $block spare_${label}_${cluster}_tie_low]
      set cells [list [list spare_${label}_${cluster}_tie $spare_tie]]
      foreach {master_name function number} $spare_set {
        for {set index 0} {$index < $number} {incr index} {
          lappend cells [list spare_${label}_${cluster}_${function}_$index $master_name]
        }
      }
      foreach cell $cells {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
          if {[$iterm isOutputSignal]} {
            if {$name eq "spare_${label}_${cluster}_tie"} { $iterm connect $tie_net }
          } else {
            $iterm connect $tie_net
          }
        }
        if {![$master isSequential]} { lappend kept $name }
        incr count_all
      }
    }
  }
  if {[llength $kept] > 0} {
    set_dont_touch [get_cells $kept]
    foreach name $kept { [$block findInst $name] setDoNotTouch 1 }
  }
  puts "spares: $count_all cells in [expr {[llength $spare_clusters] / 3}] units"
  return $count_all
}
