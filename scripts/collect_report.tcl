# Report of one check from the runs of its modes and corners

lassign $argv report title
set parts [lrange $argv 2 end]
set failures 0
set lines {}
set table {}

# Read each run, which must end on its count of failed items
foreach part $parts {
  if {![file exists $part]} {
    lappend lines "FAIL  [file tail $part] is missing, so that run did not finish, see [file rootname $part].log"
    incr failures
    continue
  }
  set text [open $part]
  set content [split [string trimright [read $text] "\n"] "\n"]
  close $text
  set heading [lindex $content 0]
  if {![regexp {^\S+: (\d+) failed$} [lindex $content end] -> failed]} {
    lappend lines "FAIL  $heading: the run stopped before its end, see [file rootname $part].log"
    incr failures
    continue
  }
  incr failures $failed
  lappend lines "" {*}[lrange $content 0 end-1]

  # Gather the slack lines of a flat timing run into one table
  lassign $heading tool top mode corner
  foreach line $content {
    if {[regexp {^(\S+)\s+(setup|hold)\s+wns\s+(\S+) ps\s+tns\s+(\S+) ps\s+failing\s+(\d+)} $line -> verdict check wns tns failing]} {
      dict set table "$mode $corner" $check [list $wns $tns $failing]
    }
  }
}

# Write the verdict first, then the table and the runs
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set summary "$verdict $title ($failures items failed over [llength $parts] runs)"
set out [open $report w]
puts $out $summary
if {[dict size $table]} {
  puts $out ""
  puts $out [format "%-8s %-6s %10s %12s %8s %10s %12s %8s" mode corner "setup wns" "setup tns" failing "hold wns" "hold tns" failing]
  dict for {scene checks} $table {
    set row [list {*}$scene]
    foreach check {setup hold} {
      if {[dict exists $checks $check]} {
        lappend row {*}[dict get $checks $check]
      } else {
        lappend row - - -
      }
    }
    puts $out [format "%-8s %-6s %10s %12s %8s %10s %12s %8s" {*}$row]
  }
}
foreach line $lines {
  puts $out $line
}
close $out
puts "report: [lindex $summary 0] $report"
exit [expr {$failures > 0}]
