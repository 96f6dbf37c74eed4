# Top wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates come from the extraction rules that sign-off extracts with, so that
# the spines and register trees are priced on the layers that they route on
# rather than at the platform's flat clock value.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
