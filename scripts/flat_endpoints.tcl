# Every setup endpoint of the flat design under env(SLACK_MAX) ps, with its
# startpoint, after the flat timer's own checks

# The flat timer ends the session on a miss. Keep the session for the list,
# and exit with the timer's code once the list is written.
rename exit flat_timer_exit
proc exit {{code 0}} {
  set ::flat_timer_code $code
  return -code return
}
set flat_timer_code 0
source scripts/flat_timing.tcl
rename exit {}
rename flat_timer_exit exit

set endpoints $::env(ENDPOINTS)
file delete -force $endpoints
tee -file $endpoints -quiet [list report_checks -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $::env(SLACK_MAX) -format summary -digits 1]
puts "flat endpoints under $::env(SLACK_MAX) ps: $endpoints"
exit $flat_timer_code
