# =============================================================================
# check_scan_trace.tcl
# Scan chains and netlist of one database
# =============================================================================

set database $::env(SCAN_DATABASE)
set output   $::env(SCAN_OUTPUT)

if {![file exists $database]} {
  utl::error CHK 1 "no database $database"
}
read_db $database
set block [ord::get_db_block]
file mkdir $output
write_verilog $output/netlist.v

# =============================================================================
# Successors on a chain
# =============================================================================

# Every element that a net reaches through buffers and inverters and that can
# continue a chain: a scan flop's SI, a scan_out port or a partition's scan_in
# pin. Each is {kind object inversions}.
proc chain_successors {net inversions depth} {
  if {$depth > 32} {
    utl::error CHK 2 "more than 32 buffers in a row after [$net getName]"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[\d+\]$} $pin]} {
        lappend found [list block $iterm $inversions]
      }
    } elseif {[string match SDF* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
      set onward [expr {$kind in {INV CKINV} ? $inversions + 1 : $inversions}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_successors [$out getNet] $onward [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The port behind a net through buffers, or "" for any other driver
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# =============================================================================
# Trace
# =============================================================================

set enable_sources [dict create]

set table [open $output/chains.tsv w]
set chained [dict create]

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error CHK 3 "scan_in\[$chain\] is not connected"
  }
  set flops 0
  set inversions 0
  set finished 0
  while {!$finished} {
    set next [chain_successors $net 0 0]
    if {[llength $next] != 1} {
      set names {}
      foreach item $next {
        lappend names [[lindex $item 1] getName]
      }
      utl::error CHK 4 "chain $chain reaches [llength $next] successors after net [$net getName]: $names"
    }
    lassign [lindex $next 0] kind object path_inversions
    incr inversions $path_inversions
    switch $kind {
      flop {
        set name [$object getName]
        if {[dict exists $chained $name]} {
          utl::error CHK 5 "chain $chain passes $name a second time"
        }
        dict set chained $name $chain
        set enable [[$object findITerm SE] getNet]
        if {$enable eq "NULL"} {
          utl::error CHK 8 "scan flop $name has no scan enable"
        }
        if {![dict exists $enable_sources [$enable getName]]} {
          dict set enable_sources [$enable getName] [source_port $enable]
        }
        if {[dict get $enable_sources [$enable getName]] ne "scan_enable"} {
          utl::error CHK 9 "SE of $name is not driven from scan_enable"
        }
        incr flops
        incr inversions
        puts $table [join [list step $chain flop $name [[$object getMaster] getName] $inversions] "\t"]
        set qn [$object findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          utl::error CHK 6 "chain $chain ends on the open QN of $name"
        }
      }
      block {
        set inst [$object getInst]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
        puts $table [join [list step $chain block [$inst getName] [[$inst getMaster] getName] $inner] "\t"]
        set out [$inst findITerm "scan_out\[$inner\]"]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          utl::error CHK 7 "chain $chain enters [$inst getName] at scan_in\[$inner\] and has no scan_out\[$inner\] to leave by"
        }
        set net [$out getNet]
      }
      port {
        puts $table [join [list chain $chain [$object getName] $flops $inversions] "\t"]
        set finished 1
      }
    }
  }
}

# A net that bears a port's name without being on that port is written to the
# netlist as the port itself, which shorts the two
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    puts $table [join [list collision [$net getName]] "\t"]
  }
}

# An instance that bears a net's name makes the written netlist declare one
# name twice, which a simulator refuses
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts $table [join [list clash [$inst getName]] "\t"]
  }
}

# Every scan flop must sit on a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    puts $table [join [list unchained [$inst getName]] "\t"]
  }
}
close $table
