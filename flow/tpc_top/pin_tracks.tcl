# Macro pins on the routing tracks

# Every pin shape of a placed macro on a routing layer must be centred on a
# track of that layer across its direction, or the router reaches it only by
# a jog. A fault names the macro, pin and layer, and the stage stops.
proc track_positions {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count spacing
  } else {
    lassign [$grid getGridPatternY 0] origin count spacing
  }
  return [list $origin $spacing]
}

proc check_macro_pin_tracks {} {
  set misses 0
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    # Macros stand R0 or MY only, so a pin moves by the origin and, in MY,
    # mirrors about the macro's vertical axis.
    set origin_box [$inst getBBox]
    set x0 [$origin_box xMin]
    set y0 [$origin_box yMin]
    set width [$master getWidth]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    if {[$inst getOrient] ni {R0 MY}} {
      puts "pin tracks: FAIL [$inst getName] is turned [$inst getOrient]"
      incr misses
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          # horizontal layers fix the y of a pin, vertical ones its x
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {$y0 + ([$shape yMin] + [$shape yMax]) / 2}]
            set tracks [track_positions $layer y]
          } else {
            set local [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set centre [expr {$x0 + ($mirrored ? $width - $local : $local)}]
            set tracks [track_positions $layer x]
          }
          if {$tracks eq ""} continue
          lassign $tracks origin pitch
          incr checked
          set offset [expr {($centre - $origin) % $pitch}]
          if {$offset != 0} {
            if {$misses < 10} {
              puts [format "pin tracks: FAIL %s/%s on %s is %d nm off its tracks" \
                [$inst getName] [$mterm getName] [$layer getName] [expr {min($offset, $pitch - $offset)}]]
            }
            incr misses
          }
        }
      }
    }
  }
  puts "pin tracks: $checked macro pin shapes checked, $misses off the tracks"
  return $misses
}
