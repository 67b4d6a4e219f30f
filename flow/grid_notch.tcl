# Fails (exit 1) when a supply shape or via of any layer, or a bump site, lies in the notch
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Notch: the hard placement blockage in the die's lower right corner
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch $box
  }
}
if {$notch eq ""} {
  puts "grid_notch: FAIL no placement blockage in the lower right corner"
  exit 1
}
set notch_x [$notch xMin]
set notch_y [$notch yMax]
puts [format "grid_notch: notch x %.3f to %.3f um, y 0 to %.3f um" [expr {$notch_x / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {$notch_y / double($dbu)}]]

proc layer_of {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  if {[$box getTechVia] ne "NULL"} {
    set via [$box getTechVia]
  } else {
    set via [$box getBlockVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

set failures 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  array unset inside
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x0 [expr {max([$box xMin], $notch_x)}]
      set y1 [expr {min([$box yMax], $notch_y)}]
      if {$x0 >= [$box xMax] || [$box yMin] >= $y1} {
        continue
      }
      set layer [layer_of $box]
      incr inside($layer)
      if {$inside($layer) <= 3} {
        puts [format "grid_notch: FAIL %s %s (%.3f %.3f) to (%.3f %.3f) um" [$net getName] $layer \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  foreach layer [lsort [array names inside]] {
    puts "grid_notch: FAIL [$net getName] $layer $inside($layer) shapes in the notch"
    incr failures $inside($layer)
  }
}

# Bump sites: the point and a square of the strap width around it must clear the notch
set bump_half [expr {round($::env(BUMP_SIZE_UM) * $dbu / 2)}]
set sites 0
set stream [open $::env(BUMPS_FILE)]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
    continue
  }
  foreach {-> layer x y} [regexp -all -inline {\["([^"]+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points] {
    incr sites
    set xc [expr {round($x * $dbu)}]
    set yc [expr {round($y * $dbu)}]
    if {$xc + $bump_half > $notch_x && $yc - $bump_half < $notch_y} {
      puts "grid_notch: FAIL bump $net $layer at ($x $y) um in the notch"
      incr failures
    }
  }
}
close $stream
if {$sites == 0} {
  puts "grid_notch: FAIL no bump site in $::env(BUMPS_FILE)"
  incr failures
}
puts "grid_notch: $sites bump sites read"

if {$failures} {
  puts "grid_notch: FAIL $failures shapes or bump sites in the notch"
  exit 1
}
puts "grid_notch: PASS no supply shape, via or bump site in the notch"
