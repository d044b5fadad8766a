# Last routing violations of the routed ECO

source [file join [file dirname [info script]] settings.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

read_db $design_dir/6_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco_clean: %-28s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Take the wires off every net that a marker names
# The ECO's route leaves a few markers after its last pass (R27: 3 of
# 15,720 after the first). Their signal and clock nets lose their wires and
# are routed again on the otherwise unchanged layout.
set drc_file $reports_dir/eco_drc.rpt
if {![file exists $drc_file]} {
  error "eco_clean: no report of the ECO's route, $drc_file"
}
set marker_nets [dict create]
set markers 0
set handle [open $drc_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match "net:*" $source]} {
      continue
    }
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
      error "eco_clean: marker source $source is not a net of the database"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set marker_nets [$net getName] $net
    }
  }
}
close $handle
if {$markers > 0 && [dict size $marker_nets] == 0} {
  error "eco_clean: $markers markers name no signal or clock net"
}
dict for {name net} $marker_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_clean: $markers markers after the ECO's route, [dict size $marker_nets] nets routed again: [dict keys $marker_nets]"
step_done "nets routed again"

# Take the ECO's buffers with distant loads out of the window regions
# The ECO's legalization joins each new buffer driven from a window region
# to that region. In R27 three wire buffers of the right read path stayed at
# their drivers in the west planes, 115 to 128 um from their four NOR2 loads,
# whose inputs then saw 393 to 464 ps of slew (limit 320 ps) and the worst
# setup paths (-49.7 ps at SS). Such a buffer leaves the region and goes
# halfway between its driver and its loads.
remove_fillers
global_route -start_incremental
proc in_window {x y} {
  foreach region [$::block getRegions] {
    if {![string match window_* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
set handle [open $design_dir/6_eco_cells.txt]
set eco_cells [split [string trim [read $handle]] "\n"]
close $handle
set moved {}
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getRegion] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  set outside 1
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found || [in_window $x $y]} {
      set outside 0
      break
    }
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$outside || $loads == 0 || !$found} {
    continue
  }
  set load_x [expr {$sum_x / $loads}]
  set load_y [expr {$sum_y / $loads}]
  set distance [expr {abs($load_x - [lindex [$inst getLocation] 0]) + abs($load_y - [lindex [$inst getLocation] 1])}]
  if {$distance < 60000} {
    continue
  }
  set region [$inst getRegion]
  $region removeInst $inst
  [$block findGroup [$region getName]] removeInst $inst
  $inst setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  lappend moved $inst
  puts [format "eco_clean: %s leaves %s, %.1f um from its %d loads" $name [$region getName] [expr {$distance / 1000.0}] $loads]
}

# Legalize only the moved buffers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved_nets [dict create]
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "eco_clean: %s placed at %.1f %.1f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set moved_nets [$net getName] $net
    }
  }
}
dict for {name net} $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
puts "eco_clean: [llength $moved] buffers moved, [dict size $moved_nets] nets routed again"
step_done "buffers moved"

# Route again the nets of pins without an access point
# The ECO's route named them (6_eco_pins.txt), and this step's first
# attempt one more (flow/eco_clean_pins.txt).
set pin_nets 0
foreach pins_file [list $design_dir/6_eco_pins.txt [file join [file dirname [info script]] eco_clean_pins.txt]] {
  set handle [open $pins_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_clean: pin $name: no such cell"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_clean: pin $name: no such connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr pin_nets
    }
  }
  close $handle
}
puts "eco_clean: $pin_nets nets of pins without an access point routed again"

# Route in detail without the filler cells
file delete $reports_dir/eco_clean_drc.rpt
detailed_route \
  -output_drc $reports_dir/eco_clean_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1
step_done "detailed route"

# Count the routing violations
set violations [detailed_route_num_drvs]
if {$violations > 0 && ![file exists $reports_dir/eco_clean_drc.rpt]} {
  error "eco_clean: the router counts $violations violations and wrote no report"
}
puts "eco_clean: $violations routing violations left"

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

write_db $design_dir/6_eco_clean.odb
puts "eco_clean: wrote $design_dir/6_eco_clean.odb"
