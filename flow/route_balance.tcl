# Gated groups balanced again on the first global routes
# The clock stage balances the gated groups on placement estimates, which the
# clock nets' global routes do not keep: on flow-11 31 of the 146 gated
# groups lay more than 30 ps from the gated flops' mean on the first global
# routes, the bg lane's stage-1 group 38.7 ps late and its stage-2 group
# 25.1 ps early, and that lane's stage-1 to stage-2 paths were 251 of the
# stage's failing endpoints. The same moves as at the clock stage (taps
# within 40 um, each group brought to within 15 ps of the mean, a move taken
# back where it leaves its group further off) run here on the global routes'
# parasitics, each round's moved nets routed again in an incremental session.
# The buffered moves within 80 um stay at the clock stage: each one here would
# cost an incremental route of its own.
# The stage runs in a session of its own: after these moves inside an open
# incremental session, the next repair in the same process stopped with
# EST-0104 (inconsistent parasitics state), so global routing starts afresh
# from the balanced database.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage clock later
set_routing
global_route -congestion_iterations 50
estimate_parasitics -global_routing
# The port budgets' reference register is picked on these routes.
read_constraints
report_stage clock_balance_before

source flow/clock_balance.tcl
set ::balance_parasitics global_routing
global_route -start_incremental
set port_flop_list [port_flops]
set flop_arrival [flop_mean]
lassign [balance_groups $port_flop_list] items inner_items
lassign [port_spread $port_flop_list $flop_arrival] over worst
puts [format "global routes: port flops %d beyond 44.45 ps of the mean %.1f ps, worst %.1f ps" $over $flop_arrival $worst]
balance $inner_items "inner gates on the global routes" 40.0
set flop_arrival [flop_mean]
puts [format "mean clk arrival at the flops after the inner gates: %.1f ps" $flop_arrival]
balance $items "port groups on the global routes" 40.0 1
detailed_placement
global_route -end_incremental
check_placement
write_db $build_dir/clock_balanced.odb

estimate_parasitics -global_routing
lassign [port_spread $port_flop_list $flop_arrival] over worst
puts [format "global routes after balancing: port flops %d beyond 44.45 ps, worst %.1f ps" $over $worst]
report_stage clock_balance
