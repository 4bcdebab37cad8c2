# Verdicts of the own checks, against the keys of the open items in signoff/pending (or CHECK_PENDING)
proc pending_keys {} {
  set keys {}
  set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
  if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*(\w+)(\s|$)} $line -> key]} {
        lappend keys $key
      }
    }
    close $file
  }
  return $keys
}

set pending [pending_keys]
set misses {}
set open_keys {}

# One line per target: pass, OPEN when the key of the miss is pending, or MISS
proc check {key passed figure} {
  global misses open_keys pending
  if {$passed} {
    puts "pass  $figure"
  } elseif {$key in $pending} {
    puts "OPEN  $figure ($key is pending)"
    lappend open_keys $key
  } else {
    puts "MISS  $figure"
    lappend misses $key
  }
}

# The last line, and exit status 1 on a miss. In the fail line, %count is replaced by the number of misses and
# %keys by their keys.
proc check_verdict {fail_line open_line pass_line} {
  global misses open_keys
  if {[llength $misses]} {
    puts [string map [list %count [llength $misses] %keys [lsort -unique $misses]] $fail_line]
    exit 1
  }
  if {[llength $open_keys]} {
    puts "$open_line [lsort -unique $open_keys]"
  } else {
    puts $pass_line
  }
}
