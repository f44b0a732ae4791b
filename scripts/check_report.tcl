set failures 0

proc verdict {level name ok detail} {
  global failures
  puts [format "%-4s  %-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc info_line {level name detail} {
  puts [format "INFO  %-5s %-12s %s" $level $name $detail]
}

# every check runs on its own, and one that cannot read what it needs fails
proc check {level name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $level $name 0 "cannot check: $message"
  }
}
