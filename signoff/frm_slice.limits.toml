# Slice partition: limits of the Bartin-FRM specification
kind = "block"
kit = "asap7"
cells = 18400                         # twice the 9,200 instances of the first synthesis, FIFO_DEPTH 6

[[corner]]
name = "SS"                           # 0.63 V, 100 C: setup and hold

[[corner]]
name = "TT"                           # power and clock slew

[[corner]]
name = "FF"                           # hold

[limits]
ir_drop_pct = 0.5                     # of the 3% rail budget; the top takes 2.5%

[routing]
top_layer = "M5"                      # M6 and M7 belong to the top's routing over the partitions

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889                    # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["div2_clk"]
modes = ["func"]
period_ns = 1.7778                    # 562.5 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["div4_clk"]
modes = ["func"]
period_ns = 3.5556                    # 281.25 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]       # an outside 100 MHz clock, held like ring_clk

# Die area at most that of a 69.27 x 58.87 um outline
[[goal]]
figure = "die_area_um2"
max = 4078.0
