# Top settings that put the partitions back on the die edge
export DESIGN_NAME = chalet_hbmc
export PLATFORM = asap7
export MAX_ROUTING_LAYER = M7
export PARTITION_STANDOFF = 0
