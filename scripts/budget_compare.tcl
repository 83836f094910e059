# the flow's budget constraints on a routed top, port by port, as slack per copy and side,
# for comparison with the port budget check on the same layout
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_top.tcl]
if {[info exists ::env(COMPARE_BUDGET_FILE)]} {
  set budget_source $::env(COMPARE_BUDGET_FILE)
}

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_parasitic_model
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
read_budgets

# worst slack of the paths that end at a partition input or start at a partition output
proc pin_slack {pin side scene direction} {
  set end [expr {$direction eq "input" ? "-to" : "-from"}]
  with_output_to_variable text {report_checks $end $pin -path_delay $side -scenes $scene -group_path_count 1 -digits 3}
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    return ""
  }
  return $slack
}

set stream [open $::env(COMPARE_REPORT) w]
puts $stream [format "%-10s %-24s %-6s %-4s %10s" placement port mode side slack]
foreach copy [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] {get_full_name $cell}]] {
  foreach pin [get_pins $copy/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {clk ring_clk rst_n ring_rst_n}} {
      continue
    }
    set direction [get_property $pin direction]
    set left 0
    foreach pattern $budget_left_out {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set left 1
      }
    }
    foreach mode {func shift} {
      foreach {side corner} {max ss min ff} {
        if {$left} {
          puts $stream [format "%-10s %-24s %-6s %-4s %10s" $copy $name $mode $side left]
          continue
        }
        set slack [pin_slack $pin $side [scene_name $mode $corner] $direction]
        puts $stream [format "%-10s %-24s %-6s %-4s %10s" $copy $name $mode $side [expr {$slack eq "" ? "-" : $slack}]]
      }
    }
  }
}
close $stream
