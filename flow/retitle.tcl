# Title line of a hand-off view

# Put the project's title in place of a writer's own first line
# A view handed off starts with a line of the project, not one naming the
# program that wrote it.
proc retitle {path title} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines [split $text "\n"]
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lreplace $lines 0 0 $title]
  } else {
    set lines [linsert $lines 0 $title]
  }
  set channel [open $path w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}
