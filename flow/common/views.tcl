# =============================================================================
# views.tcl
# Constraints of a level for its timing view
# =============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Writes a functional SDC without its port drivers, derates and uncertainty,
# its continued lines joined
proc write_view_constraints {sdc constraints} {
  set file [open $sdc]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} continue
    lappend kept $line
  }
  set file [open $constraints w]
  puts $file [join $kept "\n"]
  close $file
}
