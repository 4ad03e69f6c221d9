# bad rumonge_bfn.func.sdc: the upstream link's inputs 100 ps later, past their budget
s/^set_input_delay {\*}\$core_outside -max 578 \$upstream_inputs$/set_input_delay {*}$core_outside -max 678 $upstream_inputs/
