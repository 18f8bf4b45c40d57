# one line a corner, for the stage logs and the run table
proc timing_summary {stage} {
    foreach corner {slow fast} {
        set setup [format %.3f [worst_slack -max -corner $corner]]
        set tns [format %.3f [total_negative_slack -max -corner $corner]]
        set hold [format %.3f [worst_slack -min -corner $corner]]
        set hold_tns [format %.3f [total_negative_slack -min -corner $corner]]
        puts "summary $stage $corner setup_wns $setup setup_tns $tns hold_wns $hold hold_tns $hold_tns"
    }
}
