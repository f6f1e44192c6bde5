# Clock tree stage: starts from the placed database with the constraints re-read for a built tree
source flow/setup.tcl
open_stage place
set ::clock_tree_built 1
read_sdc constraints/func.sdc
