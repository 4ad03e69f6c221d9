# rumonge_bfn, 1.2 GHz grade, functional mode (ps, fF)

# The grade's core period. Every other constraint, and each budget that
# follows the period, is read from the 1.125 GHz constraints.
set ::core_period 833
source [file join [file dirname [info script]] rumonge_bfn.func.sdc]
