# Partition outline, from the first synthesis (make channel-size)

# A width of 1,020 um leaves side channels of about 115 um beside the widest
# memory and gives the die about 2:1. The height puts the synthesized cells,
# with scan, at 52% of the core less the memories.
PARTITION_WIDTH = 1020.48
PARTITION_HEIGHT = 1561.14

calc = $(if $(1),$(shell awk 'BEGIN { printf "%.2f", $(1) }'))
