# smew-mstb

smew-mstb is the DisplayPort 2.1 multistream branch data path of a docking
hub, built in ASAP7 for a 1.0 GHz link clock. One upstream link of four UHBR20
lanes (128b/132b, RS(198,194) forward error correction) enters a vertical
spine, which corrects, descrambles and splits the 64-slot MTP into tagged
streams. Four copies of one hardened port partition select, buffer and
rebuild those streams for four downstream links. The spine is the top level
`mstb`; the partition is `mstb_port`, placed as `u_port0` to `u_port3`.

![Routed top level](runs/mstb_final.png)

The routed partition is in `runs/mstb_port_route.png`.

Status: the design is not signed off. The partition's final database of
runs 16 and 19 is signed off OPEN on one clock pin's slew at TT. The top was
rebuilt from synthesis in run 20 (commit f680d78): packed slot mapper tables
for the `rtl` check, the flow's scan budgets as the shift mode's, and no
partition clock delay buffer needed at the tree. It routed clean, but its
ECO's incremental route stopped on DRT-1231 at an untouched flop and
spread, so its final database is the routed one without the ECO's repairs,
and it misses func setup and slew limits (`signoff/pending`). The last top
signed off in full is that of run 18 (OPEN). Sign-off's `power` and `ir`
checks now run at the top: 431.8 mW and 1.35% static drop on run 18. The
items in `signoff/pending` are open.

## Targets and results

Figures come from the full sign-off of each level's final database of the
rebuild (partition: runs 16 and 19; top: runs 18, `runs/signoff.csv`) and
from `make verify` on the same final netlists (runs 18), unless a row says
otherwise. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| link clock, partition, routed | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +11.8 ps, hold +2.0 ps in both modes; one clock pin at 77.5 ps slew at TT (limit 60, pending) | runs 16, 19 (commit ab3e051) |
| link clock, top, routed | as above | func: setup -77.9 ps at SS from `up_valid[2]` (64 endpoints, pending), +106.6 ps at TT; shift: setup +18.9 ps (SS); hold +4.2 ps (FF) in both modes; clock pin slew 52.7 ps at TT | runs 18 (commit 754a72b) |
| flat timing, both levels | as above | pass in func and shift at SS and FF: worst setup +3.7 ps (func SS), worst hold +2.0 ps (func FF); payload (review B5) setup +464.9 to +495.1 ps (SS), hold +53.4 to +65.1 ps (FF) in all four partitions; the port note repeats the `up_valid[2]` miss (-67.7 ps) | runs 18 |
| throughput | at least 57 data beats per 100 cycles | 58.64 (RTL bench, workload run) | runs 18 |
| payload latency | at most 4 cycles, equal in all partitions | 2 cycles in all four (RTL and final netlists) | runs 18 |
| RS correction latency | at most 24 cycles | 17 (frame ready), 19 (last result), RTL and final netlists | runs 18 |
| static IR drop, partition | 1% a rail | 0.49% fed only at the top's M7 crossings (sign-off `ir`, estimate: typical-only SRAM power); stand-in at SS 1.24% | runs 16, 20 |
| static IR drop, top | 2% a rail | 1.35% (sign-off, TT, workload power); stand-in 1.37% VDD and 1.54% VSS at SS with the routed partition views (the earlier 12.41% came from the placed view's 2.96 pF clock pin); flat sum of both levels at most 1.88% against 3% (estimates) | runs 18, 20 |
| partition utilization | 54% | 53.6% routed | runs 16 |
| outline | partition about 1:2 | partition 95.04 x 190.08 um, top 254.016 x 380.16 um, both routed | runs 16, 18 |
| SLVT share | at most 32% of cells per level | 0.2% on each level, final databases | runs 16, 18 |
| cells | about 24,000 a partition, 18,000 spine | 43,768 and 53,084 at synthesis; 49,519 and 56,051 in the final databases (the top's count holds its own cells only) | runs 16, 18 |
| coverage | 90% of lines and branches | partition 100% and 99.6%; top 99.7% and 99.5% | runs 16, 18 |
| mutants, top | 26 of 30 and 14 of 20 caught | 28 and 19 (two of the three survivors cannot be reached, Verification, Mutants that survive) | commit 7da272d |
| mutants, partition | as above | 29 of 30 and 20 of 20 (the survivor changes no output) | commit 2aa0ed4 |
| DRC, LVS | no error class beyond a stock block's | both levels: DRC pass (partition 40 windows, top 203 of 1,014), LVS pass (metal traced to pins, no device extraction in the kit) | runs 16, 18 |
| gate simulation | the bench on the final netlists | 20 of 20 on each level | runs 16, 18 |
| scan shift | every chain of the final netlists | partition 4 chains, top 21 chains (1,994 cycles), pass | runs 16, 18 |
| bus plan | routed layers and flops as planned | pass: 20 bus instances match the plan's layers and flop counts, no feedthrough | runs 18 |

## RTL freeze

The RTL froze at commit 44cebc0: `rtl/`, the SRAM models in `sim/` and the
package constants (four streams a partition). From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage runs
in CI. Later changes to assertions only, which synthesis ignores, follow the
same rule. The routed outline of the partition is 95.04 x 190.08 um (core
92.88 x 187.92 um, 53.6% utilization on the rebuild, runs 16). The routed
outline of the top is 254.016 x 380.16 um (core 251.856 x 378.0 um, standard
cells at 34.9% of the area outside the macros and partitions on the
rebuild's final database, runs 18).

## Building

You need the installed tools: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs |
| `make place-port`, `make place-top` | synthesis, floorplan, power grid and placement of each level |
| `make backend-port`, `make views-port` | the partition's scan, clock tree, routing, ECO, final database, GDS and hand-off views |
| `make backend-top` | the same for the top, against the partition's views |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each as soon as it is laid out, the hand-off views, then `make verify` |
| `make verify` | the project's own checks on the final netlists: reset four-state check, latencies, scan shift, scan data paths, flat timing, bus plan, and the top's static drop on its final database (`make drop-top-final`, which stands in for sign-off's IR check at the top) |
| `make xcheck-rtl`, `make latency-rtl` | the four-state reset check and the latency probe on the RTL |
| `make model` | Murphi model checks of the table switch (outside CI) |

`make ci` runs the reference model's tests and vector check, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the partition's
flow through placement, `signoff run --early` on the placed partition and on
the top's netlist, and the floorplan and scan check of the placed partition.
It ends with a line that counts the steps that passed and failed.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, its floorplan, clocks, budgets and bus plan |
| `doc/interface.rst` | ports, lane format, registers, concurrent requests and resets |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/model.rst`, `doc/model_check.rst` | the Python reference model and the Murphi models |
| `doc/verification.rst`, `doc/verification_scripts.rst` | the testbench and the project's own checks |
| `doc/flow.rst`, `doc/backend.rst` | the physical design flow |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | run records |

## Open problems

- DRT-1231 (a pin without access point, on a flop no repair touched) stops
  the incremental detailed route of an ECO at both levels, and the retry
  spreads to thousands of violations (top: 7,224 held, runs 20; partition:
  runs 19). The partition's case points at M2 pin ends that reach past
  their last M3 track where a gcell line crosses them. A placement rule
  that keeps gcell lines off such pin ends is being tried on the partition.
- The top's final database of run 20 lacks the ECO's repairs: func setup
  in the flow reads -43.6 ps (32 endpoints, lane receiver 1 of
  `u_rx_pair1`) and 885 pins exceed the 320 ps slew limit at SS. The ECO
  had repaired both before its route failed.
- One partition clock pin reads 77.5 ps of slew at TT (limit 60). Its leaf
  net went round the SDP store's north end on M2 and M3 (2.9 kohm). A
  cluster diameter below the store's width (10 um) is being tried.
- The flow's constraints bound `link_rst_n` through the reset
  synchronizer's test bypass to one link cycle, tighter than the shift
  mode's tester budget (commit f73ad7b), so the flow repairs paths that no
  sign-off mode has.
- A STATUS read in the transfer right after a SWITCH write still shows
  switch busy 0 (Interface, Concurrent requests): software must poll from
  the second transfer on, and no bench run checks that first read. A
  fabric reset during a table switch now keeps switch busy set until the
  switch ends, and the link side takes the fabric reset on a link clock
  edge (Interface, Resets). The resets run checks a switch held pending by
  a down link across the reset, and a reset at edge 0 and at edge 5 after
  SWITCH, but not the free outcome of edges 1 to 4.
- The partition's port budgets derived from the routed top (make
  port-budgets) come from run 18's top and must be derived again from the
  next routed top; its sign-off modes now take the tighter of each planned
  and derived budget, which has not yet been signed off.
- Three mutants survive at the top (the mutation check passes its count).
  The solver's silent flag and the saturation of LINK_DOWN_COUNT cannot be
  reached by a bench within its time budget; the lane decoder's frame entry
  still needs a better test (Verification, Mutants that survive).
- The bench's ten runs take 27.6 s of RTL simulation (sign-off's
  `rtl_simulation_s`, within the 40 s aim); the bench check with its build
  took 602 s on the shared, loaded machine. CI took 52 minutes against its
  20-minute aim.
- A top ECO needs about 28 GB and the partition's detailed route about
  21 GB, so the two cannot run side by side on a 48 GB machine.
