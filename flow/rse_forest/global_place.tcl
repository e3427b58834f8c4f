source $::env(COMMON_FLOW)/scan_stitch.tcl
scan_stitch

# placement buffers and the scan port buffers
global_connect
