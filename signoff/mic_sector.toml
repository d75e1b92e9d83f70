include = ["signoff/mic_sector.limits.toml", "signoff/mic_sector.layout.toml"]
design = "designs/mic_sector.json"
# the rtl check's read of the sector flattens 16,000 flops and their adders, and took over 15 minutes
patience = 3

# corrected macro model: a write replaces the word, and a read in the same cycle returns the old one
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# activity of the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
