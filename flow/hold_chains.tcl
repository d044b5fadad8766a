# Hold repair by delay chains
#
# Each endpoint below the hold margin at SS, TT or FF gets a chain of the
# kit's delay cells in front of its pin alone, so no other endpoint's paths
# change. The chain is as long as the worst corner needs and as the
# endpoint's setup slack allows at every corner, with setup judged with
# scan_en at 0 and at 1. The design must be loaded at the corners that
# ::hold_corners names (SS, TT and FF unless a stage sets fewer).
# repair_timing -hold stopped with RSZ-0064 in runs R1 and R2, with
# 3,596 endpoints still failing at FF after routing.

if {![info exists ::hold_corners]} {
  set ::hold_corners {SS TT FF}
}

# Delay cells, largest first
# Delays are the Liberty's at a 0.72 fF load and a 10 ps input slew.
set hold_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set hold_cell_delays [dict create \
  HB4xp67_ASAP7_75t_L {SS 73.5 TT 49.7 FF 36.9} \
  HB3xp67_ASAP7_75t_L {SS 54.8 TT 37.3 FF 27.9} \
  HB2xp67_ASAP7_75t_L {SS 38.0 TT 26.4 FF 19.9} \
  HB1xp67_ASAP7_75t_L {SS 23.3 TT 16.8 FF 12.9}]

# Collect the worst slack of each endpoint at one corner
# The path objects of one search are gone after the next, so each search
# is read out at once.
proc endpoint_slacks {side corner slack_limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $slack_limit \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc chain_delay {chain corner} {
  set sum 0.0
  foreach cell $chain {
    set sum [expr {$sum + [dict get $::hold_cell_delays $cell $corner]}]
  }
  return $sum
}

proc chain_covers {chain need} {
  foreach corner $::hold_corners {
    if {[chain_delay $chain $corner] < [dict get $need $corner]} {
      return 0
    }
  }
  return 1
}

proc chain_fits {chain room} {
  foreach corner $::hold_corners {
    if {[chain_delay $chain $corner] > [dict get $room $corner]} {
      return 0
    }
  }
  return 1
}

# Choose a chain for every endpoint below the margin
# need: the delay that each corner lacks; room: what setup leaves. The
# largest cells go first and the last cell is the smallest that covers the
# rest. Where setup has no room for the whole chain, the chain stops short
# and the endpoint is listed. Returns a dict of pin name and chain.
proc choose_hold_chains {hold_margin setup_margin report_file title} {
  set hold [dict create]
  foreach corner $::hold_corners {
    dict set hold $corner [endpoint_slacks min $corner $hold_margin]
  }
  set setup [dict create]
  foreach corner $::hold_corners {
    set both [endpoint_slacks max $corner 1e6]
    set_case_analysis 0 [get_ports scan_en]
    dict for {name slack} [endpoint_slacks max $corner 1e6] {
      if {![dict exists $both $name] || $slack < [dict get $both $name]} {
        dict set both $name $slack
      }
    }
    unset_case_analysis [get_ports scan_en]
    dict set setup $corner $both
  }
  set failing {}
  foreach corner $::hold_corners {
    lappend failing {*}[dict keys [dict get $hold $corner]]
  }
  set failing [lsort -unique $failing]

  set report [open $report_file w]
  puts $report "# $title: endpoints below a $hold_margin ps hold margin at [join $::hold_corners {, }]"
  puts $report "# endpoint, hold slack $::hold_corners (ps), setup slack $::hold_corners (ps), chain, status"
  set chains [dict create]
  set short 0
  set skipped 0
  set cells 0
  foreach name $failing {
    if {[get_pins -quiet $name] eq ""} {
      # A port: no cell can be put in front of it
      incr skipped
      puts $report "$name port skipped"
      continue
    }
    set need [dict create]
    set room [dict create]
    set hold_line {}
    set setup_line {}
    foreach corner $::hold_corners {
      set slack [expr {[dict exists $hold $corner $name] ? [dict get $hold $corner $name] : $hold_margin}]
      dict set need $corner [expr {$hold_margin - $slack}]
      lappend hold_line [format %.1f $slack]
      set slack [expr {[dict exists $setup $corner $name] ? [dict get $setup $corner $name] : 1e6}]
      dict set room $corner [expr {$slack - $setup_margin}]
      lappend setup_line [format %.1f $slack]
    }
    set chain {}
    while {![chain_covers $chain $need]} {
      set last ""
      foreach cell [lreverse $::hold_cells] {
        if {[chain_covers [concat $chain $cell] $need]} {
          set last $cell
          break
        }
      }
      if {$last eq ""} {
        set last [lindex $::hold_cells 0]
      }
      if {![chain_fits [concat $chain $last] $room]} {
        # Try the smaller cells before giving up
        set last ""
        foreach cell $::hold_cells {
          if {[chain_fits [concat $chain $cell] $room]} {
            set last $cell
            break
          }
        }
        if {$last eq ""} {
          break
        }
      }
      lappend chain $last
      if {[llength $chain] > 8} {
        break
      }
    }
    if {[chain_covers $chain $need]} {
      set status fixed
    } else {
      set status short
      incr short
    }
    puts $report "$name $hold_line $setup_line {$chain} $status"
    if {[llength $chain] > 0} {
      dict set chains $name $chain
      incr cells [llength $chain]
    }
  }
  set line "[llength $failing] endpoints below the margin, [dict size $chains] given chains of $cells cells,\
    $short short of the margin for lack of setup slack, $skipped ports skipped"
  puts $report "# $line"
  close $report
  puts "hold_chains: $line"
  return $chains
}

# Put the chains in
# Each cell goes in front of the endpoint's pin, so the last cell chosen
# ends up first after the driver. The cells start at the endpoint's pin
# and are legalized later. (Until run R24 they started at the endpoint
# cell's origin, for an SRAM its lower left corner: in R21 such chains at
# the row buffers' pins stood up to 100 um from them and missed setup by
# 185 ps at SS.) The delay cells are barred again afterwards, so that
# later repair does not pick them.
proc insert_hold_chains {chains} {
  foreach cell $::hold_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  dict for {name chain} $chains {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "hold_chains: pin $name has no position"
    }
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_chain_$inserted -net_name hold_chain_net_$inserted
      incr inserted
    }
  }
  foreach cell $::hold_cells {
    set_dont_use [get_lib_cells */$cell]
  }
  return $inserted
}
