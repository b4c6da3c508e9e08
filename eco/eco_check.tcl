# Autoharp-NAT ECO rule check: the router's checker on a window of a database
# Runs in a session of its own, so that the checker reads the wires as they are now.
# ECO_CHECK_DB is the database, ECO_CHECK_BOX the window {x1 y1 x2 y2} in database
# units and ECO_CHECK_REPORT the report that drt::check_drc writes.

foreach name {ECO_CHECK_DB ECO_CHECK_BOX ECO_CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {[llength $::env(ECO_CHECK_BOX)] != 4} {
  puts "Error: ECO_CHECK_BOX '$::env(ECO_CHECK_BOX)' is not {x1 y1 x2 y2}"
  exit 1
}
read_db $::env(ECO_CHECK_DB)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
if {![file exists $::env(ECO_CHECK_REPORT)]} {
  puts "Error: the check wrote no report $::env(ECO_CHECK_REPORT)"
  exit 1
}
puts "ECO check: [[[ord::get_db_block] findMarkerCategory eco_check] getMarkerCount] markers in the window"
