# Routing settings shared by both levels, read from the global route on

# Repair antennas after detailed routing only. The global router's own repair
# inserted 114 diodes and 101 jumpers in the partition, and its incremental
# route then stopped with GRT-0232, although the first route had no overflow.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
