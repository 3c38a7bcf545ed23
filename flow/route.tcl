source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_stage $build/5_1_grt.odb
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set reports $build/reports
file mkdir $reports

repair_antennas $route(antenna_cell) -iterations $route(antenna_iterations) -diode_only
check_placement -verbose

# fill ahead of detailed routing, so that the router sees it
filler_placement $route(fill_cells)
check_placement -verbose

set arguments [list -output_drc $reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter $route(end_iteration) -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$arguments

# Diodes need free sites, so the fill comes out for each round of repair
# and goes back in before the router runs again.
for {set round 0} {$round < $route(antenna_rounds) && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $route(antenna_cell) -iterations 1 -diode_only
  check_placement -verbose
  filler_placement $route(fill_cells)
  global_connect
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/5_2_antennas.txt

global_connect
check_supplies
write_db $build/5_2_route.odb
