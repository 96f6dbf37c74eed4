# Deliberately bad input for check-slvt-share-bad: every RVT cell becomes its SLVT twin.
s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g
