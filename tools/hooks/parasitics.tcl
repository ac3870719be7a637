# laypnr: estimates follow the kit's extraction rules; set after set_layer_rc, which replaces them
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
