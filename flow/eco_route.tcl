# Detailed routing of the routed ECO

source [file join [file dirname [info script]] settings.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

read_db $design_dir/6_eco_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco_route: %-28s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Signal and clock nets; the supplies keep their special wires
proc routed_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Route the nets of the layout's own violations again too
# The routing stage leaves violations after its last pass (R17: 83, most on
# the right planner's entry clock nets, and 10 of them shorts by sign-off's
# LVS). The router's checker reads them on the database as the repair
# step left it (flow/eco_check.tcl, in a session of its own), and every
# signal or clock net that a marker names loses its wires, so that the
# ECO's route takes them up with the changed nets.
set check_file $reports_dir/eco_check_before.rpt
if {![file exists $check_file]} {
  error "eco_route: no report of the router's checker, $check_file"
}
set marker_nets [dict create]
set markers 0
set handle [open $check_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  # Names keep their backslashes, so the line is split as text, not as a list.
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match "net:*" $source]} {
      continue
    }
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
      error "eco_route: marker source $source is not a net of the database"
    }
    if {[routed_net $net]} {
      dict set marker_nets [$net getName] $net
    }
  }
}
close $handle
puts "eco_route: $markers violations on the database before the ECO's route, [dict size $marker_nets] of their nets routed again"
step_done "check before route"

# Route the nets of pins without an access point again too
# The router computes access points only for the pins of nets that it
# routes, and a later pass that rips up a kept net beside a changed cell can
# stop on one of its pins with DRT-1231 (R3, R17). flow/eco_route.sh then
# names each such pin in ECO_PINS_FILE and runs this script again; their
# nets lose their wires here.
set pin_nets [dict create]
if {[info exists ::env(ECO_PINS_FILE)] && [file exists $::env(ECO_PINS_FILE)]} {
  set handle [open $::env(ECO_PINS_FILE)]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: pin $name: no such cell"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: pin $name: no such connected pin"
    }
    set net [$iterm getNet]
    if {[routed_net $net]} {
      dict set pin_nets [$net getName] $net
    }
  }
  close $handle
}
set rerouted 0
foreach nets [list $marker_nets $pin_nets] {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco_route: [dict size $pin_nets] nets of pins without an access point, $rerouted kept nets routed again in all"
step_done "nets routed again"

# Route in detail
# The passes stop after a fixed count. Run R21 stopped after the sixth
# with 54 violations, all but four in the west window planes, and each of
# its last passes took less time than the one before (130 to 54 in the
# sixth, 7 minutes): the ECO now runs eleven.
file delete $reports_dir/eco_drc.rpt
detailed_route \
  -output_drc $reports_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 10 \
  -verbose 1
step_done "detailed route"

# Count the routing violations
set violations [detailed_route_num_drvs]
if {$violations > 0 && ![file exists $reports_dir/eco_drc.rpt]} {
  error "eco_route: the router counts $violations violations and wrote no report"
}
puts "eco_route: $violations routing violations left"

# Fill the rows and connect the supplies
# Filler cells only, after routing, as in the routing stage.
set fill_masters {}
foreach flavour $vt_flavours {
  foreach name {FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
set handle [open $reports_dir/eco_timing.txt a]
puts $handle "$violations routing violations left after the ECO's detailed route"
close $handle

write_db $design_dir/6_eco.odb
puts "eco_route: wrote $design_dir/6_eco.odb"
