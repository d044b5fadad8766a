# Final timing of one mode

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir
set_thread_count [expr {min([info exists ::env(THREADS)] ? $::env(THREADS) : 4, 4)}]
set mode $::env(MODE)
set report $reports_dir/final_$mode.txt

# Read the final design at SS, TT and FF
# Each mode is timed in a session of its own, because a port delay that
# counts from the mean clock arrival cannot be replaced in one session.
source $suppress_script
suppress_message STA 1140
define_corners SS TT FF
foreach corner {SS TT FF} lib_list [list $slow_libs $typical_libs $fast_libs] {
  foreach lib $lib_list {
    read_liberty -corner $corner $lib
  }
}
read_db $design_dir/6_final.odb
foreach corner {SS TT FF} {
  read_spef -corner $corner $design_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/$mode.sdc

# Check the endpoints in the functional mode only
# OpenSTA passes no clock edge through a clock gate whose SE pin is held at
# 1, so in the shift mode the 12,800 registers behind the gates read as
# unclocked and their scan inputs as unconstrained. Sign-off times them.
if {$mode eq "func"} {
  check_constraints
} else {
  set skipped_note "endpoint check skipped: OpenSTA leaves the registers behind clock gates held open by scan_en untimed"
  puts "sta: $skipped_note"
}

# Hold scan_en at 0 in the functional mode
# The SDC leaves it free in the flow, so that the scan paths get hold
# repair, and the functional mode is signed off with scan_en at 0.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Report slack at each corner
# Setup is judged at SS and hold at FF, with the SDC's 5% derates.
set handle [open $report w]
puts $handle "mode $mode"
if {[info exists skipped_note]} {
  puts $handle $skipped_note
}
foreach corner {SS TT FF} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    set line [format "%-5s %-3s %-6s worst %8.1f ps  total %12.1f ps" $mode $corner $check $worst $total]
    puts $handle $line
    puts "sta: $line"
  }
}
close $handle

# Report paths, limits and the tree
tee -append -file $report {report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_clock_latency -digits 1}

# Report power at TT
# No workload is read here, so the figure rests on default activities.
if {$mode eq "func"} {
  tee -file $reports_dir/final_power.txt {report_power -scene TT -digits 3}
}

# Write the constraints as timed
write_sdc -no_timestamp $design_dir/6_final_$mode.sdc
puts "sta: wrote $report"
