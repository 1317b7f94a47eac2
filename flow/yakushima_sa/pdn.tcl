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

# Mesh on M8 and M9 for the bumps above the block. The bumps of each rail stand 50 um apart, and
# the M9 straps of a rail repeat every 12.5 um, so a pad covers one or two of them. M8 follows the
# partition pitch: two VDD and two VSS straps cross every partition and none runs in a channel.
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
set m8_pitch [expr {$partition_pitch / 2}]
set m8_offset [expr {fmod([lindex $rows 0] - $core_bottom + $partition_pitch / 8 - 0.8, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 5.0

# pdngen's default via arrays break the kit's cut spacing above M5 (V6 at 34 nm against 45, V8 on the
# GDS wires), so the upper connections carry an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M5 straps are the supply pins. M6 and M7 straps over each partition tie every one of
# them up to the M8 mesh, because a bare via stack from M8 onto a 0.12 um strap breaks the M6 width
# and V7 enclosure rules and leaves most of each strap far from a feed. The partition routes up to M5,
# so M6 and M7 above it are the top's. The halo is half the rows' halo, so that the core grid's
# straps still reach the outer rail of the last row beside a partition.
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
if {[$supply_layer getName] ne "M5"} {
  error "pdn: pe_partition's supply pins are on [$supply_layer getName], and this grid expects M5"
}
define_pdn_grid -name partitions -macro -cells pe_partition -voltage_domains CORE \
  -halo {0.864 1.08 0.864 1.08}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
