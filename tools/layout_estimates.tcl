# wire estimates from the extraction rules
# Sourced by the flow's hooks after the platform's set_wire_rc values, which would otherwise stand, so
# that the estimates at the tree and at global routing follow the rules that extraction uses (EST-0322).
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
