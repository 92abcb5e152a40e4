set database build/flow/place.odb
if {[info exists ::env(IMAGE_DB)]} {
  set database $::env(IMAGE_DB)
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width 3600
set scale [expr {double($width) / [$die dx]}]

# LAYOUT
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -width $width -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(FLOW_IMAGE)

# MARKS
# The GUI's highlights are not drawn without a window, so each spare module
# and revision pair gets a frame drawn onto the picture afterwards.
proc frame {cells colour} {
  global die scale
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set pad 14
  return [format "stroke %s fill none stroke-width 5 rectangle %d,%d %d,%d" $colour \
    [expr {int($x0 * $scale) - $pad}] [expr {int(([$die yMax] - $y1) * $scale) - $pad}] \
    [expr {int($x1 * $scale) + $pad}] [expr {int(([$die yMax] - $y0) * $scale) + $pad}]]
}
set modules {}
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> module]} {
    dict lappend modules $module $inst
  } elseif {[regexp {^layout_revision_(hi|lo)_([0-9]+)$} [$inst getName] -> level bit]} {
    dict lappend pairs $bit $inst
  }
}
if {![dict size $modules] || ![dict size $pairs]} {
  error "image_spares: no spare module or revision pair in $database"
}
set draw {}
dict for {module cells} $modules {
  lappend draw [frame $cells magenta]
}
dict for {bit cells} $pairs {
  lappend draw [frame $cells white]
}
exec convert $::env(FLOW_IMAGE) -draw [join $draw " "] $::env(FLOW_IMAGE)
puts "image_spares: [dict size $modules] modules and [dict size $pairs] revision pairs marked"
