# Deliberately bad input for check-handoff-bad: the first pin shape moves to a layer that the kit does not define.
0,/LAYER M[0-9] ;/s//LAYER M10 ;/
