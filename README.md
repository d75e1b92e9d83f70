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

Main holds the Release 1.0 design (`264ad13`, tagged `v1.0`) with three
faults of its RTL mended in one change (`4a340fa`): the STATUS done bit and
`BIST_FAIL` now read 0 from the write of a BIST start, a ring reset closes
the top's BIST window, and the merge's result assertion holds for a start at
any node. The bench run `bist_starts` fails on the release RTL and passes on
the mended one, and the specification and interface state what the design
does (`runs/bist_mends.rst`).

The mended RTL is laid out with strap pairs on M5 at the sector's row ends
beside the SRAM halos (`a29f56d`), which mend the static IR drop that its
first layout failed, and with a routed ECO that repairs setup to a 2 ps
margin (`a984848`). The sector's setup repair after placement gives the slack
beyond its margin to area, the clock tree keeps an SRAM tap that leads by
less than 35 ps only where a faster structure on its net leads by more, and
global routing and the routed ECO size the taps anew (`5c761fe`). The ECO of a
partition takes hold buffers off input ports short of setup (`41f000d`); the
top repairs its output ports against the flat reference, reads its
constraints again on the extracted wires before its final report, and pads
its input ports' hold with a guard against the flat reference (`5c761fe`,
`84f4775`, `d8cfd00`; `runs/row_fill_and_leads.rst`). Figures below come
from that layout (flow of `d8cfd00`). Each level had its whole sign-off run
(`signoff run --record`): the extrapolation partition from `15be069`, the
sector from `1116bf0` and the top from `d8cfd00`, whose sign-off inputs
equal main's. All three ended SIGNOFF PASS, the top's levels check included.
The sector's rows are 75.8% full after placement against the
76% bound, and every SRAM leads its input flops by 30 to 40 ps, so
`signoff/pending` is empty. Release 1.0 remains as recorded
(`runs/release.rst`, `doc/release_notes.rst`): every level passed under the
release bars, with the three RTL faults above.

| target | limit | measured | run |
|---|---|---|---|
| results per crossing (sustained) | 16 | 16.00 | bench `workload`, at every level |
| muon-to-result latency | at most 54 cycles | 48 for every muon | bench `workload` |
| memory BIST, all 50 macros | under 6,000 cycles | 3,361 to the done status read; a planted fault in one macro of each partition sets that macro's bit and no other | bench `mbist` on the RTL and on the final netlists; `make mbist-fault` |
| BIST status after a start, window after a ring reset, result assertion | the interface specification | done and `BIST_FAIL` read 0 from the start; results return after a ring reset during BIST; no assertion fires for a start at one node | bench `bist_starts`, and its three bad cases |
| setup at SS, every mode | met | sector +8.5 ps, extrapolation +36.2 ps, top +2.7 ps; flat +1.4 ps | whole runs; `make measure` |
| hold at SS and FF, every mode | met | sector +0.9 ps, extrapolation +4.4 ps, top +4.8 ps; flat +13.6 ps at SS, +4.8 ps at FF | the same |
| scan capture at 250 MHz (the project's own mode) | met | flat setup +322.7 ps, hold +13.6 ps at SS and +4.8 ps at FF; `scan_en` settles in 3.38 ns at SS, within the 6.2 ns of a tester cycle without a clock pulse | `make measure` |
| clock insertion through both levels | at most 640 ps | 497.0 ps at SS, flat | `make measure` |
| clock skew, flat | at most 120 ps | 75.1 ps at SS | the same |
| port registers from their level's mean | at most 30 ps | 12.5 ps | the same, and the sign-off clocks check |
| SRAM clock taps ahead of their input flops | 30 to 40 ps (plan) | means of 31.4 to 37.4 ps, all 50 SRAMs | the same |
| SLVT share | at most 25% | 9.5% sector, 0.3% extrapolation, 7.8% top, 9.0% block | the same |
| partition utilization at freeze | 63% | outlines at 63.1% (sector) and 63.4% (extrapolation) of the rows | floorplan check |
| placed row fill | at most 76% | 75.8% sector, 74.9% extrapolation (82.4% and 78.6% routed) | floorplan check, cell report |
| channels between partitions | at most 12 um | 11.96 to 11.98 um | cell report |
| static IR drop, fed at the bumps | 1.0% a partition, 2.0% the top, 3% in all | sector 0.52% VDD and 0.50% VSS, extrapolation 0.45% and 0.51%, top 1.45% and 1.45%; at most 1.96% for any partition copy (`u_sector0`, `VDD`) | whole runs; `make ir-sum` |
| power at the workload | none stated | 508.3 mW for the block (sector 115.3 mW, extrapolation 18.0 mW) | whole runs |
| scan chains | at most 500 (450 by design) | at most 441 flops, one clock a chain, 183 chains at the block pins | floorplan check; `make scan-description-check` shifts the final netlists against the committed chain description (`doc/scan/`) |
| cells on an SRAM input | the BIST mux only | 1 at every input of every level | floorplan check and the flow's check at every stage |
| mutants caught by the bench | 85% all, 70% control | sector 100% and 95%, extrapolation 96.7% and 85%; top 96.7% and 95% | whole runs |
| line and branch coverage | 90% | sector 100% and 99.1%, extrapolation 100% and 99.5%, top 100% and 99.5% | whole runs |
| router violations | none | 0 at every level | flow reports |

Closed: specification and interface; the review table; the RTL of every
level with the three BIST mends, the reference model and twelve bench runs,
each mend shown by a bad case that fails; synthesis, placement, clock trees,
routing, ECO and GDS of every level; the sector's static IR drop, with strap
pairs at the SRAM row ends (`runs/bist_mends.rst`, Second layout); the
sector's placed row fill and every SRAM clock lead, met again on a new
placement and clock tree (R21, R22; `runs/row_fill_and_leads.rst`); the
whole sign-off of every level, SIGNOFF PASS at each; the flat timing of the
block in every mode, with the top's input ports padded against the block's
mean clock arrival (review R25) and its output ports repaired against it;
scan capture timing and the `scan_en` protocol (R24); the top's power grid,
fed at the bumps (R19), and its calorimeter inputs' setup (R20); the
partitions' LEF and Liberty views, and the block's own LEF, Liberty at SS, TT
and FF and hierarchical netlist with their check (7,344 arcs at each corner
and 2,076 pins, 0 failed, on these layouts); the scan chain description and
the memory BIST procedure with its fault runs; equivalence of the final
netlist of every level with the RTL; scan shift and four-state reset
simulation of the final netlists; a clean `make ci` of `1bd83e5` in 29 minutes and of
`b186720` in 30 minutes, both beside whole sign-off runs, of `da8b1cf` in 22
minutes, and of `7f1e52a` (the flow of these layouts), whose later commits
change documents only, in 18 minutes, both beside the top's whole runs.
No ECO script, patch or metal change went out of use: the routed ECO stage
and the row-end strap pairs are part of the flow and ran on these layouts.

Open:

- Not analysed: crosstalk, electromigration, dynamic IR drop, and the SRAM
  macros beyond their one typical view, so figures that rest on them are
  estimates (`doc/handoff.rst`, Not analysed).
- The integration note (`doc/handoff.rst`) gives the figures of the Release
  1.0 build, as it says; those of the current layouts are in the table above
  and in `runs/row_fill_and_leads.rst`.
- No capture pattern was simulated, and capture is timed by the project's
  flat timing only; the sign-off command times the three modes that the
  requirements name.
- The release bars (`signoff run --release`) were not applied to the mended
  RTL's layouts; their runs were recorded with `--record` and renew
  `runs/signoff.csv`.
- A GDS that the flow writes again differs from the one before in its
  timestamps alone, and so voids a partition's whole sign-off run for the
  top's levels check: a change to a script that every level's final stage
  reads reruns that stage and the GDS even where the layout is unchanged.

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
sign-off runs shared the machine, one of the release commit `264ad13`
in 29 minutes alone on it, one of `1bd83e5` (the mended RTL) in 29
minutes beside whole sign-off runs, one of `b186720` (the strap build's
flow) in 30 minutes beside whole sign-off runs, and one of `7f1e52a` (the
flow of these layouts) in 18 minutes beside the top's whole run, with the same
final slacks at every level as the build that was laid out here.

`make signoff` rebuilds every level to GDS and runs the whole sign-off of
each, partitions first, then the project's measurements, the netlist
simulations (scan shift against the committed chain description, BIST with
planted faults, four-state reset) and the hand-off views' check. From an
empty folder the layouts take 14 to 23 minutes, and the three sign-off
runs three to five hours on 15 cores and 47 GB (3 hours 50 minutes for the
strap build, 2 hours 47 minutes for these layouts), since the sector's run needs most of the memory
(`runs/release.rst`, `runs/bist_mends.rst`,
`runs/row_fill_and_leads.rst`). `make release` is the same with the sign-off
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
