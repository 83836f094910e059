# worst slack of every path that starts at an input port or ends at an output port, one
# line each: side, endpoint, slack in ps
proc write_port_slacks {file} {
  set text ""
  foreach through [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    with_output_to_variable report {report_checks {*}$through -path_delay min_max -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -digits 4}
    append text $report
  }

  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(max|min)_delay/} $line -> side]} {
      continue
    }
    if {[regexp {^(\S+)(?: \([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
      dict set slacks "$side [string map {\\ {}} $endpoint]" $slack
    }
  }

  set stream [open $file w]
  foreach key [lsort [dict keys $slacks]] {
    puts $stream "$key [dict get $slacks $key]"
  }
  close $stream
  return [dict size $slacks]
}
