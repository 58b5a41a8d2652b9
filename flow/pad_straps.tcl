# The kit's supply pads carry the core rails 2 to 40 um inside their core edge, where the
# ring's own pad connection does not reach, so each supply pad gets a drawn strap and via array.
proc pad_via {block name rows cols} {
  set tech [[ord::get_db] getTech]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  set params [$via getViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize 900
  $params setYCutSize 900
  $params setXCutSpacing 1060
  $params setYCutSpacing 1060
  $params setXBottomEnclosure 500
  $params setYBottomEnclosure 500
  $params setXTopEnclosure 550
  $params setYTopEnclosure 550
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $via setViaParams $params
  return $via
}

# free span of a strap among the shapes of the other net on one layer, the strap running
# from reach_low to reach_high across the span
proc free_span {shapes low high along width reach_low reach_high} {
  for {set start $low} {$start + $width <= $high} {incr start 1000} {
    set clear 1
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      set a [expr {$along eq "x" ? $x0 : $y0}]
      set b [expr {$along eq "x" ? $x1 : $y1}]
      set c [expr {$along eq "x" ? $y0 : $x0}]
      set d [expr {$along eq "x" ? $y1 : $x1}]
      if {$d <= $reach_low - 2000 || $c >= $reach_high + 2000} {
        continue
      }
      if {$b > $start - 3000 && $a < $start + $width + 3000} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $start
    }
  }
  error "no free span for a pad strap between $low and $high"
}

# start of a strap and whether it lies over a stripe of its own net
proc strap_span {own_stripes blockers low high along width reach_low reach_high} {
  foreach shape $own_stripes {
    lassign $shape x0 y0 x1 y1
    set a [expr {$along eq "x" ? $x0 : $y0}]
    set b [expr {$along eq "x" ? $x1 : $y1}]
    set c [expr {$along eq "x" ? $y0 : $x0}]
    set d [expr {$along eq "x" ? $y1 : $x1}]
    set start [expr {($a + $b - $width) / 2}]
    if {$c <= $reach_high && $d >= $reach_high - 1000 && $start >= $low && $start + $width <= $high} {
      return [list $start 1]
    }
    if {$d >= $reach_low && $c <= $reach_low + 1000 && $start >= $low && $start + $width <= $high} {
      return [list $start 1]
    }
  }
  return [list [free_span [concat $blockers $own_stripes] $low $high $along $width $reach_low $reach_high] 0]
}

proc layer_shapes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $found
}

proc connect_supply_pads {block} {
  set tech [[ord::get_db] getTech]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {20 * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      sg13g2_IOPadVdd { set own VDD; set other VSS }
      sg13g2_IOPadVss { set own VSS; set other VDD }
      default { continue }
    }
    set net [$block findNet $own]
    set other_net [$block findNet $other]
    set swire [odb::dbSWire_create $net ROUTED]
    set box [$inst getBBox]

    # the ring segment of this net that faces the pad
    if {[$box xMax] <= [$core xMin]} {
      set side w
    } elseif {[$box xMin] >= [$core xMax]} {
      set side e
    } elseif {[$box yMax] <= [$core yMin]} {
      set side s
    } else {
      set side n
    }
    set ring_layer [expr {$side in {w e} ? $tm1 : $tm2}]
    set ring {}
    foreach shape [layer_shapes $net $ring_layer] {
      lassign $shape x0 y0 x1 y1
      if {$side eq "w" && $x1 <= [$core xMin] && $y1 - $y0 > ($x1 - $x0) * 10} { set ring $shape }
      if {$side eq "e" && $x0 >= [$core xMax] && $y1 - $y0 > ($x1 - $x0) * 10} { set ring $shape }
      if {$side eq "s" && $y1 <= [$core yMin] && $x1 - $x0 > ($y1 - $y0) * 10} { set ring $shape }
      if {$side eq "n" && $y0 >= [$core yMax] && $x1 - $x0 > ($y1 - $y0) * 10} { set ring $shape }
    }
    if {$ring eq ""} {
      error "no $own ring segment on side $side for [$inst getName]"
    }
    lassign $ring rx0 ry0 rx1 ry1

    # The VDD pad's rail pin is on TopMetal2 at 23.5 to 38.5 um from its core edge, inside the
    # pad's obstruction, so the strap abuts its inner edge. The VSS pad's rail is on TopMetal1 at
    # 2 to 20 um, reached by a via array where TopMetal2 is free.
    if {$own eq "VDD"} {
      set depth_low [expr {int(23.5 * $dbu)}]
      set depth_high [expr {int(23.5 * $dbu)}]
      # within the rail pin's length, so that the abutting edge meets pin and not obstruction
      set margin [expr {int(8 * $dbu)}]
    } else {
      set margin [expr {int(3 * $dbu)}]
      set depth_low [expr {int(2 * $dbu)}]
      set depth_high [expr {int(20 * $dbu)}]
    }

    # straps leave the pad on TopMetal2, except a VSS strap to a north or south ring, which
    # crosses the VDD ring on TopMetal1
    set strap_layer $tm2
    if {$own eq "VSS" && $side in {n s}} {
      set strap_layer $tm1
    }
    # The strap runs over a stripe of its own net that already reaches the ring through the
    # grid's vias, so it needs no via there and leaves no notch; otherwise it keeps clear of
    # both nets' stripes.
    set blockers [layer_shapes $other_net $strap_layer]
    set own_stripes {}
    foreach shape [layer_shapes $net $strap_layer] {
      if {$shape ne $ring} {
        lappend own_stripes $shape
      }
    }
    if {$side in {w e}} {
      if {$side eq "w"} {
        set x0 [expr {[$box xMax] - $depth_high}]
        set x1 $rx1
      } else {
        set x0 $rx0
        set x1 [expr {[$box xMin] + $depth_high}]
      }
      lassign [strap_span $own_stripes $blockers [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}] y $width $x0 $x1] y0 on_stripe
      set y1 [expr {$y0 + $width}]
    } else {
      if {$side eq "s"} {
        set y0 [expr {[$box yMax] - $depth_high}]
        set y1 $ry1
      } else {
        set y0 $ry0
        set y1 [expr {[$box yMin] + $depth_high}]
      }
      lassign [strap_span $own_stripes $blockers [expr {[$box xMin] + $margin}] [expr {[$box xMax] - $margin}] x $width $y0 $y1] x0 on_stripe
      set x1 [expr {$x0 + $width}]
    }
    odb::dbSBox_create $swire $strap_layer $x0 $y0 $x1 $y1 STRIPE

    # vias: at the ring where the strap changes layer, and on the VSS pad's TopMetal1 rail
    set cuts [expr {int(($width - 2 * $dbu) / (1960))}]
    if {$strap_layer ne $ring_layer && !$on_stripe} {
      set cx [expr {max($x0, $rx0)}]
      set cy [expr {max($y0, $ry0)}]
      set ux [expr {min($x1, $rx1)}]
      set uy [expr {min($y1, $ry1)}]
      set cols [expr {int(($ux - $cx - 2 * $dbu) / 1960)}]
      set rows [expr {int(($uy - $cy - 2 * $dbu) / 1960)}]
      set via [pad_via $block "pad_ring_via_${rows}x${cols}" $rows $cols]
      odb::dbSBox_create $swire $via [expr {($cx + $ux) / 2}] [expr {($cy + $uy) / 2}] STRIPE
    }
    if {$own eq "VSS" && $strap_layer eq $tm2} {
      if {$side eq "w"} {
        set cx [expr {[$box xMax] - $depth_high}]
        set ux [expr {[$box xMax] - $depth_low}]
        set cy $y0
        set uy $y1
      } else {
        set cx [expr {[$box xMin] + $depth_low}]
        set ux [expr {[$box xMin] + $depth_high}]
        set cy $y0
        set uy $y1
      }
      set cols [expr {int(($ux - $cx - 2 * $dbu) / 1960)}]
      set rows [expr {int(($uy - $cy - 2 * $dbu) / 1960)}]
      set via [pad_via $block "pad_rail_via_${rows}x${cols}" $rows $cols]
      odb::dbSBox_create $swire $via [expr {($cx + $ux) / 2}] [expr {($cy + $uy) / 2}] STRIPE
    }
    incr count
  }
  return $count
}
