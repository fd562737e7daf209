# detailed routing ends with its violations left after this long, so that a
# crowded die cannot hold the flow for hours
set detailed_route_extra [list -droute_time_limit $::env(ROUTE_TIME_LIMIT) -droute_stop_file $build_dir/stop_route]
