set chain_limit 600
set chain_count 32

set work $::env(SCAN_DIR)
read_db $work/design.odb
set block [ord::get_db_block]
write_verilog $work/eie_engine.v

set problems 0
proc problem {text} {
  global problems
  puts "bad $text"
  incr problems
}

# CLOCK OF A FLOP
# Followed back through clock gates (their CLK pin), buffers and inverters
# to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] ? $pin eq "CLK" : [$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {![string match ICG* $master] && ![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net $next
  }
  return ""
}

# NEXT LINKS
# The SI pins and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# FLOW LIST
set listed {}
if {[file readable $work/scan_chains.txt]} {
  set list [open $work/scan_chains.txt]
  while {[gets $list line] >= 0} {
    if {[regexp {^([0-9]+) } $line -> index]} {
      dict incr listed $index
    }
  }
  close $list
  puts "flow list: [dict size $listed] chains"
} else {
  puts "flow list: none, lengths from the database alone"
}

# TRACE
set found_chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr found_chains
  }
}
if {$found_chains != $chain_count} {
  problem "design: $found_chains scan_in ports, $chain_count expected"
}

set table [open $work/chains.hex w]
set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set inversions 0
  set clocks {}
  set complete 0
  set last scan_in
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set loads [scan_loads [$port getNet] 0]
  } else {
    set loads {}
  }
  while {1} {
    if {[llength $loads] != 1} {
      problem "chain $chain: [llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind name inversions
    if {$kind eq "port"} {
      set complete [expr {$name eq "scan_out\[$chain\]"}]
      if {!$complete} {
        problem "chain $chain: ends on $name"
      }
      break
    }
    if {[dict exists $visited $name]} {
      problem "chain $chain: reaches $name a second time"
      break
    }
    dict set visited $name 1
    set flop [$block findInst $name]
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    incr length
    set last $name
    set loads [scan_loads [[$flop findITerm QN] getNet] [expr {$inversions + 1}]]
  }

  if {$length > $chain_limit} {
    problem "chain $chain: $length flops, more than $chain_limit"
  }
  if {[dict size $clocks] > 1} {
    problem "chain $chain: flops of clocks [dict keys $clocks]"
  }
  if {[dict exists $listed $chain] && [dict get $listed $chain] != $length} {
    problem "chain $chain: $length flops in the database, [dict get $listed $chain] in the flow list"
  }
  if {$length == 0 && $complete} {
    problem "chain $chain: holds no flop"
  }

  # A broken chain is still simulated, at the listed length where there is
  # one, so that the failure is also seen at its output.
  if {!$complete} {
    set length [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : 0}]
    set inversions $length
  }
  set clock [lindex [dict keys $clocks] 0]
  set domain [expr {$clock eq "clk" ? 0 : $clock eq "hclk" ? 1 : 2}]
  puts $table [format "%04x%x%x" $length [expr {$inversions % 2}] $domain]
  puts [format "chain %d: %d flops on %s, %s" $chain $length [expr {$clock eq "" ? "no clock" : $clock}] \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}
close $table
puts "trace: $chain_count chains, [dict size $visited] flops, $problems problems"
