# Worst setup paths of a placed or routed top at one corner, with their
# logic depth and the Manhattan length from cell to cell along the path.
# Environment: LIB_FILES, ODB_FILE, SDC_FILE, PLATFORM_DIR, PATH_COUNT and,
# for a routed stage, SPEF_FILE.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

# Behind a clock tree the port delays count from the mean clock arrival.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

report_tns
report_wns
report_worst_slack -min

proc centre {pin} {
    if {[$pin is_top_level_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
    } else {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set cells {}
    set length 0.0
    set previous ""
    foreach pin $pins {
        set here [centre $pin]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
        if {![$pin is_top_level_port]} { lappend cells [get_full_name [get_cells -of_objects $pin]] }
    }
    set depth [expr {[llength [lsort -unique $cells]] - 1}]
    lappend rows [list [sta::time_sta_ui [$path_end slack]] $depth $length \
        [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
puts [format "%-9s %-6s %-10s %-60s %s" slack_ps depth length_um startpoint endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 $::env(PATH_COUNT)-1] {
    puts [format "%-9.1f %-6d %-10.0f %-60s %s" {*}$row]
}
