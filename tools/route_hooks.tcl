# the router buffers nets that switching neighbours among the hardened blocks
# might disturb; no limit of the specification asks for that, and at the top
# those cures took some 25,000 buffers and overflowed the centre band, so they
# are turned off (the setting is kept in the database)
set_signoff_parts -noise_cures 0

# the final extraction keeps its result over the router's remaining shorts, so
# that a layout with violations still gets its parasitics and stream
set extraction_options {-allow_connection_faults}
