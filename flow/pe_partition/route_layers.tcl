# Global routing capacity by layer
# Set here rather than at the floorplan, so that the placer's routability mode does not inflate
# cells by them. The strip's data runs east to west on M2 and M4, the only horizontal layers
# below M6. M2 also carries the cells' pin access and the follow-pin rails, and the detailed router
# failed there first, so its capacity is cut hardest and the long runs go to M4. At 0.30 two
# gcells beside the palette still overflowed. The vertical M3 and M5 are lightly used, so they
# keep most of their tracks for the drops into the pin fields.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
