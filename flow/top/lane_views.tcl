# =============================================================================
# lane_views.tcl
# Abstract and timing view of the placed partition
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(TOP_EARLY_VIEWS)
set corner   $::env(TOP_CORNER)

source [file join [file dirname [info script]] .. common views.tcl]

set_thread_count $::env(TOP_THREADS)
source $platform/liberty_suppressions.tcl

# One corner per session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
read_kit_liberty $::env(LANE_VT) $kit_corner

read_db $::env(TOP_EARLY_DATABASE)
source $platform/setRC.tcl

# =============================================================================
# Constraints
# =============================================================================

# The partition's functional constraints without its port drivers, derates
# and uncertainty. A driver would be counted into every arc of the view, and
# the top applies its own derates and uncertainty to the partition's arcs.
set constraints $views/egret_lane_views.sdc
write_view_constraints sdc/egret_lane_func.sdc $constraints
source $constraints

estimate_parasitics -placement

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name egret_lane_$corner -cell_name egret_lane $views/egret_lane_$corner.lib

# The partition owns M1 to M6, so the abstract blocks every layer it uses
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/egret_lane.lef
}
