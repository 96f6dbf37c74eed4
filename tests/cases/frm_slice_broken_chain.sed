# Cuts the first scan input found in the placed DEF's nets, which breaks one chain
0,/( [^ ]* SI )/s/( [^ ]* SI ) //
