lassign $argv top folder sdc platform threads boxes views kept
set sources [lrange $argv 8 end]
set nldm $platform/lib/NLDM

set_thread_count $threads

# CELL LIBRARIES
# LVT is read first, so it sets the units and gives the flops and clock buffers. SLVT serves the late paths.
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# MACROS
# The SRAMs have a typical view only. A hardened slice's own view, when given, comes last.
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_2048x39.lib
foreach view $views {
    read_liberty $view
}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_2048x39.lef
flow_source $platform/setRC.tcl

# CELLS NOT TO USE
# Only DFFHQNx1 to x3 have scan twins (SDFH), so every other flop and latch is barred. Clock gates stay as the RTL
# places them, and the smallest cells are barred as in the platform, to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use -quiet fakeram_256x128

# REGISTERS
# Every register of the RTL keeps its name, value and polarity, so that sign-off can pair it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Kept modules stay whole, so that every cell of one instance carries that instance's path in a flat
# netlist and the floorplan can place it by name.
foreach module $kept {
    set_keep_hierarchy $module
}

# DESIGN
set blackboxes {}
foreach box $boxes {
    lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $folder/stages
write_netlist -flat -paths $folder/synth.v

# REPORTS
report_results > $folder/results.txt
report_cell_usage > $folder/cell_usage.txt
report_estimate -path_count 4 > $folder/estimate.txt
report_checks -path_count 40 -format end > $folder/endpoints.txt
report_checks -path_count 10 > $folder/paths.txt
report_check_types > $folder/design_rules.txt
report_self_check > $folder/self_check.txt
write_register_record $folder/registers.tsv

# CELL COUNTS
# Logic counts every standard cell but ties, as sign-off's size check does, with and without buffers.
set counts [dict create cells 0 macros 0 ties 0 buffers 0 inverters 0 registers 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    if {[string match DFF* $master]} {
        dict incr counts registers
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts ties]}]
set file [open $folder/counts.txt w]
puts $file "standard cells         [dict get $counts cells]"
puts $file "logic cells            $logic"
puts $file "logic without buffers  [expr {$logic - [dict get $counts buffers]}]"
puts $file "buffers                [dict get $counts buffers]"
puts $file "inverters              [dict get $counts inverters]"
puts $file "ties                   [dict get $counts ties]"
puts $file "registers              [dict get $counts registers]"
puts $file "macros                 [dict get $counts macros]"
puts $file [format "SLVT share             %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $file
