# Shapes for the layout picture: PICTURE_ODB to PICTURE_SHAPES, one "kind x0 y0 x1 y1" a line (um)
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_SHAPES) w]

proc picture_box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

picture_box $out die [$block getDieArea] $dbu
picture_box $out core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {[$inst isBlock]} {
    set kind macro
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } else {
    set kind cell
  }
  picture_box $out $kind [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  picture_box $out blockage [$blockage getBBox] $dbu
}
foreach obstruction [$block getObstructions] {
  picture_box $out obstruction [$obstruction getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      picture_box $out pin $box $dbu
    }
  }
}
close $out
