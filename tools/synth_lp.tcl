lassign $argv top sdc out
set sources [lrange $argv 3 end]
set_thread_count 4

# LIBRARIES
# Low Vt carries the design, super-low Vt is left for the paths that need it.
# The macro Liberty comes last, because the first file sets the time unit.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $nldm/fakeram_256x64.lib

set lef $env(FLOW_HOME)/platforms/asap7/lef
read_lef [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x64.lef]

# CELLS
# Only flops with a scan twin are mapped, so the scan swap finds an SDFH for each.
# The weak xp cells stay out, as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# REGISTERS
# Registers keep their RTL names and polarity, so sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Registers that load through an enable get a gate where at least eight bits
# share the enable, with at most 64 behind one gate. Synthesis ties the test
# enable of the gates that it adds low: the layout's scan stage joins it to
# scan_en, as the RTL's gates have it.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64

read_rtl -top $top -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated by rze_icg and must survive even where an enable folds to one.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv

set count [dict create L 0 SL 0 R 0 macro 0]
set area [dict create L 0.0 SL 0.0 R 0.0 macro 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        set vt macro
    }
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
}
set cells [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
set summary [open $out/summary.txt w]
puts $summary [format "%-10s %8s %12s %8s" vt cells area_um2 share]
foreach vt {L SL R} {
    puts $summary [format "%-10s %8d %12.2f %7.1f%%" $vt [dict get $count $vt] [dict get $area $vt] \
        [expr {$cells == 0 ? 0.0 : 100.0 * [dict get $count $vt] / $cells}]]
}
puts $summary [format "%-10s %8d %12.2f" macro [dict get $count macro] [dict get $area macro]]
puts $summary [format "%-10s %8d %12.2f" "std cells" $cells \
    [expr {[dict get $area L] + [dict get $area SL] + [dict get $area R]}]]
close $summary
