# =============================================================================
# report.tcl
# Timing, coverage and checks of one top stage in one mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $repository/flow/common/report.tcl

begin_stage_report $::env(TOP_STAGE) $::env(TOP_MODE)

# Slack and clock budget misses are reported and keep the database, since
# sign-off and the own checks judge them on the routed design. Structural
# faults remove it.
set block [ord::get_db_block]
set failures {}
set misses {}

# =============================================================================
# Cells and area
# =============================================================================

set cells 0
set buffers 0
set ties 0
set flops 0
set area 0.0
set taps 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $size}]
    continue
  }
  if {![string match CORE* [$master getType]]} continue
  # Fillers and decaps, placed from detailed routing on, are not logic
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set name [$master getName]
  incr cells
  set area [expr {$area + $size}]
  if {[string match BUF* $name]} { incr buffers }
  if {[string match TIE* $name]} { incr ties }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
}

# The floorplan records the core area of the L on the block
set die [$block getDieArea]
set core_area [odb::dbDoubleProperty_find $block core_area_um2]
if {$core_area eq "NULL"} {
  utl::error FLW 830 "the database holds no core area of the L"
}
set core_area [$core_area getValue]
puts ""
puts [format "Cells %d (logic without buffers and ties %d, buffers %d, ties %d, flops %d)" \
  $cells [expr {$cells - $buffers - $ties}] $buffers $ties $flops]
puts [format "Cells %.1f um2, taps %.1f um2, macros %.1f um2 over an L core of %.1f um2: utilization %.1f%%" \
  $area $taps $macro_area $core_area [expr {100.0 * ($area + $taps + $macro_area) / $core_area}]]

# =============================================================================
# Coverage per clock group
# =============================================================================

# Whether something drives the net of a pin or an output port
proc is_driven {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set net [[$block findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# The endpoint list is only brought up to date by a timing update
sta::worst_slack_cmd max

# The timer's own list of what lacks a constraint, as check_setup gives it
proc check_findings {flags} {
  set names {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    lappend names {*}[lrange $finding 1 end]
  }
  return $names
}
set unconstrained_endpoints {}
foreach name [check_findings {0 0 0 0 1 0 0}] {
  dict set unconstrained_endpoints $name 1
}

# Whether a path that ends at the pin would be checked there
proc has_check {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup recovery "latch setup"}} {
      return 1
    }
  }
  return 0
}

# A port without a delay passes when a delay limit bounds it (a raw reset) or
# when case analysis blocks every path from it to a check (a clock port of
# another mode, whose paths end at its test clock mux)
foreach {kind flags side} {
  "inputs without a delay or bound"  {1 0 0 0 0 0 0} -from
  "outputs without a delay or bound" {0 1 0 0 0 0 0} -to
} {
  set open {}
  foreach name [check_findings $flags] {
    set port [get_ports $name]
    if {[llength [find_timing_paths $side $port -path_delay min_max]]} continue
    foreach end [find_timing_paths $side $port -path_delay max -unconstrained -group_path_count 1000] {
      if {[has_check [$end pin]]} {
        lappend open $name
        break
      }
    }
  }
  if {[llength $open]} {
    lappend failures "[llength $open] $kind, first [lrange $open 0 9]"
  }
}
set unclocked [check_findings {0 0 0 1 0 0 0}]
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers without a clock, first [lrange $unclocked 0 9]"
}

# Why an endpoint is untested, and the list that takes its name
proc untested_reason {pin} {
  if {[held_by_constant $pin]} {
    return constant
  }
  if {![is_driven $pin]} {
    return {unconnected unconnected}
  }
  # Cut by this mode's exceptions; the other mode must time it
  if {[dict exists $::unconstrained_endpoints [get_full_name $pin]]} {
    return {excepted unconstrained}
  }
  # A port with a delay and no slack: an exception cuts it
  if {[get_property $pin is_port]} {
    return excepted
  }
  # A macro pin that ends a path without a check of its own: the SRAM's
  # write clock, or a partition output the top leaves unused
  return no_check
}

set groups [sta::path_group_names]
count_endpoints $groups
report_coverage $groups

# An endpoint that this mode's exceptions leave unconstrained must be timed in
# the other mode. The functional report runs first and leaves its list for the
# shift report, which judges both.
set untimed_file $build/reports/$stage.func.untimed
if {$mode eq "func"} {
  set file [open $untimed_file w]
  puts $file [join $unconstrained "\n"]
  close $file
} else {
  if {![file exists $untimed_file] || [file mtime $untimed_file] < [file mtime $build/$stage.odb]} {
    utl::error FLW 833 "$untimed_file is missing or older than the stage: run the functional report first"
  }
  set file [open $untimed_file]
  set in_func {}
  foreach name [split [string trim [read $file]] "\n"] {
    dict set in_func $name 1
  }
  close $file
  set both {}
  foreach name $unconstrained {
    if {[dict exists $in_func $name]} {
      lappend both $name
    }
  }
  if {[llength $both]} {
    lappend failures "[llength $both] endpoints unconstrained in both modes, first [lrange $both 0 9]"
  }
}

lappend failures {*}[floating_failures]

# =============================================================================
# Slack per clock
# =============================================================================

report_group_slack $groups

# =============================================================================
# Slack at each corner and the clock trees
# =============================================================================

# Worst and total slack of every clock at one scene: {group {worst total}}
proc group_slack {scene side} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set group [expr {[$path_end is_path_delay] ? "path delay" : [get_name [$path_end target_clk]]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $found $group]} {
      dict set found $group [list $slack 0.0]
    }
    lassign [dict get $found $group] worst total
    dict set found $group [list [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}]]
  }
  return $found
}

if {$tree_built} {
  puts ""
  puts "Slack by clock and corner (ps)"
  puts [format "%-12s %-6s %9s %11s %9s %11s" group corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene {slow fast} {
    set setup [group_slack $scene max]
    set hold  [group_slack $scene min]
    foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
      set row [list $group $scene]
      foreach table [list $setup $hold] {
        if {[dict exists $table $group]} {
          lassign [dict get $table $group] worst total
          lappend row [format %.1f $worst] [format %.1f $total]
        } else {
          lappend row - -
        }
      }
      puts [format "%-12s %-6s %9s %11s %9s %11s" {*}$row]
    }
  }

  dict for {scene slack} [report_corner_slack $mode] {
    lassign $slack setup hold scan_hold
    if {$setup < 0 || $scan_hold < 0} {
      lappend misses [format "negative slack at the %s corner: setup %.1f ps, hold %.1f ps" \
        $scene $setup [expr {min($hold, $scan_hold)}]]
    }
  }

  # Insertion delay is the mean of the early and late arrival at each clock
  # pin, as sign-off measures it. A partition's registers are reached through
  # its own tree, whose range its views give. The budgets hold in functional
  # mode at SS, over both levels.
  set sram_clock_pins [get_pins -quiet {u_hist_ram*/u_macro/wclk u_hist_ram*/u_macro/rclk}]
  array set latency_budget {rclk 350 clk_core 595}
  array set skew_budget    {rclk 80 clk_core 100}
  set internal [dict create clk_core [partition_insertion_range clk_core] rclk [partition_insertion_range rclk]]
  puts ""
  puts "Clock trees at the clock pins (ps), partition registers from the partition pins and views"
  puts [format "%-10s %-20s %-6s %6s %8s %8s %8s %8s" clock sinks corner count earliest mean latest skew]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    set arrival_groups {}
    if {[dict size $pins]} {
      set slew 0.0
      set times {}
      dict for {pin corners} $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        dict for {scene seconds} $corners {
          dict lappend times $scene [sta::time_sta_ui $seconds]
        }
      }
      dict set arrival_groups "top registers" $times
    }

    # The partition pins of this clock, and the registers behind them
    set kind ""
    if {$name eq "clk_core"} {
      set kind clk_core
    } elseif {[regexp {^rclk(\d)$} $name -> lane]} {
      set kind rclk
    }
    if {$mode eq "func" && $kind ne ""} {
      set lane_pins [expr {$kind eq "clk_core" ? [get_pins u_lane*/clk_core] : [get_pins u_lane$lane/rclk]}]
      set at_pins {}
      set inside {}
      foreach pin $lane_pins {
        dict for {scene time} [rising_arrival $pin] {
          dict lappend at_pins $scene $time
          lassign [dict get $internal $kind $scene] least most
          dict lappend inside $scene [expr {$time + $least}] [expr {$time + $most}]
        }
      }
      dict set arrival_groups "partition pins" $at_pins
      dict set arrival_groups "partition registers" $inside
    }
    if {$mode eq "func" && $name eq "clk_core"} {
      set at_srams {}
      foreach pin $sram_clock_pins {
        dict for {scene time} [rising_arrival $pin] {
          dict lappend at_srams $scene $time
        }
      }
      dict set arrival_groups "SRAM clock pins" $at_srams
    }

    foreach scene {slow fast} {
      set all {}
      dict for {group times} $arrival_groups {
        if {![dict exists $times $scene]} continue
        set values [dict get $times $scene]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest   [tcl::mathfunc::max {*}$values]
        set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-10s %-20s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $group $scene [llength $values] \
          $earliest $mean $latest [expr {$latest - $earliest}]]
        if {$group ne "partition pins"} {
          lappend all {*}$values
        }
      }
      if {![llength $all]} continue
      set earliest [tcl::mathfunc::min {*}$all]
      set latest   [tcl::mathfunc::max {*}$all]
      if {[dict size $arrival_groups] > 1} {
        puts [format "%-10s %-20s %-6s %6s %8.1f %8s %8.1f %8.1f" $name "both levels" $scene - \
          $earliest - $latest [expr {$latest - $earliest}]]
      }
      if {$scene eq "slow" && $mode eq "func" && $kind ne ""} {
        if {$latest > $latency_budget($kind)} {
          lappend misses [format "%s reaches a register %.1f ps after its port, over the %d ps budget" \
            $name $latest $latency_budget($kind)]
        }
        if {$latest - $earliest > $skew_budget($kind)} {
          lappend misses [format "%s skew %.1f ps over both levels, over the %d ps budget" \
            $name [expr {$latest - $earliest}] $skew_budget($kind)]
        }
      }
    }
    if {[dict exists $arrival_groups "top registers"]} {
      puts [format "%-10s worst clock pin slew %.1f ps (slow corner)" $name $slew]
    }
  }
}

# =============================================================================
# Crossings
# =============================================================================

lappend failures {*}[crossing_failures]

# =============================================================================
# Worst paths
# =============================================================================

report_worst_paths $groups

# =============================================================================
# Layout checks
# =============================================================================

# The partitions and SRAMs stand fixed in R0, inside the die and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name is in [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 16} {
  lappend failures "[llength $macros] macros placed, not 8 partitions and 8 SRAMs"
}

# Once stitched, every scan output has exactly one driver
if {$stage_number >= 6} {
  foreach fault [scan_output_faults] {
    lappend failures "scan output: $fault"
  }
}

lappend failures {*}[supply_failures]

# =============================================================================
# Verdict
# =============================================================================

end_stage_report $misses $failures
puts "$stage $mode: checks passed"
