# tclsh tools/eqcheck.tcl LEVEL NETLIST STAGES WORK_DIR, from the project's root
# the exit code is eqcheck's own, and only 0 is a proof
lassign $argv level netlist stages work
if {$work eq ""} {
    puts stderr "usage: tclsh tools/eqcheck.tcl LEVEL NETLIST STAGES WORK_DIR"
    exit 5
}
set root [pwd]

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# real folder with every input one folder below
file mkdir $work
set work [file normalize $work]
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs
file copy $stages [file join $inputs stages]

# libraries
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    lappend libs [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
    lappend libs [file join $lib_dir $macro.lib]
}

# netlist
# stitched chains drive scan_out, which the RTL ties low, so the port leaves the copy and the
# reference alike
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\M} $header "" header
set text [string replace $text 0 $header_end $header]
regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text
set file [open [file join $inputs net.v] w]
puts -nonewline $file $text
close $file

# reference
set gatesyn gatesyn
if {[info exists ::env(GATESYN)]} {
    set gatesyn $::env(GATESYN)
}
set reference [list $gatesyn ref --top $level -o [file join $inputs ref.v] --findings [file join $inputs ref.found]]
foreach lib $libs {
    lappend reference --lib $lib
}
if {$level eq "iqc_top"} {
    lappend reference --blackbox iqc_group
}
lappend reference --remove-port scan_out
exec {*}$reference {*}[lsort [glob rtl/*.sv]] >@ stdout 2>@ stderr

# an x that the reference holds (a read past an array's end, say) lets the netlist take any
# value there, as synthesis may
set file [open [file join $inputs ref.found]]
set findings [read $file]
close $file
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} {
    set golden_x dont_care
}

# job
# scan_en is held low because the RTL has no scan muxes, and the glitch rule is off because it
# refuses two asynchronous clocks; crossings are left to sign-off's own check
set wall 3600
if {[info exists ::env(EQ_WALL_S)]} {
    set wall $::env(EQ_WALL_S)
}
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk, ring_clk\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: 4"
puts $job "budget_wall_s: $wall"
close $job

set eqcheck eqcheck
if {[info exists ::env(EQCHECK)]} {
    set eqcheck $::env(EQCHECK)
}
cd $work
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
cd $root
if {$status} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
        exit [lindex [dict get $options -errorcode] 2]
    }
    puts stderr $message
    exit 5
}
