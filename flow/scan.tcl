source flow/settings.tcl
open_stage $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name on the same nets. The flow maps no other kind of flop.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    continue
  }
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
    error "scan: $master ([$inst getName]) has no scan equivalent"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through
# clock gates and buffers.
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      error "scan: clock net [$net getName] is driven by $master"
    }
  }
}

# A synchronizer's first stage takes its D from another clock or from a reset
# port, through at most buffers and inverters.
proc first_stage {flop domain domains} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n hresetn}}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[dict exists $domains [$inst getName]]} {
      return [expr {[dict get $domains [$inst getName]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domains [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
  }
}

# CHAIN ORDER
# Flops of one clock are cut into chains by x, in equal counts. Each chain
# runs up the west half of its strip and back down the east half, so it
# starts and ends near its pins on the south edge.
proc flop_location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_chains {names count} {
  set located {}
  foreach name $names {
    lappend located [list $name {*}[flop_location $name]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $located $first $last]
    set middle [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

set core_flops {}
set bus_flops {}
dict for {name clock} $domains {
  switch $clock {
    clk { lappend core_flops $name }
    hclk { lappend bus_flops $name }
    default { error "scan: $name is clocked from port $clock" }
  }
}
set chains [concat [order_chains $core_flops $core_chains] [order_chains $bus_flops $bus_chains]]

# STITCHING
# SDFH has only QN, so every link inverts. A chain never ends on a
# synchronizer's first stage: such a flop trades places with its predecessor.
# The tie that held scan_out low, and a buffer behind it, go once unloaded.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[$net getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set report [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {[llength $chain] > $chain_limit} {
    error "scan: chain $index has [llength $chain] flops"
  }
  set last [lindex $chain end]
  set domain [dict get $domains $last]
  if {[first_stage [$block findInst $last] $domain $domains]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $chain {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "$index $name"
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  remove_unloaded $tie_net
  incr index
}
close $report
puts "scan: [llength $chains] chains, [llength $core_flops] clk flops, [llength $bus_flops] hclk flops"

write_db $build_dir/scan.odb
