# laypnr's own options on OpenROAD's commands, by command

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# aims the slew at register clock pins at -max_slew.
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_aim]
        }
    }
    return {}
}
