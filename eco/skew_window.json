{
 "about": "Settings of the SKEW_WINDOW netlist patch. constants: ports held constant in the function compared (the scan ports, since scan is stitched after synthesis and the patch keeps to functional mode). cuts: the read decision's flag 'over' (a window closes) and its complement in the frozen top's final netlist. The patched RTL keeps the frozen join compare with a fill of 122 and widens 'over' by a flag registered beside each slice's count copy (the count has reached the window), whose term synthesis keeps as the net u_skew_read.join_within. Each cut gives the loads of the routed flag one gate of the routed complement and that net: a NAND2 for 'over' in place of its inverter, an AND2 for the complement, so the frozen decision and its compare stay and the new term adds one gate to the flag. The patch script checks the result on random values and sign-off's equivalence check proves it.",
 "constants": {
  "scan_en": 0,
  "scan_mode": 0
 },
 "cuts": [
  {
   "routed": "_12196_",
   "gate": {
    "master": "NAND2x2_ASAP7_75t_SL",
    "pins": {
     "A": "routed:_12195_",
     "B": "new:u_skew_read.join_within"
    },
    "output": "Y"
   }
  },
  {
   "routed": "_12195_",
   "gate": {
    "master": "AND2x2_ASAP7_75t_SL",
    "pins": {
     "A": "routed:_12195_",
     "B": "new:u_skew_read.join_within"
    },
    "output": "Y"
   }
  }
 ]
}
