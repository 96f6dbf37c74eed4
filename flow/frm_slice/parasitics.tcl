# frm_slice wire parasitics for every stage of the flow

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates from the extraction rules, which sign-off also extracts with. On the
# platform's layer values alone the trees came out about 6% slower than extracted
# (core_clk 186 against 175 ps at SS), and with the rules within 1 ps. Clock wires
# are then priced on the layers that they route on, in place of the platform's
# clock value (51 ohm/um, where M5 has 19).
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
