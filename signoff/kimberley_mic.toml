include = ["signoff/kimberley_mic.limits.toml", "signoff/kimberley_mic.layout.toml", "signoff/kimberley_mic.bumps.toml"]
design = "designs/kimberley_mic.json"
# the top's netlist checks read four sectors and the extrapolation partition, so every time-out is tripled
patience = 3

# corrected macro model: a write replaces the word, and a read in the same cycle returns the old one
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# activity of the steady window of the sustained workload; the supplies are fed at the bumps
# of signoff/kimberley_mic.bumps.toml (power.sources), which flow/bump_sources.py writes
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
