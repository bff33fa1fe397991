# =============================================================================
# scan_swap.tcl
# Replace each plain flop by its scan twin
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Swap
# =============================================================================

# DFFHQN becomes SDFH and DFFLQN becomes SDFL, in the same drive and flavour.
# The reset synchronizers' DFFASRHQN have no scan twin and stay as they are.
# Every scan enable joins scan_enable now; SI is joined when the chains are
# stitched after global placement.
set scan_enable [[$block findBTerm scan_enable] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

array set swapped {}
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFF([HL])QN(x[0-9])_} [[$inst getMaster] getName] {SDF\1\2_} twin
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    utl::error FLW 920 "no scan twin $twin for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped($twin)
}

global_connect

# =============================================================================
# Summary
# =============================================================================

foreach twin [lsort [array names swapped]] {
  utl::info FLW 921 [format "%-24s %6d" $twin $swapped($twin)]
}

# Any register left out of the chains is listed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]]} {
    utl::info FLW 922 "not a scan flop: [$inst getName] ([$master getName])"
  }
}

save_stage 4_scan_swap
