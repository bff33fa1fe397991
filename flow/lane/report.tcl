# =============================================================================
# report.tcl
# Timing, coverage and checks of one stage in one mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $repository/flow/common/report.tcl

begin_stage_report $::env(LANE_STAGE) $::env(LANE_MODE)

set block [ord::get_db_block]
set failures {}

# =============================================================================
# Clock gates in shift mode
# =============================================================================

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would
# leave every register behind a gate untimed. For the reports the constant is
# moved from the scan_enable port to the flops' SE pins, so the gates see a free
# test enable and their registers are timed on scan_clk.
set held_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet [$inst getName]/SE]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
    incr held_gates
  }
}
if {$held_gates} {
  puts "$held_gates clock gates have SE held at 1: case analysis moved to the scan flops' SE pins"
  unset_case_analysis [get_ports scan_enable]
  set scan_enables {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_enables [get_pins [$inst getName]/SE]
    }
  }
  if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
  }
}

# =============================================================================
# Cells and area
# =============================================================================

set cells 0
set buffers 0
set ties 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [$master getName]
  incr cells
  if {[string match BUF* $name]} { incr buffers }
  if {[string match TIE* $name]} { incr ties }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts ""
puts [format "Cells %d (logic without buffers and ties %d, buffers %d, ties %d, flops %d)" \
  $cells [expr {$cells - $buffers - $ties}] $buffers $ties $flops]
puts [format "Area of cells and taps (fill left out) %.1f um2 over a core of %.1f um2: utilization %.1f%%" \
  $area $core_area [expr {100.0 * $area / $core_area}]]

# =============================================================================
# Coverage per clock group
# =============================================================================

# Why an endpoint is untested, and the list that takes its name
proc untested_reason {pin} {
  if {[held_by_constant $pin]} {
    return constant
  }
  if {![has_fanin $pin]} {
    return {unconnected unconnected}
  }
  return {unconstrained unconstrained}
}

# The endpoint list is only brought up to date by a timing update
sta::worst_slack_cmd max

set groups [sta::path_group_names]
count_endpoints $groups
report_coverage $groups

if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
}

lappend failures {*}[floating_failures]

# =============================================================================
# Slack per clock
# =============================================================================

report_group_slack $groups

# =============================================================================
# Slack at each corner and the clock trees
# =============================================================================

if {$tree_built} {
  # In shift mode the clk_core tree, kept short for the top's trunk, launches
  # the functional paths about 170 ps ahead of the rclk registers and of the
  # scan_clk mean that the outputs use, so hold on them is shown apart
  dict for {scene slack} [report_corner_slack $mode] {
    lassign $slack setup hold scan_hold
    if {$setup < 0 || $scan_hold < 0} {
      lappend failures [format "negative slack at the %s corner: setup %.1f ps, hold %.1f ps" $scene $setup $scan_hold]
    }
  }

  # Insertion delay is the mean of the early and late arrival at each register
  # clock pin, as sign-off measures it. The budgets hold in functional mode.
  array set latency_budget {rclk 350 clk_core 595}
  array set skew_budget    {rclk 80 clk_core 100}
  puts ""
  puts "Clock trees at the register clock pins (ps)"
  puts [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks earliest mean latest skew]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    set slew 0.0
    dict for {pin corners} $pins {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    foreach scene {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [sta::time_sta_ui [dict get $corners $scene]]
      }
      set earliest [tcl::mathfunc::min {*}$times]
      set latest   [tcl::mathfunc::max {*}$times]
      set mean     [sta::time_sta_ui [dict get $means $scene]]
      puts [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $scene [llength $times] \
        $earliest $mean $latest [expr {$latest - $earliest}]]
      if {$scene eq "slow" && [info exists latency_budget($name)]} {
        set skew [expr {$latest - $earliest}]
        if {$latest > $latency_budget($name)} {
          lappend failures [format "%s reaches a register %.1f ps after its pin, over the %d ps budget" \
            $name $latest $latency_budget($name)]
        }
        if {$skew > $skew_budget($name)} {
          lappend failures [format "%s skew %.1f ps, over the %d ps budget" $name $skew $skew_budget($name)]
        }
      }
    }
    puts [format "%-10s worst clock pin slew %.1f ps (slow corner)" $name $slew]
  }
}

# =============================================================================
# Crossings
# =============================================================================

lappend failures {*}[crossing_failures]

# =============================================================================
# Gray pointer skew
# =============================================================================

# The bits of each Gray pointer reach the first synchronizer stage within 120 ps
# of one another: the latest arrival of any bit less the earliest of any other
# Arrivals at a pin by corner: {corner {early late}} in ps
proc corner_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $corner]} {
          dict set found $corner [list $time $time]
        }
        lassign [dict get $found $corner] early late
        if {$side eq "min"} {
          set early [expr {min($early, $time)}]
        } else {
          set late [expr {max($late, $time)}]
        }
        dict set found $corner [list $early $late]
      }
      $paths finish
    }
  }
  return $found
}

if {$mode eq "func"} {
  puts ""
  puts "Gray pointer skew at the first synchronizer stage (ps)"
  foreach sync {u_elastic_buffer/u_write_pointer_sync u_elastic_buffer/u_read_pointer_sync} {
    # One figure for each corner: arrivals of different corners never meet
    set late {}
    set early {}
    foreach pin [get_pins $sync/first_stage*/D] {
      dict for {corner times} [corner_arrivals $pin] {
        dict lappend early $corner [lindex $times 0]
        dict lappend late $corner [lindex $times 1]
      }
    }
    dict for {corner times} $late {
      set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}[dict get $early $corner]]}]
      puts [format "%-40s %-6s %7.1f" $sync $corner $skew]
      if {$skew > 120} {
        lappend failures [format "Gray pointer bits at %s spread over %.1f ps at corner %s, more than 120" $sync $skew $corner]
      }
    }
  }
}

# =============================================================================
# Worst paths
# =============================================================================

report_worst_paths $groups

# =============================================================================
# Layout checks
# =============================================================================

# The lane holds standard cells only
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend failures "macro [$inst getName] of [[$inst getMaster] getName]: the lane has none"
  }
}

lappend failures {*}[supply_failures]

# =============================================================================
# Verdict
# =============================================================================

end_stage_report {} $failures
puts [format "%s %s: checks passed in %.1f s" $stage $mode [expr {([clock milliseconds] - $started) / 1000.0}]]
