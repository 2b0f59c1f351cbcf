# placement paths by cause, before setup repair
proc hook_placed_paths {} {
    report_failing_paths -format tsv -bits -file $::stage_dir/placed_paths.tsv
}

# paths by cause after each repair
proc hook_stage_paths {} {
    report_failing_paths -format tsv -bits -file $::stage_dir/failing_paths.tsv
}
