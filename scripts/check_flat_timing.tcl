# =============================================================================
# check_flat_timing.tcl
# Flat timing of both levels in one mode and corner
# =============================================================================

set repository    [file normalize [file join [file dirname [info script]] ..]]
set platform      $::env(FLOW_HOME)/platforms/asap7
set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set lane_netlist  $::env(FLAT_LANE_NETLIST)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set spef          $::env(FLAT_SPEF)
set constraints   $::env(FLAT_CONSTRAINTS)
set sdc           $constraints/egret_cdr_$mode.sdc
set partition_sdc $constraints/egret_lane_$mode.sdc
set ideal         [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]

foreach file [list $lane_netlist $top_netlist $spef $sdc $partition_sdc] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}

# =============================================================================
# Design
# =============================================================================

# One corner in the session, every threshold flavour of it
source $repository/flow/common/kit.tcl
read_kit_liberty {LVT RVT SLVT} $corner
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $lane_netlist
read_verilog $top_netlist
link_design egret_cdr

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "egret_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
if {![llength $lanes]} {
  error "$top_netlist places no egret_lane"
}
if {[lsort $lanes] ne [lsort $::env(FLAT_LANES)]} {
  error "the parasitics were merged for $::env(FLAT_LANES), but $top_netlist places $lanes"
}

# The merged parasitics hold each net that crosses into a partition as one
# network, under the top's net, which the timer looks a driver's parasitics up
# by. A partially annotated driver means a part of such a net is missing.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listed partial]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}

# A driver whose net has no load, such as an unread input, needs no parasitics.
# The loads are counted on the timing graph, since a pin's own net holds no
# loads across a partition boundary.
proc load_count {name} {
  set count 0
  foreach vertex [[sta::get_port_pin_error driver $name] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

set names [split [string trim $listed] "\n"]
if {[llength $names] != $unannotated} {
  error "report_parasitic_annotation counts $unannotated unannotated drivers and lists [llength $names]"
}
set loaded_unannotated 0
foreach name $names {
  set name [string trim $name]
  if {[load_count $name]} {
    incr loaded_unannotated
    puts "Unannotated driver with loads: $name"
  }
}
puts "FLAT lanes [llength $lanes]"
puts "FLAT unannotated $loaded_unannotated"
puts "FLAT unloaded_unannotated [expr {$unannotated - $loaded_unannotated}]"
puts "FLAT partially_annotated $partial"
if {$partial} {
  regexp {Found \d+ partially unannotated drivers.*} $annotation listing
  puts [join [lrange [split $listing "\n"] 0 20] "\n"]
}

# =============================================================================
# Constraints
# =============================================================================

namespace eval flat {
  variable converted 0
  variable top_applied 0
}

# Names of clocks, ports, cells and pins
proc flat::names {objects} {
  set names {}
  foreach object $objects {
    if {[string match _*_p_* $object]} {
      lappend names [get_full_name $object]
    } else {
      lappend names $object
    }
  }
  return $names
}

# An exception as the log gives it, with the count and names of each list
proc flat::describe {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[string match _*_p_* [lindex $argument 0]]} {
      set names [flat::names $argument]
      lappend words "\[[llength $names]\] {[join $names]}"
    } else {
      lappend words $argument
    }
  }
  return [join $words]
}

# Every exception goes to the log as applied
proc flat::apply {origin command arguments} {
  puts "Exception applied, $origin: [flat::describe $command $arguments]"
  eval [linsert $arguments 0 ::flat::original_$command]
}

# The top's exceptions that end on a partition pin would be dropped, because a
# hierarchical pin is no endpoint in a flat netlist. They are read as passing
# through that pin, which bounds the whole path into the partition.
proc flat::hierarchical_pins {objects} {
  set found 0
  foreach object $objects {
    if {[string match *_p_Pin $object] && [get_property $object is_hierarchical]} {
      incr found
    }
  }
  return $found
}

proc flat::exception {command arguments} {
  variable top_applied
  set index [lsearch -exact $arguments -to]
  if {$index >= 0} {
    set objects [lindex $arguments [expr {$index + 1}]]
    set found [flat::hierarchical_pins $objects]
    if {$found && $found != [llength $objects]} {
      error "$command mixes partition pins and endpoints after -to"
    }
    if {$found} {
      lset arguments $index -through
      incr flat::converted $found
    }
  }
  incr top_applied
  flat::apply [file tail $::sdc] $command $arguments
}

# OpenSTA reads its caller's command as a list, so these wrappers call on
# with eval and never with {*}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command ::flat::original_$command
  proc ::$command {args} "flat::exception $command \$args"
}

# A built tree moves the port budgets to the registers' mean arrival
if {!$ideal} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {source $sdc} message]
set text [sta::redirect_string_end]
puts $text
if {$failed} {
  error "$sdc: $message"
}

# The lane number of a partition copy
proc flat::lane_number {lane} {
  if {![regexp {^u_lane(\d+)$} $lane -> number]} {
    error "partition copy $lane has no lane number"
  }
  return $number
}

# A PHY budget other than the SDC's, to test the check
set phy_budget [expr {[info exists ::env(FLAT_PHY_BUDGET)] ? $::env(FLAT_PHY_BUDGET) : ""}]
if {$phy_budget ne "" && $mode eq "func"} {
  foreach lane $lanes {
    set number [flat::lane_number $lane]
    set outside [at_mean_arrival rclk$number]
    set_input_delay  {*}$outside -max $phy_budget [get_ports phy${number}_symbols*]
    set_output_delay {*}$outside -max $phy_budget [get_ports "phy${number}_phase* phy${number}_threshold*"]
  }
  puts "PHY budgets set to $phy_budget ps"
}
puts "FLAT sdc_warnings [regexp -all -line {^Warning} $text]"
puts "FLAT converted $flat::converted"
puts "FLAT top_exceptions $flat::top_applied"

# =============================================================================
# Partition exceptions
# =============================================================================

# The top's constraints know nothing of the crossings inside a partition, so
# each copy takes every exception of the partition's own SDC, its names under
# the copy's instance. Every other command of that file is ignored, and one
# not listed stops the check.
set partition_ignored {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
  set_driving_cell set_load set_input_delay set_output_delay all_inputs all_outputs all_clocks
  source at_mean_arrival}

proc flat::ignore {args} {
  return ""
}

proc flat::count_exception {args} {
  variable stated
  incr stated
  return ""
}

proc flat::partition_port {args} {
  set markers {}
  foreach pattern [lindex $args end] {
    lappend markers partition_port:$pattern
  }
  return $markers
}

proc flat::partition_objects {command instance args} {
  set patterns {}
  foreach pattern [lindex $args end] {
    lappend patterns $instance/$pattern
  }
  set objects [eval [linsert [lrange $args 0 end-1] 0 $command] [list $patterns]]
  if {![llength $objects]} {
    error "$command [lindex $args end] finds nothing in $instance"
  }
  return $objects
}

# A clock of the partition's SDC is the flat clock at the pins it is created on
proc flat::partition_clock_define {args} {
  variable clock_ports
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  foreach marker [lindex $args end] {
    dict lappend clock_ports $name [string map {partition_port: ""} $marker]
  }
  return ""
}

# Each exception invalidates the clocks found, so they are all found first
proc flat::find_partition_clocks {lanes} {
  variable clock_ports
  variable lane_clocks
  set lane_clocks [dict create]
  foreach lane $lanes {
    dict for {name ports} $clock_ports {
      set found {}
      foreach port $ports {
        foreach pin [get_pins -of_objects [get_nets $lane/$port]] {
          set clocks [get_property $pin clocks]
          if {[llength $clocks]} {
            foreach clock $clocks {
              if {$clock ni $found} {
                lappend found $clock
              }
            }
            break
          }
        }
      }
      if {![llength $found]} {
        error "no flat clock reaches the pins $ports of $lane"
      }
      dict set lane_clocks $lane $name $found
    }
  }
}

proc flat::partition_clocks {lane args} {
  variable lane_clocks
  set found {}
  foreach name [lindex $args end] {
    if {![dict exists $lane_clocks $lane $name]} {
      error "the partition SDC asks for clock $name, which it does not create"
    }
    set found [concat $found [dict get $lane_clocks $lane $name]]
  }
  return $found
}

# The copy's pins for the ports of a partition exception, and their direction
proc flat::port_pins {lane objects} {
  set pins {}
  set directions {}
  foreach marker $objects {
    if {![string match partition_port:* $marker]} {
      error "an exception of the partition SDC mixes ports with other objects"
    }
    set pattern [string map {partition_port: ""} $marker]
    set found [get_pins -quiet $lane/$pattern]
    if {![llength $found]} {
      error "port $pattern of the partition SDC is no pin of $lane"
    }
    foreach pin $found {
      if {![get_property $pin is_hierarchical]} {
        error "$lane/$pattern finds [get_full_name $pin], which is no pin of the partition copy"
      }
      lappend pins $pin
      set direction [get_property $pin direction]
      if {$direction ni $directions} {
        lappend directions $direction
      }
    }
  }
  return [list $pins $directions]
}

# The first pin outside the copy that data from these pins of the copy
# reaches without passing a register, or nothing. The arcs followed are those
# that the timer searches.
proc flat::outside_reach {lane pins} {
  set roles {wire combinational "tristate enable" "tristate disable" "Latch D to Q"}
  if {$::sta_preset_clear_arcs_enabled} {
    lappend roles "Reg Set/Clr"
  }
  set queue {}
  foreach pin $pins {
    set queue [concat $queue [get_pins -of_objects [get_nets [get_full_name $pin]]]]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni $roles} {
          continue
        }
        set next [$edge to_pin]
        set name [get_full_name $next]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {![string match $lane/* $name]} {
          $edges finish
          return $name
        }
        lappend queue $next
      }
      $edges finish
    }
  }
  return ""
}

# A port of the partition is a pin of the copy here, and no start or endpoint.
# A false or multicycle path from input ports is read as passing through their
# pins. It then covers only checks inside the copy, which is verified. A delay
# bound from an input port covers only the partition's side of the path, and an
# exception to an output port covers a check at the port. The flat netlist has
# neither, so these are listed and not applied, and their paths keep the
# checks that the other constraints give them.
proc flat::partition_exception {lane command args} {
  variable applied
  variable port_mapped
  variable unapplied
  set leading {}
  set rest {}
  set inputs {}
  set reason ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {![regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge point]} {
      lappend rest $word
      continue
    }
    incr index
    set objects [lindex $args $index]
    if {![string match *partition_port:* $objects]} {
      lappend rest $word $objects
      continue
    }
    lassign [flat::port_pins $lane $objects] pins directions
    if {$directions eq "input" && $point eq "from"} {
      lappend leading -${edge}through $pins
      set inputs [concat $inputs $pins]
    } elseif {$directions eq "input" && $point eq "through"} {
      lappend rest -${edge}through $pins
      set inputs [concat $inputs $pins]
    } elseif {$directions eq "output" && $point in {to through}} {
      lappend rest $word $pins
      set reason "its check stands at an output pin, and the flat paths through it end at the top's registers"
    } else {
      error "$command $word names ports of direction [join $directions ,] in the partition SDC"
    }
  }
  if {$reason eq "" && [llength $inputs] && $command in {set_max_delay set_min_delay}} {
    set reason "it bounds the partition's side of the path alone, from an input pin"
  }

  set origin "[file tail $::partition_sdc], $lane"
  set arguments [concat $leading $rest]
  if {$reason ne ""} {
    incr unapplied
    puts "Exception not applied, $origin: [flat::describe $command $arguments], as $reason"
    return ""
  }
  if {[llength $inputs]} {
    set outside [flat::outside_reach $lane $inputs]
    if {$outside ne ""} {
      error "$command from input pins of $lane reaches $outside without a register, so it would cover the top's check there"
    }
    incr port_mapped
  }
  incr applied
  flat::apply $origin $command $arguments
}

set file [open $partition_sdc]
set partition_text [read $file]
close $file

# The file is read twice: once for its clocks, once for its exceptions
proc flat::partition_reader {lane apply} {
  set child [interp create]
  foreach command $::partition_ignored {
    $child alias $command flat::ignore
  }
  $child alias get_ports flat::partition_port
  $child alias get_cells flat::partition_objects get_cells $lane
  $child alias get_pins flat::partition_objects get_pins $lane
  if {$apply} {
    $child alias create_clock flat::ignore
    $child alias get_clocks flat::partition_clocks $lane
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      $child alias $command flat::partition_exception $lane $command
    }
  } else {
    $child alias create_clock flat::partition_clock_define
    $child alias get_clocks flat::ignore
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      $child alias $command flat::count_exception
    }
  }
  return $child
}

set flat::clock_ports [dict create]
set flat::stated 0
set flat::applied 0
set flat::port_mapped 0
set flat::unapplied 0
sta::redirect_string_begin
set failed [catch {
  set child [flat::partition_reader [lindex $lanes 0] 0]
  $child eval $partition_text
  interp delete $child
  flat::find_partition_clocks $lanes
  foreach lane $lanes {
    set child [flat::partition_reader $lane 1]
    $child eval $partition_text
    interp delete $child
  }
} message]
set text [sta::redirect_string_end]
puts $text
if {$failed} {
  error "$partition_sdc: $message"
}
puts "FLAT partition_warnings [regexp -all -line {^Warning} $text]"
puts "FLAT partition_sdc_exceptions $flat::stated"
puts "FLAT partition_exceptions $flat::applied"
puts "FLAT partition_port_exceptions $flat::port_mapped"
puts "FLAT partition_unapplied_exceptions $flat::unapplied"

if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Worst path per clock
# =============================================================================

sta::worst_slack_cmd max
set groups [sta::path_group_names]

foreach group $groups {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      puts [format "FLAT slack %s %s %.1f" [string map {" " _} $group] $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
      puts ""
      puts "Worst $check path of $group, $mode, $corner"
      report_checks -path_group [list $group] -path_delay $side -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
}

# =============================================================================
# PHY budgets
# =============================================================================

# The registers on either side of a lane's PHY ports: those that take the
# inputs and those that launch the outputs
proc flat::port_register_clock_pins {inputs outputs} {
  set pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
    lappend pins [get_property $end startpoint]
  }
  set cells {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set found [dict create]
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin is_register_clock]} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $found]
}

# The budgets of the lane's own PHY ports count from the mean arrival of its
# rclk over the flat registers, all of which stand inside the partition copy
if {$mode eq "func"} {
  foreach lane $lanes {
    set number [flat::lane_number $lane]
    set clock rclk$number
    set inputs [get_ports -quiet phy${number}_symbols*]
    set outputs [get_ports -quiet "phy${number}_phase* phy${number}_threshold*"]
    if {![llength $inputs] || ![llength $outputs]} {
      error "$lane has no PHY ports phy${number}_*"
    }

    foreach {kind side check} {input max setup input min hold output max setup output min hold} {
      if {$kind eq "input"} {
        set ends [find_timing_paths -from $inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $ends]} {
        error "no constrained $check path on the $kind PHY ports of $lane"
      }
      set end [lindex $ends 0]
      set target [$end target_clk]
      if {$target eq "NULL" || [get_name $target] ne $clock} {
        error "the worst $check path on the $kind PHY ports of $lane is not checked against $clock"
      }
      puts [format "FLAT phy %s %s %s %.1f" $lane $kind $check [sta::time_sta_ui [$end slack]]]
      puts ""
      puts "Worst $check path on the $kind PHY ports of $lane, $mode, $corner"
      if {$kind eq "input"} {
        report_checks -from $inputs -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
      } else {
        report_checks -to $outputs -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
      }
    }

    # Mean over every register of the clock, which the budgets count from,
    # and the spread of the port registers around it
    set mean [mean_clock_arrival $clock]
    set arrivals {}
    foreach pin [flat::port_register_clock_pins $inputs $outputs] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times $clock]} {
        error "[get_full_name $pin] takes PHY data and has no $clock arrival"
      }
      foreach {scene seconds} [dict get $times $clock] {
        lappend arrivals [sta::time_sta_ui $seconds]
      }
    }
    if {![llength $arrivals]} {
      error "no registers found on the PHY ports of $lane"
    }
    puts [format "FLAT phy_clock %s %.1f %.1f %.1f %.1f %d" $lane $mean \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
}

# =============================================================================
# Coverage per clock group
# =============================================================================

source $repository/flow/common/endpoints.tcl

# Whether a path that ends at the pin is checked there
proc has_check {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup recovery "latch setup" "clock gating setup"}} {
      return 1
    }
  }
  return 0
}

# Endpoints without a check in this mode go to a list, so that the driver can
# require each to be checked in the other mode
array set checked {}
array set untested {}
set untested_names {}
foreach pin [sta::endpoints] {
  set hit 0
  foreach group $groups {
    if {[sta::endpoint_slack $pin $group max] < 1e20} {
      set hit 1
      incr checked($group)
    }
  }
  if {$hit} continue
  set domain [endpoint_domain $pin]
  if {[held_by_constant $pin]} {
    set reason constant
  } elseif {![has_fanin $pin]} {
    set reason unconnected
  } elseif {![has_check $pin]} {
    set reason no_check
  } else {
    set reason unchecked
  }
  incr untested($domain,$reason)
  if {$reason in {unconnected unchecked}} {
    lappend untested_names "$reason [get_full_name $pin]"
  }
}

foreach group $groups {
  if {[info exists checked($group)]} {
    puts "FLAT checked [string map {" " _} $group] $checked($group)"
  }
}
foreach key [lsort [array names untested]] {
  lassign [split $key ,] domain reason
  puts "FLAT untested $domain $reason $untested($key)"
}
set file [open $::env(FLAT_UNTESTED) w]
puts -nonewline $file [join $untested_names "\n"]
close $file
puts "FLAT done"
