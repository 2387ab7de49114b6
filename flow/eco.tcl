# Routed ECO stage

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_route {SS FF}
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]

# Find the chains of repair buffers that each drive one other buffer
# Slew repair strings small buffers along wires that later repairs shortened, and each link of such a
# chain costs about 16 ps at SS. A link is a repair buffer whose only load is another buffer.
set links {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(load_slew|rebuffer|wire)\d+$} $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  if {[llength $loads] != 1 || [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  if {[regexp {^BUF} [[$load getMaster] getName]]} {
    lappend links $name
  }
}
puts "eco: [llength $links] buffers that drive one buffer"

# Find the clock outputs with no buffer of their own
set bare_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [llength [[$bterm getNet] getITerms]] > 1} {
      lappend bare_clocks $bterm
    }
  }
}

# Trim the hold misses that repair leaves
# On the receive words the window between hold at FF and setup at SS is
# narrower than one buffer of the hold chain, so repair stops short of them
# (RSZ-0064). Each end under the hold target gets one more buffer ahead of
# its register, of the size that keeps most setup; where setup then falls
# under its target, buffers of the end's own chain are swapped for faster
# sizes one at a time, each step timed at both corners, while hold keeps its
# target. The routed wires' extraction times the steps.
if {![info exists trim_hold_target]} {
  set trim_hold_target 3
}
if {![info exists trim_setup_target]} {
  set trim_setup_target 10
}
set trim_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}

proc end_slacks {pin} {
  list [get_property $pin slack_min] [get_property $pin slack_max]
}

# Swap one cell for the size that best meets a test, or put it back
# The test takes the hold and setup slacks and returns a score, or an empty
# string where the size fails; the highest score wins.
proc best_size {inst pin sizes test} {
  set first [get_property $inst ref_name]
  set vt [regsub {^BUFx[0-9a-z]+} $first {}]
  set best $first
  set best_score [{*}$test {*}[end_slacks $pin]]
  foreach size $sizes {
    set master $size$vt
    if {$master eq $first} {
      continue
    }
    replace_cell $inst $master
    set score [{*}$test {*}[end_slacks $pin]]
    if {$score ne "" && ($best_score eq "" || $score > $best_score)} {
      set best $master
      set best_score $score
    }
  }
  replace_cell $inst $best
  return $best_score
}

proc trim_hold_ends {hold_target setup_target sizes} {
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_target -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach end $ends {
    set pin [get_pins $end]
    lassign [end_slacks $pin] hold setup
    if {$hold >= $hold_target} {
      continue
    }
    # Leave the nets that the flow keeps from repair
    if {[[[[ord::get_db_block] findITerm $end] getNet] isDoNotTouch]} {
      puts [format "eco: %s hold %.2f setup %.2f; its net is kept from repair" $end $hold $setup]
      continue
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name trim_hold]
    set inst [get_cells [$buffer getName]]
    incr count

    # The new buffer: meet hold, then keep the most setup
    best_size $inst $pin $sizes [list apply {{target hold setup} {
      expr {$hold >= $target ? $setup : ""}
    }} $hold_target]
    lassign [end_slacks $pin] hold2 setup2

    # The chain: faster sizes where setup fell under its target
    set chain {}
    foreach point [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] points] {
      set out [get_property $point pin]
      if {[get_property $out direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $out]
      set odb_inst [$block findInst [get_full_name $cell]]
      if {![regexp {^BUFx} [get_property $cell ref_name]] || [$odb_inst isDoNotTouch] ||
          [llength [[[$odb_inst findITerm Y] getNet] getITerms]] != 2 || $odb_inst eq $buffer} {
        continue
      }
      lappend chain $cell
    }
    foreach cell $chain {
      if {[lindex [end_slacks $pin] 1] >= $setup_target} {
        break
      }
      best_size $cell $pin $sizes [list apply {{target hold setup} {
        expr {$hold >= $target ? $setup : ""}
      }} $hold_target]
    }
    lassign [end_slacks $pin] hold3 setup3
    puts [format "eco: %s hold %.2f setup %.2f; buffer %s: %.2f %.2f; chain of %d: %.2f %.2f" \
            $end $hold $setup [get_property $inst ref_name] $hold2 $setup2 [llength $chain] $hold3 $setup3]
  }
  puts "eco: $count hold ends trimmed"
}

# Shorten the hold chains of the receive words to their need
# Hold repair builds these chains on placement estimates, and routed they
# came out 30 to 50 ps longer than hold at FF needs (sign-off of run 46: +41.7
# ps on side A, +52.7 ps on side B). They toggle with every word, so each
# surplus buffer costs power. From the register end back, a chain's buffers
# are taken out while the stage delays left keep its end over the target,
# and the end is timed again after each round. Where the result falls under
# the target, one buffer goes back ahead of the register; then the buffers
# left take the sizes that keep most setup while hold stays over the target.
# The buffer on the port's own net and the port buffer stay.
proc receive_chain {port} {
  set block [ord::get_db_block]
  set path [lindex [find_timing_paths -from $port -path_delay min] 0]
  set stages {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set input [[$inst findITerm A] getNet]
    if {[regexp {^BUFx} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && ![llength [$input getBTerms]] &&
        [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
      set stages [linsert $stages 0 [list [$inst getName] [expr {$arrival - $previous}]]]
    }
    set previous $arrival
  }
  return [list [get_property $path endpoint] $stages]
}

proc trim_receive_chains {ports target sizes} {
  set total 0
  set keep_setup [list apply {{target hold setup} {
    expr {$hold >= $target ? $setup : ""}
  }} $target]
  foreach port [get_ports $ports] {
    lassign [receive_chain $port] end stages
    lassign [end_slacks $end] hold setup
    set length [llength $stages]

    # Take out what the margin pays for, a round at a time
    set removed 0
    while {1} {
      lassign [receive_chain $port] end stages
      set surplus [expr {[get_property $end slack_min] - $target}]
      set names {}
      foreach stage $stages {
        lassign $stage name delay
        if {$delay <= $surplus} {
          lappend names $name
          set surplus [expr {$surplus - $delay}]
        }
      }
      if {![llength $names]} {
        break
      }
      remove_buffers {*}$names
      incr removed [llength $names]
    }

    # Put one back where the last round went under the target
    if {[get_property $end slack_min] < $target} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $end -buffer_name trim_receive]
      best_size [get_cells [$buffer getName]] $end $sizes $keep_setup
      incr removed -1
    }

    # Size the buffers left, register end first
    lassign [receive_chain $port] end stages
    foreach stage $stages {
      if {[get_property $end slack_min] < $target + 2} {
        break
      }
      best_size [get_cells [lindex $stage 0]] $end $sizes $keep_setup
    }
    lassign [end_slacks $end] hold2 setup2
    puts [format "eco: %s hold %.2f setup %.2f; %d of %d chain buffers out: %.2f %.2f" \
            [get_full_name $port] $hold $setup $removed $length $hold2 $setup2]
    incr total $removed
  }
  puts "eco: $total receive chain buffers taken out"
}

# Make the edits, then route what they touched
extract_parasitics -ext_model_file $rules -for_timing
remove_fillers
global_route -start_incremental
trim_hold_ends $trim_hold_target $trim_setup_target $trim_sizes
if {[info exists receive_word_ports]} {
  trim_receive_chains $receive_word_ports $receive_hold_target $trim_sizes
}
if {[llength $links]} {
  remove_buffers {*}$links
}
foreach bterm $bare_clocks {
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set net [$bterm getNet]
  set own [odb::dbNet_create $block "port_${name}_net"]
  $bterm disconnect
  $bterm connect $own

  # Rename the tree's net if it bears the port's name, which the netlist would otherwise join to the port
  if {[$net getName] eq [$bterm getName]} {
    $net rename "${name}_tree"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $port_output_buffer] "port_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  odb::dbWire_destroy [$net getWire]
  puts "eco: buffer on clock output [$bterm getName]"
}
global_connect
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1

# Repair what the new routes show, and fill again
# A level may aim its ECO higher than its routing stage.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $routed_setup_margin
}
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rules]
filler_placement $filler_cells
global_connect
check_placement

# Report the timing after the ECO
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
detailed_route -check_only -output_drc $build/10_eco_drc.rpt
set channel [open $build/10_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $markers markers at the end"

save_stage 10_eco
