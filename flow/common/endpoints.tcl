# =============================================================================
# endpoints.tcl
# Domain and constant tests of timing endpoints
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
