# Worst setup slack at the slow corner and worst hold slack at the fast one, in ps, as a stage leaves them
proc report_stage_slack {stage} {
  utl::info FLW 990 [format "stage slack %s: setup %.1f tns %.1f hold %.1f" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
}
