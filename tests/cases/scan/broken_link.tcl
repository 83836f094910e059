# the first flop of chain 5 loses its scan input, so nothing shifted in reaches scan_out[5]
read_db $::env(SCAN_DB)

set block [ord::get_db_block]

# first scan input behind a net, through any buffers that the repair put in
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [next_scan_input [$output getNet]]
        }
      }
    }
  }
  error "no scan input behind [$net getName]"
}

set link [next_scan_input [[$block findBTerm "scan_in\[5\]"] getNet]]
$link disconnect
puts "broken_link: [[$link getInst] getName] SI left open"

write_verilog $::env(SCAN_NETLIST)
