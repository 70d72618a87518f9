# Setup margins of the partition by stage, in ns
# Drift of the worst endpoints from each stage's estimate to the final
# extraction, as make stage-margins measured it on the routed partition
set ::setup_margin [dict create place 0.52 cts 0.40 grt 0.31]
