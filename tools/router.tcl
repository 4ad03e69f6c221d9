# laypnr's own options on OpenROAD's commands, by command

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# aims the slew at register clock pins at -max_slew.
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_aim]
        }
        set_opt_config {
            # slack beyond the aim goes to power, and register clock pins
            # are priced by their clocks
            return [list -spend_slack 1 -area_per_power 1]
        }
    }
    return {}
}
