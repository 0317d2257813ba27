set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# slow corner, the level's threshold voltages (SYNTH_VTS), rvt and lvt unless
# it names others: lvt gives the speed, rvt the leakage where paths have slack.
set vts {RVT LVT}
if {[info exists ::env(SYNTH_VTS)] && $::env(SYNTH_VTS) ne ""} {
    set vts $::env(SYNTH_VTS)
}
set cell_libs {}
foreach vt $vts {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*.lib*]]
    }
}
read_liberty {*}$cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# barred cells
# the flops must all have a scan twin (DFFHQN to SDFH), and the smallest
# cells are barred for pin access as the platform does.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

read_rtl -top trg {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_verilog $out_dir/trg.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
