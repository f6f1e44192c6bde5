# ECO rounds: each starts from the routed database with its extracted parasitics
source flow/setup.tcl
