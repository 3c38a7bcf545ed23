# check: floorplan
# expect: FAIL utilization
# The partition started at 60% utilization instead of the plan's 54%.
set floorplan(utilization) 0.60
