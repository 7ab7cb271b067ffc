set netlist $::env(NETLIST)
set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBERTY
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libraries {*}[glob $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
if {[info exists ::env(MACRO_LIBS)]} {
    lappend libraries {*}$::env(MACRO_LIBS)
}
foreach library $libraries {
    read_liberty $library
}
foreach library $libraries {
    set text [exec sh -c "zcat -f $library | grep -m2 -E 'nom_(temperature|voltage)'"]
    puts "LIBERTY [file tail $library] [string map {"\n" " "} $text]"
}

# DESIGN
read_verilog $netlist
link_design $top

# LEAKAGE BY THRESHOLD
set scene [sta::cmd_scene]
array set count {}
array set leakage {}
set unknown 0
foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    } elseif {[$instance liberty_cell] ne "NULL"} {
        set vt macro
    } else {
        incr unknown
        continue
    }
    if {![info exists count($vt)]} {
        set count($vt) 0
        set leakage($vt) 0.0
    }
    incr count($vt)
    set leakage($vt) [expr {$leakage($vt) + [lindex [sta::instance_power $instance $scene] 2]}]
}
if {$unknown} {
    puts "Error: $unknown instances have no Liberty cell"
    exit 1
}
foreach vt {R L SL macro} {
    if {[info exists count($vt)]} {
        puts [format "LEAKAGE %s %d %.6f uW" $vt $count($vt) [expr {$leakage($vt) * 1e6}]]
    }
}
