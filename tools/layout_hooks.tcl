# laypnr's own options, by step of the flow; the values stay in the flow's scripts
proc tool_options {step} {
    switch $step {
        clock_tree {
            # the tree builder spends skew on setup unless a limit bounds it
            return [list -max_skew $::clock_skew_limit]
        }
        setup_repair {
            # before detailed routing the repair otherwise sizes and buffers
            # paths that meet too
            return [list -few_cells]
        }
        design_repair {
            # nets of ports under case analysis (scan_en, test_mode) keep all
            # their loads unless asked for
            return [list -case_ports]
        }
    }
    return {}
}

# opens, dead ends and rings of the routed wires, by metal alone
proc wiring_faults {} {
    return [check_wiring]
}
