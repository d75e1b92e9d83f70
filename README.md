# Kimberley-MIC

Kimberley-MIC is the muon-seeded calorimeter isolation and MIP collector of
the Level-1 endcap muon trigger ASIC. In every 25 ns bunch crossing it takes
the endcap calorimeter image (six layers of 8 x 64 cells) and up to 16
standalone muons, and returns for each muon, a fixed 48 cycles later, the
core and isolation-ring energy around its extrapolated track over the six
layers and whether its layer profile fits a minimum-ionizing particle. It is
built in ASAP7 at 1.443 GHz as one top level (`kimberley_mic`) with four
hardened sector partitions (`mic_sector`) and one extrapolation partition
(`mic_extrap`), 50 `fakeram_256x128` macros, memory BIST and full scan.

![routed top level](runs/kimberley_mic_routed.png)

The specification is `doc/plan.rst`, the ports and ring registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

Release 1.0 is the build that `make release` made from an empty folder in a
clean checkout of `d8304de` (`runs/release.rst`, Release 1.0), with the
repository of the commit that records it (`264ad13`, tagged `v1.0`), which
changes no RTL, layout script, flow constraint or sign-off configuration
after `d8304de`. All three levels ended SIGNOFF PASS in their whole sign-off runs under the
release bars (`signoff run --release`), the project's measurements of that
build met every check, and `signoff/pending` is empty. `make release` itself
ended with one failure: the top's committed chain description named the
previous top DEF's checksum. The descriptions were written again from this
build and the check then passed, with the measurements, simulations and
hand-off views run again from the release commit's scripts on the same
build. Figures come from that build unless a row names another run. A
second `make release`, from an empty folder in a clean checkout of
`11f0b89` (the release's inputs, with four documents changed), ended with
exit status 0 after 5 hours 15 minutes on 2026-12-26. It rebuilt the same
layouts byte for byte, every level passed again with the same figures, and
`make handoff` gathered the same views from that build (`runs/release.rst`,
Reproduced from a clean checkout). The release notes are
`doc/release_notes.rst`.

| target | limit | measured | run |
|---|---|---|---|
| results per crossing (sustained) | 16 | 16.00 | bench `workload` on the frozen RTL, at every level |
| muon-to-result latency | at most 54 cycles | 48 for every muon | bench `workload` |
| memory BIST, all 50 macros | under 6,000 cycles | 3,361 to the done status read; a planted fault in one macro of each partition sets that macro's bit and no other | bench `mbist` on the RTL and on the final netlists; `make mbist-fault` (`runs/test_handoff.rst`) |
| setup at SS, every mode | met | sector +12.9 ps, extrapolation +37.1 ps, top +4.0 ps; flat +1.5 ps | release runs; `make measure` |
| hold at SS and FF, every mode | met | sector +1.3 ps, extrapolation +4.1 ps, top +6.0 ps; flat +15.2 ps at SS, +3.4 ps at FF | the same |
| scan capture at 250 MHz (the project's own mode) | met | flat setup +209.8 ps, hold +15.2 ps at SS and +3.4 ps at FF; `scan_en` settles in 2.83 ns at SS, within the 6.2 ns of a tester cycle without a clock pulse | `make measure` (`runs/scan_capture.rst`) |
| clock insertion through both levels | at most 640 ps | 479.5 ps at SS, flat | `make measure` (`runs/measurements.rst`, Release 1.0 build) |
| clock skew, flat | at most 120 ps | 83.7 ps at SS | the same |
| port registers from their level's mean | at most 30 ps | 13.4 ps flat | the same, and the sign-off clocks check |
| SRAM clock taps ahead of their input flops | 30 to 40 ps (plan) | 33.3 to 37.8 ps, all 50 inside | the same; `runs/sram_leads.rst` |
| SLVT share | at most 25% | 11.0% sector, 0.8% extrapolation, 6.5% top, 10.1% block | the same |
| partition utilization at freeze | 63% | outlines at 62.8% (sector) and 63.3% (extrapolation) of the rows | floorplan check |
| placed row fill | at most 76% | 75.5% sector, 74.4% extrapolation (81.5% and 78.2% routed) | floorplan check, cell report |
| channels between partitions | at most 12 um | 11.96 to 11.98 um | cell report |
| static IR drop, fed at the bumps | 1.0% a partition, 2.0% the top, 3% in all | sector 0.85%, extrapolation 0.51%, top 1.45% on each rail; at most 2.31% for any partition copy (`u_sector2`, `VSS`) | release runs; `make ir-sum` |
| power at the workload | none stated | 507.2 mW for the block (sector 115.2 mW, extrapolation 17.9 mW) | release runs |
| scan chains | at most 500 (450 by design) | at most 442 flops, one clock a chain, 183 chains at the block pins | floorplan check; `make scan-description-check` shifts the final netlists against the committed chain description (`doc/scan/`) |
| cells on an SRAM input | the BIST mux only | 1 at every input of every level | floorplan check and the flow's check at every stage |
| mutants caught by the bench | 85% all, 70% control | sector 100% and 95%, extrapolation 96.7% and 85%; top passed | release runs |
| line and branch coverage | 90% | sector 100% and 99.1%, extrapolation 100% and 99.5% | release runs |
| router violations | none | 0 at every level | flow reports |

Closed: specification, interface and review table (every row closed);
the RTL of every level, frozen, with the reference model and eleven bench
runs; synthesis, placement, clock trees, routing, ECO and GDS of every
level, rebuilt from an empty folder by `make release`; the whole sign-off
of every level under the release bars; the flat timing of the block in
every mode, with the top's input ports padded against the block's mean
clock arrival (review R25); scan capture timing and the `scan_en` protocol
(R24); the SRAM clock leads (R22); the top's power grid, fed at the bumps
(R19), and its calorimeter inputs' setup (R20); the partitions' LEF and
Liberty views, and the block's own LEF, Liberty at SS, TT and FF and
hierarchical netlist with their check (`doc/handoff.rst`); the scan chain
description and the memory BIST procedure with its fault runs; equivalence
of the final netlist of every level with the RTL; scan shift and
four-state reset simulation of the final netlists; clock and cell
measurements across the levels; a clean `make ci` of the release commit
`264ad13` in 29 minutes; the whole release run reproduced from a clean
checkout of `11f0b89`.

Open:

- Not analysed: crosstalk, electromigration, dynamic IR drop, and the SRAM
  macros beyond their one typical view, so figures that rest on them are
  estimates (`doc/handoff.rst`, Not analysed).
- No capture pattern was simulated, and capture is timed by the project's
  flat timing only; the sign-off command times the three modes that the
  requirements name.
- The three whole sign-off runs were made from `d8304de`, not from the
  release commit, whose sign-off inputs are the same.

## Building and testing

The test command is

    make ci

which `.ci/run` calls in CI. It synthesizes every level, runs the sign-off
command's function checks (lock, design, bench and coverage at every level,
mutants at the top) beside the layout flow of every level through detailed
routing and GDS, the floorplan and scan check of every placed level and its
bad case, and the early sign-off of every placed level (constraints and
taps). It then judges the routed timing of every level by the flow's final
report (function mode, SS and FF) and runs the sign-off command's routing,
macro, grid and slack checks on the routed extrapolation partition. Last it
proves the final netlist of every level equal to the RTL, runs the scan
shift and four-state reset simulations on the final netlists, and shows
every project check failing on its bad inputs. The routed checks of the
sector and the top (19 and 44 minutes in the CI run of `c87da88`), the
routed constraint checks and the top's GDS trace are left to the whole runs
of `make signoff`. A clean checkout of `d92068a`, with an empty build folder
and an empty home folder, passed `.ci/run` in 31 minutes while whole
sign-off runs shared the machine, and one of the release commit `264ad13`
in 29 minutes alone on it.

`make signoff` rebuilds every level to GDS and runs the whole sign-off of
each, partitions first, then the project's measurements, the netlist
simulations (scan shift against the committed chain description, BIST with
planted faults, four-state reset) and the hand-off views' check. From an
empty folder the layouts take 17.5 to 23 minutes, and the three sign-off
runs four to five hours on 15 cores and 47 GB, since the sector's run needs
most of the memory (`runs/release.rst`). `make release` is the same with the sign-off
command's release bars, and `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`.
`make handoff` gathers the hand-off views: GDS, SPEF and SDC of every level,
the partitions' LEF and Liberty, and the block's own LEF, Liberty at SS, TT
and FF and hierarchical netlist; `doc/handoff.rst` is the integration note.
`make measure` runs the flat timing, clock, cell and summed IR reports, and
`make pictures` draws the routed levels into `runs/` (with OpenROAD's
viewer and ImageMagick).

The project needs the sign-off command `signoff` (its checks are the
project's sign-off; only SIGNOFF PASS is signed off), the OpenROAD flow
platform for ASAP7 in `$FLOW_HOME/platforms/asap7`, KLayout, Verilator and
OpenROAD. The team's synthesis, place-and-route, simulation and equivalence
tools, their versions and which step each runs are listed in
`tools/README.rst`; nothing outside `tools/` names them.

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, wrappers for SRAMs, clock gates and synchronizers |
| `model/` | reference model |
| `tb/` | top-level testbench, the corrected macro model, scan shift and reset-from-X benches |
| `constraints/` | one SDC for each level and mode |
| `flow/` | one script for each stage of the layout flow, the floorplan check and the flat measurements |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and the pending list |
| `runs/` | table of runs, run records, sign-off figures and layout pictures |
| `tools/` | make include, synthesis script, simulation and equivalence hooks, tool versions |
| `tests/cases/` | inputs that the project's own checks must fail on |
