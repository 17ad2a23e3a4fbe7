# The router's own commands, reached from the layout scripts through these
# procedures, so that the scripts keep to OpenROAD's commands.

# clock tree with bounds on skew and slew (ps); other options pass through
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# timing repair on extracted wires after detailed routing
proc repair_routed {rounds setup_margin hold_margin slew_margin cap_margin rc_rules} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -extract_args [list -ext_model_file $rc_rules]
}
