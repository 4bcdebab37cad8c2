# Keys of the open items in signoff/pending (or CHECK_PENDING), for the own checks' verdicts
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
