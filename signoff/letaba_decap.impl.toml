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
  ["M9", 9.140, 25.240], ["M9", 9.140, 31.240], ["M9", 9.140, 37.240],
  ["M9", 49.140, 25.240], ["M9", 49.140, 31.240], ["M9", 49.140, 37.240],
  ["M9", 89.140, 25.240], ["M9", 89.140, 31.240], ["M9", 89.140, 37.240],
  ["M9", 129.140, 25.240], ["M9", 129.140, 31.240], ["M9", 129.140, 37.240],
  ["M9", 169.140, 25.240], ["M9", 169.140, 31.240], ["M9", 169.140, 37.240],
  ["M9", 209.140, 25.240], ["M9", 209.140, 31.240], ["M9", 209.140, 37.240],
  ["M9", 249.140, 25.240], ["M9", 249.140, 31.240], ["M9", 249.140, 37.240],
  ["M9", 289.140, 25.240], ["M9", 289.140, 31.240], ["M9", 289.140, 37.240],
  ["M9", 329.140, 25.240], ["M9", 329.140, 31.240], ["M9", 329.140, 37.240],
  ["M9", 369.140, 25.240], ["M9", 369.140, 31.240], ["M9", 369.140, 37.240],
  ["M9", 409.140, 25.240], ["M9", 409.140, 31.240], ["M9", 409.140, 37.240],
  ["M9", 29.140, 65.240], ["M9", 29.140, 71.240], ["M9", 29.140, 77.240],
  ["M9", 69.140, 65.240], ["M9", 69.140, 71.240], ["M9", 69.140, 77.240],
  ["M9", 109.140, 65.240], ["M9", 109.140, 71.240], ["M9", 109.140, 77.240],
  ["M9", 149.140, 65.240], ["M9", 149.140, 71.240], ["M9", 149.140, 77.240],
  ["M9", 189.140, 65.240], ["M9", 189.140, 71.240], ["M9", 189.140, 77.240],
  ["M9", 229.140, 65.240], ["M9", 229.140, 71.240], ["M9", 229.140, 77.240],
  ["M9", 269.140, 65.240], ["M9", 269.140, 71.240], ["M9", 269.140, 77.240],
  ["M9", 309.140, 65.240], ["M9", 309.140, 71.240], ["M9", 309.140, 77.240],
  ["M9", 349.140, 65.240], ["M9", 349.140, 71.240], ["M9", 349.140, 77.240],
  ["M9", 389.140, 65.240], ["M9", 389.140, 71.240], ["M9", 389.140, 77.240],
  ["M9", 429.140, 65.240], ["M9", 429.140, 71.240], ["M9", 429.140, 77.240],
  ["M9", 9.140, 105.240], ["M9", 9.140, 111.240], ["M9", 9.140, 117.240],
  ["M9", 49.140, 105.240], ["M9", 49.140, 111.240], ["M9", 49.140, 117.240],
  ["M9", 89.140, 105.240], ["M9", 89.140, 111.240], ["M9", 89.140, 117.240],
  ["M9", 129.140, 105.240], ["M9", 129.140, 111.240], ["M9", 129.140, 117.240],
  ["M9", 169.140, 105.240], ["M9", 169.140, 111.240], ["M9", 169.140, 117.240],
  ["M9", 209.140, 105.240], ["M9", 209.140, 111.240], ["M9", 209.140, 117.240],
  ["M9", 249.140, 105.240], ["M9", 249.140, 111.240], ["M9", 249.140, 117.240],
  ["M9", 289.140, 105.240], ["M9", 289.140, 111.240], ["M9", 289.140, 117.240],
  ["M9", 329.140, 105.240], ["M9", 329.140, 111.240], ["M9", 329.140, 117.240],
  ["M9", 369.140, 105.240], ["M9", 369.140, 111.240], ["M9", 369.140, 117.240],
  ["M9", 409.140, 105.240], ["M9", 409.140, 111.240], ["M9", 409.140, 117.240],
  ["M9", 29.140, 145.240], ["M9", 29.140, 151.240], ["M9", 29.140, 157.240],
  ["M9", 69.140, 145.240], ["M9", 69.140, 151.240], ["M9", 69.140, 157.240],
  ["M9", 109.140, 145.240], ["M9", 109.140, 151.240], ["M9", 109.140, 157.240],
  ["M9", 149.140, 145.240], ["M9", 149.140, 151.240], ["M9", 149.140, 157.240],
  ["M9", 189.140, 145.240], ["M9", 189.140, 151.240], ["M9", 189.140, 157.240],
  ["M9", 229.140, 145.240], ["M9", 229.140, 151.240], ["M9", 229.140, 157.240],
  ["M9", 269.140, 145.240], ["M9", 269.140, 151.240], ["M9", 269.140, 157.240],
  ["M9", 309.140, 145.240], ["M9", 309.140, 151.240], ["M9", 309.140, 157.240],
  ["M9", 349.140, 145.240], ["M9", 349.140, 151.240], ["M9", 349.140, 157.240],
  ["M9", 389.140, 145.240], ["M9", 389.140, 151.240], ["M9", 389.140, 157.240],
  ["M9", 429.140, 145.240], ["M9", 429.140, 151.240], ["M9", 429.140, 157.240],
  ["M9", 9.140, 185.240], ["M9", 9.140, 191.240], ["M9", 9.140, 197.240],
  ["M9", 49.140, 185.240], ["M9", 49.140, 191.240], ["M9", 49.140, 197.240],
  ["M9", 89.140, 185.240], ["M9", 89.140, 191.240], ["M9", 89.140, 197.240],
  ["M9", 129.140, 185.240], ["M9", 129.140, 191.240], ["M9", 129.140, 197.240],
  ["M9", 169.140, 185.240], ["M9", 169.140, 191.240], ["M9", 169.140, 197.240],
  ["M9", 209.140, 185.240], ["M9", 209.140, 191.240], ["M9", 209.140, 197.240],
  ["M9", 249.140, 185.240], ["M9", 249.140, 191.240], ["M9", 249.140, 197.240],
  ["M9", 289.140, 185.240], ["M9", 289.140, 191.240], ["M9", 289.140, 197.240],
  ["M9", 329.140, 185.240], ["M9", 329.140, 191.240], ["M9", 329.140, 197.240],
  ["M9", 369.140, 185.240], ["M9", 369.140, 191.240], ["M9", 369.140, 197.240],
  ["M9", 409.140, 185.240], ["M9", 409.140, 191.240], ["M9", 409.140, 197.240],
]
sources.VSS = [
  ["M9", 25.540, 25.240], ["M9", 25.540, 31.240], ["M9", 25.540, 37.240],
  ["M9", 65.540, 25.240], ["M9", 65.540, 31.240], ["M9", 65.540, 37.240],
  ["M9", 105.540, 25.240], ["M9", 105.540, 31.240], ["M9", 105.540, 37.240],
  ["M9", 145.540, 25.240], ["M9", 145.540, 31.240], ["M9", 145.540, 37.240],
  ["M9", 185.540, 25.240], ["M9", 185.540, 31.240], ["M9", 185.540, 37.240],
  ["M9", 225.540, 25.240], ["M9", 225.540, 31.240], ["M9", 225.540, 37.240],
  ["M9", 265.540, 25.240], ["M9", 265.540, 31.240], ["M9", 265.540, 37.240],
  ["M9", 305.540, 25.240], ["M9", 305.540, 31.240], ["M9", 305.540, 37.240],
  ["M9", 345.540, 25.240], ["M9", 345.540, 31.240], ["M9", 345.540, 37.240],
  ["M9", 385.540, 25.240], ["M9", 385.540, 31.240], ["M9", 385.540, 37.240],
  ["M9", 425.540, 25.240], ["M9", 425.540, 31.240], ["M9", 425.540, 37.240],
  ["M9", 5.540, 65.240], ["M9", 5.540, 71.240], ["M9", 5.540, 77.240],
  ["M9", 45.540, 65.240], ["M9", 45.540, 71.240], ["M9", 45.540, 77.240],
  ["M9", 85.540, 65.240], ["M9", 85.540, 71.240], ["M9", 85.540, 77.240],
  ["M9", 125.540, 65.240], ["M9", 125.540, 71.240], ["M9", 125.540, 77.240],
  ["M9", 165.540, 65.240], ["M9", 165.540, 71.240], ["M9", 165.540, 77.240],
  ["M9", 205.540, 65.240], ["M9", 205.540, 71.240], ["M9", 205.540, 77.240],
  ["M9", 245.540, 65.240], ["M9", 245.540, 71.240], ["M9", 245.540, 77.240],
  ["M9", 285.540, 65.240], ["M9", 285.540, 71.240], ["M9", 285.540, 77.240],
  ["M9", 325.540, 65.240], ["M9", 325.540, 71.240], ["M9", 325.540, 77.240],
  ["M9", 365.540, 65.240], ["M9", 365.540, 71.240], ["M9", 365.540, 77.240],
  ["M9", 405.540, 65.240], ["M9", 405.540, 71.240], ["M9", 405.540, 77.240],
  ["M9", 25.540, 105.240], ["M9", 25.540, 111.240], ["M9", 25.540, 117.240],
  ["M9", 65.540, 105.240], ["M9", 65.540, 111.240], ["M9", 65.540, 117.240],
  ["M9", 105.540, 105.240], ["M9", 105.540, 111.240], ["M9", 105.540, 117.240],
  ["M9", 145.540, 105.240], ["M9", 145.540, 111.240], ["M9", 145.540, 117.240],
  ["M9", 185.540, 105.240], ["M9", 185.540, 111.240], ["M9", 185.540, 117.240],
  ["M9", 225.540, 105.240], ["M9", 225.540, 111.240], ["M9", 225.540, 117.240],
  ["M9", 265.540, 105.240], ["M9", 265.540, 111.240], ["M9", 265.540, 117.240],
  ["M9", 305.540, 105.240], ["M9", 305.540, 111.240], ["M9", 305.540, 117.240],
  ["M9", 345.540, 105.240], ["M9", 345.540, 111.240], ["M9", 345.540, 117.240],
  ["M9", 385.540, 105.240], ["M9", 385.540, 111.240], ["M9", 385.540, 117.240],
  ["M9", 425.540, 105.240], ["M9", 425.540, 111.240], ["M9", 425.540, 117.240],
  ["M9", 5.540, 145.240], ["M9", 5.540, 151.240], ["M9", 5.540, 157.240],
  ["M9", 45.540, 145.240], ["M9", 45.540, 151.240], ["M9", 45.540, 157.240],
  ["M9", 85.540, 145.240], ["M9", 85.540, 151.240], ["M9", 85.540, 157.240],
  ["M9", 125.540, 145.240], ["M9", 125.540, 151.240], ["M9", 125.540, 157.240],
  ["M9", 165.540, 145.240], ["M9", 165.540, 151.240], ["M9", 165.540, 157.240],
  ["M9", 205.540, 145.240], ["M9", 205.540, 151.240], ["M9", 205.540, 157.240],
  ["M9", 245.540, 145.240], ["M9", 245.540, 151.240], ["M9", 245.540, 157.240],
  ["M9", 285.540, 145.240], ["M9", 285.540, 151.240], ["M9", 285.540, 157.240],
  ["M9", 325.540, 145.240], ["M9", 325.540, 151.240], ["M9", 325.540, 157.240],
  ["M9", 365.540, 145.240], ["M9", 365.540, 151.240], ["M9", 365.540, 157.240],
  ["M9", 405.540, 145.240], ["M9", 405.540, 151.240], ["M9", 405.540, 157.240],
  ["M9", 25.540, 185.240], ["M9", 25.540, 191.240], ["M9", 25.540, 197.240],
  ["M9", 65.540, 185.240], ["M9", 65.540, 191.240], ["M9", 65.540, 197.240],
  ["M9", 105.540, 185.240], ["M9", 105.540, 191.240], ["M9", 105.540, 197.240],
  ["M9", 145.540, 185.240], ["M9", 145.540, 191.240], ["M9", 145.540, 197.240],
  ["M9", 185.540, 185.240], ["M9", 185.540, 191.240], ["M9", 185.540, 197.240],
  ["M9", 225.540, 185.240], ["M9", 225.540, 191.240], ["M9", 225.540, 197.240],
  ["M9", 265.540, 185.240], ["M9", 265.540, 191.240], ["M9", 265.540, 197.240],
  ["M9", 305.540, 185.240], ["M9", 305.540, 191.240], ["M9", 305.540, 197.240],
  ["M9", 345.540, 185.240], ["M9", 345.540, 191.240], ["M9", 345.540, 197.240],
  ["M9", 385.540, 185.240], ["M9", 385.540, 191.240], ["M9", 385.540, 197.240],
  ["M9", 425.540, 185.240], ["M9", 425.540, 191.240], ["M9", 425.540, 197.240],
]
