# Counts the hold buffers behind each class of the partition's input ports: the buffers
# that the repair named hold*, reached from the port through buffers alone.
set database $::env(PORT_HOLD_DB)
if {![file readable $database]} {
  puts "FAIL port hold buffers: no file $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set classes {
  crossbar {coef_* corr_*}
  tone {tone_in_* tone_out_ready}
  ring {ring_in_*}
  scan {scan_in* scan_en test_mode}
}

proc buffer_cone {net} {
  set hold 0
  set buffers 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|DLY)} $master]} {
        continue
      }
      incr buffers
      if {[string match hold* [$inst getName]]} {
        incr hold
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  list $hold $buffers
}

set total 0
dict for {class patterns} $classes {
  set ports 0
  set hold 0
  set buffers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr ports
    lassign [buffer_cone $net] port_hold port_buffers
    incr hold $port_hold
    incr buffers $port_buffers
  }
  if {$ports == 0} {
    puts "FAIL port hold buffers: no port of class $class"
    exit 1
  }
  puts [format "port hold buffers: %-8s %3d ports, %5d hold buffers, %5d buffers in all" $class $ports $hold $buffers]
  incr total $hold
}
puts "port hold buffers: all input ports, $total hold buffers"
