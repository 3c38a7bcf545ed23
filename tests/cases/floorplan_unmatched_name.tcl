# check: flow
# expect: STA-0
# Constraints that name a port the partition does not have.
set sdc tests/cases/floorplan_unmatched_name.sdc
