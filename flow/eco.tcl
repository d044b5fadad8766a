# Timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count [expr {min($threads, 4)}]

# Read the routed design at SS and FF
source $suppress_script
suppress_message STA 1140
define_corners SS FF
foreach lib $slow_libs {
  read_liberty -corner SS $lib
}
foreach lib $fast_libs {
  read_liberty -corner FF $lib
}
read_db $design_dir/6_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Record the time of each step
set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-28s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Report worst slack and total negative slack at each corner
proc report_corner_slacks {title file} {
  set handle [open $file a]
  puts $handle $title
  foreach {check side} {setup max hold min} {
    if {$check eq "setup"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    foreach corner {SS FF} {
      set scene [sta::find_scene $corner]
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      set line [format "  %-3s %-6s worst %8.1f ps  total %12.1f ps" $corner $check $worst $total]
      puts $handle $line
      puts "eco: $line"
    }
    if {$check eq "setup"} {
      unset_case_analysis [get_ports scan_en]
    }
  }
  close $handle
}

# Extract the routed parasitics in a session of its own
# Extraction drops the router's patches from the database in memory, and
# this session writes the database again after the ECO.
set spef_file $design_dir/6_eco_start.spef
set extract_script $design_dir/6_eco_extract.tcl
set handle [open $extract_script w]
puts $handle "read_db $design_dir/6_route.odb"
puts $handle "set tech \[ord::get_db_tech\]"
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  puts $handle "\[\$tech findLayer $layer\] setResistance $ohms"
}
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $handle "write_spef $spef_file"
close $handle
file delete $spef_file
exec openroad -exit -no_init -no_splash -threads [expr {min($threads, 4)}] $extract_script > $design_dir/6_eco_extract.log 2>@1
if {![file exists $spef_file]} {
  error "eco: no parasitics were extracted, see $design_dir/6_eco_extract.log"
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef_file
}
set_propagated_clock [all_clocks]
file delete $reports_dir/eco_timing.txt
report_corner_slacks "routed" $reports_dir/eco_timing.txt
step_done "extraction"

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair with the routed parasitics
# Nets that repair changes are estimated from their global routes. Setup is
# repaired with scan_en at 0, hold with it free, as after the tree.
remove_fillers
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 20 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
step_done "repair"

# Take the wires off every net whose cells changed or moved
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/eco_congestion.rpt
step_done "incremental global route"

# Route the changed nets in detail
# The passes stop after a fixed count, as in the routing stage.
file delete $reports_dir/eco_drc.rpt
set_thread_count $threads
detailed_route \
  -output_drc $reports_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 5 \
  -verbose 1
set_thread_count [expr {min($threads, 4)}]
step_done "detailed route"

# Count the routing violations
set violations [detailed_route_num_drvs]
if {$violations > 0 && ![file exists $reports_dir/eco_drc.rpt]} {
  error "eco: the router counts $violations violations and wrote no report"
}
puts "eco: $violations routing violations left"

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
puts $handle "$changed_cells cells changed, [dict size $changed_nets] nets routed again, $violations routing violations left"
close $handle

# Report the timing estimated after the ECO
estimate_parasitics -global_routing
report_corner_slacks "after repair, global-route estimate of the changed nets" $reports_dir/eco_timing.txt

write_db $design_dir/6_eco.odb
puts "eco: wrote $design_dir/6_eco.odb"
