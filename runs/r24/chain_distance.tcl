# Distance from each delay cell of the hold chains to the pins it drives
# Usage: DB=<odb> openroad -exit -no_init -no_splash runs/r24/chain_distance.tcl
# Counts every instance named hold_chain_* (whatever its master after later
# resizing) and prints the longest Manhattan distance from the cell's
# centre to a pin of its output net, with counts over 20 and 50 um and the
# five farthest cells.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {![string match hold_chain_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set far 0.0
  set far_pin ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink eq $iterm} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        error "chain_distance: pin [[$sink getInst] getName]/[[$sink getMTerm] getName] has no position"
      }
      set d [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
      if {$d > $far} {
        set far $d
        set far_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      }
    }
  }
  lappend rows [list $far [$inst getName] $far_pin]
}
if {[llength $rows] == 0} {
  error "chain_distance: no hold_chain_* cell in $::env(DB)"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over20 0
set over50 0
foreach row $rows {
  if {[lindex $row 0] > 20.0} { incr over20 }
  if {[lindex $row 0] > 50.0} { incr over50 }
}
puts [format "chain_distance: %d delay cells, farthest %.1f um, %d over 20 um, %d over 50 um" \
  [llength $rows] [lindex $rows 0 0] $over20 $over50]
foreach row [lrange $rows 0 4] {
  puts [format "chain_distance:   %.1f um %s to %s" {*}$row]
}
