[files]
synth = "build/letaba_decap/synth.v"
odb = "build/letaba_decap/final.odb"
gds = "build/letaba_decap/final.gds"

# one SDC for both modes; it reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/letaba_decap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/letaba_decap.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "letaba_port"
lef = "build/letaba_port/letaba_port.lef"
gds = "build/letaba_port/final.gds"
lib = { slow = "build/letaba_port/letaba_port_slow.lib", typical = "build/letaba_port/letaba_port_typical.lib", fast = "build/letaba_port/letaba_port_fast.lib" }

# the ring domain's chains shift on ring_clk, which the locked clocks name in func only
[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports that the locked budgets leave open, and every port's driver and load
[[timing.port]]
name = ["clk_core", "ring_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# the scan ports leave three quarters of the period to the wire to the far partition
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after synthesis, and the partitions' chain outputs are joined to the top's scan_out"

[routing]
top_supply_layer = "M9"

# bumps on a 40 um pitch over the M9 mesh, VDD and VSS alternating; scripts/power_sources.tcl
# writes the list from the top's power grid, three feed points a bump along its strap
[power]
sources.VDD = [
  ["M9", 9.140, 20.900], ["M9", 9.140, 26.900], ["M9", 9.140, 32.900],
  ["M9", 49.140, 20.900], ["M9", 49.140, 26.900], ["M9", 49.140, 32.900],
  ["M9", 89.140, 20.900], ["M9", 89.140, 26.900], ["M9", 89.140, 32.900],
  ["M9", 129.140, 20.900], ["M9", 129.140, 26.900], ["M9", 129.140, 32.900],
  ["M9", 169.140, 20.900], ["M9", 169.140, 26.900], ["M9", 169.140, 32.900],
  ["M9", 209.140, 20.900], ["M9", 209.140, 26.900], ["M9", 209.140, 32.900],
  ["M9", 249.140, 20.900], ["M9", 249.140, 26.900], ["M9", 249.140, 32.900],
  ["M9", 289.140, 20.900], ["M9", 289.140, 26.900], ["M9", 289.140, 32.900],
  ["M9", 329.140, 20.900], ["M9", 329.140, 26.900], ["M9", 329.140, 32.900],
  ["M9", 369.140, 20.900], ["M9", 369.140, 26.900], ["M9", 369.140, 32.900],
  ["M9", 409.140, 20.900], ["M9", 409.140, 26.900], ["M9", 409.140, 32.900],
  ["M9", 29.140, 60.900], ["M9", 29.140, 66.900], ["M9", 29.140, 72.900],
  ["M9", 69.140, 60.900], ["M9", 69.140, 66.900], ["M9", 69.140, 72.900],
  ["M9", 109.140, 60.900], ["M9", 109.140, 66.900], ["M9", 109.140, 72.900],
  ["M9", 149.140, 60.900], ["M9", 149.140, 66.900], ["M9", 149.140, 72.900],
  ["M9", 189.140, 60.900], ["M9", 189.140, 66.900], ["M9", 189.140, 72.900],
  ["M9", 229.140, 60.900], ["M9", 229.140, 66.900], ["M9", 229.140, 72.900],
  ["M9", 269.140, 60.900], ["M9", 269.140, 66.900], ["M9", 269.140, 72.900],
  ["M9", 309.140, 60.900], ["M9", 309.140, 66.900], ["M9", 309.140, 72.900],
  ["M9", 349.140, 60.900], ["M9", 349.140, 66.900], ["M9", 349.140, 72.900],
  ["M9", 389.140, 60.900], ["M9", 389.140, 66.900], ["M9", 389.140, 72.900],
  ["M9", 429.140, 60.900], ["M9", 429.140, 66.900], ["M9", 429.140, 72.900],
  ["M9", 9.140, 100.900], ["M9", 9.140, 106.900], ["M9", 9.140, 112.900],
  ["M9", 49.140, 100.900], ["M9", 49.140, 106.900], ["M9", 49.140, 112.900],
  ["M9", 89.140, 100.900], ["M9", 89.140, 106.900], ["M9", 89.140, 112.900],
  ["M9", 129.140, 100.900], ["M9", 129.140, 106.900], ["M9", 129.140, 112.900],
  ["M9", 169.140, 100.900], ["M9", 169.140, 106.900], ["M9", 169.140, 112.900],
  ["M9", 209.140, 100.900], ["M9", 209.140, 106.900], ["M9", 209.140, 112.900],
  ["M9", 249.140, 100.900], ["M9", 249.140, 106.900], ["M9", 249.140, 112.900],
  ["M9", 289.140, 100.900], ["M9", 289.140, 106.900], ["M9", 289.140, 112.900],
  ["M9", 329.140, 100.900], ["M9", 329.140, 106.900], ["M9", 329.140, 112.900],
  ["M9", 369.140, 100.900], ["M9", 369.140, 106.900], ["M9", 369.140, 112.900],
  ["M9", 409.140, 100.900], ["M9", 409.140, 106.900], ["M9", 409.140, 112.900],
  ["M9", 29.140, 140.900], ["M9", 29.140, 146.900], ["M9", 29.140, 152.900],
  ["M9", 69.140, 140.900], ["M9", 69.140, 146.900], ["M9", 69.140, 152.900],
  ["M9", 109.140, 140.900], ["M9", 109.140, 146.900], ["M9", 109.140, 152.900],
  ["M9", 149.140, 140.900], ["M9", 149.140, 146.900], ["M9", 149.140, 152.900],
  ["M9", 189.140, 140.900], ["M9", 189.140, 146.900], ["M9", 189.140, 152.900],
  ["M9", 229.140, 140.900], ["M9", 229.140, 146.900], ["M9", 229.140, 152.900],
  ["M9", 269.140, 140.900], ["M9", 269.140, 146.900], ["M9", 269.140, 152.900],
  ["M9", 309.140, 140.900], ["M9", 309.140, 146.900], ["M9", 309.140, 152.900],
  ["M9", 349.140, 140.900], ["M9", 349.140, 146.900], ["M9", 349.140, 152.900],
  ["M9", 389.140, 140.900], ["M9", 389.140, 146.900], ["M9", 389.140, 152.900],
  ["M9", 429.140, 140.900], ["M9", 429.140, 146.900], ["M9", 429.140, 152.900],
  ["M9", 9.140, 180.900], ["M9", 9.140, 186.900], ["M9", 9.140, 192.900],
  ["M9", 49.140, 180.900], ["M9", 49.140, 186.900], ["M9", 49.140, 192.900],
  ["M9", 89.140, 180.900], ["M9", 89.140, 186.900], ["M9", 89.140, 192.900],
  ["M9", 129.140, 180.900], ["M9", 129.140, 186.900], ["M9", 129.140, 192.900],
  ["M9", 169.140, 180.900], ["M9", 169.140, 186.900], ["M9", 169.140, 192.900],
  ["M9", 209.140, 180.900], ["M9", 209.140, 186.900], ["M9", 209.140, 192.900],
  ["M9", 249.140, 180.900], ["M9", 249.140, 186.900], ["M9", 249.140, 192.900],
  ["M9", 289.140, 180.900], ["M9", 289.140, 186.900], ["M9", 289.140, 192.900],
  ["M9", 329.140, 180.900], ["M9", 329.140, 186.900], ["M9", 329.140, 192.900],
  ["M9", 369.140, 180.900], ["M9", 369.140, 186.900], ["M9", 369.140, 192.900],
  ["M9", 409.140, 180.900], ["M9", 409.140, 186.900], ["M9", 409.140, 192.900],
  ["M9", 29.140, 220.900], ["M9", 29.140, 226.900], ["M9", 29.140, 232.900],
  ["M9", 69.140, 220.900], ["M9", 69.140, 226.900], ["M9", 69.140, 232.900],
  ["M9", 109.140, 220.900], ["M9", 109.140, 226.900], ["M9", 109.140, 232.900],
  ["M9", 149.140, 220.900], ["M9", 149.140, 226.900], ["M9", 149.140, 232.900],
  ["M9", 189.140, 220.900], ["M9", 189.140, 226.900], ["M9", 189.140, 232.900],
  ["M9", 229.140, 220.900], ["M9", 229.140, 226.900], ["M9", 229.140, 232.900],
  ["M9", 269.140, 220.900], ["M9", 269.140, 226.900], ["M9", 269.140, 232.900],
  ["M9", 309.140, 220.900], ["M9", 309.140, 226.900], ["M9", 309.140, 232.900],
  ["M9", 349.140, 220.900], ["M9", 349.140, 226.900], ["M9", 349.140, 232.900],
  ["M9", 389.140, 220.900], ["M9", 389.140, 226.900], ["M9", 389.140, 232.900],
  ["M9", 429.140, 220.900], ["M9", 429.140, 226.900], ["M9", 429.140, 232.900],
]
sources.VSS = [
  ["M9", 25.540, 20.900], ["M9", 25.540, 26.900], ["M9", 25.540, 32.900],
  ["M9", 65.540, 20.900], ["M9", 65.540, 26.900], ["M9", 65.540, 32.900],
  ["M9", 105.540, 20.900], ["M9", 105.540, 26.900], ["M9", 105.540, 32.900],
  ["M9", 145.540, 20.900], ["M9", 145.540, 26.900], ["M9", 145.540, 32.900],
  ["M9", 185.540, 20.900], ["M9", 185.540, 26.900], ["M9", 185.540, 32.900],
  ["M9", 225.540, 20.900], ["M9", 225.540, 26.900], ["M9", 225.540, 32.900],
  ["M9", 265.540, 20.900], ["M9", 265.540, 26.900], ["M9", 265.540, 32.900],
  ["M9", 305.540, 20.900], ["M9", 305.540, 26.900], ["M9", 305.540, 32.900],
  ["M9", 345.540, 20.900], ["M9", 345.540, 26.900], ["M9", 345.540, 32.900],
  ["M9", 385.540, 20.900], ["M9", 385.540, 26.900], ["M9", 385.540, 32.900],
  ["M9", 425.540, 20.900], ["M9", 425.540, 26.900], ["M9", 425.540, 32.900],
  ["M9", 5.540, 60.900], ["M9", 5.540, 66.900], ["M9", 5.540, 72.900],
  ["M9", 45.540, 60.900], ["M9", 45.540, 66.900], ["M9", 45.540, 72.900],
  ["M9", 85.540, 60.900], ["M9", 85.540, 66.900], ["M9", 85.540, 72.900],
  ["M9", 125.540, 60.900], ["M9", 125.540, 66.900], ["M9", 125.540, 72.900],
  ["M9", 165.540, 60.900], ["M9", 165.540, 66.900], ["M9", 165.540, 72.900],
  ["M9", 205.540, 60.900], ["M9", 205.540, 66.900], ["M9", 205.540, 72.900],
  ["M9", 245.540, 60.900], ["M9", 245.540, 66.900], ["M9", 245.540, 72.900],
  ["M9", 285.540, 60.900], ["M9", 285.540, 66.900], ["M9", 285.540, 72.900],
  ["M9", 325.540, 60.900], ["M9", 325.540, 66.900], ["M9", 325.540, 72.900],
  ["M9", 365.540, 60.900], ["M9", 365.540, 66.900], ["M9", 365.540, 72.900],
  ["M9", 405.540, 60.900], ["M9", 405.540, 66.900], ["M9", 405.540, 72.900],
  ["M9", 25.540, 100.900], ["M9", 25.540, 106.900], ["M9", 25.540, 112.900],
  ["M9", 65.540, 100.900], ["M9", 65.540, 106.900], ["M9", 65.540, 112.900],
  ["M9", 105.540, 100.900], ["M9", 105.540, 106.900], ["M9", 105.540, 112.900],
  ["M9", 145.540, 100.900], ["M9", 145.540, 106.900], ["M9", 145.540, 112.900],
  ["M9", 185.540, 100.900], ["M9", 185.540, 106.900], ["M9", 185.540, 112.900],
  ["M9", 225.540, 100.900], ["M9", 225.540, 106.900], ["M9", 225.540, 112.900],
  ["M9", 265.540, 100.900], ["M9", 265.540, 106.900], ["M9", 265.540, 112.900],
  ["M9", 305.540, 100.900], ["M9", 305.540, 106.900], ["M9", 305.540, 112.900],
  ["M9", 345.540, 100.900], ["M9", 345.540, 106.900], ["M9", 345.540, 112.900],
  ["M9", 385.540, 100.900], ["M9", 385.540, 106.900], ["M9", 385.540, 112.900],
  ["M9", 425.540, 100.900], ["M9", 425.540, 106.900], ["M9", 425.540, 112.900],
  ["M9", 5.540, 140.900], ["M9", 5.540, 146.900], ["M9", 5.540, 152.900],
  ["M9", 45.540, 140.900], ["M9", 45.540, 146.900], ["M9", 45.540, 152.900],
  ["M9", 85.540, 140.900], ["M9", 85.540, 146.900], ["M9", 85.540, 152.900],
  ["M9", 125.540, 140.900], ["M9", 125.540, 146.900], ["M9", 125.540, 152.900],
  ["M9", 165.540, 140.900], ["M9", 165.540, 146.900], ["M9", 165.540, 152.900],
  ["M9", 205.540, 140.900], ["M9", 205.540, 146.900], ["M9", 205.540, 152.900],
  ["M9", 245.540, 140.900], ["M9", 245.540, 146.900], ["M9", 245.540, 152.900],
  ["M9", 285.540, 140.900], ["M9", 285.540, 146.900], ["M9", 285.540, 152.900],
  ["M9", 325.540, 140.900], ["M9", 325.540, 146.900], ["M9", 325.540, 152.900],
  ["M9", 365.540, 140.900], ["M9", 365.540, 146.900], ["M9", 365.540, 152.900],
  ["M9", 405.540, 140.900], ["M9", 405.540, 146.900], ["M9", 405.540, 152.900],
  ["M9", 25.540, 180.900], ["M9", 25.540, 186.900], ["M9", 25.540, 192.900],
  ["M9", 65.540, 180.900], ["M9", 65.540, 186.900], ["M9", 65.540, 192.900],
  ["M9", 105.540, 180.900], ["M9", 105.540, 186.900], ["M9", 105.540, 192.900],
  ["M9", 145.540, 180.900], ["M9", 145.540, 186.900], ["M9", 145.540, 192.900],
  ["M9", 185.540, 180.900], ["M9", 185.540, 186.900], ["M9", 185.540, 192.900],
  ["M9", 225.540, 180.900], ["M9", 225.540, 186.900], ["M9", 225.540, 192.900],
  ["M9", 265.540, 180.900], ["M9", 265.540, 186.900], ["M9", 265.540, 192.900],
  ["M9", 305.540, 180.900], ["M9", 305.540, 186.900], ["M9", 305.540, 192.900],
  ["M9", 345.540, 180.900], ["M9", 345.540, 186.900], ["M9", 345.540, 192.900],
  ["M9", 385.540, 180.900], ["M9", 385.540, 186.900], ["M9", 385.540, 192.900],
  ["M9", 425.540, 180.900], ["M9", 425.540, 186.900], ["M9", 425.540, 192.900],
  ["M9", 5.540, 220.900], ["M9", 5.540, 226.900], ["M9", 5.540, 232.900],
  ["M9", 45.540, 220.900], ["M9", 45.540, 226.900], ["M9", 45.540, 232.900],
  ["M9", 85.540, 220.900], ["M9", 85.540, 226.900], ["M9", 85.540, 232.900],
  ["M9", 125.540, 220.900], ["M9", 125.540, 226.900], ["M9", 125.540, 232.900],
  ["M9", 165.540, 220.900], ["M9", 165.540, 226.900], ["M9", 165.540, 232.900],
  ["M9", 205.540, 220.900], ["M9", 205.540, 226.900], ["M9", 205.540, 232.900],
  ["M9", 245.540, 220.900], ["M9", 245.540, 226.900], ["M9", 245.540, 232.900],
  ["M9", 285.540, 220.900], ["M9", 285.540, 226.900], ["M9", 285.540, 232.900],
  ["M9", 325.540, 220.900], ["M9", 325.540, 226.900], ["M9", 325.540, 232.900],
  ["M9", 365.540, 220.900], ["M9", 365.540, 226.900], ["M9", 365.540, 232.900],
  ["M9", 405.540, 220.900], ["M9", 405.540, 226.900], ["M9", 405.540, 232.900],
]
