# access points of a spare's connected pins, clock pins included
# The 1.1 access step (flow/eco1_hold.tcl, access_points) judges the pins of
# signal nets only, and a spare flip-flop's clock pin joins a clock leaf, so
# the spare stages judge it too. Points are {pin x y}, with the instance
# moved by (dx, dy) from where it is.
proc spare_access_points {inst {dx 0} {dy 0}} {
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  lassign [$transform getOffset] x0 y0
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach ap [$iterm getPrefAccessPoints] {
      # the point is in the master's frame
      lassign [place_box $orient [expr {$x0 + $dx}] [expr {$y0 + $dy}] {*}[$ap getPoint] {*}[$ap getPoint]] x y
      lappend points [list [$iterm getName] $x $y]
    }
  }
  return $points
}
