# LAYOUT REVISION TIES
# Synthesis keeps eie_revision as its own module, so the revision byte reaches
# the read-data logic from a TIEHI and a TIELO inside it, through a buffer a
# bit. The loads are told apart by the ahb_hrdata register that each feeds,
# because names inside the module say nothing of the bit.
set revision_module u_ahb.slave.layout_revision
set revision_register {^u_ahb\.slave\.ahb_hrdata\\\[([0-9]+)\\\]}
set revision_bits 8

proc revision_register_bits {iterm depth} {
  global revision_register
  set found {}
  set output_net "NULL"
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set output_net [$output getNet]
    }
  }
  if {$output_net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach load [$output_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set name [[$load getInst] getName]
    if {[regexp $revision_register $name -> bit]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $bit
      }
    } elseif {![[[$load getInst] getMaster] isSequential]} {
      lappend found {*}[revision_register_bits $load [expr {$depth - 1}]]
    }
  }
  return [lsort -unique -integer $found]
}

# Before the tie repair: each load pin outside the module is recorded with
# its bit and value, and the module's ties and buffers are deleted, so the
# repair never sees them.
proc revision_loads {net value loads_name} {
  global revision_module
  upvar $loads_name loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string first "$revision_module/" [$inst getName]] == 0} {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "revision: [$inst getName] is a [[$inst getMaster] getName] inside $revision_module"
      }
      revision_loads [[$inst findITerm Y] getNet] $value loads
      continue
    }
    set bits [revision_register_bits $iterm 4]
    if {[llength $bits] != 1} {
      error "revision: [$inst getName] feeds ahb_hrdata bits {$bits}, not one"
    }
    lappend loads [list [lindex $bits 0] $value [$inst getName] [[$iterm getMTerm] getName] $iterm]
  }
}

proc revision_detach {block} {
  global revision_module revision_bits
  set members {}
  foreach inst [$block getInsts] {
    if {[string first "$revision_module/" [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  set loads {}
  foreach inst $members {
    if {[regexp {^TIE(HI|LO)x} [[$inst getMaster] getName] -> level]} {
      revision_loads [[$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet] [expr {$level eq "HI"}] loads
    }
  }
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    if {[lsearch -exact -index 0 $loads $bit] < 0} {
      error "revision: bit $bit of the revision byte has no load"
    }
  }
  foreach load $loads {
    [lindex $load 4] disconnect
  }
  set nets {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  dict for {name net} $nets {
    odb::dbNet_destroy $net
  }
  puts "revision: [llength $members] cells of $revision_module removed, [llength $loads] loads recorded"
  return [lmap load $loads {lrange $load 0 3}]
}

# After the tie repair: each bit gets a TIEHI and a TIELO beside the first
# cell that it feeds, and its net is on the one that gives its value. The
# pair is fixed and dont_touch, so a metal revision only moves the net.
proc revision_attach {block loads} {
  global revision_bits
  set db [ord::get_db]
  set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
  set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set net [odb::dbNet_create $block layout_revision_$bit]
    set high [odb::dbInst_create $block $tie_high layout_revision_hi_$bit]
    set low [odb::dbInst_create $block $tie_low layout_revision_lo_$bit]
    set first ""
    foreach load $loads {
      lassign $load load_bit value inst_name pin
      if {$load_bit != $bit} {
        continue
      }
      set inst [$block findInst $inst_name]
      [$inst findITerm $pin] connect $net
      if {$first eq ""} {
        set first $inst
        if {$value} {
          [$high findITerm H] connect $net
        } else {
          [$low findITerm L] connect $net
        }
      }
    }
    set box [$first getBBox]
    set width [expr {[$tie_high getWidth] + [$tie_low getWidth]}]
    set found [row_space_find [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width]
    if {$found eq ""} {
      error "revision: no free row stretch beside [$first getName]"
    }
    row_space_place {*}$found [list $high $low]
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
