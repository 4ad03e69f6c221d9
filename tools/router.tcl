# laypnr's own options on OpenROAD's commands, by command

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# aims the slew at register clock pins at -max_slew.
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_aim]
        }
        repair_timing {
            # The steps that append these options repair timing behind the
            # clock tree and on global routes. Without -few_cells the repair
            # sizes every cell together, also on paths that meet.
            if {[info exists ::repair_failing_paths_only] && $::repair_failing_paths_only} {
                return [list -few_cells]
            }
        }
    }
    return {}
}
