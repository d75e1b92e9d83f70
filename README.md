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

Every level is synthesized, placed, clock-tree built, routed and merged to
GDS by the project's flow at full size, from a clean checkout. RTL freeze
is declared at commit `5f7923f` (`runs/rtl_freeze.rst`), and the outlines,
derived from its netlists in `doc/plan.rst`, are among the locked limits.
All three levels pass their whole sign-off run (SIGNOFF PASS, recorded in
`runs/signoff.csv` and `runs/top_signoff.rst`) on one final build, made in
a clean folder at four threads: the partitions' runs of `36e6ea4` (their
DEFs byte-identical to those of `26863ef`'s build) and the top's run of
`c3a8729`; the commits between rebuilt the partitions' databases byte for
byte. `signoff/pending` is empty. The project's own checks pass on that
build except the SRAM clock leads (below). Figures come from that build
unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| results per crossing (sustained) | 16 | 16.00 | bench `workload` on the frozen RTL, at every level |
| muon-to-result latency | at most 54 cycles | 48 for every muon | bench `workload` |
| memory BIST, all 50 macros | under 6,000 cycles | 3,361 to the done status read; a planted fault in one macro of each partition sets that macro's bit and no other | bench `mbist` on the RTL and on the final netlists; `make mbist-fault` (`runs/test_handoff.rst`) |
| setup at SS, every mode | met | sector +12.1 ps, extrapolation +37.1 ps, top +6.8 ps; flat +1.5 ps | whole sign-off runs; `make measure` |
| hold at SS and FF, every mode | met | sector +1.3 ps, extrapolation +6.7 ps, top +4.3 ps; flat +3.6 ps at FF | the same |
| clock insertion through both levels | at most 640 ps | 478.5 ps at SS, flat | `make measure` (`runs/measurements.rst`, Final layouts) |
| clock skew, flat | at most 120 ps | 81.6 ps at SS | the same |
| port registers from their level's mean | at most 30 ps | 17.2 ps flat; sector 14.6 ps and extrapolation 4.8 ps in sign-off | the same, and the sign-off clocks check |
| SRAM clock taps ahead of their input flops | 30 to 40 ps (plan) | 28.4 to 40.1 ps: bank 9 of each sector at 28.4, bank 2 at 40.1 (miss; an ECO change tried on copies brings all 50 to 33.3 to 37.8 ps, not applied) | the same; `runs/sram_leads.rst` |
| SLVT share | at most 25% | 11.0% sector, 0.8% extrapolation, 8.9% top, 10.4% block | the same |
| partition utilization at freeze | 63% | outlines at 62.8% (sector) and 63.3% (extrapolation) of the rows | floorplan check |
| placed row fill | at most 76% | 75.5% sector, 74.4% extrapolation (81.5% and 78.2% routed) | floorplan check, cell report |
| channels between partitions | at most 12 um | 11.96 to 11.98 um | cell report |
| static IR drop, fed at the bumps | 1.0% a partition, 2.0% the top, 3% in all | sector 0.85%, extrapolation 0.51%, top 1.45% on each rail; at most 2.31% for any partition copy | whole sign-off runs; `make ir-sum` |
| scan chains | at most 500 (450 by design) | at most 442 flops, one clock a chain, 183 chains at the block pins | floorplan check; `make scan-description-check` shifts the final netlists against the committed chain description (`doc/scan/`) |
| cells on an SRAM input | the BIST mux only | 1 at every input of every level | floorplan check and the flow's check at every stage |
| mutants caught by the bench | 85% all, 70% control | sector 100% and 95%, extrapolation 96.7% and 85%; top passed | whole sign-off runs |
| line and branch coverage | 90% | sector 100% and 99.1%, extrapolation 100% and 99.5% | whole sign-off runs |
| router violations, overflow | none | 0 violations at every level; the top 2 tracks over on 1 gcell edge after the repairs at global route | flow reports |

Closed: specification, interface and review table; the RTL of every level,
frozen, with the reference model and eleven bench runs, the model exact
about the frame at which a setting applies; synthesis, placement, clock
trees, routing, ECO and GDS of every level;
the whole sign-off of every level; the top's power grid, fed at the bumps
(review R19), and its calorimeter inputs' setup (R20); the partitions' LEF and Liberty views, and the block's
own LEF, Liberty at SS, TT and FF and hierarchical netlist with their check
(`doc/handoff.rst`); the scan chain description and the memory BIST
procedure with its fault runs; equivalence of the final netlist of every
level with the RTL; scan shift and four-state reset simulation of the final
netlists; flat timing and clock measurements across the levels.

Open:

- Eight SRAM clock taps lie outside the plan's 30 to 40 ps lead (28.4 and
  40.1 ps). The routed ECO change in `runs/sram_leads_eco.patch` brings all
  50 inside with hold and setup met at the SRAM inputs, on copies of both
  partitions; it needs new whole runs of both partitions and the top
  before it can be applied (review R22).
- Scan capture (`scan_en` 0 with `test_mode` 1) is not a timed mode, so a
  capture pattern's timing is not signed off (review R24).
- `make ci` took 60 minutes in its last clean run, twice the 30 aimed at.
- No release is made yet: the `--release` runs, the release notes and a
  `make signoff` from a clean checkout of a release commit are still to come.

## Building and testing

The test command is

    make ci

which `.ci/run` calls in CI. It synthesizes every level, runs the sign-off
command's function checks (lock, design, bench and coverage at every level,
mutants at the top) beside the layout flow of every level through detailed
routing and GDS, the floorplan and scan check of every placed level and its
bad case, the early sign-off of every placed level (constraints and taps),
and the sign-off command's routing, macro, grid and slack checks on the
routed partitions and its macro, grid and slack checks on the routed top.
Then it proves the final netlist of every level equal to the RTL, runs the
scan shift and four-state reset simulations on the final netlists, and
shows every project check failing on its bad inputs. The routed constraint
checks and the top's GDS trace are left to the whole runs of `make signoff`:
in the clean CI run of `91ff85e` (138 minutes, 106 of them in the top's
routed checks) they were the longest part. A clean run of `make ci` on a
fresh checkout of `d2ae756`, with an empty home folder, passed in 60
minutes while the top's whole sign-off and a mutant run shared the machine;
that is twice the 30 minutes aimed at. For the commits since, each part of
`make ci` was run on the final build in a clean folder (the flow at four
threads, which repeats the same DEFs): the floorplan checks and early
sign-off of every level (14 minutes), equivalence, the netlist simulations
and every bad case including the new ones of the BIST fault runs, the scan
description and the hand-off check (10 minutes); the function, routing,
macro, grid and slack checks ran inside the whole runs. No whole clean
`make ci` ran on them.

`make signoff` rebuilds every level to GDS and runs the whole sign-off of
each, partitions first, then the project's measurements, the netlist
simulations (scan shift against the committed chain description, BIST with
planted faults, four-state reset) and the hand-off views' check.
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
