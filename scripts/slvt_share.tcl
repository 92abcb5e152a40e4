set slvt_limit 28.0

# DATABASE
# The database comes from CHECK_DB, or from openroad -db when that is unset.
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
  if {![file readable $database]} {
    puts "FAIL slvt_share: cannot read $database"
    exit 1
  }
  if {[catch {read_db $database} message]} {
    puts "FAIL slvt_share: $database is not a database ($message)"
    exit 1
  }
} else {
  set database "the -db argument"
}
if {[ord::get_db_block] eq "NULL"} {
  puts "FAIL slvt_share: no database, set CHECK_DB or pass -db"
  exit 1
}
set block [ord::get_db_block]

# COUNT BY FLAVOR
# Fill, decap (both CORE SPACER) and taps (CORE WELLTAP) are left out, as are
# macros. Tie cells and clock buffers count like any other cell.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
set excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr excluded
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [llength $unknown]}]
if {$total == 0} {
  puts "FAIL slvt_share: $database holds no standard cells"
  exit 1
}
proc share {count} {
  global total
  return [format "%.2f" [expr {100.0 * $count / $total}]]
}

# REPORT
set slvt_pct [share [dict get $counts SL]]
puts "cells $total (fill, decap and tap cells excluded: $excluded)"
puts "lvt_pct [share [dict get $counts L]] ([dict get $counts L] cells)"
puts "rvt_pct [share [dict get $counts R]] ([dict get $counts R] cells)"
puts "slvt_pct $slvt_pct"
if {[llength $unknown]} {
  puts "FAIL slvt_share: [llength $unknown] cells of no known flavor, [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
if {$slvt_pct > $slvt_limit} {
  puts "FAIL slvt_share: $slvt_pct% SLVT ([dict get $counts SL] cells) is above $slvt_limit%"
  exit 1
}
puts "PASS slvt_share: $slvt_pct% SLVT ([dict get $counts SL] of $total cells), limit $slvt_limit%"
