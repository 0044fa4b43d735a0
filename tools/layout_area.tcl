# AREA RECOVERY
# laypnr's own settings for a revision that gives spare slack back for cell area. They end with
# the session, so each stage sources this file again.

# Setup repair and timing-driven placement give slack beyond the target back for area. Placement
# misses the clock by about 2.5 ns before the tree, so a lower price of speed far from the target
# (0.5 % of area for 1 % of period, against 1.2) leaves more of that miss to the repairs, which
# size only the paths that still fail.
set_opt_config -spend_slack 1 -area_per_period 0.5

# The high effort runs more rounds of sizing in each repair, and the clock-tree stage's repair
# then adds about a third less area (run r41).
set_effort high
