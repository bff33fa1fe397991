# =============================================================================
# kit.tcl
# ASAP7 libraries and fillers by threshold flavour
# =============================================================================

# Liberty files of the threshold flavours at one kit corner: SS, TT or FF
proc kit_liberty_files {vts corner} {
  set folder $::platform/lib/NLDM
  set files {}
  foreach vt $vts {
    lappend files \
      $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Technology LEF, then the cell LEF and Liberty files of each flavour
proc read_kit {vts corner} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $::platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
    foreach file [kit_liberty_files $vt $corner] {
      read_liberty $file
    }
  }
}

proc read_kit_liberty {vts corner} {
  foreach file [kit_liberty_files $vts $corner] {
    read_liberty $file
  }
}

# Plain fillers only, since decap cells placed after routing can come too close
# to the wires over them. Each threshold flavour needs its own, to match the
# implant of the cells beside a gap.
proc filler_masters {vts} {
  set fillers {}
  foreach vt $vts {
    set tag [string map {VT {}} $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  return $fillers
}
