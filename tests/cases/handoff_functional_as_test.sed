# Deliberately bad input for check-handoff-bad: the functional model under the test model's library name, with no scan_clk arc.
s/^library (bartin_frm_SS)/library (bartin_frm_test_SS)/
