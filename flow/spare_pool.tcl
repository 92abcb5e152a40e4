# SPARE POOL
# One spare module stands at the centre of each cell of a grid over the core,
# or at the nearest free stretch of row where a macro covers that centre.
# Inputs are tied through the module's own tie cells and outputs stay open.
# Gates are dont_touch. Flops are not, because a dont_touch flop stops the
# tree builder (ODB-0370), and they are fixed like the rest.
set spare_columns 6
set spare_rows 4
set spare_cells {
  flop SDFHx1_ASAP7_75t_L 2 {D SE SI CLK} low
  clock_gate ICGx2_ASAP7_75t_L 1 {ENA SE CLK} low
  nand NAND2x1_ASAP7_75t_L 2 {A B} high
  nor NOR2x1_ASAP7_75t_L 2 {A B} high
  xor XOR2x2_ASAP7_75t_L 1 {A B} low
  ao22 AO22x1_ASAP7_75t_L 1 {A1 A2 B1 B2} high
  oa22 OA22x2_ASAP7_75t_L 1 {A1 A2 B1 B2} high
  inverter INVx2_ASAP7_75t_L 2 {A} low
  buffer BUFx4_ASAP7_75t_L 2 {A} low
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]

for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $spare_columns} {incr grid_column} {
    set module spare_${grid_row}_${grid_column}
    set high [odb::dbNet_create $block ${module}_high]
    set low [odb::dbNet_create $block ${module}_low]
    set cells {}

    set tie [odb::dbInst_create $block $tie_high ${module}_tiehi_0]
    [$tie findITerm H] connect $high
    lappend cells $tie
    set tie [odb::dbInst_create $block $tie_low ${module}_tielo_0]
    [$tie findITerm L] connect $low
    lappend cells $tie

    foreach {kind master_name count pins level} $spare_cells {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${module}_${kind}_$index]
        foreach pin $pins {
          [$inst findITerm $pin] connect [expr {$level eq "high" ? $high : $low}]
        }
        lappend cells $inst
      }
    }

    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {[$core xMin] + ($grid_column + 0.5) * [$core dx] / $spare_columns}]
    set y [expr {[$core yMin] + ($grid_row + 0.5) * [$core dy] / $spare_rows}]
    set found [row_space_find [expr {int($x)}] [expr {int($y)}] $width]
    if {$found eq ""} {
      error "no free row stretch for $module"
    }
    row_space_place {*}$found $cells
    foreach inst $cells {
      if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
  }
}
