# frm_slice flow settings that break the floorplan targets: signal routing up to M7,
# a core sized for 70% after synthesis, and chains of 800 flops
set settings(MIN_ROUTING_LAYER) M2
set settings(MAX_ROUTING_LAYER) M7
set settings(MIN_CLK_ROUTING_LAYER) M4
set settings(IO_PLACER_H) M4
set settings(IO_PLACER_V) M5
set settings(CORE_UTILIZATION) 70
set settings(SCAN_CHAINS) 10
set settings(SCAN_MAX_LENGTH) 800
