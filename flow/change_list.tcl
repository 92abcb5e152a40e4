# CHANGE LIST
# A metal change is a list of lines INSTANCE PIN NET, with NET "-" for a pin
# left open. Blank lines and comments are skipped, and any other line stops
# the caller. Each entry is {line_number instance pin net}.
proc read_change_list {path} {
  set channel [open $path]
  set changes {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name net_name]} {
      error "change list: line $number of $path is not INSTANCE PIN NET: $line"
    }
    lappend changes [list $number $inst_name $pin_name $net_name]
  }
  close $channel
  return $changes
}
