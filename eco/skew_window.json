{
 "about": "Ports held constant in the function that the netlist patch compares: the scan ports, since scan is stitched after synthesis and the patch keeps to functional mode.",
 "constants": {
  "scan_en": 0,
  "scan_mode": 0
 }
}