#!/usr/bin/env tclsh
# Scan chains traced through a netlist

proc usage {} {
  puts stderr "usage: scan_chains.tcl --top MODULE --plusargs FILE --members FILE NETLIST..."
  exit 2
}

set top ""
set plusargs_file ""
set members_file ""
set netlists {}
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    --top      { set argv [lassign $argv top] }
    --plusargs { set argv [lassign $argv plusargs_file] }
    --members  { set argv [lassign $argv members_file] }
    default {
      if {[string match -* $option]} {
        usage
      }
      lappend netlists $option
    }
  }
}
if {$top eq "" || $plusargs_file eq "" || $members_file eq "" || ![llength $netlists]} {
  usage
}

# Read the modules of a netlist
# Each module keeps its cells, the pins of each cell bit by bit, the sinks of
# each net and its port bits. An assign counts as a buffer from its right side
# to its left side.
proc read_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all -line {//.*$} $text "" text

  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set module ""
      set statement $rest
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module $name
      lappend ::modules $module
      set ::ports($module) {}
      continue
    }
    if {$module eq ""} {
      error "$path: statement outside a module: [string range $statement 0 60]"
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$msb eq ""} {
          lappend ::ports($module) $name $direction
        } else {
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ::ports($module) "$name\[$bit\]" $direction
          }
        }
      }
      continue
    }
    if {[regexp {^wire\M} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
      lappend ::sinks($module,$right) [list = $left]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
      error "$path: cannot read: [string range $statement 0 60]"
    }
    set ::cell($module,$instance) $cell
    lappend ::instances($module) $instance
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.([\w$]+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s()]*)\s*\)} $body] {
      if {[string index $net 0] eq "\{"} {
        set bits [split [string range $net 1 end-1] ","]
        set bit [llength $bits]
        foreach element $bits {
          incr bit -1
          dict set pins "$pin\[$bit\]" [string trim $element]
        }
      } elseif {$net ne ""} {
        dict set pins $pin $net
      }
    }
    set ::pins($module,$instance) $pins
    dict for {pin net} $pins {
      lappend ::sinks($module,$net) [list $instance $pin]
    }
  }
}

# Find where a net's value goes next along a chain
# The search runs through buffers, inverters and assigns and counts the
# inverters on the way. A chain link is a scan flop's SI, a lockup latch's D,
# a block's scan input or a scan output port.
proc next_links {module net} {
  set links {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net invert
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict exists $::ports($module) $net] && [dict get $::ports($module) $net] eq "output"} {
      if {[string match {scan_out\[*\]} $net]} {
        lappend links [list port $net $invert]
      }
    }
    if {![info exists ::sinks($module,$net)]} {
      continue
    }
    foreach sink $::sinks($module,$net) {
      lassign $sink instance pin
      if {$instance eq "="} {
        lappend pending [list $pin $invert]
        continue
      }
      set cell $::cell($module,$instance)
      if {[regexp {^(BUF|HB\d|CKBUF)} $cell]} {
        lappend pending [list [dict get $::pins($module,$instance) Y] $invert]
      } elseif {[regexp {^(INV|CKINV)} $cell]} {
        lappend pending [list [dict get $::pins($module,$instance) Y] [expr {!$invert}]]
      } elseif {[regexp {^SDF} $cell] && $pin eq "SI"} {
        lappend links [list flop $instance $invert]
      } elseif {[regexp {^DLL} $cell] && $pin eq "D"} {
        lappend links [list latch $instance $invert]
      } elseif {[info exists ::ports($cell)] && [string match {scan_in\[*\]} $pin]} {
        lappend links [list block $instance $pin $invert]
      }
    }
  }
  return $links
}

# Follow one chain from a scan input port bit to a scan output port bit
# The result is the output port, the flop count, the latch count, whether the
# output is inverted, and the flops in shift order.
proc trace_chain {module port} {
  if {[info exists ::traced($module,$port)]} {
    return $::traced($module,$port)
  }
  set net $port
  set flops 0
  set latches 0
  set invert 0
  set members {}
  set visited {}
  while {1} {
    set links [next_links $module $net]
    if {[llength $links] == 0} {
      error "$module $port: the chain ends after [llength $members] flops at net $net"
    }
    if {[llength $links] > 1} {
      error "$module $port: the chain forks at net $net into [llength $links] links: $links"
    }
    set link [lindex $links 0]
    switch [lindex $link 0] {
      port {
        lassign $link kind out link_invert
        set invert [expr {$invert ^ $link_invert}]
        break
      }
      flop {
        lassign $link kind instance link_invert
        if {[dict exists $visited $instance]} {
          error "$module $port: the chain loops at $instance"
        }
        dict set visited $instance 1
        set ::in_chain($module,$instance) 1
        incr flops
        lappend members $instance
        set invert [expr {$invert ^ $link_invert ^ 1}]
        set net [dict get $::pins($module,$instance) QN]
      }
      latch {
        lassign $link kind instance link_invert
        incr latches
        set invert [expr {$invert ^ $link_invert}]
        set net [dict get $::pins($module,$instance) Q]
      }
      block {
        lassign $link kind instance pin link_invert
        set block $::cell($module,$instance)
        lassign [trace_chain $block $pin] block_out block_flops block_latches block_invert block_members
        incr flops $block_flops
        incr latches $block_latches
        set invert [expr {$invert ^ $link_invert ^ $block_invert}]
        foreach member $block_members {
          lappend members "$instance/$member"
        }
        if {![dict exists $::pins($module,$instance) $block_out]} {
          error "$module $port: $instance has no connection on $block_out"
        }
        set net [dict get $::pins($module,$instance) $block_out]
      }
    }
  }
  set ::traced($module,$port) [list $out $flops $latches $invert $members]
  return $::traced($module,$port)
}

set modules {}
foreach netlist $netlists {
  read_netlist $netlist
}
if {[lsearch -exact $modules $top] < 0} {
  puts "scan_chains: no module $top in $netlists"
  exit 1
}

# Trace every chain of the top from its scan inputs
set inputs {}
dict for {port direction} $ports($top) {
  if {$direction eq "input" && [regexp {^scan_in\[(\d+)\]$} $port -> bit]} {
    lappend inputs $bit
  }
}
set inputs [lsort -integer $inputs]
set failed 0
set plusargs {}
set members_channel [open $members_file w]
foreach bit $inputs {
  if {[catch {trace_chain $top "scan_in\[$bit\]"} result]} {
    puts "scan_chains: chain $bit: $result"
    set failed 1
    continue
  }
  lassign $result out flops latches invert members
  set polarity [expr {$invert ? "inverted" : "true"}]
  set latch_word [expr {$latches == 1 ? "latch" : "latches"}]
  puts "scan_chains: chain $bit: $flops flops, $latches lockup $latch_word, to $out, output $polarity"
  if {$out ne "scan_out\[$bit\]"} {
    puts "scan_chains: chain $bit ends on $out, not on scan_out\[$bit\]"
    set failed 1
  }
  lappend plusargs "+chain_length_$bit=$flops" "+chain_invert_$bit=$invert"
  set index 0
  foreach member $members {
    puts $members_channel "$bit $index $member"
    incr index
  }
}
close $members_channel

# Count the scan flops that no chain reaches
foreach module $modules {
  set count 0
  set missed 0
  foreach instance $instances($module) {
    if {[regexp {^SDF} $cell($module,$instance)]} {
      incr count
      if {![info exists in_chain($module,$instance)]} {
        incr missed
        if {$missed <= 5} {
          puts "scan_chains: $module: scan flop $instance is in no chain"
        }
      }
    }
  }
  puts "scan_chains: $module has $count scan flops, [expr {$count - $missed}] of them in chains"
  if {$missed} {
    set failed 1
  }
}

set channel [open $plusargs_file w]
puts $channel [join $plusargs "\n"]
close $channel
exit $failed
