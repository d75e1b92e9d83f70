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

![placed top level](runs/kimberley_mic_placed.png)

The specification is `doc/plan.rst`, the ports and ring registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

This is the trial netlist: the RTL at full size, its reference model and
testbench, the constraints of every mode, and synthesis and placement of every
level on its designed floorplan. Clock trees, routing, GDS and the whole
sign-off have not been run yet, so nothing is signed off. Figures below come
from the runs recorded in `runs/` (synthesis at `b6c845e`, placement at `8a9cc22`, bench on the RTL of `55b35ff`).

| target | limit | measured | run |
|---|---|---|---|
| results per crossing (sustained) | 16 | 16.00 | bench `workload` |
| muon-to-result latency | at most 54 cycles | 48 for every muon | bench `workload` |
| memory BIST, all 50 macros | under 6,000 cycles | 3,274, every macro passing | bench `mbist` (RTL) |
| placed setup slack at SS, every mode | at least -35 ps | sector +15.8, extrapolation +42.5, top +11.0 ps in function and BIST mode, positive in shift | placement, `runs/placement.rst` |
| SLVT share | at most 25% | 14.8% sector, 4.3% extrapolation, 0.3% top | synthesis, `runs/synthesis.rst` |
| partition utilization at freeze | 63% | outlines derived at 63% of the rows | `doc/plan.rst`, Partition outlines |
| scan chain length | at most 500 (450 by design) | 454 to 456 in the sector (34 chains, one too few), at most 436 in the top and 407 in the extrapolation partition | placement |
| cells on a macro input | at most the BIST mux | 2 to 4 cells on most inputs: open | floorplan check |
| clock insertion, skew | 640 ps, 120 ps | not measured: no clock tree yet | |
| static IR drop | 3% per rail | not measured | |
| setup and hold in every mode, SS and FF | met | not measured after routing | |

Closed: specification, interface and review table; RTL of every level; the
reference model and the ten bench runs, which pass on the RTL; synthesis and
equivalence of the partitions; constraints of every mode at every level;
placement of every level.

Open: the cells on the macro inputs (an inverter behind the QN-only flops and
buffers on the BIST select), the early
sign-off of each placed level, which CI does not run yet because the layout
part of the sign-off configurations is not complete, equivalence of the
placed netlist (CI proves the synthesized one), and everything from the
clock tree on (routing, GDS, flat timing, IR drop,
the whole sign-off), gate-level simulation, coverage, and the items listed in
`signoff/pending`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls in CI. It runs the sign-off command's function checks
at every level (bench at every level, mutants at the top), synthesizes every
level and proves the synthesized partition netlists equal to the RTL. The
layout flow through detailed placement and the floorplan and scan check of
every level run with `make flow-ci`, which is not yet part of `make ci`: its
run time in CI has not been measured.

The project needs the sign-off command `signoff` (its checks are the
project's sign-off; only SIGNOFF PASS is signed off), the OpenROAD flow
platform for ASAP7 in `$FLOW_HOME/platforms/asap7`, Verilator and OpenROAD.
The team's synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`; nothing
outside `tools/` names them.

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, wrappers for SRAMs, clock gates and synchronizers |
| `model/` | reference model |
| `tb/` | top-level testbench and the corrected macro model |
| `constraints/` | one SDC for each level and mode |
| `flow/` | one script for each stage of the layout flow, and the floorplan check |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `runs/` | table of runs, run records and layout pictures |
| `tools/` | make include, synthesis script, equivalence job, tool versions |
| `tests/cases/` | inputs that the project's own checks must fail on |
