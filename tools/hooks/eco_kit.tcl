# The kit-update ECO's options of the layout tool: its extraction keeps the
# parasitics of a route that still has shorts, and finish_route mends the
# markers that detailed routing left and returns how many remain.
set extract_extra {-allow_connection_faults}
set mend_route finish_route
