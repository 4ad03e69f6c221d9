# beam_tile, low-power version, scan shift mode (ps, fF)

# The low-power version keeps release 1.2's clock, budgets and modes.
source [file join [file dirname [info script]] beam_tile.shift.sdc]
