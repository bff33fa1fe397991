# =============================================================================
# views.tcl
# Abstract and timing view of the routed lane, one corner
# =============================================================================

set repository [file normalize [file join [file dirname [info script]] .. ..]]
set build      $::env(LANE_BUILD)
set platform   $::env(FLOW_HOME)/platforms/asap7
set corner     $::env(LANE_CORNER)
set views      $build/views

source $repository/flow/common/views.tcl

set_thread_count $::env(LANE_THREADS)
source $platform/liberty_suppressions.tcl

# Each corner has a session of its own. With several corners loaded, the fast
# view would carry the slow clock-to-output and hide hold misses at the top.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
read_kit $::env(LANE_VT) $kit_corner

read_db $build/final.odb

# The extraction reaches the timer through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(TMPDIR) lane_views_[pid].spef]
write_spef $spef
read_spef $spef
file delete $spef

# =============================================================================
# Constraints
# =============================================================================

# The functional SDC is read without its port drivers, derates and
# uncertainty. The driver would add its delay to every arc of the model, and
# the top puts its own derates and uncertainty on the partition's arcs.
file mkdir $views
set constraints $views/egret_lane_views_$corner.sdc
write_view_constraints $repository/sdc/egret_lane_func.sdc $constraints

set ::clock_tree_built 1
source $constraints

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name egret_lane_$corner -cell_name egret_lane $views/egret_lane_$corner.lib

# M1 to M6 belong to the partition, and the abstract blocks each of them
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/egret_lane.lef
}
