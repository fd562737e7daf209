# The views of a route that still has shorts are written all the same: the
# extraction keeps the parasitics and reports each fault as a warning.
set extract_extra {-allow_connection_faults}
