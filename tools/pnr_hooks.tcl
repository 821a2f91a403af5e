# Layout tool options beyond OpenROAD's

# Build trees of buffers only, with the skew bounded so the builder can't spend it on timing
proc tool_cts_options {max_skew} {
    return [list -no_inverters -max_skew $max_skew]
}

# Repair only the endpoints that miss hold
proc tool_hold_options {} {
    return [list -hold_missed_only]
}
