# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the netlist
source $suppress_script
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $design_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert between database units and microns
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Snap a length in database units to a grid
proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Measure the synthesized area
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {double($cell_area) / ($dbu * $dbu)}]
set macro_area [expr {double($macro_area) / ($dbu * $dbu)}]

# Size the core
# Scan flops and the clock tree are expected to add 12% to the synthesized
# cell area. The 47% counts cells and macros together.
set utilization 0.47
set cell_allowance 1.12
set aspect_ratio 1.6
set core_target [expr {($cell_area * $cell_allowance + $macro_area) / $utilization}]
set core_width_target [expr {sqrt($core_target * $aspect_ratio)}]
set core_height_target [expr {$core_target / $core_width_target}]

# Find the grids
# An 8-row step (2.16 um) puts the core's top and bottom edges on both the
# row grid and the M4 track grid, so macros flush with either edge have
# their pins on track.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set vertical_step [dbu 2.16]
set core_margin [dbu 2.16]
set sram_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set sram_height [[[ord::get_db] findMaster fakeram_256x128] getHeight]
set grid_sram_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]

# Hold the frozen outline
# The outline was frozen with the RTL. The core that the synthesized area
# asks for is still printed, so that a netlist that outgrows it is seen.
set core_width [dbu 306.558]
set core_height [dbu 192.240]
if {$core_width % $site_width != 0 || $core_height % $vertical_step != 0} {
  error "floorplan: the frozen core is off the site or row grid"
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core target %.1f um2 at %.0f%% with %.0f%% cell allowance" \
  $core_target [expr {100 * $utilization}] [expr {100 * ($cell_allowance - 1)}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  [um $core_width] [um $core_height] [um $die_width] [um $die_height] [expr {double($core_width) / $core_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]

# Make routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Find the macros
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set right_banks [find_macros fakeram_256x128 *right*]
set left_banks [find_macros fakeram_256x128 *left*]
set right_grid [find_macros fakeram_256x64 *right*]
set left_grid [find_macros fakeram_256x64 *left*]
foreach {name list count} [list "right row buffer" $right_banks 4 "left row buffer" $left_banks 4 \
                              "right grid" $right_grid 1 "left grid" $left_grid 1] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] macros for the $name, expected $count"
  }
}

# Place one macro by its lower-left corner
# Every macro y is a multiple of 0.048 um, which puts its M4 pins on track.
set macro_halo [dbu 2.16]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
proc place_sram {inst x y orient} {
  if {$y % [dbu 0.048] != 0 || $x % $::manufacturing_grid != 0} {
    error "floorplan: [$inst getName] at [um $x] [um $y] is off the track grid"
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-44s %-16s %8.3f %8.3f %s" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [um $x] [um $y] $orient]
}

# Place the row buffers as pairs
# The west macro of each pair is mirrored, so both pin edges face a 12 um
# channel that holds the pair's read registers and bank select. The two
# pairs of a camera abut on their pinless edges.
set channel [expr {[snap_up [dbu 12.0] $site_width]}]
set pair_width [expr {2 * $sram_width + $channel}]
set buffer_width [expr {2 * $pair_width}]
set right_buffer_y [expr {$core_y1 - $sram_height}]
set x $core_x0
foreach {west east} $right_banks {
  place_sram $west $x $right_buffer_y MY
  place_sram $east [expr {$x + $sram_width + $channel}] $right_buffer_y R0
  incr x $pair_width
}
set right_buffer_east $x
set left_buffer_west [expr {$core_x1 - $buffer_width}]
set x $left_buffer_west
foreach {west east} $left_banks {
  place_sram $west $x $core_y0 MY
  place_sram $east [expr {$x + $sram_width + $channel}] $core_y0 R0
  incr x $pair_width
}

# Place the calibration grids
# A grid macro is 42 um tall, half a row buffer, so the left grid fits in the
# north-east corner above the left row buffer and the right grid on the south
# edge below the right row buffer, each with the core height less 126 um
# clear to its row buffer. The east edge between the left row buffer and the
# left grid stays free for the cost pins. Both grids stay out of the centre
# column, which the through-bus, the window region and the taps need. The
# right grid is mirrored so that its pins face the window and coordinate
# logic.
if {$core_height < $sram_height + $grid_sram_height + 4 * $macro_halo} {
  error "floorplan: the core is too low for a grid beside each row buffer"
}
place_sram [lindex $left_grid 0] [expr {$core_x1 - $sram_width}] [expr {$core_y1 - $grid_sram_height}] R0
place_sram [lindex $right_grid 0] [expr {$right_buffer_east - $sram_width}] $core_y0 MY

# Cut rows and insert taps
# Every macro is flush with a core edge or with its partner, so no row
# segment beside a macro is left without a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [um $macro_halo] \
  -halo_width_y [um $macro_halo]

# Swap in the scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Find the through-bus flops
# Walk from each input port forward, and from each output port back, through
# buffers and inverters to the register stage. Both stages must lie in the
# dcf_through_bus instance.
set instances_file $design_dir/1_synth_instances.txt
set module_paths {}
set handle [open $instances_file]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    dict lappend module_paths [lindex $line 0] [lindex $line 1]
  }
}
close $handle
set bus_path [lindex [dict get $module_paths dcf_through_bus] 0]

# Tell flops from other cells
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm D] ne "NULL"}]
}

# Return the only input of a buffer or inverter
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Follow a bus port to its register
proc bus_flop_from_output {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

proc bus_flop_from_input {bterm} {
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          return $inst
        }
        if {[single_input $inst] ne ""} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set bus_width 512
set stage_a {}
set stage_b {}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set flop_a [bus_flop_from_input [$block findBTerm "through_in\[$bit\]"]]
  set flop_b [bus_flop_from_output [$block findBTerm "through_out\[$bit\]"]]
  foreach flop [list $flop_a $flop_b] {
    if {$flop eq "" || ![string match $bus_path.* [$flop getName]]} {
      error "floorplan: through-bus bit $bit has no register stage in $bus_path"
    }
  }
  lappend stage_a $flop_a
  lappend stage_b $flop_b
}
puts "floorplan: found [llength $stage_a] stage A and [llength $stage_b] stage B flops in $bus_path"

# Place pins along one edge
# Pins are spread evenly over the segment and snapped to the layer's
# tracks.
set pin_length [dbu 0.24]
proc place_edge_pins {names edge layer from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  set offset [dbu 0.012]
  set width [$tech_layer getWidth]
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "floorplan: $count pins do not fit on the $edge edge between [um $from] and [um $to]"
  }
  set index 0
  foreach name $names {
    set position [expr {$from + round(($index + 0.5) * $step)}]
    set position [expr {(($position - $offset) / $pitch) * $pitch + $offset}]
    switch -- $edge {
      west  { set center [list [expr {$::pin_length / 2}] $position] }
      east  { set center [list [expr {$::die_width - $::pin_length / 2}] $position] }
      north { set center [list $position [expr {$::die_height - $::pin_length / 2}]] }
      south { set center [list $position [expr {$::pin_length / 2}]] }
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list $::pin_length $width]
    } else {
      set size [list $width $::pin_length]
    }
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [um [lindex $center 0]] [um [lindex $center 1]]] \
      -pin_size [list [um [lindex $size 0]] [um [lindex $size 1]]]
    incr index
  }
  puts [format "floorplan: %4d pins on the %-5s edge, %s, %8.3f to %8.3f um" $count $edge $layer [um $from] [um $to]]
}

# List the ports that match each pattern, in order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place the through-bus pins
# Bit i of both edges has exactly the same x, so the top level routes
# straight through. The pitch is the widest whole number of M5 tracks that
# fits the column between the two row buffers, and the bus is centred in it.
set bus_layer M5
set bus_track [[[ord::get_db_tech] findLayer $bus_layer] getPitch]
set column_x0 [expr {$right_buffer_east + $macro_halo}]
set column_x1 [expr {$left_buffer_west - $macro_halo}]
set bus_pitch [expr {[snap_down [expr {($column_x1 - $column_x0) / $bus_width}] $bus_track]}]
if {$bus_pitch < 3 * $bus_track} {
  error "floorplan: the column between the row buffers is too narrow for the through-bus"
}
set bus_span [expr {$bus_pitch * ($bus_width - 1)}]
set bus_x0 [expr {($column_x0 + $column_x1 - $bus_span) / 2}]
set bus_x0 [expr {[snap_down [expr {$bus_x0 - [dbu 0.012]}] $bus_track] + [dbu 0.012]}]
set bus_x1 [expr {$bus_x0 + $bus_span}]
set bus_width_dbu [[[ord::get_db_tech] findLayer $bus_layer] getWidth]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set x [um [expr {$bus_x0 + $bit * $bus_pitch}]]
  place_pin -pin_name "through_in\[$bit\]" -layer $bus_layer -placed_status \
    -location [list $x [um [expr {$die_height - $pin_length / 2}]]] -pin_size [list [um $bus_width_dbu] [um $pin_length]]
  place_pin -pin_name "through_out\[$bit\]" -layer $bus_layer -placed_status \
    -location [list $x [um [expr {$pin_length / 2}]]] -pin_size [list [um $bus_width_dbu] [um $pin_length]]
}
puts [format "floorplan: through-bus on %s, %.3f to %.3f um, %.3f um a bit" $bus_layer [um $bus_x0] [um $bus_x1] [um $bus_pitch]]

# Place the west pins
# They use the edge below the right row buffer, APB at the south-west
# corner where pclk has its own small tree, and clk at the north end, the
# shortest way to the clock root at the centre.
set west_names [port_names {
  presetn pclk apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata* apb_pready apb_pslverr
  scan_in* scan_out* scan_en test_mode
  cam_l_* cam_r_*
  rst_n clk
}]
set west_y0 [expr {$core_y0 + [dbu 2.0]}]
set west_y1 [expr {min($right_buffer_y - $macro_halo, $die_height / 2) - [dbu 2.0]}]
place_edge_pins $west_names west M4 $west_y0 $west_y1

# Place the cost pins
# They take the east edge between the left row buffer and the left grid.
set east_names [port_names {cost_tready cost_tvalid cost_tuser cost_tlast cost_group* cost_row* cost_tdata*}]
set east_y0 [expr {$core_y0 + $sram_height + $macro_halo + [dbu 2.0]}]
set east_y1 [expr {$core_y1 - $grid_sram_height - $macro_halo - [dbu 2.0]}]
place_edge_pins $east_names east M4 $east_y0 $east_y1

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Create a placement region
# The global placer keeps a region's group inside it and every other cell
# out of it.
proc make_region {name x0 y0 x1 y1 insts} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "floorplan: region %-12s %8.3f %8.3f %8.3f %8.3f um, %d cells" $name \
    [um $x0] [um $y0] [um $x1] [um $y1] [llength $insts]]
  return $region
}

# Return the area of cells, after the scan swap if asked
proc cells_area {insts {scan 0}} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {$scan && [dict exists $::scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# Make the through-bus bands
# Each band spans the bus pins and holds its 512 flops and, from placement
# on, their port buffers, at about 60% density.
set band_density 0.6
set buffer_allowance [expr {$bus_width * [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth] * $row_height}]
set band_x0 [expr {[snap_down [expr {$bus_x0 - $core_x0}] $site_width] + $core_x0}]
set band_x1 [expr {[snap_up [expr {$bus_x1 - $core_x0}] $site_width] + $core_x0}]
set band_height [expr {([cells_area $stage_a] + $buffer_allowance) / ($band_density * ($band_x1 - $band_x0))}]
set band_height [snap_up [expr {round($band_height)}] $row_height]
make_region through_a $band_x0 [expr {$core_y1 - $band_height}] $band_x1 $core_y1 $stage_a
make_region through_b $band_x0 $core_y0 $band_x1 [expr {$core_y0 + $band_height}] $stage_b

# Find the window's storage flops
set window_path {}
foreach path [dict get $module_paths dcf_window_rf] {
  if {[string match *right* $path]} {
    set window_path $path
  }
}
set window_flops {}
foreach inst [$block getInsts] {
  if {[string match $window_path.* [$inst getName]] && [is_flop $inst]} {
    lappend window_flops $inst
  }
}
if {[llength $window_flops] == 0} {
  error "floorplan: no window flops under $window_path"
}

# Split the window read cone into bit planes
# Bit b of every tap's sample reads only bit b of the window, so each
# storage flop starts one plane. A forward walk from the storage flops
# gives every combinational cell the set of planes that reach it and every
# register outside the window the planes that it reads. The select
# registers and their decode reach the planes from the side.
set window_members [dict create]
foreach inst $window_flops {
  dict set window_members [$inst getName] 1
}
set cell_planes [dict create]
set reader_planes [dict create]
foreach inst $window_flops {
  if {![regexp {(?:pixel|lead)_store\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> slot index]} {
    error "floorplan: cannot tell the bit of window flop [$inst getName]"
  }
  set plane [expr {$index % 8}]
  dict set cell_planes [$inst getName] $plane
  set visited [dict create]
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        set name [$sink getName]
        if {![$iterm isInputSignal] || [dict exists $visited $name] || [dict exists $window_members $name]} {
          continue
        }
        dict set visited $name 1
        if {[[$sink getMaster] isSequential]} {
          dict lappend reader_planes $name $plane
          continue
        }
        dict lappend cell_planes $name $plane
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# Give each cell of the cone its plane
set plane_cells {}
for {set plane 0} {$plane < 8} {incr plane} {
  lappend plane_cells {}
}
foreach {name planes} [concat $cell_planes $reader_planes] {
  set planes [lsort -unique $planes]
  if {[llength $planes] != 1} {
    error "floorplan: $name reads window bits $planes"
  }
  lset plane_cells $planes [concat [lindex $plane_cells $planes] [list [$block findInst $name]]]
}
set window_readers [lmap name [dict keys $reader_planes] {$block findInst $name}]
puts "floorplan: [llength $window_flops] window storage flops, [llength $window_readers] read registers"

# Find the select registers and their decode
# Walk back from the cone through cells outside it to the first registers.
# The write side of the storage starts at the segment staging, so the walk
# starts only from cells that reach a read register.
set read_cone [dict create]
set nets {}
foreach inst $window_readers {
  lappend nets [[$inst findITerm D] getNet]
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {[dict exists $cell_planes $name] && ![dict exists $window_members $name] && ![dict exists $read_cone $name]} {
      dict set read_cone $name 1
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set nets $next
}
set select_cells {}
set visited [dict create]
set nets {}
foreach name [dict keys $read_cone] {
  foreach input [[$block findInst $name] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend nets [$input getNet]
    }
  }
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $cell_planes $name] || [dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    lappend select_cells $inst
    if {![[$inst getMaster] isSequential]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set nets $next
}
set select_flops [llength [lmap inst $select_cells {expr {[is_flop $inst] ? $inst : [continue]}}]]
puts "floorplan: window select side [llength $select_cells] cells, $select_flops of them registers"

# Make the window regions
# Eight bit planes, each with its storage flops, the write and read
# multiplexers and the read registers, stand in two rows of four around a
# band of select registers and decode. Every read path then stays inside
# one plane, and each select runs at most across the band's width. The
# regions fill to 55%, so that repair and hold cells of the cone fit beside
# it. They stand at the west end of the centre column, where the segment
# staging feeds the storage from the right row buffer and the taps spread
# east towards the cost pins.
set window_density 0.55
set plane_area 0
foreach cells $plane_cells {
  set plane_area [expr {max($plane_area, [cells_area $cells 1])}]
}
set plane_side [expr {sqrt($plane_area / $window_density)}]
set plane_width [snap_up [expr {round($plane_side)}] $site_width]
set plane_height [snap_up [expr {round($plane_side)}] $row_height]
set band_width [expr {4 * $plane_width}]
set band_height [snap_up [expr {round([cells_area $select_cells 1] / ($window_density * $band_width))}] $row_height]
set window_height [expr {2 * $plane_height + $band_height}]
set window_x0 [expr {[snap_up [expr {$column_x0 + $macro_halo - $core_x0}] $site_width] + $core_x0}]
set window_y0 [expr {[snap_down [expr {($core_y0 + $core_y1 - $window_height) / 2 - $core_y0}] $row_height] + $core_y0}]
set band_y0 [expr {$window_y0 + $plane_height}]
set band_y1 [expr {$band_y0 + $band_height}]
make_region window_select $window_x0 $band_y0 [expr {$window_x0 + $band_width}] $band_y1 $select_cells
for {set plane 0} {$plane < 8} {incr plane} {
  set x0 [expr {$window_x0 + ($plane % 4) * $plane_width}]
  set y0 [expr {$plane < 4 ? $band_y1 : $window_y0}]
  make_region window_bit$plane $x0 $y0 [expr {$x0 + $plane_width}] [expr {$y0 + $plane_height}] [lindex $plane_cells $plane]
}

# Record the floorplan
set handle [open $reports_dir/floorplan.txt w]
puts $handle [format "%-28s %.1f" "cell area (um2)" $cell_area]
puts $handle [format "%-28s %.1f" "macro area (um2)" $macro_area]
puts $handle [format "%-28s %.2f" "utilization target" $utilization]
puts $handle [format "%-28s %.2f" "cell allowance" $cell_allowance]
puts $handle [format "%-28s %.3f %.3f" "die (um)" [um $die_width] [um $die_height]]
puts $handle [format "%-28s %.3f %.3f %.3f %.3f" "core (um)" [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
puts $handle [format "%-28s %.3f %.3f %.3f" "through-bus x (um)" [um $bus_x0] [um $bus_x1] [um $bus_pitch]]
foreach inst [concat $right_banks $left_banks $right_grid $left_grid] {
  set box [$inst getBBox]
  puts $handle [format "%-44s %8.3f %8.3f %s" [string map {\\ {}} [$inst getName]] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts $handle [format "%-28s %.3f %.3f %.3f %.3f" "region [$region getName]" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $handle

write_db $design_dir/2_floorplan.odb
puts "floorplan: wrote $design_dir/2_floorplan.odb"
