# rumonge_bfn_b12, the 12-beam derivative, scan shift mode (ps, fF)

# The derivative keeps the top's clocks, budgets and exceptions, and no
# constraint names the tile count.
source [file join [file dirname [info script]] rumonge_bfn.shift.sdc]
