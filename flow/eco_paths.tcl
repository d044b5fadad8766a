# Window read paths over the wire limit, mended by splitting a buffer's fan-out
#
# Each net listed in flow/eco_paths_nets.txt is driven by a buffer in a
# window region whose routed tree reaches some loads only after a detour.
# Its loads are split into two groups by position; a clone of the buffer,
# driven by the same net as the buffer, is placed in the same region at the
# middle of the group farther from the buffer and takes that group. The
# changed nets lose their wires and the design is routed again.

source [file join [file dirname [info script]] settings.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

read_db $design_dir/6_eco_swap.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco_paths: %-28s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Read the listed nets
set handle [open [file join [file dirname [info script]] eco_paths_nets.txt]]
set net_names {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend net_names $line
  }
}
close $handle
if {[llength $net_names] == 0} {
  error "eco_paths: no net is listed"
}

remove_fillers
global_route -start_incremental

# Split each net's loads in two by position (two-means from the two loads
# farthest apart) and give the far group a clone of the driver
set clones {}
set changed_nets [dict create]
foreach net_name $net_names {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_paths: $net_name is not a net of the database"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_paths: $net_name has no driver"
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set region [$buffer getRegion]
  if {![string match BUF* [$master getName]] || $region eq "NULL" || ![string match window_* [$region getName]]} {
    error "eco_paths: $net_name is not driven by a buffer in a window region"
  }
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco_paths: [[$iterm getInst] getName] has no pin position"
    }
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 4} {
    error "eco_paths: $net_name has [llength $loads] loads, too few to split"
  }
  # Seeds: the two loads farthest apart
  set best -1
  foreach a $loads {
    foreach b $loads {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups [list {} {}]
    foreach load $loads {
      lassign $load iterm x y
      set d0 [expr {abs($x - [lindex $centres 0 0]) + abs($y - [lindex $centres 0 1])}]
      set d1 [expr {abs($x - [lindex $centres 1 0]) + abs($y - [lindex $centres 1 1])}]
      set side [expr {$d1 < $d0}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set count [expr {max([llength $group], 1)}]
      lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set d0 [expr {abs($driver_x - [lindex $centres 0 0]) + abs($driver_y - [lindex $centres 0 1])}]
  set d1 [expr {abs($driver_x - [lindex $centres 1 0]) + abs($driver_y - [lindex $centres 1 1])}]
  set far [expr {$d1 > $d0}]
  set far_group [lindex $groups $far]
  if {[llength $far_group] == 0 || [llength $far_group] == [llength $loads]} {
    error "eco_paths: $net_name does not split"
  }

  # The clone and its net
  set clone_name split_[$buffer getName]
  set clone [odb::dbInst_create $block $master $clone_name]
  set clone_net [odb::dbNet_create $block net_$clone_name]
  $clone_net setSigType SIGNAL
  foreach iterm [$clone getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] eq [[$input getMTerm] getName]} {
      $iterm connect [$input getNet]
    } elseif {[$mterm getName] eq [[$driver getMTerm] getName]} {
      $iterm connect $clone_net
    }
  }
  foreach load $far_group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $region addInst $clone
  [$block findGroup [$region getName]] addInst $clone
  $clone setOrient R0
  $clone setLocation [lindex $centres $far 0] [lindex $centres $far 1]
  $clone setPlacementStatus PLACED
  lappend clones $clone
  foreach changed [list $net $clone_net [$input getNet]] {
    dict set changed_nets [$changed getName] $changed
  }
  puts [format "eco_paths: %s keeps %d loads, %s takes %d at %.1f %.1f um (%s at %.1f %.1f um)" \
    $net_name [expr {[llength $loads] - [llength $far_group]}] $clone_name [llength $far_group] \
    [expr {[lindex $centres $far 0] / 1000.0}] [expr {[lindex $centres $far 1] / 1000.0}] \
    [$buffer getName] [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]
}

# Legalize only the clones, padded as the window cells are
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clones} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach clone $clones {
  dpl::set_padding_inst $clone 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach clone $clones {
  lassign [$clone getLocation] x y
  puts [format "eco_paths: %s placed at %.1f %.1f" [$clone getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
puts "eco_paths: [llength $clones] clones, [dict size $changed_nets] nets routed again"
step_done "fan-out split"

# Route in detail without the filler cells
file delete $reports_dir/eco_paths_drc.rpt
detailed_route \
  -output_drc $reports_dir/eco_paths_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1
step_done "detailed route"

set violations [detailed_route_num_drvs]
if {$violations > 0 && ![file exists $reports_dir/eco_paths_drc.rpt]} {
  error "eco_paths: the router counts $violations violations and wrote no report"
}
puts "eco_paths: $violations routing violations left"

# Fill the rows and connect the supplies
set fill_masters {}
foreach flavour $vt_flavours {
  foreach name {FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $design_dir/6_eco_paths.odb
puts "eco_paths: wrote $design_dir/6_eco_paths.odb"
