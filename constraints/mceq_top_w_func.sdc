# mceq_top, outline W, functional mode (ps, fF): the 1.0 GHz grade's, since
# outline W keeps every port and its budget at the block's ports
source [file join [file dirname [info script]] mceq_top_func.sdc]
