# Global routing capacity by layer, before global routing
# Each palette bit runs as one M7 trunk for each bank over the partitions' pin fields, where its
# eight pins stand at one x (palette_tree.tcl). A pin field is 24.6 um wide and holds 256 pins, so
# the trunks take 256 of its 384 M7 tracks, less the straps: with the stock cut of a quarter on
# every layer, global routing sees fewer tracks there than trunks, and moves them aside. M7 is
# otherwise lightly used (8% in T8), so it keeps nearly all of its tracks. The other layers keep
# the stock cut of a quarter.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.05
