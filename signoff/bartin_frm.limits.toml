# Bartin-FRM top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 49600                         # twice the 24,800 instances of the top's own logic at first synthesis

[[corner]]
name = "SS"                           # 0.63 V, 100 C: setup and hold

[[corner]]
name = "TT"                           # power and clock slew

[[corner]]
name = "FF"                           # hold

[limits]
ir_drop_pct = 2.5                     # of the 3% rail budget, from the feed points to the partition pins; a partition takes 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"               # M8 and M9 carry power

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889                    # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["div2_clk"]
modes = ["func"]
period_ns = 1.7778                    # core_clk divided by 2
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["div4_clk"]
modes = ["func"]
period_ns = 3.5556                    # core_clk divided by 4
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

# Port budgets by interface
[[timing.port]]
name = ["fec_data_*", "fec_valid_*"]  # slice inputs from the FEC decoder
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["dense_*"]                    # dense output to the client demapper
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_in"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["core_clk", "ring_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"          # last buffer of the chip's clock spine

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0                        # about 50 um of wire and one input of the neighbouring block

# Throughput of the dense output in the saturating workload
[[goal]]
figure = "bench_dense_gbps"
min = 842.0                           # a fully used OTUC8

# Die area at most that of a 591.4 x 104.5 um outline
[[goal]]
figure = "die_area_um2"
max = 61802.0
