# wire estimates from the extraction rules, so that placement, the clock
# tree and global routing price wires as the routed layout is extracted
set_extraction_rules_file $platform/rcx_patterns.rules
