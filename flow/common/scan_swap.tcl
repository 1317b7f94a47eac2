# Scan flop swap on the database, because scan_replace crashes on ASAP7

# Synchronizer instances, from the synthesized hierarchy
proc scan_excluded_paths {netlist patterns} {
  set children [dict create]
  set module ""
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|\S+?)\s*\(} $line -> name]} {
      set module [string trimleft $name \\]
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+(\\\S+|[A-Za-z_]\S*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> type name]} {
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $name \\]]
    }
  }
  close $stream

  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      set excluded 0
      foreach pattern $patterns {
        if {[string match $pattern $type]} { set excluded 1 }
      }
      if {$excluded} {
        lappend found $child_path
      } else {
        lappend pending [list $type $child_path]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set db [ord::get_db]
set excluded [scan_excluded_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(SCAN_EXCLUDE_MODULES)]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "No scan_en net to drive the scan flops."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      utl::warn FLW 902 "[$inst getName] ([$master getName]) has no scan twin and stays off the chains."
    }
    continue
  }
  set name [$inst getName]
  set inside_synchronizer 0
  foreach path $excluded {
    if {[string first "$path/" $name] == 0} { set inside_synchronizer 1 }
  }
  if {$inside_synchronizer} {
    incr kept
    continue
  }

  # The scan twins have only QN, like DFFHQN and DFFLQN, so the function stays exactly the same.
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "No scan twin SDF${edge}x${drive}_ASAP7_75t_$vt for $name."
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 904 "Scan swap: $swapped flops now scan flops, $kept synchronizer flops kept plain."
