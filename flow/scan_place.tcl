# Scan groups and chains

# Regroup the clock sinks by strip, then stitch the chains by location
# Both run on the global placement, before the flops are legalized, so that repair and detailed
# placement see the chain and scan enable nets.
set scan_dir [file dirname [info script]]
source [file join $scan_dir scan_groups.tcl]
source [file join $scan_dir scan_stitch.tcl]
