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
is declared at commit `5f7923f` (`runs/rtl_freeze.rst`), and the outlines are
derived from its netlists in `doc/plan.rst`. Both partitions pass their whole
sign-off run (SIGNOFF PASS, recorded in `runs/signoff.csv`). The block is
**not signed off**: the top's whole run misses setup by 3.1 ps on six
calorimeter inputs and static IR drop (4.0% and 4.3% against 2.0%), both in
`signoff/pending`. Layout figures come from the build of the
scripts of `5c0c2fe` (the main build, four threads; a clean CI build of
`d2ae756` gave the same DEF checksums at every level) unless a row names
another run; the records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| results per crossing (sustained) | 16 | 16.00 | bench `workload` on the frozen RTL, at every level |
| muon-to-result latency | at most 54 cycles | 48 for every muon | bench `workload` |
| memory BIST, all 50 macros | under 6,000 cycles | 3,361 to the done status read, every macro passing | bench `mbist` on the RTL, and on each partition's netlists in its whole sign-off run |
| setup at SS, every mode | met | sector +12.1 ps, extrapolation +37.1 ps, top -3.1 ps (6 of 22,595 ends, `cal_data` inputs); flat +1.5 ps | whole sign-off runs; `make measure` |
| hold at SS and FF, every mode | met | sector +1.3 ps, extrapolation +6.7 ps, top met; flat +3.6 ps at FF | whole sign-off runs; `make measure` |
| clock insertion through both levels | at most 640 ps | 464.6 ps at SS, flat | `make measure` (`runs/measurements.rst`) |
| clock skew, flat | at most 120 ps | 76.7 ps at SS | the same |
| port registers from their level's mean | at most 30 ps | 13.5 ps (flat); sector 14.6 ps and extrapolation 3.7 ps in sign-off | the same, and the sign-off clocks check |
| SRAM clock taps ahead of their input flops | 30 to 40 ps (plan) | 28.4 to 40.1 ps: bank 9 of each sector at 28.4, bank 2 at 40.1 (miss) | the same |
| SLVT share | at most 25% | 11.0% sector, 0.8% extrapolation, 5.9% top, 10.0% block | the same |
| partition utilization at freeze | 63% | outlines at 62.8% (sector) and 63.3% (extrapolation) of the rows | floorplan check |
| placed row fill | at most 75% | 75.5% sector (miss), 74.4% extrapolation; 81.5% and 78.2% after routing (miss) | floorplan check, `make measure` |
| channels between partitions | at most 12 um | 11.96 to 11.98 um | `make measure` |
| static IR drop | 1.0% a partition, 2.0% the top | sector 0.85%, extrapolation 0.51%, top 4.00% VDD and 4.27% VSS (miss) | whole sign-off runs |
| scan chains | at most 500 (450 by design) | at most 442 flops, one clock a chain, 183 chains at the block pins | floorplan check, scan shift simulation of the final netlists |
| cells on an SRAM input | the BIST mux only | 1 at every input of every level | floorplan check and the flow's check at every stage |
| mutants caught by the bench | 85% all, 70% control | top 29 of 30 and 19 of 20, sector 30 of 30 and 19 of 20, extrapolation 29 of 30 and 17 of 20; the 7 survivors change nothing at the ports that the specification defines | mutant runs of the bench of `f4beed8` (`runs/mutants_frozen.rst`) |
| line and branch coverage | 90% | 99.6% and 98.6% or more at every level | sign-off coverage check |
| router violations, overflow | none | 0 violations at every level; 1 sector, 2 extrapolation and 28 top gcell edges over after the repairs at global route | flow reports |

Closed: specification, interface and review table; the RTL of every level,
frozen, with the reference model and the ten bench runs; synthesis,
placement, clock trees, routing, ECO and GDS of every level; the
partitions' LEF and Liberty views at SS, TT and FF; the whole sign-off of
both partitions; equivalence of the final netlist of every level with the
RTL; scan shift and four-state reset simulation of the final netlists; flat
timing and clock measurements across the levels.

Open:

- The top misses setup at SS by 3.1 ps on six `cal_data` inputs: their
  registers are clocked 72 ps before the register that the port budget
  counts from, and hold repair at FF put four buffers on each input
  (`runs/top_signoff.rst`).
- The top's static IR drop is 4.00% (VDD) and 4.27% (VSS) at the sectors'
  supply pins against 2.0%; the top's M7 straps and M8/M9 mesh are to be
  reworked.
- The top's whole run (153 minutes, recorded in `runs/signoff.csv`) ended
  SIGNOFF FAIL with 27 checks passed, among them DRC on 440 of 2,196
  windows, LVS trace, routing, clocks, electrical, constraints and the
  levels check; slack stood open under its pending row, and the IR check
  failed because its row was written after the run had started.
- Eight SRAM clock taps lie outside the plan's 30 to 40 ps lead (28.4 and
  40.1 ps), where the ECO kept hold at the macro inputs first; hold and
  setup at those macros are met in sign-off.
- The sector's placed rows are 75.5% full against the check's 75% bound
  (pending row `floorplan/mic_sector/placed_utilization`), and after
  routing both partitions' rows are over it (81.5% and 78.2%).
- A table write interrupted by core reset: found by reading the RTL, a
  table write that the core side has taken but not yet written is lost
  without `load_error` if core reset reaches it first. No run covers it
  (review table, R18).
- The outline is not yet among the locked limits.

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
that is twice the 30 minutes aimed at. Later commits change documents and
one pending row of a check that CI does not run.

`make signoff` rebuilds every level to GDS and runs the whole sign-off of
each, partitions first, then the project's measurements and simulations.
`make handoff` gathers the hand-off views (GDS, netlist, SPEF, SDC, and the
partitions' LEF and Liberty). `make measure` runs the flat timing, clock
and cell reports, and `make pictures` draws the routed levels into `runs/`
(with OpenROAD's viewer and ImageMagick).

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
