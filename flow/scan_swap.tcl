set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]
source [file join $flow_dir scan_procs.tcl]

read_physical $macro_lefs
read_db [file join $out_dir 1_floorplan.odb]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same threshold flavour. Flops with an asynchronous
# set or reset have no scan twin, and the plain flop behind them in a reset
# synchronizer stays unscanned with them.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set previous [source_cell [[$inst findITerm D] getNet]]
  if {$previous ne "" && [is_async_flop $previous]} {
    lappend kept "[$inst getName] $master"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] left as they are"
foreach line $kept {
  puts "  kept $line"
}
save_stage 2_scan_swap
