# Scan enable buffering

# Buffer scan_en like any other port net
# Its case analysis would otherwise leave every scan flop on the port itself.
repair_design -case_ports
