# Deliberately bad input for check-handoff-bad: the model's rst_n pin gets a name that no netlist uses.
s/pin("rst_n")/pin("reset_n")/
