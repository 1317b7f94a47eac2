# Frozen with the RTL: the outline that flow/common/floorplan.py solved from the synthesized area at
# 58% for run P4 (3,003.9 um2 with scan). The top's outline is built around this size.
export DIE_AREA = 0 0 200.88 26.46
export CORE_AREA = 0.432 0.27 200.448 26.19
