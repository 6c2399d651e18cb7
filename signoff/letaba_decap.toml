include = ["signoff/letaba_decap.limits.toml", "signoff/letaba_decap.impl.toml"]
design = "designs/letaba_decap.json"
# The top holds about 200,000 cells and four copies of the partition: every tool gets four times
# its usual time.
patience = 4

[[coverage.exclude]]
module = "hash_lookup"
text = ["default: begin"]
reason = "the state register is only loaded with the 22 named codes, so no input reaches the default arm"
