# ------------------------------------------------------------------------
# routed_slack.tcl
# Worst setup and hold slack on extracted parasitics
# ------------------------------------------------------------------------

# The parasitics are written to RESULTS_DIR/STEM.spef and read back, so
# that timing sees this extraction and not an earlier one.
proc routed_slack {stem} {
    set spef $::env(RESULTS_DIR)/$stem.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}
