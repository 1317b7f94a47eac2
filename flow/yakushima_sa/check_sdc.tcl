# Hand-off SDC read in a plain session without the signoff command, against the flow's SDC as read with its helper
#
#   SDC_CHECK_FILE=pe_partition_func.sdc SDC_CHECK_FLOW=pe_partition_func_read.sdc SDC_CHECK_OUT=written.sdc \
#   SDC_CHECK_DESIGN=pe_partition SDC_CHECK_NETLIST=6_final.v SDC_CHECK_SPEF=6_final.spef \
#   SDC_CHECK_SLOW='SS libraries' SDC_CHECK_FAST='FF libraries' sta -no_splash -exit flow/yakushima_sa/check_sdc.tcl

# Commands of a write_sdc file, each on one line, without its comments
proc constraint_lines {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [regsub -all {\\\n\s*} [read $stream] " "] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

# Ports that a command names, or that one of its options names
proc ports_of {lines command {option ""}} {
  set names [dict create]
  foreach line $lines {
    if {[lindex [split $line] 0] ne $command} {
      continue
    }
    if {$option ne "" && ![regexp -- "$option (.*?)(?: -to | -through |$)" $line -> line]} {
      continue
    }
    foreach {-> group} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
      foreach name $group {
        dict set names $name 1
      }
    }
  }
  return $names
}

set failures 0
set status [catch {
  set found [auto_execok signoff]
  if {$found ne ""} {
    error "signoff is on PATH ($found), so the helper could still be found"
  }
  puts "signoff: not on PATH"

  # Libraries, without the kit's own warnings
  define_corners slow fast
  suppress_msg 1111 1212
  foreach corner {slow fast} variable {SDC_CHECK_SLOW SDC_CHECK_FAST} {
    if {![llength $::env($variable)]} {
      error "no $corner libraries"
    }
    foreach library $::env($variable) {
      if {![read_liberty -corner $corner $library]} {
        error "cannot read $library"
      }
    }
  }
  unsuppress_msg 1111 1212
  read_verilog $::env(SDC_CHECK_NETLIST)
  link_design $::env(SDC_CHECK_DESIGN)
  if {[file exists $::env(SDC_CHECK_SPEF)]} {
    read_spef $::env(SDC_CHECK_SPEF)
    puts "parasitics: $::env(SDC_CHECK_SPEF)"
  } else {
    puts "parasitics: none, since $::env(SDC_CHECK_SPEF) does not exist"
  }

  # The read must run to its end
  puts "read: $::env(SDC_CHECK_FILE)"
  if {[catch {read_sdc $::env(SDC_CHECK_FILE)} message]} {
    puts "  $message"
    incr failures
  }
  write_sdc -no_timestamp $::env(SDC_CHECK_OUT)

  # Same constraints as the flow's read
  set flow [constraint_lines $::env(SDC_CHECK_FLOW)]
  set read [constraint_lines $::env(SDC_CHECK_OUT)]
  puts [format "  %-22s %8s %8s" command flow hand-off]
  foreach command {create_clock set_propagated_clock set_clock_uncertainty set_timing_derate set_case_analysis \
                   set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay \
                   set_false_path set_multicycle_path set_clock_groups} {
    set counts {}
    foreach lines [list $flow $read] {
      lappend counts [llength [lsearch -all -regexp $lines "^$command\\M"]]
    }
    puts [format "  %-22s %8d %8d" $command {*}$counts]
  }
  puts [format "  %-22s %8d %8d" "all commands" [llength $flow] [llength $read]]
  set tally [dict create]
  foreach line $flow {
    dict incr tally $line 1
  }
  foreach line $read {
    dict incr tally $line -1
  }
  set missing [dict keys [dict filter $tally value {[1-9]*}]]
  set extra [dict keys [dict filter $tally value {-*}]]
  foreach {label lines} [list "only in the flow's read" $missing "only in the hand-off read" $extra] {
    if {[llength $lines]} {
      puts "  $label ([llength $lines]):"
      foreach line [lrange $lines 0 4] {
        puts "    $line"
      }
      incr failures
    }
  }

  # Every port but the clocks constrained: an input by a delay, a case or a max delay from it
  set delayed [ports_of $read set_input_delay]
  set held [ports_of $read set_case_analysis]
  set bounded [ports_of $read set_max_delay -from]
  set unconstrained {}
  set by_case 0
  set by_bound 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[dict exists $delayed $name]} {
      continue
    }
    if {[dict exists $held $name]} {
      incr by_case
    } elseif {[dict exists $bounded $name]} {
      incr by_bound
    } else {
      lappend unconstrained $name
    }
  }
  set outputs [ports_of $read set_output_delay]
  foreach port [all_outputs] {
    if {![dict exists $outputs [get_full_name $port]]} {
      lappend unconstrained [get_full_name $port]
    }
  }
  puts "inputs: [llength [all_inputs -no_clocks]] besides the clocks, [dict size $delayed] with an input delay,\
        $by_case held by a case, $by_bound bounded by a max delay"
  puts "outputs: [llength [all_outputs]], [dict size $outputs] with an output delay"
  if {[llength $unconstrained]} {
    puts "  unconstrained ([llength $unconstrained]): [join [lrange $unconstrained 0 19]]"
    incr failures
  }
} message]

if {$status} {
  puts "check_sdc: $message"
}
if {$status || $failures} {
  puts "check_sdc: FAIL"
  exit 1
}
puts "check_sdc: PASS"
