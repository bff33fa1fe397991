# =============================================================================
# report.tcl
# Timing, coverage and checks of one stage in one mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(LANE_STAGE)
set mode  $::env(LANE_MODE)
set stage_number [expr {$stage eq "final" ? 11 : [scan $stage %d]}]
set tree_built [expr {$stage_number >= 8}]

# From the clock trees on, hold is also reported at the fast corner
if {$tree_built} {
  source [file join [file dirname [info script]] corners.tcl]
  load_fast_corner
}

open_stage $stage

# With a tree the wires are counted before the SDC is read, since its port
# delays refer to the registers' mean clock arrival
if {$tree_built} {
  set parasitics [load_parasitics $stage]
  set ::clock_tree_built 1
}
read_constraints $mode

file mkdir $build/reports
utl::teeFileBegin $build/reports/$stage.$mode.rpt
if {$tree_built} {
  puts "Stage $stage, mode $mode, slow corner (SS, 0.63 V, 100 C) and fast corner (FF, 0.77 V, 0 C)"
  puts "Parasitics $parasitics, clocks propagated"
} else {
  puts "Stage $stage, mode $mode, slow corner (SS, 0.63 V, 100 C)"
  if {[is_placed]} {
    estimate_parasitics -placement
    puts "Parasitics estimated from placement"
  } else {
    puts "No placement yet: wires are not counted"
  }
}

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

# The domain of an endpoint: the clock at its register's clock pin, or the port
proc endpoint_domain {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $clock_pin is_register_clock]} {
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks]} {
        return [get_name [lindex $clocks 0]]
      }
    }
  }
  return unclocked
}

# An endpoint that a constant holds, or whose every arc onward a constant on
# another input of the cell blocks (an AND with a tied-low input)
proc held_by_constant {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  if {[get_property $pin is_port]} {
    return 0
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set arcs 0
  set blocked 0
  while {[$edges has_next]} {
    set edge [$edges next]
    incr arcs
    if {[$edge is_disabled_constant]} {
      incr blocked
    }
  }
  $edges finish
  return [expr {$arcs > 0 && $blocked == $arcs}]
}

# An endpoint that nothing drives, such as SI before the chains are stitched
proc has_fanin {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

# The endpoint list is only brought up to date by a timing update
sta::worst_slack_cmd max

set groups [sta::path_group_names]
array set checked {}
array set violated {}
array set untested {}
set unconstrained {}
set unconnected {}
foreach pin [sta::endpoints] {
  set hit 0
  foreach group $groups {
    set slack [sta::endpoint_slack $pin $group max]
    if {$slack < 1e20} {
      set hit 1
      incr checked($group)
      if {$slack < 0} { incr violated($group) }
    }
  }
  if {$hit} continue
  set domain [endpoint_domain $pin]
  if {[held_by_constant $pin]} {
    incr untested($domain,constant)
  } elseif {![has_fanin $pin]} {
    incr untested($domain,unconnected)
    lappend unconnected [get_full_name $pin]
  } else {
    incr untested($domain,unconstrained)
    lappend unconstrained [get_full_name $pin]
  }
}

# Coverage per mode and the worst path per clock follow Timing Report Basics,
# sections 4 (report_analysis_coverage) and 5 (path groups). OpenSTA has no
# coverage report, so every endpoint is counted here as checked or untested.
puts ""
puts "Setup coverage by path group (endpoints)"
puts [format "%-14s %9s %9s %9s" group checked met violated]
foreach group $groups {
  if {![info exists checked($group)]} continue
  set bad [expr {[info exists violated($group)] ? $violated($group) : 0}]
  puts [format "%-14s %9d %9d %9d" $group $checked($group) [expr {$checked($group) - $bad}] $bad]
}
puts ""
puts "Untested endpoints by domain"
puts [format "%-14s %-14s %9s" domain reason endpoints]
foreach key [lsort [array names untested]] {
  lassign [split $key ,] domain reason
  puts [format "%-14s %-14s %9d" $domain $reason $untested($key)]
}
if {![array size untested]} {
  puts "none"
}

if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
}

# Scan inputs wait for their chain until stitching, and nothing else may float
set floating {}
foreach name $unconnected {
  if {$stage_number < 6 && [regexp {/SI$} $name]} continue
  lappend floating $name
}
if {[llength $floating]} {
  lappend failures "[llength $floating] endpoints have no driver, first [lrange $floating 0 9]"
}

# =============================================================================
# Slack per clock
# =============================================================================

puts ""
puts "Setup slack by path group (ps)"
puts [format "%-14s %9s %11s" group WNS TNS]
foreach group $groups {
  if {![info exists checked($group)]} continue
  set worst 1e30
  set total 0.0
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $group max]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts [format "%-14s %9.1f %11.1f" $group $worst $total]
}

puts ""
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# =============================================================================
# Slack at each corner and the clock trees
# =============================================================================

if {$tree_built} {
  puts ""
  puts "Slack by corner (ps)"
  puts [format "%-8s %9s %11s %9s %11s %11s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "functional"]
  foreach scene {slow fast} {
    set setup [scene_slack $scene max]
    set hold  [scene_slack $scene min]

    # In shift mode every scan flop takes SI, so hold on a flop's D pin or at an
    # output only concerns a functional path. Those are shown apart: the
    # clk_core tree, kept short for the top's trunk, launches them about 170 ps
    # ahead of the rclk registers and of the scan_clk mean that the outputs use.
    set scan_hold 1e30
    set functional_hold 1e30
    set functional_ends 0
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set slack [sta::time_sta_ui [$path_end slack]]
      set pin [$path_end pin]
      set functional 0
      if {$mode eq "shift"} {
        if {[$path_end is_output_delay]} {
          set functional 1
        } elseif {[get_property $pin lib_pin_name] eq "D" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set functional 1
        }
      }
      if {$functional} {
        set functional_hold [expr {min($functional_hold, $slack)}]
        incr functional_ends
      } else {
        set scan_hold [expr {min($scan_hold, $slack)}]
      }
    }
    puts [format "%-8s %9.1f %11.1f %9.1f %11.1f %11s" $scene $setup [scene_tns $scene max] \
      $hold [scene_tns $scene min] [expr {$functional_ends ? [format %.1f $functional_hold] : "-"}]]
    if {$setup < 0 || $scan_hold < 0} {
      lappend failures [format "negative slack at the %s corner: setup %.1f ps, hold %.1f ps" $scene $setup $scan_hold]
    }
    if {$functional_ends} {
      puts [format "Not met: hold on %d functional endpoints in shift mode, worst %.1f ps at the %s corner" \
        $functional_ends $functional_hold $scene]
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
        if {$latest > $latency_budget($name)} {
          lappend failures [format "%s reaches a register %.1f ps after its pin, over the %d ps budget" \
            $name $latest $latency_budget($name)]
        }
        if {$latest - $earliest > $skew_budget($name)} {
          lappend failures [format "%s skew %.1f ps, over the %d ps budget" \
            $name [expr {$latest - $earliest}] $skew_budget($name)]
        }
      }
    }
    puts [format "%-10s worst clock pin slew %.1f ps (slow corner)" $name $slew]
  }
}

# =============================================================================
# Crossings
# =============================================================================

# Every path between two clocks must end on a set_max_delay, and none may keep a
# hold check
set clocks [all_clocks]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    set from_name [get_name $from]
    set to_name [get_name $to]
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {![$path_end is_path_delay]} {
        lappend failures "unbounded crossing $from_name to $to_name at [get_full_name [$path_end pin]]"
      }
    }
    foreach path_end [find_timing_paths -from $from -to $to -path_delay min \
                        -group_path_count 100000 -endpoint_path_count 1] {
      lappend failures "crossing $from_name to $to_name keeps a hold check at [get_full_name [$path_end pin]]"
    }
  }
}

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

foreach group $groups {
  if {![info exists checked($group)]} continue
  puts ""
  puts "Worst setup path in group $group"
  report_checks -path_delay max -path_group [list $group] -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# =============================================================================
# Layout checks
# =============================================================================

# The lane holds standard cells only
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend failures "macro [$inst getName] of [[$inst getMaster] getName]: the lane has none"
  }
}

# Every supply pin is on its supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
}
utl::teeFileEnd

if {[llength $failures]} {
  utl::error FLW 910 "$stage $mode: [llength $failures] checks failed"
}
puts [format "%s %s: checks passed in %.1f s" $stage $mode [expr {([clock milliseconds] - $started) / 1000.0}]]
