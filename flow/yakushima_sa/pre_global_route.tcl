# Legalizer reach after the repairs at global routing
# The resizer puts some wire buffers of nets that cross the partitions over them, where there are
# no rows, and the global-route stage legalizes with the default reach (27 um across, 100 rows),
# which left 10 of them unplaced in T5 (DPL-0036). The stage's detailed_placement calls get the same
# reach as the placement stage.
rename ::detailed_placement ::detailed_placement_stock
proc ::detailed_placement {args} {
  ::detailed_placement_stock -max_displacement {250 150} {*}$args
}
