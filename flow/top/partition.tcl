# The partition's abstract and slow-corner timing view, from its own flow
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
