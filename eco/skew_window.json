{
 "about": "Settings of the SKEW_WINDOW netlist patch. constants: ports held constant in the function compared (the scan ports, since scan is stitched after synthesis and the patch keeps to functional mode). cuts: the read decision's flag 'over' (a window closes) and its complement in the frozen top's final netlist, and the same two nets in the synthesis of the patched RTL, whose names that synthesis repeats. The loads of each routed net take the new net's cone, so the rest of the frozen decision stays; the patch script checks the result on random values and sign-off's equivalence check proves it.",
 "constants": {
  "scan_en": 0,
  "scan_mode": 0
 },
 "cuts": [
  {
   "routed": "_12196_",
   "new": "_12399_"
  },
  {
   "routed": "_12195_",
   "new": "_12398_"
  }
 ]
}