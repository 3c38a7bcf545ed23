# check: flow
# expect: FLW-0044
# Constraints with the clock alone, which leave every port path open.
set sdc tests/cases/floorplan_unconstrained.sdc
