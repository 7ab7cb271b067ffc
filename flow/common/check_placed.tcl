set platform $::env(PLATFORM_DIR)
set failures {}

# LIBRARIES AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*] {
    read_liberty $lib
  }
}

# Macros and hardened blocks of the level
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(DEF_FILE)
source $platform/setRC.tcl

# STRICT QUERIES
# A query in the constraints that finds nothing is a failure here, where the
# timer itself only warns.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)

# UNCONSTRAINED ENDPOINTS
# Only under the layout flow's constraints, which time shift and function
# together; in the other modes scan enable is a constant.
if {$::env(CHECK_ENDPOINTS)} {
  set unconstrained 0
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {[get_property $pin slack_max] > 1e29} {
      incr unconstrained
      if {$unconstrained <= 10} {
        lappend failures "unconstrained endpoint [get_full_name $pin]"
      }
    }
  }
  puts "check: [llength [all_registers -data_pins]] register data pins and [llength [all_outputs]] outputs, $unconstrained unconstrained"
  if {$unconstrained > 10} {
    lappend failures "[expr {$unconstrained - 10}] more unconstrained endpoints"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY R90 R270 MXR90 MYR90}} {
    lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
  }
}
puts "check: $macros macros"
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net: $message"
  }
}

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check passed: [file tail $::env(SDC_FILE)], macros, placement and supplies"
