# mceq_carrier, outline W, scan shift mode (ps, fF): the 1.0 GHz grade's,
# since shift budgets every port alike
source [file join [file dirname [info script]] mceq_carrier_shift.sdc]
