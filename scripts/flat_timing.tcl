set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_group0 u_group1 u_group2 u_group3}

# inputs
set top_netlist [file join $::env(FLAT_TOP) layout final.v]
set group_netlist [file join $::env(FLAT_GROUP) layout final.v]
set top_spef [file join $::env(FLAT_TOP) parasitics $corner.spef]
set group_spef [file join $::env(FLAT_GROUP) parasitics $corner.spef]
set sdc [file join $root constraints iqc_top_$mode.sdc]
foreach file [list $top_netlist $group_netlist $top_spef $group_spef $sdc] {
  if {![file readable $file]} {
    puts "FAIL inputs: no file $file"
    exit 1
  }
}

# libraries of the corner
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL inputs: no $kind $vt library at $corner in $lib_dir"
      exit 1
    }
    lappend libraries [lindex [lsort $found] 0]
  }
}
# the SRAMs have a typical view only, which the constraints derate by 10%
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  lappend libraries [file join $lib_dir $macro.lib]
}
# An ICG cell whose SE or ENA is held at 1 passes no rising edge in the timer, because the
# condition of a falling arc then disables the unconditional rising one. Read copies of the
# sequential libraries without the conditions on GCLK, so that shift mode times gated registers.
set work [file normalize $::env(FLAT_WORK)]
file mkdir $work
set mended {}
foreach library $libraries {
  if {![string match *_SEQ_* [file tail $library]]} {
    lappend mended $library
    continue
  }
  set copy [file join $work [file tail $library]]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $library]} {
    set stream [open $library r]
    set text [read $stream]
    close $stream
    set output ""
    set at 0
    while {[regexp -indices -start $at {cell \(ICG[^)]*\)} $text cell]} {
      set pin [string first "pin (GCLK)" $text [lindex $cell 1]]
      set next [string first "pin (CLK)" $text $pin]
      if {$pin < 0 || $next < 0} {
        error "no GCLK and CLK pins after [string range $text {*}$cell]"
      }
      append output [string range $text $at [expr {$pin - 1}]]
      regsub -all -line {^\s*(when|sdf_cond) : .*;$} [string range $text $pin [expr {$next - 1}]] "" gclk
      append output $gclk
      set at $next
    }
    append output [string range $text $at end]
    set stream [open $copy.new w]
    puts -nonewline $stream $output
    close $stream
    file rename -force $copy.new $copy
  }
  lappend mended $copy
}
foreach library $mended {
  read_liberty $library
}

# both levels linked flat
read_verilog $group_netlist
read_verilog $top_netlist
link_design iqc_top
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} {
    puts "FAIL inputs: the top holds no $partition"
    exit 1
  }
}

# parasitics, each copy of the partition under its own path
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $group_spef
}

# constraints of the mode on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists flat_design_only]} {
  return
}

set report [file normalize $::env(FLAT_REPORT)]
file mkdir [file dirname $report]
set failed 0
proc verdict {ok name detail} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

# every net annotated
# An output pin left open or driving no load, such as the unused carry of a full adder,
# is listed too but has no wire to extract, so only drivers with a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
  puts "FAIL parasitics: unread annotation report\n$annotation"
  exit 1
}
set unannotated {}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads == 0} {
      continue
    }
  }
  lappend unannotated $name
}
verdict [expr {[llength $unannotated] == 0 && $partial == 0}] "parasitics $corner" \
  "[llength $unannotated] drivers without parasitics, $partial partly without, [expr {$listed - [llength $unannotated]}] outputs without a load aside[expr {[llength $unannotated] ? ", such as [join [lrange $unannotated 0 4] {, }]" : ""}]"

# every endpoint timed
with_output_to_variable setup_check {check_setup -verbose -no_clock -unconstrained_endpoints -loops}
set untimed [regexp -all -line {^Warning: } $setup_check]
verdict [expr {$untimed == 0}] "constrained $mode" \
  [expr {$untimed ? [join [regexp -all -inline -line {^Warning: .*$} $setup_check] "; "] : "every register clocked, every endpoint constrained"}]

# setup is judged at the slow corner and hold at the fast one
set judged [dict get {SS max FF min} $corner]
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set detail [format "worst slack %.1f ps, %d endpoints failing, total %.1f ps" $worst $count $tns]
  if {$side eq $judged} {
    verdict [expr {$worst >= 0}] "$check $mode $corner" $detail
  } else {
    puts "note $check $mode $corner: $detail"
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report.$check.rpt
}

exit $failed
