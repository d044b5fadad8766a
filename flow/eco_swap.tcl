# Slew misses of the routed design, mended by threshold voltage swaps
#
# Each driver of a net whose load pin misses the slew limit at SS is swapped
# from LVT to its SLVT twin. The kit draws both flavours of a cell with the
# same outline and pin shapes and differing only in the implant layers, so
# the routed wires stay as they are and no net is routed again. A miss whose
# driver has no such swap stops the stage.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir
set_thread_count [expr {min([info exists ::env(THREADS)] ? $::env(THREADS) : 4, 4)}]
set report $reports_dir/eco_swap.txt

# Read the routed design at SS, TT and FF
source $suppress_script
suppress_message STA 1140
define_corners SS TT FF
foreach corner {SS TT FF} lib_list [list $slow_libs $typical_libs $fast_libs] {
  foreach lib $lib_list {
    read_liberty -corner $corner $lib
  }
}
read_db $design_dir/6_eco_clean.odb
set block [ord::get_db_block]

# Extract the parasitics as the final stage does
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $design_dir/6_eco_swap_extract.spef
file delete $spef_file
write_spef $spef_file
if {![file exists $spef_file]} {
  error "eco_swap: no parasitics were extracted"
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]

# Return the pins that miss the slew limit at SS
# Each line of the violator report is a pin, its limit, its slew, its slack
# and the word VIOLATED; a line of another form after the header stops the
# stage.
proc slew_misses {} {
  tee -quiet -variable text {report_check_types -max_slew -scenes SS -violators}
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "eco_swap: unparsed line of the slew report: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc timing_line {label} {
  set parts [list $label]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    lappend parts [format "%s setup %.1f ps hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $parts "  "]
}

set handle [open $report w]
set before [timing_line "before"]
puts $handle $before
puts "eco_swap: $before"

# Swap the drivers, at most three rounds
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set misses [slew_misses]
  puts $handle "round $round: [llength $misses] pins over the slew limit at SS: $misses"
  puts "eco_swap: round $round, [llength $misses] pins over the slew limit at SS"
  if {[llength $misses] == 0} {
    break
  }
  foreach pin_name $misses {
    set pin [get_pins $pin_name]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "eco_swap: $pin_name has [llength $drivers] driver pins"
    }
    set inst_name [get_full_name [get_cells -of_objects $drivers]]
    if {$inst_name in $swapped} {
      continue
    }
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
      error "eco_swap: $pin_name is driven by $inst_name ($master), which has no SLVT twin"
    }
    replace_cell $inst_name $twin
    lappend swapped $inst_name
    set line "swap $inst_name $master -> $twin, driver of $pin_name"
    puts $handle $line
    puts "eco_swap: $line"
  }
}
set left [slew_misses]
if {[llength $left] > 0} {
  close $handle
  error "eco_swap: [llength $left] pins still over the slew limit at SS: $left"
}

# Keep SLVT within the cap of the requirements
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
set after [timing_line "after"]
puts $handle $after
puts $handle [format "SLVT %d of %d core cells, %.2f%%" $slvt $cells $share]
close $handle
puts "eco_swap: $after"
puts [format "eco_swap: SLVT %d of %d core cells, %.2f%%" $slvt $cells $share]
if {$share > 32.0} {
  error "eco_swap: SLVT share $share% over 32%"
}

# Write the design
# Extraction drops the router's patches from the loaded database, so the
# swaps are made again on a fresh copy of the routed design, which is the
# one written.
file delete $spef_file
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $design_dir/6_eco_clean.odb
set fresh_block [[$fresh getChip] getBlock]
foreach inst_name $swapped {
  set inst [$fresh_block findInst $inst_name]
  set twin [[[$block findInst $inst_name] getMaster] getName]
  set master [$fresh findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_swap: $inst_name could not take $twin in the written design"
  }
}
odb::write_db $fresh $design_dir/6_eco_swap.odb
puts "eco_swap: [llength $swapped] cells swapped, wrote $design_dir/6_eco_swap.odb"
