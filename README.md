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
GDS by the project's flow at full size, from a clean checkout, in CI. The
design is **not signed off**: the extrapolation partition has passed a whole
sign-off run, while the sector and the top still have misses, listed in
`signoff/pending` and below. RTL freeze is not declared. Layout figures come
from the clean CI build of commit `91ff85e` unless the table names another
run; the records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| results per crossing (sustained) | 16 | 16.00 | bench `workload`, RTL of `91ff85e` |
| muon-to-result latency | at most 54 cycles | 48 for every muon | bench `workload` |
| memory BIST, all 50 macros | under 6,000 cycles | 3,361 to the done status read, every macro passing | bench `mbist` on the RTL, and on the extrapolation partition's netlists in its sign-off run |
| setup at SS, every mode | met | extrapolation +33.1 ps, sector -27.5 ps (18 ends in the bank sums), top -13.7 ps (cal_data inputs behind hold buffers) and -48.5 ps of minimum period in the sector views | sign-off slack check of every routed level in CI |
| hold at SS and FF, every mode | met | extrapolation +3.9 ps, sector -2.6 ps at FF (2 ends), top +2.3 ps at FF | sign-off slack check of every routed level in CI |
| clock insertion through both levels | at most 640 ps | 475 ps at SS, flat | flat clock report on the top's own routed build (`runs/top_routing.rst`) |
| clock skew, flat | at most 120 ps | 88 ps at SS | the same |
| SRAM clock taps ahead of their input flops | 30 to 40 ps (plan) | 33 to 40 ps at SS | `runs/routing.rst` |
| SLVT share | at most 25% | synthesis: 10.7% sector, 6.7% extrapolation, 0.4% top | `build/*/synth/summary.txt`, synthesis of `ba6ae33` |
| partition utilization at freeze | 63% | outlines at 63% of the rows from synthesis; 76% after placement | `doc/plan.rst`, floorplan check |
| channels between partitions | at most 12 um | 11.98 to 12.03 um | cell report, `runs/measurements.rst` |
| static IR drop | 1.0% a partition, 2.0% the top | 0.44% extrapolation; sector and top not reported | extrapolation sign-off run |
| scan chains | at most 500 (450 by design) | at most 442 flops, one clock a chain, 171 chains at the block pins | floorplan check, scan shift simulation |
| cells on an SRAM input | the BIST mux only | 1 at every input of every level | floorplan check and the flow's check at every stage |
| mutants caught by the bench | 85% all, 70% control | 28 of 30, 20 of 20 | `runs/mutants.rst` |
| line and branch coverage | 90% | 99.6% and 98.7% or more at every level | sign-off coverage check |
| router violations, overflow | none | 0 violations at every level; 5 sector and 1 top gcell edges over at global route | flow reports |

Closed: specification, interface and review table; the RTL of every level,
the reference model and the ten bench runs, which pass; synthesis,
placement, clock trees, routing and GDS of every level; the partitions'
LEF and Liberty views at SS, TT and FF from their routed layouts;
equivalence of the last netlist of every level with the RTL; scan shift and
four-state reset simulation of the netlists; flat timing, clock and cell
measurements across the levels; the whole sign-off of the extrapolation
partition (SIGNOFF PASS on the layout of `fd7586d`, recorded in
`runs/signoff.csv`).

Open:

- The sector misses setup by 27.5 ps in the bank sums after routing, and
  hold by 2.6 ps at FF on scan inputs hung on kept SRAM input nets. It has
  had no whole sign-off run.
- The top misses setup by 13.7 ps on the calorimeter inputs, where hold
  repair put four or five buffers on each pin for its 0 ps minimum budget.
- The top's whole run (stopped after 129 minutes) failed design rules on
  vias in the strip, where the router's own check finds none and the cause
  is not found, and showed electrical misses (the `scan_en` tree's slew and
  the gated scan outputs' port buffers) that the flow now repairs; no whole
  run has confirmed that.
- The extrapolation partition's current layout has had only the CI's
  routed checks, not a new whole run.
- Placed row fill of the partitions is above the floorplan check's 75%
  bound (pending rows `floorplan/*/placed_utilization`).
- A table write interrupted by core reset: found by reading the RTL, a
  table write that the core side has taken but not yet written is lost
  without `load_error` if core reset reaches it first. No run covers it
  (review table, R18).
- RTL freeze, the outline joined to the limits at freeze, and a whole
  sign-off of every level from one `make signoff`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls in CI. It synthesizes every level, runs the sign-off
command's function checks (lock, design, bench and coverage at every level,
mutants at the top) beside the layout flow of every level through detailed
routing and GDS, the floorplan and scan check of every placed level and its
bad case, the early sign-off of every placed level, and the sign-off
command's routing, macro, grid, constraint and slack checks on every routed
level. Then it proves the last netlist of every level equal to the RTL, runs
the scan shift and four-state reset simulations, and shows every project
check failing on its bad inputs. A clean run of `91ff85e` on this machine
reached the routed checks in 34 minutes and ended after 138 minutes, most
of it in the top's routed checks (106 minutes beside other jobs on the same
machine). That is well above the 30 minutes aimed at and inside the
180-minute limit; the top's checks now run six jobs instead of four. That run failed only on rows of
`signoff/pending`, which were rewritten from its results; the rewritten rows
were then checked on the same build, with the slack checks of the sector and
the top (both SIGNOFF PARTIAL with the slack check open), equivalence of every
level and the simulations.

`make signoff` rebuilds every level to GDS and runs the whole sign-off of
each, partitions first, then the project's measurements and simulations.
`make handoff` gathers the hand-off views (GDS, netlist, SPEF, SDC, and the
partitions' LEF and Liberty). `make measure` runs the flat timing, clock
and cell reports.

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
