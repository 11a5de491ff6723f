# Chain file reader

# Read a chain file into a dict
# Keys: design, chains (a list of dicts with index, scan_in, scan_out, group, edges, length, lockups,
# inverted, flops and latches) and scan_flops. Any line that does not parse stops the reader.
proc read_chain_file {path} {
  set in [open $path]
  set chains {}
  set header {}
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      design - chains - scan_flops {
        if {[llength $words] != 2} {
          error "$path:$number: cannot read: $line"
        }
        dict set header [lindex $words 0] [lindex $words 1]
      }
      chain {
        if {[llength $words] != 14} {
          error "$path:$number: cannot read: $line"
        }
        lassign $words - index scan_in scan_out - group - edges - length - lockups - inverted
        if {$index != [llength $chains]} {
          error "$path:$number: chain $index out of order"
        }
        lappend chains [dict create index $index scan_in $scan_in scan_out $scan_out group $group \
          edges $edges length $length lockups $lockups inverted $inverted flops {} latches {}]
      }
      flop {
        if {[llength $words] != 7 || [llength $chains] == 0} {
          error "$path:$number: cannot read: $line"
        }
        lassign $words - chain position name clock load_inverted unload_inverted
        set current [lindex $chains end]
        if {$chain != [dict get $current index] || $position != [llength [dict get $current flops]]} {
          error "$path:$number: flop out of order"
        }
        dict lappend current flops [list $name $clock $load_inverted $unload_inverted]
        lset chains end $current
      }
      lockup {
        if {[llength $words] != 5 || [llength $chains] == 0} {
          error "$path:$number: cannot read: $line"
        }
        lassign $words - chain position name clock
        set current [lindex $chains end]
        dict lappend current latches [list $name $position $clock]
        lset chains end $current
      }
      default {
        error "$path:$number: cannot read: $line"
      }
    }
  }
  close $in

  # Check the counts against the header
  foreach key {design chains scan_flops} {
    if {![dict exists $header $key]} {
      error "$path: no $key line"
    }
  }
  if {[dict get $header chains] != [llength $chains]} {
    error "$path: [llength $chains] chains listed, the header says [dict get $header chains]"
  }
  set total 0
  foreach chain $chains {
    set listed [llength [dict get $chain flops]]
    if {$listed != [dict get $chain length]} {
      error "$path: chain [dict get $chain index] lists $listed flops for length [dict get $chain length]"
    }
    if {[llength [dict get $chain latches]] != [dict get $chain lockups]} {
      error "$path: chain [dict get $chain index] lists the wrong number of lockup latches"
    }
    incr total $listed
  }
  if {$total != [dict get $header scan_flops]} {
    error "$path: $total flops listed, the header says [dict get $header scan_flops]"
  }
  dict set header chains $chains
  return $header
}
