# gatesyn tools/synth.tcl LEVEL OUT_DIR, from the project's root
lassign $argv level out
file mkdir $out

# libraries
# the first Vt gives the units, the flops and the tie cells; the macros come last
set vt_list {LVT RVT SLVT}
if {[info exists ::env(SYNTH_VT)] && [string trim $::env(SYNTH_VT)] ne ""} {
    set vt_list $::env(SYNTH_VT)
}
set suffix [dict create LVT L RVT R SLVT SL]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
if {$level eq "iqc_group"} {
    set macros {fakeram_256x128 fakeram_256x64}
} else {
    set macros {fakeram7_64x256 fakeram7_128x64}
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# cells
set first [dict get $suffix [lindex $vt_list 0]]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL*}
# every flop must have a scan twin for the swap after the floorplan, so DFFHQx4 and DFFLQx4
# are barred. DFFASRHQNx1 has no twin either but stays, as the reset synchronizers' clearing
# stages need it and are left out of the chains.
lappend barred DFFHQx4* DFFLQx4*
foreach vt [lrange $vt_list 1 end] {
    lappend barred DFF*_ASAP7_75t_[dict get $suffix $vt]
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L]

# registers
# registers keep their names, polarity and duplicates, so the sign-off check against the RTL
# can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# port budgets count from the mean clock arrival at the registers, so the clock tree's depth
# is not charged to port paths
set_layout_estimate -figures {latency 0}

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# design
set sources [lsort [glob rtl/*.sv]]
if {$level eq "iqc_top"} {
    read_rtl -top iqc_top -blackbox iqc_group {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# iqc_clock_gate names its cell u_icg; one whose enable is constant would be dropped
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

# results
write_netlist $out/synth.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

# threshold voltage share of the standard cells
set counts [dict create]
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set file [open $out/vt_share.txt w]
puts $file "standard cells $total"
dict for {vt count} $counts {
    puts $file [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $file
