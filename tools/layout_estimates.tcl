# wire estimates from the extraction rules
# Sourced by the flow's hooks after the platform's set_wire_rc values, which would otherwise stand: by those
# alone, hold into the staging macros read 30 ps better at global route than after extraction.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
