# the router buffers nets that switching neighbours among the hardened blocks
# might disturb; no limit of the specification asks for that, and at the top
# those cures took some 25,000 buffers and overflowed the centre band, so they
# are turned off (the setting is kept in the database)
set_signoff_parts -noise_cures 0

# the final extraction keeps its result over the router's remaining shorts, so
# that a layout with violations still gets its parasitics and stream
set extraction_options {-allow_connection_faults}

# estimates on the global routes foretell the extraction from its rules: with
# the platform's wire values alone the core_clk tree read 593.7 ps of latency
# at the slow corner on run top_route 13's global routes, against 485.8 ps
# extracted after routing (485.3 ps with the rules), and the repair at global
# route took the top's registers for that much later than the partitions'
# views and added 9,355 hold buffers on paths out of the partitions
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
