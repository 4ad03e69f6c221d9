# beam_tile, 1.2 GHz grade, scan shift mode (ps, fF)

# The grade's core period. Every other constraint, and each budget that
# follows the period, is read from the 1.125 GHz constraints.
set ::core_period 833
source [file join [file dirname [info script]] beam_tile.shift.sdc]
