# Timing ECO on the routed design
#
# Slew, setup and hold are repaired on the routed parasitics and the changed
# nets are routed globally. flow/eco_route.tcl routes them in detail.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count [expr {min($threads, 4)}]

# Read the routed design at SS, TT and FF
# Hold is judged at every corner: in run R2 the TT corner read the worst
# hold slack in the functional mode.
source $suppress_script
suppress_message STA 1140
define_corners SS TT FF
foreach corner {SS TT FF} lib_list [list $slow_libs $typical_libs $fast_libs] {
  foreach lib $lib_list {
    read_liberty -corner $corner $lib
  }
}
read_db $design_dir/6_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file
source $rc_script
set_dont_use $dont_use

# Routing layers and guide adjustments, as in the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4

# Record the time of each step
set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-28s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Report worst slack and total negative slack at each corner
# Setup with scan_en at 0, as in the functional mode; hold with it free.
proc report_corner_slacks {title file} {
  set handle [open $file a]
  puts $handle $title
  foreach {check side} {setup max hold min} {
    if {$check eq "setup"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    foreach corner {SS TT FF} {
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

# Stop on overflow, as in the routing stage
proc check_overflow {congestion_file} {
  set markers 0
  if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $handle
  }
  if {$markers > 0} {
    error "eco: global routing left $markers overflowing regions, see $congestion_file"
  }
  puts "eco: no overflow in [file tail $congestion_file]"
}

# Extract the routed parasitics in a session of its own
# Extraction drops the router's patches from the database in memory, and
# this session writes the database again after the ECO. The kit has one
# set of extraction rules, so the one file serves every corner.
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
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef_file
}
set_propagated_clock [all_clocks]
file delete $reports_dir/eco_timing.txt
report_corner_slacks "routed" $reports_dir/eco_timing.txt
step_done "extraction"

# Record every cell's master, place and connections, and every net's pins
# A net whose pins change keeps wires that no longer fit it, so it is
# routed again, as is every net of a cell that is new, resized or moved.
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set nets_before [$net getName] [net_key $net]
  }
}

# Choose the hold chains on the routed parasitics
# This comes first, so that the endpoints are judged on the routed
# parasitics alone.
set hold_chains [choose_hold_chains 10.0 15.0 $reports_dir/eco_hold.txt "Hold ECO on the routed parasitics"]
step_done "hold endpoints"

# Track the changes for the global router
# Nets changed from here on get guides at the end of the ECO.
remove_fillers
global_route -start_incremental
step_done "start incremental route"

# Put the chains in
set inserted [insert_hold_chains $hold_chains]
puts "eco: $inserted delay cells inserted"

# Move each new delay cell to the pin that it drives
# Until run R24, insert_hold_chains started a chain at the endpoint cell's
# origin. For an SRAM that is the macro's lower left corner: in run R21 ten
# chains at the row buffers' address and write-data pins were legalized
# there, up to 100 um from their pins, and the longest of them missed setup
# by 185 ps at SS. Each new cell goes to the mean position of its output
# net's other pins, from the endpoint back, one chain cell a round, so that
# the whole chain stands at the endpoint's pin before legalization.
proc new_delay_cells {block cells_before} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]
        && [[$inst getMaster] getName] in $::hold_cells} {
      lappend cells $inst
    }
  }
  return $cells
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: delay cell [$inst getName] has no output pin"
}
set delay_cells [new_delay_cells $block $cells_before]
if {[llength $delay_cells] != $inserted} {
  error "eco: $inserted delay cells inserted, [llength $delay_cells] found in the database"
}
# A chain has at most nine cells (flow/hold_chains.tcl), so every cell
# stands still by the tenth round.
set rounds 10
for {set round 1} {$round <= $rounds} {incr round} {
  set moved 0
  foreach inst $delay_cells {
    set output [output_iterm $inst]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "eco: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no position"
        }
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
    if {$sinks == 0} {
      error "eco: delay cell [$inst getName] drives nothing"
    }
    set target [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
    if {$target ne [$inst getLocation]} {
      $inst setLocation {*}$target
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
if {$moved > 0} {
  error "eco: delay cells still moving after $rounds rounds"
}
puts "eco: [llength $delay_cells] delay cells moved to the pins that they drive in $round rounds"
step_done "hold chains"

# Repair slew, capacitance and setup
# Nets that repair changes are estimated from their global routes. Setup is
# repaired at SS with scan_en at 0, as in the functional mode. Buffers are
# not removed, so that the hold chains stand.
# Margins: repaired to zero margin on the estimate, run R23 met sign-off's
# timing with 3 setup misses of up to 4.9 ps at SS and 10 slew misses of up
# to 368 ps (limit 320 ps) after the ECO's detailed route. Setup is now
# repaired to 8 ps and slew and capacitance to 10% inside their limits.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 8 -repair_tns 20 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
step_done "repair slew and setup"

# Legalize only the new and changed cells
# Every cell that kept its master and place is locked, so that the
# legalizer moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_window_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "legalize"

# Take the wires off every net whose pins or cells changed
set changed_nets [dict create]
set changed_cells 0
set cells_file [open $design_dir/6_eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]} {
    continue
  }
  incr changed_cells
  puts $cells_file $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $cells_file
puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"
set congestion_file $reports_dir/eco_congestion.rpt
file delete $congestion_file
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
check_overflow $congestion_file
step_done "incremental global route"

# Report the timing estimated before detailed routing
estimate_parasitics -global_routing
report_corner_slacks "after repair, global-route estimate of the changed nets" $reports_dir/eco_timing.txt
set handle [open $reports_dir/eco_timing.txt a]
puts $handle "$changed_cells cells changed, [dict size $changed_nets] nets to route again"
close $handle
write_db $design_dir/6_eco_grt.odb
puts "eco: wrote $design_dir/6_eco_grt.odb"
