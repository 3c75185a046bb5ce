# Setup repair of the placed top, ahead of detailed placement
estimate_parasitics -placement
repair_timing_helper -setup
