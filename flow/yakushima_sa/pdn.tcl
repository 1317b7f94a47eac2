# Yakushima-SA top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells in the spine, the south strip and the margins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Mesh on M8 and M9 for the bumps above the block. The bumps of each rail stand 50 um apart, so the
# M9 straps of a rail repeat every 25 um and every bump lands on one. M8 follows the partition pitch,
# so that one VDD and one VSS strap cross the middle of every partition and never run in a channel.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pe_partition"} {
    lappend rows [expr {[lindex [$inst getOrigin] 1] / double($units)}]
  }
}
set rows [lsort -real -unique $rows]
set partition_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($units)}]
set m8_offset [expr {fmod([lindex $rows 0] - $core_bottom + 0.25 * $partition_pitch - 0.8, $partition_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$partition_pitch / 2 - 1.6}] \
  -pitch $partition_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0

# pdngen's default via arrays break the kit's cut spacing above M5 (V6 at 34 nm against 45, V8 on the
# GDS wires), so the upper connections carry an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: via stacks from M8 onto the highest layer of their supply pins
set partition_master [[ord::get_db] findMaster pe_partition]
set supply_layer ""
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "POWER"} continue
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$supply_layer eq "" || [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
        set supply_layer $layer
      }
    }
  }
}
if {$supply_layer eq ""} {
  error "pdn: pe_partition has no supply pin geometry"
}
define_pdn_grid -name partitions -macro -cells pe_partition -voltage_domains CORE \
  -halo {1.728 2.16 1.728 2.16} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers [list [$supply_layer getName] M8] -cut_pitch 0.078
