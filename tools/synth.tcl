# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top kodiak_rdoq

set_thread_count 8

# slow corner, three threshold flavours, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# DFFHQx4 has no scan twin, the scan flops and clock gates come only from the netlist and the scan swap,
# latches and set/reset flops have no scan twin either, and the weakest cells crowd the pins
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# the register clock gates that synthesis inserts: the test-enabled gate of the wrapper's size
unset_dont_use ICGx2_ASAP7_75t_R

# threshold mix: super-low threshold flops, clock gates and buffers are barred to keep SLVT under 35% of cells
set_dont_use {*DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_SL *BUF*_ASAP7_75t_SL}

# registers as written, in their own polarity, so the equivalence checker pairs them by name
set_reset_inputs {rst_n lite_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$rtl_files
link_design $top

# the wrapped ICG cells stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc

# Register groups of 16 bits or more that share an enable get clock gates, at most 16 flip-flops behind each
# gate. A gate's clock pin costs about as much as one or two flip-flops' clock pins and adds a branch that the
# tree builder must balance. At a minimum of 8 bits a trial gave 156 gates for 1,786 bits, against 106 gates
# for 1,608 bits at 16, so the 50 further gates would each stop fewer than four flip-flops on average. Units
# that the RTL gates as a whole (the lanes, the feed, the table entries) get no gates inside. The inserted gates'
# test enable is tied low here and joined to scan_en when the scan flip-flops are swapped in.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16 -not_behind_gates

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# cell count and threshold mix, macros aside
set counts {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    }
}
set total 0
dict for {vt count} $counts {
    incr total $count
}
set out [open $out_dir/cell_count.txt w]
puts $out [format "synthesis: %d cells (RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%), %d registers" $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}] [llength [all_registers]]]
close $out
