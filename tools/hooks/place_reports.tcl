# laypnr: worst path of each register or bus, with its gates, buffers and distance
report_failing_paths -format tsv -slack_max 60 -file $::env(OUT_DIR)/reports/place_near_critical.tsv
