# Deliberately bad input for check-handoff-bad, appended to the top's capture SDC: an exception that shift lacks
set_false_path -hold -to [get_ports dense_*]
