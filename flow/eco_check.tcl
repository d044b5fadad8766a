# Routing violations on the routed ECO's database before its detailed route
#
# The router's checker reads the database as the repair step left it and
# writes its markers to CHECK_FILE. It runs in a session of its own, since
# it needs about as much memory as the detailed route (48.5 GB at 14
# threads on R17's layout).

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
read_db $::env(DESIGN_DIR)/6_eco_grt.odb
file delete $::env(CHECK_FILE)
drt::check_drc -output_file $::env(CHECK_FILE)
if {![file exists $::env(CHECK_FILE)]} {
  error "eco_check: the router's checker wrote no report"
}
