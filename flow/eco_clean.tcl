# Last routing violations of the routed ECO

source [file join [file dirname [info script]] settings.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

read_db $design_dir/6_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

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

# Route in detail without the filler cells
remove_fillers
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
