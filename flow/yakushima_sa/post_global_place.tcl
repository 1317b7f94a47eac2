# After global placement: scan chains by location, then the port buffers
source flow/yakushima_sa/scan_stitch.tcl
source flow/yakushima_sa/port_buffers.tcl
