# laypnr's forecast of detailed routing for the top's global route step

check_routability -allow_congestion -report_file $top_dir/reports/crowded.txt
