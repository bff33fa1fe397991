# =============================================================================
# check_targets_timing.tcl
# Clock tree and Gray pointer figures at one corner
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] ..]]
set platform   $::env(FLOW_HOME)/platforms/asap7
set corner     $::env(TARGET_CORNER)
set netlists   $::env(TARGET_NETLISTS)
set top        $::env(TARGET_TOP)
set spef       $::env(TARGET_SPEF)

if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
foreach file [concat $netlists [list $spef]] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

# =============================================================================
# Design
# =============================================================================

source $repository/flow/common/kit.tcl
read_kit_liberty {LVT RVT SLVT} $corner
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# The partition copies, "" for the partition alone
set lanes {}
if {$top eq "egret_lane"} {
  set lanes [list ""]
} else {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "egret_lane"} {
      lappend lanes "[get_full_name $cell]/"
    }
  }
}
# With the top, the SPEF is the merged one, which holds each net that crosses
# into a partition as one network
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {$partial} {
  error "$partial drivers carry parasitics that miss some of their loads"
}

# The level's own functional constraints give the clocks, the case analysis
# that selects the functional clocks and the derates
set ::clock_tree_built 1
source $repository/sdc/${top}_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# =============================================================================
# Clock sinks
# =============================================================================

# The edge at which a register's clock pin acts, "" for none
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Register clock pins and the SRAMs' clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set edge [active_edge [lindex [$pin vertices] 0]]
  if {$edge ne ""} {
    lappend sinks [list $pin $edge]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "fakeregfile_128x64"} continue
  foreach name {rclk wclk} {
    lappend sinks [list [get_pins [get_full_name $cell]/$name] rise]
  }
}

# The largest number of sinks on one net tells whether a tree was built
array set net_sinks {}
foreach sink $sinks {
  set pin [lindex $sink 0]
  set net [get_full_name [get_nets -of_objects $pin]]
  foreach clock [get_property $pin clocks] {
    incr net_sinks([get_name $clock],$net)
  }
}
array set largest {}
foreach key [array names net_sinks] {
  set clock [lindex [split $key ,] 0]
  if {![info exists largest($clock)] || $net_sinks($key) > $largest($clock)} {
    set largest($clock) $net_sinks($key)
  }
}
set tree_built 1
foreach clock [array names largest] {
  if {$largest($clock) > $::env(TARGET_TREE_FANOUT)} {
    set tree_built 0
  }
}

# =============================================================================
# Gray pointers
# =============================================================================

# Bound: the longest path from a pointer register's clock pin to its first
# synchronizer stage, clock latency left out, found as the slack against a
# bound of the same form as the partition's own. Skew: for any two bits, the
# latest arrival of one at its first stage less the earliest of the other,
# both with the constraints' derates, with the launch clock path that the two
# share counted once. Without a tree the clocks are left ideal here, since an
# unbuffered clock net says nothing.
if {!$tree_built} {
  unset_propagated_clock [all_clocks]
}

# The latest (max) or earliest (min) path at a pin: {arrival pins clock edge},
# pins from the clock source on
proc extreme_path {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
      set arrival [$path arrival]
      if {![llength $found] || ($side eq "max" ? $arrival > [lindex $found 0] : $arrival < [lindex $found 0])} {
        set found [list $arrival [lreverse [$path pins]] $clock $mark]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    error "no arrival at [get_full_name $pin]"
  }
  return $found
}

# The launch clock part of a path's pins, up to the register's clock pin
proc launch_clock_pins {pins} {
  set part {}
  foreach pin $pins {
    lappend part $pin
    if {[get_property $pin is_register_clock]} {
      return $part
    }
  }
  error "the path to [get_full_name [lindex $pins end]] passes no register clock pin"
}

# The spread between the latest and earliest arrival of a clock edge at a pin
# of its tree, the least over the pin's transitions
proc clock_spread {pin clock mark} {
  set vertex [lindex [$pin vertices] 0]
  set spread ""
  foreach transition {rise fall} {
    set times {}
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]
            && $name eq $clock && $edge eq $mark} {
          dict lappend times $side [$path arrival]
        }
      }
      $paths finish
    }
    if {[dict exists $times max] && [dict exists $times min]} {
      set value [expr {[tcl::mathfunc::max {*}[dict get $times max]] - [tcl::mathfunc::min {*}[dict get $times min]]}]
      set spread [expr {$spread eq "" ? $value : min($spread, $value)}]
    }
  }
  if {$spread eq ""} {
    error "no arrival of $clock at [get_full_name $pin] on both sides"
  }
  return $spread
}

# The last pin that two launch clock paths share, "" for none
proc common_pin {first second} {
  set common ""
  foreach one $first other $second {
    if {$one eq "" || $other eq "" || [get_full_name $one] ne [get_full_name $other]} break
    set common $one
  }
  return $common
}

proc pointer_figures {lane kind launch capture limit} {
  global tree_built
  set cells [get_cells -quiet $lane$launch]
  set pins [get_pins -quiet $lane$capture]
  if {![llength $cells] || [llength $pins] != [llength $cells]} {
    error "$lane: [llength $cells] $kind pointer registers and [llength $pins] first synchronizer stages"
  }
  set_max_delay $limit -ignore_clock_latency -from $cells -to $pins
  set bound -1e30
  foreach pin $pins {
    set ends [find_timing_paths -from $cells -to $pin -path_delay max -group_path_count 1]
    if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
      error "no bounded path from the $kind pointer to [get_full_name $pin]"
    }
    set bound [expr {max($bound, $limit - [sta::time_sta_ui [[lindex $ends 0] slack]])}]
  }

  # Latest and earliest arrival of each bit, and its launch clock path
  set late {}
  set early {}
  set launch_edges {}
  foreach pin $pins {
    foreach side {max min} {
      lassign [extreme_path $pin $side] arrival path_pins clock mark
      if {"$clock $mark" ni $launch_edges} {
        lappend launch_edges "$clock $mark"
      }
      set entry [list $arrival [launch_clock_pins $path_pins] [get_full_name $pin]]
      if {$side eq "max"} {
        lappend late $entry
      } else {
        lappend early $entry
      }
    }
  }
  if {[llength $launch_edges] != 1} {
    error "$lane: the $kind pointer bits are launched by [join $launch_edges {, }], not one clock edge"
  }
  lassign [lindex $launch_edges 0] clock mark

  # Every pair of bits, a bit with itself too, with the spread of their
  # shared clock path taken off
  set skew -1e30
  set worst {}
  foreach latest $late {
    lassign $latest late_arrival late_clock late_name
    foreach earliest $early {
      lassign $earliest early_arrival early_clock early_name
      set common [common_pin $late_clock $early_clock]
      if {$common ne ""} {
        set credit [clock_spread $common $clock $mark]
      } elseif {!$tree_built} {
        set credit 0.0
      } else {
        error "the launch clock paths to $late_name and $early_name share no pin"
      }
      set value [expr {$late_arrival - $early_arrival - $credit}]
      if {$value > $skew} {
        set skew $value
        set worst [list $late_name $early_name [expr {$common eq "" ? "none" : [get_full_name $common]}] $credit]
      }
    }
  }
  set skew [sta::time_sta_ui $skew]
  set pessimistic [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}[lmap entry $late {lindex $entry 0}]] \
    - [tcl::mathfunc::min {*}[lmap entry $early {lindex $entry 0}]]}]]
  lassign $worst late_name early_name common credit
  puts [format "Pointer skew %s %s: %.1f ps, %s late against %s early, shared clock path to %s (%.1f ps)" \
    [expr {$lane eq "" ? "lane" : [string trimright $lane /]}] $kind $skew $late_name $early_name $common \
    [sta::time_sta_ui $credit]]
  puts [format "TARGET pointer %s %s %d %.1f %.1f %.1f" [expr {$lane eq "" ? "lane" : [string trimright $lane /]}] \
    $kind [llength $pins] $bound $skew $pessimistic]
}

foreach lane $lanes {
  pointer_figures $lane write u_elastic_buffer/write_gray_falling* \
    u_elastic_buffer/u_write_pointer_sync/first_stage*/D $::env(TARGET_WRITE_BOUND)
  pointer_figures $lane read u_elastic_buffer/read_gray* \
    u_elastic_buffer/u_read_pointer_sync/first_stage*/D $::env(TARGET_READ_BOUND)
}

# =============================================================================
# Clock trees
# =============================================================================

# Nominal delays: the derates of the constraints would count on-chip variation
# into the tree's skew
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

# The latest latency at a clock pin from each clock's source edge
proc pin_latencies {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

array set latest {}
array set earliest {}
array set count {}
foreach sink $sinks {
  lassign $sink pin edge
  dict for {clock time} [pin_latencies $pin $edge] {
    set time [sta::time_sta_ui $time]
    if {![info exists count($clock)]} {
      set latest($clock) $time
      set earliest($clock) $time
      set count($clock) 0
    }
    set latest($clock) [expr {max($latest($clock), $time)}]
    set earliest($clock) [expr {min($earliest($clock), $time)}]
    incr count($clock)
  }
}

foreach clock [array names count] {
  if {![info exists largest($clock)]} {
    error "clock $clock has sinks with a latency and none on a net"
  }
  puts [format "TARGET clock %s %d %.1f %.1f %d" $clock $count($clock) $latest($clock) \
    [expr {$latest($clock) - $earliest($clock)}] $largest($clock)]
}
puts "TARGET tree $tree_built"
puts "TARGET done"
