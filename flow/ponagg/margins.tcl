# Setup margins of the top by stage, in ns
# Drift of the worst endpoints from each stage's estimate to the final
# extraction, as make stage-margins measured it on the routed top
set ::setup_margin [dict create place 1.27 cts 0.91 grt 0.77]
